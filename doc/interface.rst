=====================================================================
corrientes-l1t Interface
=====================================================================

1 Description
=============

This document gives what is seen at the board's ports and registers:
every pin with its ball, bank and I/O standard, every register, the
timing budget of every external interface, and the outcome wherever two
requests can meet on one address or resource. Formats and rules are in
the corrientes-l1t Delayed-Cluster Trigger Board, Specification, whose
section numbers are cited below.

2 Ports
=======

Every LVDS pair is 2.5 V, the digitizer lanes are on the left side and
every other LVDS pair on the right side, and every LVDS output uses an
A/B pair. The table below is section 2 of the corrientes-l1t Pin, Bank
and Clock Plan, which is checked against ``constraints/pins.csv``, the
LPF and the device database by ``scripts/check_pins.py``.

.. include:: pinout.rst
   :start-after: complement ball of an LVDS pair is the B or D pin of the same PIO row.
   :end-before: 3 Banks

3 Registers
===========

Registers are read and written through the register protocol of the
specification's section 9.2. Types are R (read only), W (write only)
and C (configuration, read and write), and RW marks a monitor setting,
which returns to 0 after a core reset.

.. table:: Register map

   ===========  ======================  ====  ==========  =======================================
   Address      Name                    Type  Default     Content
   ===========  ======================  ====  ==========  =======================================
   0x000        ``ID``                  R     0x434C3154  "CL1T"
   0x001        ``IMAGE``               R     --          0 barrel, 1 endcap
   0x002        ``STATUS``              R     --          bit 0 synchronized, 1 flushing, 2 busy,
                                                          3 reference lost, 4 core_phase,
                                                          15:8 digitizer links locked,
                                                          17:16 neighbor receivers locked
   0x003        ``COMMAND``             W     --          bit 0 CONFIG_CLEAR, 1 COUNTER_CLEAR;
                                                          bits 8 to 12 reset of core, control,
                                                          link_left, link_right, rgmii for
                                                          1,024 ns (specification section 10)
   0x004        ``SEND_WINDOW``         C     28          bits 4:0, 1 to 28 frames
   0x005        ``PIN_OFFSET``          C     0           bits 5:0, 0 to 39 ref cycles
   0x006        ``MAP_READ``            C     72          bits 7:0, core cycles from close to
                                                          the map read, 67 to 72 (specification
                                                          section 11)
   0x007        ``WINDOW``              C     16          bits 4:0, 0 to 31 counts
   0x008        ``PATTERN_THRESHOLD``   C     30          bits 12:0, MeV
   0x009        ``RELAY_PRIORITY_MIN``  C     50          bits 12:0, MeV
   0x00A        ``LATE_THRESHOLD``      C     16          bits 8:0, signed counts
   0x00B        ``CLASS0_MASK``         C     7           bits 2:0, bit 0 late, 1 narrow,
                                                          2 energy
   0x00C        ``READOUT_FRAMES``      C     2           bits 2:0, 0 to 7 frames, above 3
                                                          taken as 3
   0x00D        ``TOWER_MAP_PRESCALE``  C     16          bits 15:0, 1 to 65535, 0 acts as 1
   0x00E        ``READOUT_HIGH``        C     8           bits 31:0, event buffer words x 64
   0x010+set    ``SEED_THRESHOLD``      C     50          bits 12:0, MeV, sets 0 to 7
   0x018+set    ``ENERGY_CUT``          C     500         bits 16:0, MeV, sets 0 to 7
   0x020+set    ``NARROW_COUNT``        C     3           bits 3:0, sets 0 to 7
   0x028+set    ``NARROW_FRACTION``     C     40          bits 6:0, 64ths, sets 0 to 7
   0x030        ``IP_ADDRESS``          C     0xC0A80110  bits 31:0, board IPv4 address
                                                          (192.168.1.16)
   0x031        ``MAC_LOW``             C     0xC0A80110  MAC address bits 31:0
   0x032        ``MAC_HIGH``            C     0x0200      bits 15:0, MAC address bits 47:32
   0x033        ``HOST_IP_ADDRESS``     C     0           bits 31:0, event destination
   0x034        ``HOST_PORT``           C     5002        bits 15:0, event destination port
   0x035        ``PHY_CONTROL``         C     0           bit 0 holds the PHY in reset
   0x036        ``MDIO_COMMAND``        W     --          bits 15:0 write data, 20:16 register,
                                                          25:21 PHY address, 26 write (1) or
                                                          read (0)
   0x037        ``MDIO_STATUS``         R     --          bit 31 busy, bits 15:0 data of the
                                                          last read
   0x038        ``FRAME_COUNT``         R     --          frames with a good FCS and length
   0x039        ``FCS_ERROR``           R     --          frames with a bad FCS or RX_ER
   0x03A        ``LENGTH_ERROR``        R     --          frames with a bad frame, IPv4 or
                                                          UDP length
   0x03B        ``CHECKSUM_ERROR``      R     --          IPv4 header, ICMP or UDP checksum
                                                          errors
   0x03C        ``REQUEST_ERROR``       R     --          register requests dropped or
                                                          answered with an error
   0x03D        ``RECEIVE_OVERFLOW``    R     --          frames dropped for a full receive
                                                          buffer
   0x03E        ``EVENT_SENT``          R     --          readout events sent
   0x03F        ``EVENT_DISCARD``       R     --          events discarded without a host MAC
   0x040+L      ``LINK_STATUS``         R     --          bit 0 locked, bits 15:8 count every
                                                          lock, the first one included
   0x048+L      ``LATE_COUNT``          R     --          late hits of link L
   0x050+L      ``LOSS_COUNT``          R     --          losses of link L, including the one
                                                          when board time leaves the domain
   0x058+s      ``RELAY_DISCARD``       R     --          bits 15:0 normal, 31:16 priority
   0x05A+s      ``NEIGHBOR_LOSS``       R     --          receiver losses and late halo records of side s
   0x060        ``SEED_DROP``           R     --          seeds dropped at the deadline
   0x061        ``MISSED_RELEASE``      R     --          frames with missed release
   0x062        ``FLUSH_COUNT``         R     --          flushes
   0x063        ``FLUSH_FRAMES``        R     --          flush words sent
   0x064        ``SYNC_MATCH``          R     --          matching syncs
   0x065        ``COMMAND_ERROR``       R     --          command words ignored
   0x066        ``ACCEPT_COUNT``        R     --          accepts received
   0x067        ``ACCEPT_DROPPED``      R     --          accepts without an event
   0x068        ``MAP_OVERRUN``         R     --          hit writes to read frames
   0x069        ``CANDIDATE_FRAMES``    R     --          frames with a candidate
   0x070+L      ``DOUBLE_HIT``          R     --          second hits of a tower in a frame, link L
   0x078+s      ``HALO_DOUBLE_HIT``     R     --          the same for halo side s
   0x100+p      ``TIME_OFFSET``         C     0           signed 6 bits, position p
   0x200+16s+r  ``HALO_OFFSET``         C     0           signed 6 bits, halo side s row r
   0x400        ``MONITOR_COMMAND``     W     --          bit 0 clear hit-time histograms,
                                                          1 clear cluster histograms, 2 arm scope
   0x401        ``MONITOR_STATUS``      R     --          bit 0 hit-time clear running, 1 cluster
                                                          clear running, 3:2 scope idle, armed,
                                                          triggered, done; 25:16 trigger index
   0x402        ``MONITOR_PAGE``        RW    0           bits 7:0, window page
   0x403        ``SCOPE_SOURCE``        RW    0           bits 4:0, stream 0 to 16
   0x404        ``SCOPE_TRIGGER``       RW    0           bits 1:0 mode, 25:16 post-trigger count
   0x405        ``SCOPE_LEVEL``         RW    0           bits 16:0, energy or sum, MeV
   0x406        ``MONITOR_LOST``        R     --          records not counted on a full queue
   0x407..6FF   reserved                R     0           writes ignored
   0x700..7FF   ``MONITOR_WINDOW``      R     --          the page of specification section 13.3
   ===========  ======================  ====  ==========  =======================================


Counters are 32 bits unless stated and wrap. They keep their values
through every domain reset and clear only at power-up and on
``COUNTER_CLEAR``. ``RELAY_DISCARD`` counts the edge hits that the relay
discards by the rules of the specification's section 4.4, and not the
hits that a load or a core reset empties from its queues. The default MAC
address is locally administered and holds the default IPv4 address in its
low four bytes. Every address not listed above, and every address from
0x800 up, is unmapped.

4 Meeting Requests
==================

The table below gives the outcome wherever two requests can meet on one
address or resource. "Order free" means either order can occur and
both give a correct result.

.. list-table:: Meeting requests
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Flush clear, hit write and scrub on one map RAM write port
     - Fixed priority: clear, then hit write, then scrub. Hits are
       discarded while the clear runs, so a hit never loses to the
       clear. The scrub waits for a free cycle and never delays a hit.
   * - Two links writing one map RAM
     - Cannot occur. Every map RAM has one writer (specification section
       5.1), and every link and halo side has its own status table.
   * - Hit write and map read of the same address in one cycle
     - Cannot occur. A frame is read only after the last write that the
       timeline allows for it, a later write to it is dropped as an
       overrun, and the same address is reused only by a frame 128
       frames later, which is not live at that time.
   * - Scrub write and map read of the same address in one cycle
     - Cannot occur. The scrub writes only slots that are not live, and
       the read slot is live.
   * - Two hits for one tower and frame
     - The first hit to reach the writer is kept, and the later one is
       dropped and counted in ``DOUBLE_HIT`` (specification section 3.6).
   * - Hit write to a frame already read
     - Dropped and counted in ``MAP_OVERRUN``.
   * - Configuration write and a domain using the value
     - The write changes the configuration memory only. The core domain
       takes the value at the next load, which starts with the next
       flush, so it takes effect for all units at once (specification
       section 10). A write that meets the start of a load waits for the
       load to end and is taken by the next one. Order free.
   * - ``CONFIG_CLEAR`` and a configuration load
     - The clear waits for a load under way to end, like a write. A load
       that starts while the clear writes the defaults takes the
       defaults for every word. The clear is answered when the last
       default is written, so every later read and load sees the
       defaults (specification section 10).
   * - Register read of a counter and its increment
     - Order free. The read returns the value before or after the
       increment, never a mixture, because counters cross into the
       control domain through a snapshot handshake or Gray code.
   * - ``COUNTER_CLEAR`` and an increment in the same cycle
     - The clear wins and the increment is lost.
   * - Accept during a flush or while unsynchronized
     - The accept is numbered and produces an event with flag bit 2
       (accepted while busy). Frames inside the flush have no clusters.
   * - Accept while the readout buffer is above ``READOUT_HIGH``
     - Busy is already asserted. The event is built while the buffer
       has room for the largest event (368 words) when its assembly
       starts. Otherwise the accept is numbered, counted in
       ``ACCEPT_DROPPED`` and produces no event, so the host sees the
       gap in the numbers.
   * - Write of a readout register while an event is assembled
     - The event keeps the ``READOUT_FRAMES`` that it started with. The
       new value reaches the readout within 64 ns and applies from the
       next event, ``TOWER_MAP_PRESCALE`` from the next accept and
       ``READOUT_HIGH`` at once (specification section 10).
   * - Histogram update and register read of the same bin
     - Order free. The read returns the count before or after the
       update, never a mixture.
   * - Histogram clear and records arriving meanwhile
     - The records are not counted. A read during the clear returns 0
       or the old count.
   * - Scope arm during a capture
     - The capture restarts with the settings then written.
   * - Accept during a control-domain reset
     - Numbered in the core domain, counted in ``ACCEPT_DROPPED``, no
       event. Busy is asserted for the whole reset.
   * - Sync during a flush
     - A sync that loads the count restarts the flush from its own start
       bit. A matching sync is counted and the flush continues.
   * - Register request during a control-domain or rgmii reset
     - The request is lost and no reply is sent. A request that waits in
       the receive buffer or is being executed when the control domain
       is reset is lost in the same way.
   * - Two register requests, or a request and an ARP or echo request
     - Executed one at a time and answered in order of arrival at the
       pins (specification section 9.2).
   * - A register reply and a readout event both ready to send
     - The reply goes first. A frame already started is sent to its end.
   * - Write of ``IP_ADDRESS`` or the MAC address while requests wait
     - Each waiting request is answered from the addresses that it was
       accepted under: an ARP reply from the MAC address that the
       receiver held when the request arrived and the IP address that it
       asked for, an echo
       or register reply from its request's destination addresses
       (specification section 9.1). Frames that start arriving after the
       new value takes effect (within 1 us) are checked against it.
   * - Write of ``HOST_IP_ADDRESS`` and a readout event
     - An event already started finishes to the old destination. The
       learnt host MAC address is forgotten, and later events are
       discarded and counted in ``EVENT_DISCARD`` until a frame from the
       new host address is received.
   * - ``MDIO_COMMAND`` write while a transaction runs
     - The write is ignored. ``MDIO_STATUS`` bit 31 shows when the port
       is free.
   * - Write of ``COMMAND`` that resets the control or rgmii domain
     - The write is made, later words of its request are not written and
       no reply is sent.
   * - Reset of ``rgmii_tx`` while a reply or an event is sent
     - The frame is cut and sent again whole after the reset.
   * - Edge hit reaching the relay while a superframe is being composed
     - The hit is eligible by its arrival slot only (specification
       section 4.4), and every hit eligible for a superframe reaches the
       relay before that superframe is composed. Order free.
   * - Digitizer or neighbor record FIFO full
     - Cannot occur at the specified rates. A link writes at most one
       record per slot and one per frame, and the core reads one per
       cycle. An overflow would mark the link lost.

5 External Interface Timing
===========================

Each external interface has the budget below. Figures marked (assumed)
are properties of the equipment on the other side that the board relies
on and cannot check.

.. list-table:: Interface timing budgets
   :header-rows: 1
   :widths: 22 78

   * - Interface
     - Budget
   * - Digitizer lanes, 600 Mb/s
     - Unit interval 1,667 ps. The receiver centres its sampling point
       with DELAYF (128 taps, about 25 ps each) and needs an eye of at
       least 400 ps at the ball (assumed jitter and skew of the sender
       and cable below 1,267 ps together). Lane-to-lane skew up to 7
       bits (assumed). Phase drift slower than 100 ps per 100 us between
       relocks (assumed).
   * - Neighbor lanes, 600 Mb/s
     - As the digitizer lanes, with a cable delay of at most 25 ns
       (assumed) and both boards' pin offsets within 10 ref cycles.
   * - Reference clock, 250 MHz
     - Jitter within the PLL input limits (assumed). Loss detected within
       1 us.
   * - Command stream, 250 Mb/s
     - Unit interval 4 ns, sampled on both core clock edges through
       DELAYF held at tap 0. A bit must change 3.5 to 0.5 ns before a
       rising edge of ``ref_clk`` at the balls and belongs to the ref
       cycle that this edge starts (specification section 8.1). A sender
       that changes its bits on its own reference edge meets this when
       the command pair reaches the balls 0.5 to 3.5 ns (modulo 4 ns)
       ahead of ``ref_clk`` (assumed). Equal delays put every bit edge at
       the sampling edge. The sampling edge lies 0.05 ns after the
       ``ref_clk`` edge in the simulation models and is not timed on the
       device (nextpnr-ecp5 does not time I/O cells), so the window
       holds only while that edge lies within 0.5 ns of the ``ref_clk``
       edge less the ``IDDRX1F`` setup or hold time (known issue).
   * - Trigger link, 500 Mb/s
     - Word start at the pins exactly at the release, to the ref cycle.
       Data pairs and frame clock leave from ODDRX2F cells of one bank
       on one edge clock, so their skew is the bank's output skew
       (assumed below 200 ps).
   * - Busy
     - A level. Asserted within 1 us of a clock loss through a path that
       needs no PLL clock, otherwise within 100 ns of its cause.
   * - RGMII
     - 125 MHz DDR, 1000 Mb/s only, LVCMOS25. Transmit: TXD and TX_CTL
       leave ODDRX1F cells on ``rgmii_tx`` and TXC leaves an ODDRX1F on
       the PLL output 2 ns (90 degrees) later, so the PHY's own transmit
       delay must be off. Receive: the PHY delays RXC by 1.5 to 2.0 ns
       against its data (RGMII internal delay on, assumed), which leaves
       a setup time of 1.5 ns and a hold time of 1.5 ns at the balls
       after 0.5 ns of skew (assumed). RXD and RX_CTL go to IDDRX1F cells
       without a delay element, clocked by RXC through its PCLK input
       and the primary clock network. The insertion delay of that path
       moves the sampling point later and is neither measured nor
       derived (nextpnr-ecp5 does not time I/O cells), so the hold
       margin at the cells is 1.5 ns less that delay. The budget is
       open until that delay is bounded below 1.5 ns. MDC 1.95 MHz, MDIO sampled 16
       ns before the rising edge of MDC.
