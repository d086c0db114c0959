=====================================================================
corrientes-l1t Unit Interfaces
=====================================================================

1 Hierarchy
===========

The top level ``corrientes_top`` (``rtl/top/corrientes_top.v``, parameter
``IMAGE``, 0 barrel and 1 endcap) instantiates the units below. The
core, the map store and the neighbor links take ``IMAGE`` for the tile
geometry and the register bank for the ``IMAGE`` register. Every other
unit is the shell and is identical in both images.

.. table:: Units

   ========================  =============================  ================  =====
   Module                    File                           Clock domains     Count
   ========================  =============================  ================  =====
   ``clock_reset``           rtl/platform/clock_reset.v     all               1
   ``lane_rx``, ``lane_tx``  rtl/platform/lane_io.v         link, core        25
   ``board_time_link``       rtl/link/board_time_link.v     core to link      2
   ``digitizer_timing``      rtl/link/digitizer_timing.v    link_left         1
   ``digitizer_link``        rtl/link/digitizer_link.v      link_left, core   8
   ``command_rx``            rtl/command/command_rx.v       core              1
   ``frame_timeline``        rtl/timeline/frame_timeline.v  core              1
   ``neighbor_link``         rtl/neighbor/neighbor_link.v   link_right, core  2
   ``map_store``             rtl/map/map_store.v            core              1
   ``core``                  rtl/core/core.v                core              1
   ``engine``                rtl/engine/engine.v            core              8
   ``cluster_queue``         rtl/trigger/cluster_queue.v    core              1
   ``trigger_link``          rtl/trigger/trigger_link.v     core, trig_eclk   1
   ``readout``               rtl/readout/readout.v          core, rgmii_tx    1
   ``monitor``               rtl/monitor/monitor.v          core, control     1
   ``register_bank``         rtl/host/register_bank.v       control, core     1
   ``config_loader``         rtl/host/config_loader.v       core              1
   ``host_port``             rtl/host/host_port.v           rgmii, control    1
   ========================  =============================  ================  =====

Every module is plain Verilog-2005 that Yosys, Verilator and Icarus
read. Names use whole words. Resets are synchronous, active high, named
``reset`` (one per domain, from ``clock_reset``).

2 Configuration
===============

``register_bank`` holds every register of the interface document's
section 3 in the control domain. The values that the core domain uses
sit in a configuration memory, one block RAM in true dual-port mode
(1,024 words of 18 bits, addressed by register address bits 9:0). Port
A runs on the control clock and serves the register protocol, port B
runs on the core clock and is read only by ``config_loader``. The
network and readout registers (0x00C to 0x00E, 0x030 to 0x034) are
control-domain flip-flops, used there.

``config_loader`` copies the memory to the core domain in a load. A
load starts at the start of every flush, and loads follow one another
while the board is unsynchronized. The loader first takes the memory
with a request and acknowledge handshake, during which the control side
holds register writes, so that no word is read while it is written. It
then reads every core-domain configuration address in ascending order
(0x004 to 0x02F, 0x100 to 0x1FF, 0x200 to 0x21F, 332 words) and
broadcasts each value on the configuration bus below, one per cycle.

``CONFIG_CLEAR`` waits for a free memory like a register write and then
writes the default of each of the same 332 addresses, one per control
cycle. The bank grants a load that is requested during this walk with
``load_defaults`` set, and holds it with the grant. The loader samples it
with the grant and then sends the defaults on the bus in place of the
memory words, which the walk is writing meanwhile.

.. table:: Configuration bus (core domain)

   ==================  =====  ==============================================
   Signal              Width  Content
   ==================  =====  ==============================================
   ``config_write``    1      one cycle per value
   ``config_address``  10     register address bits 9:0
   ``config_data``     18     value bits 17:0, as written
   ``config_loading``  1      high from the handshake to the last write
   ==================  =====  ==============================================

``config_loader`` holds the one core-domain copy of every scalar and of
the per-set values (registers 0x004 to 0x02F) in flip-flops and drives
them to the units as static buses with the names of the table below.
The per-tower tables (``TIME_OFFSET`` and ``HALO_OFFSET``) are not
held there. The map writers decode them from the bus into their own
distributed RAMs, each writer holding the entries of its own towers. No
other unit keeps a copy of a configuration value.

.. table:: Core-domain configuration buses

   ==========================  =====  ========================================
   Signal                      Width  Register
   ==========================  =====  ========================================
   ``cfg_send_window``         5      SEND_WINDOW
   ``cfg_pin_offset``          6      PIN_OFFSET
   ``cfg_map_read``            8      MAP_READ
   ``cfg_window``              5      WINDOW
   ``cfg_pattern_threshold``   13     PATTERN_THRESHOLD
   ``cfg_relay_priority_min``  13     RELAY_PRIORITY_MIN
   ``cfg_late_threshold``      9      LATE_THRESHOLD, signed
   ``cfg_class0_mask``         3      CLASS0_MASK
   ``cfg_seed_threshold``      8x13   SEED_THRESHOLD, set s in bits 13s+12:13s
   ``cfg_energy_cut``          8x17   ENERGY_CUT
   ``cfg_narrow_count``        8x4    NARROW_COUNT
   ``cfg_narrow_fraction``     8x7    NARROW_FRACTION
   ==========================  =====  ========================================

A load takes 332 words and the handshake, less than the 512 cycles of
the flush's clear, and every hit is discarded and every result is a flush
word until the clear ends. No frame is therefore processed under two
settings, although each value has one copy and no second bank.

The link domains take ``SEND_WINDOW`` and ``PIN_OFFSET`` from the core
domain's copies through two-flop synchronizers, sampled only while
``config_update`` is high. ``frame_timeline`` holds ``config_update``
high while the board is unsynchronized and until the end of the flush,
and the core-domain copies change only during a load, so the link
domains never sample a changing value outside it.

3 Board Time in the Core
========================

``frame_timeline`` keeps the board frame count. In every core cycle it
gives ``synced``, ``frame`` (24 bits, the board frame that this core
cycle belongs to) and ``frame_phase`` (0 to 3, the core cycle within the
frame), and ``core_phase`` from the last sync. Board time at the start
of core cycle *c* of frame *N* is 32 *N* + 8 *c* ns for ``core_phase``
0 and 4 ns later for ``core_phase`` 1. Every fixed release point of the
specification is a compare of ``frame``/``frame_phase`` against a value
computed from the frame concerned.

``board_time_link`` carries board time into a link domain. The core side
toggles ``superframe_toggle`` at the first cycle of every superframe (a
frame with *N* mod 5 = 0 and phase 0) and holds ``superframe_number``
(the superframe, *N* / 5, 19 bits) stable for the superframe. The link
side synchronizes the toggle, loads the number and counts link cycles 0
to 23 inside the superframe. Its output lags true board time by a fixed
``BOARD_TIME_LAG`` link cycles (the synchronizer latency, 3 cycles
nominal, one cycle of uncertainty), which the header check removes and
its 20 ns tolerance covers.

``digitizer_timing`` turns the left side's board time, ``PIN_OFFSET``
and ``SEND_WINDOW`` into the header timing of the digitizer links. The
eight links share its one copy and take no board time themselves. Every
output is a register in the ``link_left`` domain except
``search_start``, which is formed from three registers.
The header CRC is affine in the link number, so a link makes the two CRC
fields its own by inverting fixed bits.

.. table:: Digitizer link timing (``link_left`` domain)

   ===================  =====  ==================================================
   Signal               Width  Content
   ===================  =====  ==================================================
   ``cycle_count``      7      free link cycle count, 0 to 95, on which lane bit
                               positions are counted
   ``header_window``    4      a header whose last bit is the newest received bit
                               at lane age *j* lies within 20 ns of its expected
                               time (bit *j*)
   ``expected_period``  8      *P* mod 256 of the coming header
   ``expected_check``   5      header CRC of ``expected_period`` for link 0
   ``pattern_period``   8      ``expected_period`` one cycle later, for the
                               lane header search
   ``pattern_check``    5      ``expected_check`` one cycle later
   ``time_ok``          1      board time is valid for the header checks
   ``period_event``     1      one cycle per header period, at the period
                               midpoint, while board time is valid
   ``time_restart``     1      board time was reloaded or is not valid, so a
                               search under way stops and waits for
                               ``search_start``
   ``search_start``     1      a search may start at this period event
                               (specification section 3.5)
   ``check_offset``     7      126 - ``SEND_WINDOW``
   ===================  =====  ==================================================

4 Record Formats Between Units
==============================

4.1 Digitizer link to map store
-------------------------------

Each ``digitizer_link`` delivers records in the core domain through its
crossing FIFO (one block RAM, 512 x 36): ``record_valid`` (one cycle)
and ``record`` (36 bits). The map store accepts one record per cycle per
link at all times. A record carries the frame number modulo 128, and the
map store restores the full number as the frame at most 127 frames
before the current board frame with those low bits.

.. table:: Hit record (bit 35 = 1)

   =====  =====  ===============================================
   Bits   Width  Field
   =====  =====  ===============================================
   35     1      1, hit
   34:28  7      frame *N* mod 128
   27:23  5      tower index *i*
   22:10  13     energy
   9:4    6      raw time
   3:0    4      eligible superframe minus floor(*N*/5), 0 to 15
   =====  =====  ===============================================

.. table:: Status record (bit 35 = 0)

   =====  =====  ==================================
   Bits   Width  Field
   =====  =====  ==================================
   35     1      0, status
   34:28  7      frame *N* mod 128
   27     1      valid (specification section 3.7)
   26     1      late hit seen up to the check slot
   25:0   26     0
   =====  =====  ==================================

The eligible superframe of a hit is ceil((*S* + 4) / 6) for its arrival
slot *S* (specification section 4.4). It is computed in the link domain
and needed only for edge-column hits.

4.2 Digitizer link to neighbor link (relay)
-------------------------------------------

Neighbor link 0 takes the record stream of digitizer link 0 and
neighbor link 1 that of digitizer link 7, in the core domain, as the
map store receives it (``record_valid``, ``record``, section 4.1). The
neighbor link selects the edge-column hits itself (column 0 on the left,
the last column on the right) and takes the edge link's validity of
each frame from its status records. It applies the first-hit rule of
the specification's section 3.6 on its own, so that the relay and the
map store keep the same hit of a tower in a frame.

4.3 Neighbor link to map store (halo)
-------------------------------------

``halo_valid``, ``halo_record`` 36 bits: bit 35 = 1 for a hit {1, frame
mod 128 (7), row (4), energy (13), raw time (6), 5 zero bits}, bit 35 =
0 for a status {0, frame mod 128 (7), received code (2), sent code (2),
final (1), 23 zero bits}. The final bit is 0 for an early status record
(slots 3 to 7) and 1 for a final one (slots 8 to 12). The sent code is
the one that the board's own relay put in its superframe for that frame
toward the same side (specification section 4.6), and both records of a
frame carry it. Slot *s* of received superframe *q* is presented in core
cycle 20 *q* + ``NB_RELEASE`` + ceil((``PIN_OFFSET`` - ``core_phase``) / 2)
+ *s* (specification section 4.5), the hits in slots 0 to 2, the early
status of the frames of *q* in slots 3 to 7 and the final status of the
frames of *q* - 1 in slots 8 to 12, so at most 13 records come in a run
of 13 cycles every 20 cycles. The map store keeps the early record's
codes apart from the final record's code (specification section 5.3),
and a later record of the same kind replaces an earlier one.

4.4 Map store to core (band stream)
-----------------------------------

For each read cycle the map store presents ``band_valid``,
``band_frame`` (24 bits), ``band_index`` (0 to 3) and ``band_entries``,
72 entries of 29 bits in RAM order: entry 8 *L* + *e* is link *L*, RAM
*e*, and entry 64 + 4 *s* + *h* is halo side *s*, RAM *h*. An entry is
{present, energy 13, raw time 6, corrected time plus 32 (7 bits),
seed-eligible, pattern}, the last five fields as stored in the map entry
(specification section 5.1) and present being the
valid-and-tag-match of the specification's section 5.2. In a halo entry
the seed-eligible bit is the priority bit. Bands of consecutive frames
follow back to back, one per core cycle.

With every band of frame *F* the map store presents ``band_codes`` (8
bits), the halo codes that the seed test of frame *F* - 1 reads
(specification section 4.6), as taken in cycle *t* + 6 of the read of
*F* started in cycle *t*. They are given in the table below for side
*s*.

.. table:: Band codes

   ============  ======================================
   Bit           Set when
   ============  ======================================
   4 *s*         early code of frame *F* - 1 is 2
   4 *s* + 1     sent code of frame *F* - 1 is 2
   4 *s* + 2     early code of frame *F* is 2
   4 *s* + 3     sent code of frame *F* is 2
   ============  ======================================

Without a valid band the core decides every comparison across the tile
edge by the order of the specification's section 6.2. A valid band of
*F* that does not follow *F* - 1 comes only after a jump of the count, a
flush whose frames are sent as flush words.

The per-frame status has its own read port, used by the cluster queue
when it collects a frame. The queue holds ``status_read_frame`` (24
bits) between reads, and a change of its value to *X* starts a read in
the next cycle, which takes frames *X*, *X* + 1 and *X* + 2 from every
status table at one instant. Their ``status_link_valid[7:0]``,
``status_link_late[7:0]`` and ``status_halo_code[3:0]`` (side *s* in
bits 2 *s* + 1 : 2 *s*) follow in the third, fourth and fifth cycle
after the change, a missing record reading as invalid and code 3.
``status_halo_code`` is the final code of each side, except that a final
code 2 reads as 1 unless frame *X* + 1 is incomplete in both directions
on that side (specification section 4.6). The cluster queue sets the
possible-duplicate flag of an edge seed on bit 1 of the three codes of
its side, and a final code 2 follows an early code 2, so the flag is
that of the specification's section 6.7. The
queue sets *X* to *N* - 1, so consecutive reads differ by one frame. The
same value twice in a row, or *X* = 0 just after a reset, starts no
read; both occur only during a flush, whose reads are ignored.

4.5 Core to engines (seeds and windows)
---------------------------------------

Engine *g* receives up to two seeds per cycle on ports
``seed_valid[2g+b]``, ``seed_descriptor[2g+b]`` (*b* = 0 carries the
lower position). A seed descriptor is:

.. table:: Seed descriptor

   =======  =====  =====================================================
   Bits     Width  Field
   =======  =====  =====================================================
   60:37    24     frame *N*
   36:29    8      seed position *p*
   28:26    3      cut set
   25:14    12     touch mask {edge 2, halo 2, links 8}
   13:8     6      raw time of the seed
   7:0      8      rows in the band stream (table below)
   =======  =====  =====================================================

The touch mask depends on geometry only. Bit *L* of links is set if a
position of the window inside the tile rows belongs to link *L*, halo
bit *s* if the window holds a halo position of side *s*, and edge bit
0 (1) if the seed is in column 0 (the last column). The cluster queue
turns the mask into the invalid-touch, incomplete-halo and
possible-duplicate flags with the status of frames *N* - 1, *N* and
*N* + 1, because the halo status can arrive after the map read.

A row of the window exists for a frame only if it lies inside the tile
rows and its band was delivered in an unbroken run of consecutive bands
that also holds the seed's band. A row of frame *N* - 1 or *N* + 1 also
needs that frame's band at the seed's band index in the run. The rows
field records this for every row that the seed's own band does not hold.

.. table:: Rows field

   ===  ====================================
   Bit  Row
   ===  ====================================
   0    frame *N*, row above the band
   1    frame *N*, row below the band
   2    frame *N* + 1, band rows
   3    frame *N* + 1, row above the band
   4    frame *N* + 1, row below the band
   5    frame *N* - 1, band rows
   6    frame *N* - 1, row above the band
   7    frame *N* - 1, row below the band
   ===  ====================================

The engine fetches the window of a seed when the seed starts. In that
cycle it asserts ``window_request[g]`` with ``window_seed[g]`` = {frame
*N* bits 2:0, seed position 8, raw time 6, rows 8}, 25 bits, taken from
the descriptor. The core answers in ``window_slots[g]`` a fixed
``WINDOW_LATENCY`` cycles after the request (3 as built), the result of
a request in cycle *t* being valid in cycle *t* + ``WINDOW_LATENCY``.
The engine takes ``WINDOW_LATENCY`` as a parameter. The answer is 308
bits: a row map in bits 307:300 and twelve entries of 25 bits. The
entries come in the order of the window memories' banks, so that no
entry has to be moved to its window slot: entry 3 *h* + *c* in bits 25
*e* + 24 : 25 *e* (*e* = 3 *h* + *c*) is bank row *h* (tile row modulo
4) and window column *c* (*dc* + 1), each {present, pattern, energy 13,
relative time 10 signed}. Bits 2 *h* + 1 : 2 *h* of the row map give
the window row of bank row *h*: 0, 1 or 2 for *dr* = -1, 0 or 1, and 3
for the bank row that is in no window row. The entries of that bank row,
of a window row outside the tile (which keeps its map value) and of a
position without an in-window hit are all zero. The relative time is 64
(*N*\ :sub:`g` - *N*) + *c*\ :sub:`g` of the in-window hit, where
*c*\ :sub:`g` is its corrected time (the stored value minus 32), and
the pattern bit is the stored pattern bit of that hit. The pattern bit
of window slot 3 (*dr* + 1) + (*dc* + 1) is therefore taken from the
entry in the bank row whose map value is *dr* + 1, and the seed is the
entry of map value 1 in column 1.

The core keeps every band it receives in window memories for 32 cycles,
one set per engine, and the window is formed from them at the request
with the ``WINDOW`` register then in force. The answer is defined for a
request made from the cycle after the seed's descriptor to 12 cycles
after it, and only if no band delivered to the core from the seed's
band up to the request jumps, that is, carries another (frame, band)
than the one after the band delivered before it. The drain deadline
keeps every start within 8 cycles of the descriptor. A jump is always a
flush, whose frames in flight are sent as flush words, so the engines
only empty their queues when the count jumps.

The core also gives every engine ``capture_frame`` and
``capture_band``, the frame and band whose seeds are in this cycle's
descriptors, so that the engine can apply the drain deadline (a seed of
frame *N* may start while 4 ``capture_frame`` + ``capture_band`` <= 4
*N* + 8). ``sweep_frame`` and ``sweep_band`` are the same count two
cycles later, for the cluster queue.

4.6 Engines to cluster queue
----------------------------

Each engine gives at most one result per cycle, a fixed
``ENGINE_LATENCY`` (14) cycles after the seed starts: ``cluster_valid`` with
``cluster`` {frame 24, position 8, sum 17, pattern 9, count 4, mean 8,
flags 3 (late, narrow, energy, late in the top bit), touch mask 12},
85 bits, or ``drop_valid`` with ``drop_frame`` for a seed dropped at
the deadline. The cluster queue counts on the sweep count, which runs
two cycles behind the capture count, so its own ``ENGINE_LATENCY`` is
12.

4.7 Cluster queue to trigger link
---------------------------------

``cluster_queue`` forms the 64-bit word of each frame and holds it until
the frame's release cycle. ``trigger_link`` takes ``word_valid`` and
``word`` (64 bits) once per frame, in the core cycle that the timeline
gives, and serializes it on ``trig_data`` with the frame clock on
``trig_clk``. ``state`` (2 bits: 0 running, 1 unsynchronized, 2 clock
lost) selects the output state.

A word is handed over when the cluster queue's lookup stage takes it, at
the end of the cycle after its release strobe and 36 ns before its first
bit (40 ns with the two-bit shift). The core reset clears the stages up
to that one only. ``word_valid``, ``word`` and the trigger link's word
registers have no reset, and the link takes a word whatever its
``reset`` input, so a word handed over before a core reset is sent whole
(specification section 11). The top level gives the link ``state`` bit 0
one cycle late, because a reset seen after the hand-over clears
``synced`` before the link takes the word.

Each frame clock word starts with ``clock_start``, and ``shift`` taken
with it gives the two-bit shift of the word and of its clock. Between
words the clock is low. ``frame_timeline`` gives ``clock_start`` with
every release strobe and, while unsynchronized, every frame on the grid
of the last word, through core resets as well. Its ``word_left`` counts
what is left of the clock word in progress, so a release whose word would
start inside it is withheld. The top level delays ``clock_start`` and
its shift by the cluster queue's three cycles.

4.8 Readout, histograms and scope
---------------------------------

``readout`` runs in the core domain. It takes the accepts from
``command_rx`` (``accept_valid``, ``accept_frame``) with the accept
number from the top level, a core-clock copy of ``busy_out``, the
timeline's ``frame``, ``synced`` and ``flushing``, the cluster
queue's ``sweep_frame`` and ``sweep_band``, and the hit records of the
eight digitizer links (section 4.1), from which it keeps its own hit
histories. It reads the cluster history through the cluster queue's
history read port, whose ``history_clock`` is the core clock, and
takes ``history_write_pointer`` as it is (Gray code, core domain),
together with the history's loss notes below. The readout registers
come from the register bank in the control domain and are copied when
``settings_toggle`` (the bank's ``network_toggle``) changes, after its
two-flop synchronizer. The bank holds them still for
16 control cycles after each change. ``readout_high`` is driven in the core domain to the timeline.
``accept_dropped_count`` (32 bits, core domain) is ``ACCEPT_DROPPED``.
The control-domain reset reaches the readout through the top level's
synchronizer. ``busy_out`` passes a two-flop synchronizer, because its
clock-loss bit is ORed in after the last core flop, so the busy flag of
an event lags the pin by two core cycles.

The cluster queue gives one loss note per block of four frames, in the
core domain, once the block's last frame can take no more records
(specification section 9.3.3).

.. table:: Cluster history loss notes (core domain)

   =========================  =====  ==========================================
   Signal                     Width  Content
   =========================  =====  ==========================================
   ``history_loss_valid``     1      one cycle per note
   ``history_loss_block``     6      block *k*, frames 4 *k* to 4 *k* + 3,
                                     modulo 256
   ``history_loss_frames``    8      bit *i* set if a record of frame
                                     4 *k* - 4 + *i* was refused
   =========================  =====  ==========================================

Complete events wait in an event buffer whose read side runs on the
``rgmii_tx`` clock and is read by the host port through the port below.

.. table:: Event buffer read port (rgmii_tx domain)

   ==================  =====  ================================================
   Signal              Width  Content
   ==================  =====  ================================================
   ``event_ready``     1      a complete event is at the head of the buffer
   ``event_length``    11     its payload length in bytes, while ready
   ``event_data``      8      the byte at the read position, first byte first
   ``event_next``      1      from the host port, advance by one byte
   ``event_done``      1      from the host port, the head event is finished
                              and its space is freed
   ==================  =====  ================================================

``event_data`` shows the first byte of the head event whenever
``event_ready`` is high and a new byte in the cycle after each
``event_next``, so the host port can take one byte per cycle.
``event_next`` and ``event_done`` are ignored while ``event_ready`` is
low, and ``event_ready`` falls for at least one cycle after each
``event_done``.

``monitor`` takes the hit records of the eight links, the engines'
``cluster_valid`` and ``cluster`` (section 4.6) and the accepts in the
core domain. The register bank passes every request to addresses 0x400
to 0x7FF to it in the control domain (``monitor_write``,
``monitor_read``, ``monitor_address`` 10 bits, ``monitor_write_data``
32 bits), at most one per control cycle, and waits for
``monitor_read_valid`` with ``monitor_read_data`` (32 bits), which
follows a read within 16 control cycles. The monitor also takes the
core reset, the control reset and the core-domain ``COUNTER_CLEAR``
pulse.

4.9 Host port to register bank
------------------------------

The host port passes each register access of a request to the register
bank in the control domain (``reg_write`` or ``reg_read`` for one
cycle, ``reg_address`` 12 bits, ``reg_write_data``) and waits for
``reg_done``, which ends every access, with ``reg_error`` for an
unmapped address or a write to a read-only register and, after a read,
``reg_read_valid`` with ``reg_read_data``. Only one access is
outstanding at a time, and ``reg_read_data`` holds its value until the
next read. A write to the configuration memory waits while
``config_loader`` holds the memory, at most one load (about 3 us).
``CONFIG_CLEAR`` waits in the same way and then rewrites the 332 loaded
memory words with their defaults in 332 control cycles, and its
``reg_done`` comes at the end of that walk. A read waits while the
memory port is taken by a write.

Before any access the protocol engine checks every word address of a
request through the bank's combinational check port. The other signals
between the two units are listed below, all in the control domain.

.. table:: Host port and register bank signals

   =======================  =====  =========  ==================================================
   Signal                   Width  Driven by  Content
   =======================  =====  =========  ==================================================
   ``check_address``        12     host port  word address under check
   ``check_mapped``         1      bank       the address is in the register map
   ``check_readable``       1      bank       not write-only (0x003, 0x036), for mapped ones
   ``check_writable``       1      bank       not read-only, for mapped ones
   ``cfg_ip_address``       32     bank       ``IP_ADDRESS``
   ``cfg_mac_address``      48     bank       ``MAC_HIGH`` and ``MAC_LOW``
   ``cfg_host_ip_address``  32     bank       ``HOST_IP_ADDRESS``
   ``cfg_host_port``        16     bank       ``HOST_PORT``
   ``network_toggle``       1      bank       toggles when a network register changes
   ``cfg_phy_reset``        1      bank       ``PHY_CONTROL`` bit 0
   ``mdio_start``           1      bank       one cycle, starts ``mdio_command``
   ``mdio_command``         27     bank       ``MDIO_COMMAND`` bits 26:0, held while busy
   ``mdio_status``          32     host port  ``MDIO_STATUS``
   ``counter_clear``        1      bank       one cycle on ``COUNTER_CLEAR``
   ``host_count_select``    3      bank       host counter 0x038 + select
   ``host_count``           32     host port  that counter, combinational
   =======================  =====  =========  ==================================================

The MAC domains copy the network registers when they see
``network_toggle`` change through their own two-flop synchronizer. The
bank holds the network registers and ``CONFIG_CLEAR`` for 16 control
cycles after each change, so a copy is always taken from stable values.
The eight host counters are kept by the host port in distributed RAM,
each stepped by one incrementer in turn.

The host port reads replies and events on its ``rgmii_tx`` clock. It is
the reader of the event buffer port of section 4.8, and takes a reply
ahead of an event. It sends an event once a host MAC address has been
learnt and otherwise frees it with ``event_done`` alone, counted in
``EVENT_DISCARD``. Every two ``event_done`` pulses are at least 14
cycles apart.

5 Build Layout
==============

Sources live under ``rtl/`` (synthesis) and ``sim/`` (simulation
models and testbench). ``make`` targets are defined in ``Makefile`` and
in fragments ``mk/*.mk``. Build products go under ``build/``.

6 Stimulus and Model Interface
==============================

The bit-exact model (package ``corrientes_model`` under ``model/``) and
the top-level testbench read the same stimulus, a JSON file in
``tests/cases/``. Every time in it is board time in ns (section 2.2 of
the specification), so the first sync at time 32 *F* with payload *F*
fixes the origin. The testbench starts its lanes, clocks and neighbor
models before the first sync.

.. table:: Stimulus fields

   ===================  ============================================================
   Field                Content
   ===================  ============================================================
   ``image``            "barrel" or "endcap"
   ``end_ns``           board time at which the run ends
   ``core_phase``       0 or 1, the divider phase that the testbench forces
   ``registers``        {name: value or list} written before the first sync
   ``register_writes``  [[t_ns, name, index or null, value], ...]
   ``commands``         [[t_ns, "sync" or "accept", payload], ...] or
                        [[t_ns, "raw", 32-bit word]]; t_ns is the start bit
   ``digitizer``        [[link, slot, word], ...] explicit words at absolute slots;
                        every other slot carries the idle word or the header
   ``lane_events``      [[link, lane, kind, t_ns, argument], ...]; kind "slip"
                        (argument +1 inserts, -1 deletes one bit at t_ns),
                        "stuck" (argument [value, end_ns]), "down" (argument end_ns)
   ``neighbor_in``      {"0": [[q, hex96], ...], "1": [...]}: superframes that the
                        neighbor sends; absent superframes are empty with code 0
                        while the neighbor is synchronized
   ``neighbor_down``    {"0": [[start_ns, end_ns], ...]}: no signal
   ``resets``           [[t_ns, domain, duration_ns], ...]
   ``clock_loss``       [[t_ns, duration_ns], ...]
   ``frame_clock_ns``   [t_ns or null, ...]: a rising edge of the frame clock while
                        unsynchronized, after power-up and after each clock loss;
                        where absent or null, no clock word is in progress at a load
   ===================  ============================================================

The model's result, also JSON, is what the testbench compares.

.. table:: Result fields

   =================  =============================================================
   Field              Content
   =================  =============================================================
   ``trigger``        [[N, release_ns, word as 16 hex digits], ...] for every frame
                      released in the run, including flush words
   ``trigger_state``  [[t_ns, "running", "unsynchronized" or "clock_lost"], ...]
   ``busy``           [[t_ns, 0 or 1], ...] changes of ``busy_out``
   ``neighbor_out``   {"0": [[q, hex96], ...], "1": [...]}
   ``neighbor_idle``  [[start_ns, end_ns], ...] spans without a frame count, in
                      which each side may send only code 3 and empty slots
   ``counters``       {register name: value} at ``end_ns``
   ``events``         [payload as hex, ...] in order
   ``debug``          per-frame seeds, clusters, link validity and halo codes
   =================  =============================================================

Times in the result that depend on pipeline depths that the
specification leaves to the RTL (busy edges, counter updates) are given
with the tolerance that the specification states for them.
