// ============================================================================
// histogram_array.v
// Saturating counter array with its record queue
// ============================================================================

`default_nettype none

module histogram_array #(
    parameter ADDRESS = 11,
    // Two histograms of one record stream share the block, bin a in the
    // lower half and bin b in the upper half
    parameter PAIRED  = 0
) (
    input  wire                      clock,
    input  wire [2:0]                phase,

    input  wire                      record_valid,
    input  wire [ADDRESS-1:0]        record_bin,
    // Bin b of a paired array
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [ADDRESS-1:0]        record_other,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire                      lost,

    input  wire                      clear_command,
    input  wire                      clear_running,
    input  wire [ADDRESS+PAIRED-1:0] clear_position,

    input  wire                      read_block,
    input  wire                      read_request,
    input  wire                      read_capture,
    input  wire                      read_copy,
    input  wire [ADDRESS+PAIRED-1:0] read_address,
    output wire [17:0]               read_data
);

    localparam WIDTH = ADDRESS + PAIRED;
    localparam WORDS = 1 << WIDTH;
    localparam ENTRY = ADDRESS * (1 + PAIRED);

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    // Every array runs on the shared three-cycle phase. A record's bin a is
    // read at the end of phase 0 and written at the end of phase 2, and bin
    // b is read at the end of phase 1 and written at the end of the next
    // phase 0, when only a bin a of the other half can be read. No read
    // therefore meets a write of its own address, which a block RAM leaves
    // undefined. A register read takes the phase 1 read of a period in which
    // no record starts. Its count passes through the count register, which
    // sits at the block, into a register of its own in the next phase 0.
    (* ram_style = "block", no_rw_check *)
    reg  [17:0] counts [0:WORDS-1];

    integer n;

    initial begin
        for (n = 0; n < WORDS; n = n + 1) begin
            counts[n] = 18'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Clear
    // ------------------------------------------------------------------------

    // Each array takes its own copy of the shared clear sequence, one cycle
    // later, to keep the shared signal off the write paths of every block
    reg              clear_start;
    reg              clearing;
    reg  [WIDTH-1:0] clear_address;

    initial begin
        clear_start = 1'b0;
        clearing    = 1'b0;
    end

    always @(posedge clock) begin
        clear_start   <= clear_command;
        clearing      <= clear_running;
        clear_address <= clear_position;
    end

    // ------------------------------------------------------------------------
    // Queue of bins
    // ------------------------------------------------------------------------

    reg  [ENTRY-1:0] queue [0:7];
    reg  [3:0]       queue_write;
    reg  [3:0]       queue_read;

    initial begin
        queue_write = 4'd0;
        queue_read  = 4'd0;
    end

    wire             full  = (queue_write ^ queue_read) == 4'b1000;
    wire             empty = queue_write == queue_read;
    wire             push  = record_valid && !clearing && !clear_start && !full;
    wire [ENTRY-1:0] head  = queue[queue_read[2:0]];

    assign lost = record_valid && !clearing && !clear_start && full;

    generate
        if (PAIRED) begin : pair_entry
            always @(posedge clock) begin
                if (push) begin
                    queue[queue_write[2:0]] <= {record_other, record_bin};
                end
            end
        end else begin : single_entry
            always @(posedge clock) begin
                if (push) begin
                    queue[queue_write[2:0]] <= record_bin;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read-modify-write sequence and clear
    // ------------------------------------------------------------------------

    reg              active;
    reg  [ENTRY-1:0] started;
    reg  [17:0]      memory_data;
    reg  [17:0]      present;
    reg  [17:0]      read_count;

    initial begin
        active = 1'b0;
    end

    wire             take          = phase[0] && !empty && !clearing && !clear_start && !read_block;
    wire [WIDTH-1:0] bin_a;
    wire [WIDTH-1:0] bin_b;
    wire [WIDTH-1:0] head_a;
    wire [WIDTH-1:0] write_address = clearing ? clear_address : phase[2] ? bin_a : bin_b;
    // The count is zero while a clear runs. A count at its top is not
    // written again, which keeps the saturation test off the carry chain.
    wire             saturated     = &present;
    wire [17:0]      updated       = present + {17'd0, !clearing};
    wire             write_enable  = clearing || (active && !saturated && (phase[2] || (PAIRED && phase[0])));
    wire [WIDTH-1:0] port_address  = read_request ? read_address
                                   : PAIRED && phase[1] ? bin_b
                                   : head_a;

    generate
        if (PAIRED) begin : pair_address
            assign bin_a  = {1'b0, started[ADDRESS-1:0]};
            assign bin_b  = {1'b1, started[ENTRY-1:ADDRESS]};
            assign head_a = {1'b0, head[ADDRESS-1:0]};
        end else begin : single_address
            assign bin_a  = started;
            assign bin_b  = started;
            assign head_a = head;
        end
    endgenerate

    always @(posedge clock) begin
        if (write_enable) begin
            counts[write_address] <= updated;
        end
        memory_data <= counts[port_address];
    end

    assign read_data = read_count;

    always @(posedge clock) begin
        queue_write <= queue_write + {3'd0, push};
        if (clear_start || clearing) begin
            present <= 18'd0;
        end else if (phase[1] || (phase[2] && (PAIRED || read_capture))) begin
            present <= memory_data;
        end
        if (read_copy) begin
            read_count <= present;
        end

        if (clear_start) begin
            queue_read <= queue_write;
            active     <= 1'b0;
        end else if (phase[0]) begin
            active <= take;
        end
        if (take) begin
            started       <= head;
            queue_read <= queue_read + 4'd1;
        end
    end

endmodule

`default_nettype wire
