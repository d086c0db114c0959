=====================================================================
corrientes-l1t Delayed-Cluster Trigger Board, Specification
=====================================================================

.. contents::
   :depth: 2

1 Description
=============

The board finds calorimeter clusters in a tile of 256 towers in every
32 ns frame and sends at most one delayed-cluster candidate per frame to
the global trigger, exactly 1,000 ns after the frame closes at the
digitizer pins. Hits arrive zero-suppressed on eight digitizer links and
on two neighbor links, are written by frame into a tower map, and are
read back one band of rows per core cycle. The core marks local-maximum
seeds, comparing hits in absolute time across frame edges, and captures
the 3x3 window of each seed for one of eight timing and shape engines.
The engines form the 3x3 sum, hit pattern, hit count and energy-weighted
mean time and set the cluster flags. A cluster queue counts the clusters
that pass the candidate cuts and chooses the candidate, and a retimer
releases the trigger word of each frame at its fixed time. The host port
(RGMII, UDP) carries register access and one readout event per accept.

Two images are built from one Verilog source on the LFE5U-85F-8BG381.
They share their pins, and their RTL differs only in the core region.
The shell placement is not yet constrained to a floorplan shared by both
images.

.. table:: Images

   ======  ====  =======  ========================  ===================
   Image   Rows  Columns  Halo columns              ``IMAGE`` parameter
   ======  ====  =======  ========================  ===================
   Barrel  16    16       one each side, 16 towers  0
   Endcap  8     32       one each side, 8 towers   1
   ======  ====  =======  ========================  ===================

This specification fixes every format, time and rule that the RTL, the
bit-exact model and the testbench are built from. A number that
verification needs is given once, here. Deviations from the
architecture, each with its arithmetic, are collected in section 14.

2 Time Base
===========

2.1 Clocks and units
--------------------

All board timing derives from the 250 MHz reference that the trigger
distribution supplies. The units below are used throughout.

.. table:: Time units

   =============  =========  ==========================================
   Unit           Length     Relation
   =============  =========  ==========================================
   ref cycle      4 ns       250 MHz reference, one command bit
   core cycle     8 ns       125 MHz core clock, 2 ref cycles
   link cycle     6.667 ns   150 MHz link clock, 4 bits of one lane
   time count     0.5 ns     hit time resolution
   frame          32 ns      4 core cycles, 8 ref cycles, 64 counts
   slot           26.667 ns  one 32-bit digitizer word, 4 link cycles
   superframe     160 ns     5 frames, 6 slots, 20 core, 24 link cycles
   header period  640 ns     20 frames, 24 slots
   =============  =========  ==========================================

2.2 Board time and frame numbers
--------------------------------

Board time is counted in ref cycles at the command pins. The sync
command (section 8.2) defines it: the ref cycle to which the start bit
of a sync word belongs at the ``cmd_in`` pins (section 8.1) is the first
ref cycle of frame *F*, where *F* is the sync payload. Frame *N* then occupies
board time [32 *N*, 32 *N* + 32) ns. The frame number counts modulo
15 x 2^20 = 15,728,640, which fits 24 bits and is a multiple of 20
(header periods), of 2^14 (map tags) and of 32 (frame tags), with
15 x 2^20 / 20 a multiple of 256 and 15 x 2^20 / 5 a multiple of 2^16,
so that every slot, superframe and tag sequence runs on across the
wrap. A count of 2^24 would break the header and superframe grids at
every wrap, once per 0.537 s. A sync payload of 15 x 2^20 or more is
taken modulo 15 x 2^20 and never matches a running count.

Inside the board the frame timeline keeps the frame number below
15 x 2^20. Units add to frame numbers modulo 2^24 and compare them on
their low 20 bits at most, which is exact across the wrap because 2^24
and 15 x 2^20 are both multiples of 2^20. The link board time, the map
store and the relay divide the frame number by 5 after a load, and each
of them steps from frame 15 x 2^20 - 1 to frame 0 as from any frame to
the next.

The core clock is divided from the trigger edge clock and can start on
either phase of the reference. The command receiver measures which one
from the position of the sync start bit (``core_phase``, 0 or 1) and the
trigger link shifts its serializers by two bits when needed, so that
every time stated at a pin holds to the ref cycle on either phase.

2.3 Digitizer time and pin offset
---------------------------------

The digitizers send on the distributed clock. Their slot timeline at the
board's pins lags board time by the pin offset ``PIN_OFFSET``
(register, ref cycles, 0 to 39). Digitizer time *x* is board time *x* +
4 ``PIN_OFFSET`` ns. Slot *S* (an absolute slot number) occupies
digitizer time [80 *S*/3, 80 (*S* + 1)/3) ns, so slot 24 *P* is the
header slot of header period *P*, which begins with frame 20 *P*. The
neighbor boards of one system run the same ``PIN_OFFSET`` and
``SEND_WINDOW`` (section 4.6).

2.4 Frame close and release
---------------------------

Frame *N* closes at the digitizer pins at digitizer time
32 (*N* + 1 + ``SEND_WINDOW``) ns, where ``SEND_WINDOW`` is the send
window in frames (register, 1 to 28). The trigger word of frame *N*
leaves the trigger link pins at exactly close + 1,000 ns:

  release(*N*) = 32 (*N* + 1 + ``SEND_WINDOW``) + 4 ``PIN_OFFSET`` + 1000 ns
  of board time.

At that instant the first bit of the word is present on all four
``trig_data`` pairs and ``trig_clk`` makes its rising edge (section 7).

3 Digitizer Links
=================

3.1 Physical layer
------------------

Link *L* (0 to 7) has two lanes, ``dig_lane[2L]`` (lane 0) and
``dig_lane[2L+1]`` (lane 1), each at 600 Mb/s with no forwarded clock.
A 32-bit word is sent in one slot, bits 31 to 16 on lane 1 and bits 15
to 0 on lane 0, each lane most significant bit first, both lanes
starting together. The receiver tolerates a lane-to-lane skew of up to
7 bits and any static phase against its own clock.

3.2 Tower numbering
-------------------

Position *p* of the tile is numbered row by row.

.. table:: Positions and links

   ============  =============================  =============================
   Quantity      Barrel                         Endcap
   ============  =============================  =============================
   position *p*  16 row + col                   32 row + col
   link *L*      col mod 8                      col mod 8
   index *i*     *p* div 8 = 2 row + col div 8  *p* div 8 = 4 row + col div 8
   band *k*      row div 4                      row div 2
   engine *g*    col div 2                      col div 4
   ============  =============================  =============================

Link *L* carries the 32 towers with *p* mod 8 = *L*, so *p* = 8 *i* +
*L*. Halo positions have column -1 (left, from neighbor link 0) and
column 16 or 32 (right, from neighbor link 1) and are identified by side
and row.

3.3 Word formats
----------------

The 29 data bits *D* of a hit are packed into the word around three
check bits. The word is {*D*\[28:14\], ``p1``, *D*\[13:0\], ``k``,
``p0``}, so ``p1`` is bit 16 (lane 1) and ``k`` and ``p0`` are bits 1
and 0 (lane 0).

.. table:: Hit data field *D*

   =====  =====  =============================================
   Bits   Width  Field
   =====  =====  =============================================
   28:24  5      tower index *i*
   23:11  13     energy, MeV, 1 to 8191 (0 marks an idle word)
   10:6   5      frame tag, *N* mod 32
   5:0    6      time within the frame, 0.5 ns counts
   =====  =====  =============================================

The check bits are computed as follows.

* ``p1`` makes word bits 31 to 16 odd parity.
* ``p0`` makes word bits 15 to 0 odd parity.
* ``k`` is the parity of *D* AND ``KEY(L)``, where bit *j* of the
  29-bit mask ``KEY(L)`` is bit (*j* mod 4) of *L* + 1.

A lane stuck at 0 or at 1 gives even parity on its 16 bits, so it fails
on every word. A word from another link fails ``k`` for half of all data
values.

The idle word of each link is given in the table below. Its energy is
0, its two parity bits are 0 and its tower field differs from every
other link's. Because the bits next to the energy field on both lanes
are 0, a one-bit slip of either lane in a run of idle words always
gives a word with energy 0 that differs from the idle word. A slip is
taken to repeat one bit or to drop one, as a sampling point that drifts
across a bit edge does. Any such
word is a broken idle word.

.. table:: Idle words

   ====  ============  ====  ============
   Link  Idle word     Link  Idle word
   ====  ============  ====  ============
   0     32'h100004AA  4     32'h800002AA
   1     32'h2000052A  5     32'hB0000554
   2     32'h400004AA  6     32'hD00004AA
   3     32'h700002AA  7     32'hE00002AA
   ====  ============  ====  ============

The header word fills slot 24 *P*. Lane 1 carries {8'hF8, *P*\[7:0\]}
and lane 0 carries {8'hF8, *L*\[2:0\], *C*\[4:0\]}, where *C* is the
CRC-5 with polynomial x^5 + x^2 + 1, initial value 5'b11111, over the
11 bits {*P*\[7:0\], *L*\[2:0\]}, most significant bit first, with no
final inversion.

3.4 Alignment and lock
----------------------

Each lane is delay-aligned with its DELAYF and word-aligned by finding
the bit position of the 8'hF8 header pattern that repeats every 384
bits. The delay is set to the middle of the widest run of settings at
which two consecutive headers are received without error, searched in
steps of four taps. The lanes are then deskewed so that their header
bits coincide. The search has a fixed length, so that relock times are
predictable. It starts at header slot 24 *P*, steps through 32 delay
settings (0 to 124 taps in steps of 4) for two header periods each
(periods *P* to *P* + 63), applies the chosen setting during periods
*P* + 64 and *P* + 65, and locks at header 24 (*P* + 66) if that header
passes every check, 42.24 us after the start. Otherwise it starts again
at that header. A lock header that passes the pattern, CRC and link
number checks but fails the period count or finds the board
unsynchronized keeps the alignment, and the following headers are tried
the same way, as after a loss (section 3.5).

A link is locked from the first header after alignment that passes every
header check.

.. table:: Header checks

   ==================  ============================================
   Check               Pass condition
   ==================  ============================================
   pattern             8'hF8 in bits 31:24 and 15:8
   CRC                 *C* matches
   link number         lane 0 carries *L*
   period count        the first header bit of the later lane arrives
                       within 20 ns of board time 640 *P'* + 4
                       ``PIN_OFFSET`` ns, for some *P'* with *P'* mod
                       256 = *P*
   board synchronized  the board has a frame count (section 8.3)
   ==================  ============================================

The lock slot is the header slot 24 *P'*. From then on the receiver
knows the absolute slot number *S* of every word.

3.5 Loss and relock
-------------------

A locked link is lost at the first slot with any of the events below.
The loss slot is that slot.

* A header that fails a check of section 3.4.
* A hit word with a parity or ``k`` failure.
* A broken idle word.
* No board time in the link domain, which follows a core reset or a
  clock loss (section 8.6.2).

Every loss is counted in the link's ``LOSS_COUNT``. Board time leaves
the link domain at the same instant for every link, so each link that
is locked then counts exactly one loss, whether or not one of its
headers falls while the time is away.

After a loss the receiver discards words and waits for the next header
at the current alignment. If that header passes every check, the link
locks again at it. If it passes the pattern, CRC and link number checks
but fails the period count or finds the board unsynchronized, the
alignment is kept and the next header is tried in the same way, so a
core reset, or a sync that leaves the digitizers' slot grid in place,
never costs a full search. A sync that moves the count by a number of
frames that is not a multiple of 5 moves the grid and costs a full
search of every link. Otherwise a full search
(section 3.4) starts at that header slot. A relock involves only that
link and is not a reset of its clock domain.

A search needs board time, because it looks for the whole header, period
count included, within 20 ns of its expected time. No search starts
while the board has no frame count, and a search under way when the
count is lost or loaded starts again. A load that moves the count by a
multiple of 5 x 2^19 frames is the exception. It leaves the link
domain's 19-bit superframe number continuous, so it raises no reload
and the search goes on. A search stops as soon as board time leaves the
link domain and makes no further delay step until the next search
starts.

Board time reaches the receivers 70 to 78 ns after the start of
superframe *q*, the first superframe that begins at least eight frames
after a load, or the first whose time arrives after a reset of the link
domain ends. The first search after board time arrives starts at the
first header slot 24 *P* for which

  640 *P* + 4 ``PIN_OFFSET`` + 200 ns >= 160 *q* ns,

so that the search steps at least 25 ns after the receiver can use the
time, whatever the crossing takes. The rule holds at power-up, after a
reset of the link domain, and for a search that a load starts again,
with *q* the superframe that brought the new count.

3.6 Frame of a hit and lateness
-------------------------------

A hit word in slot *S* with tag *tag* belongs to frame

  *N* = *g* - ((*g* - *tag*) mod 32), with *g* = floor(5 *S* / 6),

the latest frame not after the frame in which the slot begins. The hit
is on time if the slot ends no later than the close of frame *N*:

  5 (*S* + 1) <= 6 (*N* + 1 + ``SEND_WINDOW``).

The last on-time slot of frame *N* is therefore

  *S*\ :sub:`last`\ (*N*) = floor(6 (*N* + 1 + ``SEND_WINDOW``) / 5) - 1.

An on-time hit of a locked link is written into the map (section 5). A
late hit is counted in the link's late counter and never written. A hit
sent 32 or more frames after its own frame cannot be told from an
on-time hit of a later frame, so at a send window of 28 only hits in
the three to four slots after the close are recognized as late. The
digitizers must therefore discard and count every hit that they cannot
send within the send window (an assumed property of the digitizers,
interface document section 5). A
late hit of frame *N* received in a slot up to *S*\ :sub:`check`\ (*N*)
also sets the late-hit flag of frame *N* (section 7.2).

The digitizers resolve two pulses of one tower only 32 ns apart, and the
board takes this as a rule on its input: a tower has at most one hit
within any 64 counts of absolute time. Because ``WINDOW`` is at most 31
counts, the window of a seed then holds at most one hit of each of its
nine positions. Two hits closer than the rule allows are resolved as
follows, by the map writers, the relay and the model alike.

* Within one frame the first on-time hit of a tower that reaches its
  writer is kept. Every later hit of that tower and frame is dropped and
  counted in the link's ``DOUBLE_HIT`` counter (the halo side's
  ``HALO_DOUBLE_HIT`` for a halo hit), so a hit that has been relayed is
  never replaced.
* Across a frame edge both hits are kept, and the frame-*N* hit is the
  boundary hit of the edge (section 6.3).

A hit discarded by a flush or dropped as a map overrun (section 5.2) is
not written, does not count as the first hit and is not counted as a
double hit.

3.7 Link validity
-----------------

Link *L* is valid for frame *N* if it locked at a slot before

  *S*\ :sub:`open`\ (*N*) = ceil(6 *N* / 5),

the first slot in which a frame-*N* hit can be sent, and had no loss up
to and including the check slot

  *S*\ :sub:`check`\ (*N*) = *S*\ :sub:`last`\ (*N*) + 4.

The check slot ends 85 to 107 ns after the close. A link reports the
validity of frame *N* only while it knows its slot timeline. A frame
without a report is invalid. When link *L* is invalid for frame *N*,
every tower of link *L* is invalid in frame *N* (section 6.7).

4 Neighbor Links
================

4.1 Function
------------

Each board sends its own edge column to the neighbor on that side and
receives the neighbor's edge column as its halo column. Neighbor link 0
faces the left neighbor (column 0 goes out, halo column -1 comes in),
and neighbor link 1 faces the right neighbor (column 15 or 31 goes out,
the right halo comes in). The relay of link 0 takes the record stream of
digitizer link 0 and that of link 1 the stream of digitizer link 7, in
the core domain, in the order in which the map store receives it.

Both directions share the frame timeline of the two boards, so the
position of every superframe on the lane is known to both ends. A
receiver locks only on a training pattern sent at fixed superframes, and
a running check on every superframe catches a slip or a wrong frame
count. Each direction locks and relocks without the other.

4.2 Superframe format
---------------------

Each direction is one lane at 600 Mb/s carrying one 96-bit superframe
every 160 ns, most significant bit first. The hit slots come first and
the status codes last, so that a hit leaves as early as possible and the
codes can be composed after the link validity of the frames they cover
is known.

.. table:: Neighbor superframe

   =====  =====  ==================================================================
   Bits   Width  Field
   =====  =====  ==================================================================
   95:68  28     hit slot 0 (training pattern bits 55:28 in a training superframe)
   67:40  28     hit slot 1 (training pattern bits 27:0 in a training superframe)
   39:12  28     hit slot 2
   11:2   10     status codes of frames *N*\ :sub:`0`\ (*q*) to *N*\ :sub:`0`\ (*q*)
                 + 4, two bits each, *N*\ :sub:`0` in bits 11:10
   1:0    2      check *C*
   =====  =====  ==================================================================

.. table:: Neighbor hit

   =====  =====  ===============================================
   Bits   Width  Field
   =====  =====  ===============================================
   27:24  4      row
   23:11  13     energy, MeV (0 marks an empty slot, all bits 0)
   10:6   5      frame tag, *N* mod 32
   5:0    6      raw time within the frame, 0.5 ns counts
   =====  =====  ===============================================

Superframe *q* is a training superframe if *q* mod 32 = 0. Its bits 95:40
carry the training pattern

  ``T`` = 56'h3F_EE7E_E416_9510,

and only hit slot 2 carries a hit. Every shift of ``T`` by 1 to 47 bits
differs from ``T`` in at least 7 of the bits that overlap, so ``T`` can
be found at exactly one offset of the receiver's window (section 4.5),
whatever the bits around it.

The check *C* is the CRC-2 with polynomial x^2 + x + 1 and initial value
2'b11 over bits 95:2 of the superframe before whitening, most significant
bit first, with no final inversion.

Every bit of the superframe except the training pattern is whitened. Bit
95 - *j* (*j* = 0 to 95) is sent as its value XOR *w*\ :sub:`j`\ (*q*).
The sequence is formed in two steps by a 17-bit register *s*.

#. Seed. *s* starts at 17'h00001 and takes 48 steps. In step *i* the
   new bit *n* = *s*\[16] XOR *s*\[13] XOR *b* XOR (*s*\[4] AND *s*\[11])
   XOR (*s*\[7] AND *s*\[9]) enters, *s* becoming {*s*\[15:0], *n*},
   where *b* is bit 15 - *i* of *q* for *i* < 16 and 0 after. The seed is
   the result with bit 16 set.
#. Sequence. Starting from the seed, *w*\ :sub:`j` = *s*\[16], then *s*
   becomes {*s*\[15:0], *s*\[16] XOR *s*\[13]}, for *j* = 0 to 95.

Because the sequence depends on the superframe number through a
non-linear seed, a receiver whose superframe number or bit position
differs from the sender's sees random bits, whose check passes with a
chance of 1/4 (section 4.7).

The status codes have the meanings below.

.. table:: Status codes

   ====  ===========================================================
   Code  Meaning for frame *N*
   ====  ===========================================================
   0     every edge hit of the frame was sent
   1     a normal hit of the frame was discarded, no priority hit
   2     a priority hit of the frame was discarded
   3     all five codes are 3 (section 4.4), or the sender has no frame
         count
   ====  ===========================================================

A sender without a frame count sends all zeros, after it has finished the
superframe in progress when the count went (section 8.6.2).

4.3 Superframe timing
---------------------

At the nominal phase of the link clock (below), superframe *q* leaves the
sender's pins in the first lane bit period that starts at or after
digitizer time 160 *q* + ``NB_TX_LAG``, where
``NB_TX_LAG`` is 22 link cycles (146.7 ns). Lane bit periods start at
board time multiples of 5/3 ns, so the first bit is bit 88 + ceil(2.4
``PIN_OFFSET``) of board superframe *q*, counted from board time 160
*q*. The lag covers the path of the last eligible edge hit (section 4.4)
from the digitizer pins through the link receiver to the relay, the
choice of the hit slots and the serializer.

The sender times each superframe from the link clock edge at which it
sees the start of the board superframe from the core, so the bit above
holds at one phase of the link clock against board time. Let the link
clock rise at board times *φ* + 20/3 *m* ns. Superframe *q* then leaves
with its first bit at board time

  *E*\ (160 *q* + 16 + 4 ``core_phase``) + (76 - 2 ``core_phase`` +
  ceil(2.4 ``PIN_OFFSET``)) x 5/3 ns,

where *E*\ (*t*) is the first rising edge of the link clock at or after
*t*. At the nominal phase *φ* = 10/3 ``core_phase`` ns this is bit 88 +
ceil(2.4 ``PIN_OFFSET``) above. The link clock has the nominal phase
when the link PLL aligns its clock to the reference edges at board time
multiples of 20 ns, the link divider starts on the reference phase of
the core divider, and the start bit of the sync that set the count falls
on that 20 ns grid. A sync whose start bit lies 4 *k* ns after a point
of the grid moves *φ* by -4 *k* ns modulo 20/3 ns. A relock of the link
PLL after a clock loss moves *φ* too. The PLL aligns its clock to the
reference edges whose count since its start is a multiple of five, so a
loss of *n* reference edges moves that grid by 4 *n* ns modulo 20 ns,
and the link divider is assumed to restart on the reference phase at
which it started at power-up, which the design does not check.

The start of board superframe *q* reaches the sender as a toggle that
the core changes at its clock edge at *t* = 160 *q* + 16 + 4
``core_phase``, so a link clock edge close to *t* can take it, or leave
the superframe to the next edge, one link cycle later. The band around
*t* is the skew between the core and link clocks plus the delay from the
core flip-flop to the first link flip-flop, which no constraint bounds
in the device. In the top-level simulation both clocks have the same
delay and the flip-flops none, and an edge exactly at *t* leaves the
superframe to the next edge.

The table below gives the resulting offset from the nominal bit, in lane
bits, for ``PIN_OFFSET`` 0, with both outcomes where an edge falls at
*t*. The receiver places its window from its own link clock in the same
way (section 4.5), so its window moves with its own phase.

.. table:: Send bit offset for PIN_OFFSET 0

   ================  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
   *φ* (ns)          0      2/3    4/3    2      8/3    10/3   4      14/3   16/3   6
   ================  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
   ``core_phase`` 0  0      0      0      +1     -3/+1  -2     -2     -2     -1     -1
   ``core_phase`` 1  -2/+2  -2     -2     -1     -1     0      0      0      +1     +1
   ================  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The sender takes its grid from the board time that the link domain
receives from the core. After a load of the frame count, whose first
frame is *N*, the time of the new count arrives from board superframe
ceil((*N* + 8) / 5), and after a reset of the ``link_right`` domain that
ends at board time *t*, from board superframe ceil(*t* / 160).
Superframes from these on leave at the time above, each whitened with
its own number. Superframes before them are not specified. A receiver
without board time does not lock on them and a sender reset cuts its
lane, while a receiver that stays locked through a load can lose its
lock on them (section 4.5).

A core reset ends the count. Superframe *q* is composed in core cycle
20 *q* + 8 + ceil((``PIN_OFFSET`` - ``core_phase``) / 2) and its codes are
written 18 cycles later. The sender finishes every superframe composed
before the core sees the reset, whole and at its time, and sends zeros
from the next one on. Its codes are all 3 unless they were written before
the reset. Section 11 gives the resulting times.

4.4 Relay rules at the sender
-----------------------------

Only on-time hits of the edge column from a locked link are relayed. The
edge column is column 0 for link 0 and the last column for link 1, that
is tower index *i* with *i* mod 2 = 0 (left) or 1 (right) in the barrel
and *i* mod 4 = 0 or 3 in the endcap, row *i* div 2 or *i* div 4. The
relay keeps the first hit of a tower in a frame and drops the others, as
the map store does (section 3.6), so that both boards hold the same hit.
Like the map store, it drops the hits and status records of frames below
the first normal frame of a load (section 8.4), so the frames of a flush
keep codes 3.

Each hit carries its eligible superframe *e* = ceil((*S* + 4) / 6) for
its arrival slot *S*, the first superframe that starts at least 80 ns
after the end of its slot. Its frame *N* has the deadline superframe

  *q*\ :sub:`dead`\ (*N*) = ceil((*S*\ :sub:`last`\ (*N*) - 2) / 6),

one superframe before the first in which the last on-time slot is
eligible. The frames with *q*\ :sub:`dead` = *q* are always the five
frames *N*\ :sub:`0`\ (*q*) = 5 *q* - ``SEND_WINDOW`` - 2 to
*N*\ :sub:`0`\ (*q*) + 4.

* A hit is a priority hit if its energy is at least
  ``RELAY_PRIORITY_MIN``. This register must be set to the lowest seed
  threshold in use, because a hit below every seed threshold can never
  change a seed decision.
* A hit with *e* > *q*\ :sub:`dead`\ (*N*) is relay-late. It is discarded
  and counted in its class.
* Other hits enter the queue of their class in order of arrival. A hit
  whose deadline is before the superframe being composed is discarded and
  counted in its class.
* The hit slots of superframe *q* take the oldest hits with *e* <= *q*
  of the priority queue, then the oldest of the normal queue. A training
  superframe has only hit slot 2. Unused slots are empty.
* The codes of superframe *q* cover frames *N*\ :sub:`0`\ (*q*) to
  *N*\ :sub:`0`\ (*q*) + 4. All five are 3 if the edge link is invalid
  (section 3.7) for any frame of superframe *q* - 1, or a hit of such a
  frame was relay-late. Otherwise the code of a frame is 2 if one of its
  priority hits is still queued after the hit slots of *q* are filled,
  else 1 if one of its normal hits is, else 0. These hits are discarded
  at the next composition.

The validity of a frame is known at the sender by 254 ns after its close,
and a relay-late hit by 238 ns, while the codes of superframe *q* + 1 are
composed at least 280 ns after the close of any frame of *q*. The codes
of *q* itself can be composed before either is known, which is why they
travel one superframe later as the all-3 rule. A relay-late hit of frame
*N* is counted as discarded when it reaches the relay and never changes
the code of *N* in *q*\ :sub:`dead`\ (*N*), even when it arrives before
those codes are written.

A load empties the relay at a fixed core cycle, *s* + 21, where *s* is the
core cycle in which the start bit of the loading sync falls. A superframe
of the old count whose codes are written after that cycle (composition
cycle + 18 > *s* + 21) has codes 3. Superframes composed from that cycle
until the grid of the new count are not specified (section 4.3).

4.5 Receiver rules
------------------

The receiver takes the superframe number from its own board time. Both
boards must run the same ``PIN_OFFSET``, so superframe *q* reaches the
receiver's pins with its first bit at digitizer time 160 *q* +
``NB_TX_LAG`` plus the cable delay (at most 25 ns) and the sender's bit
error. The receiver looks for the start of each superframe in a window of
36 bit offsets (60 ns), which holds every start from 3 ns before to 40 ns
after 160 *q* + ``NB_TX_LAG`` on either phase of its own link clock.

**Training and lock.** The receiver tests the training pattern only in
training superframes. With a kept alignment (a delay setting and a bit
offset), a training superframe passes if ``T`` is found at that offset,
its check is good and it breaks no rule of the table below. A receiver
that is not locked locks at the first training superframe that passes
and takes that superframe. A training superframe that does not pass,
while the receiver is not locked, drops the alignment, and a search
starts at the next training superframe.

**Search.** A search uses 16 training superframes, one for each delay
setting from 0 to 120 taps in steps of 8, and looks for ``T`` at every
offset of the window. It applies the middle setting of the longest run
of consecutive settings at which ``T`` was found at one offset (the
lower middle for an even run, the first run on a tie) and keeps that
offset, and the 17th training superframe then decides as above. If no
setting found ``T``, the 17th training superframe is instead the first
of a new search, at setting 0. A search starts at the first training
superframe whose window opens at least 200 ns after board time reaches
the link domain, at power-up and after a ``link_right`` reset, and a
search under way when board time leaves the link domain starts again in
the same way when it returns. Board time reaches the receivers three
link cycles after the link clock edge that takes the start of board
superframe *q* (section 4.3), where *q* is the first superframe that
begins at least eight frames after a load, or the first whose time
arrives after a reset of the link domain ends. At the nominal link clock
phase this is 40 ns (``core_phase`` 0) or 43.3 ns (``core_phase`` 1)
after the start of board superframe *q*, and 36 to 46.7 ns at any phase.
With a good stream the receiver locks at the 17th training superframe of
the search, 87 us after it starts.
After a sync at frame 100 at power-up the search starts at superframe
32, the lock comes at superframe 544, and the halo is valid from frame
2720, the first whose final span (below) starts at the lock.

**Loss.** A locked receiver loses lock at a superframe with a failing
check, at a training superframe in which ``T`` is not found at the kept
offset, at a superframe that breaks a rule of the table below, and when
board time leaves the link domain at a core reset. It keeps the
alignment and waits for the next training superframe, so a loss of up to
one training period relocks without a search, while a slip, which moves
the offset, costs a full search. After board time returns with
superframe *q*, the next training superframe is the first numbered *q*
or later. A superframe numbered below *q* began without board time and
is not decided, so it can neither lock the receiver nor cost it the
alignment. At the nominal phase the window of *q* opens 143.7 + 4
``PIN_OFFSET`` ns after the start of board superframe *q*, at least 97
ns after the time arrives. A loss increments ``NEIGHBOR_LOSS``. A ``link_right``
reset drops the alignment and is not counted.

A load of the frame count while the board is synchronized does not take
board time from the link domain, where it runs on until the time of the
new count arrives, so a locked receiver keeps its lock through the load.
A superframe that the sender and the receiver number differently, as
around a load that changes the numbering, fails its check with a chance
of 3/4 (section 4.7) and then costs the lock. The receiver uses the
superframe number modulo 2^16 only, so a load that moves the count by a
multiple of 2^16 superframes changes nothing that it uses. A load
therefore increments ``NEIGHBOR_LOSS`` only when a superframe around it
causes one of the losses above.

.. table:: Receiver superframe rules

   ======================================  ====================================================
   Rule                                    Broken when
   ======================================  ====================================================
   empty slot                              a slot with energy 0 has another bit set
   slot order                              a hit follows an empty slot of the same superframe
   frame range                             (*N*\ :sub:`max` - tag) mod 32 > ``SEND_WINDOW`` - 2
   ======================================  ====================================================

A hit received in superframe *q* with tag *tag* belongs to frame

  *N* = *N*\ :sub:`max` - ((*N*\ :sub:`max` - *tag*) mod 32), with
  *N*\ :sub:`max` = 5 *q* - 4,

the newest frame that can have a hit eligible at *q*. The frames that
can be sent in *q* run from *N*\ :sub:`0`\ (*q*) to *N*\ :sub:`max`,
``SEND_WINDOW`` - 1 frames, so the tag is never ambiguous.

**Records.** A superframe is taken if the receiver is locked at it and
its check is good. For every superframe *q* during which the link domain
has board time, the receiver writes these records into a FIFO to the core
domain, each with its release slot *s* and *q* modulo 4.

.. table:: Halo records of superframe q

   =========  ================================================================
   Slot *s*   Record
   =========  ================================================================
   0 to 2     hit slot *s*, if *q* is taken and the slot is not empty
   3 to 7     early status of frame *N*\ :sub:`0`\ (*q*) + *s* - 3, code as
              received, or 3 if *q* is not taken
   8 to 12    final status of frame *N*\ :sub:`0`\ (*q* - 1) + *s* - 8
   =========  ================================================================

The final code of a frame *N* with *q*\ :sub:`dead`\ (*N*) = *q* - 1 is 3
if any of the superframes *q* - 7 to *q* was not taken, or the first code
of superframe *q* is 3, and otherwise its early code. The span covers
every superframe that can carry a hit of *N* for any send window. Every
status record also carries the code that the board's own relay sent for
the frame (section 4.6).

The core releases slot *s* of superframe *q* to the map store in core
cycle

  20 *q* + ``NB_RELEASE`` + ceil((``PIN_OFFSET`` - ``core_phase``) / 2) + *s*,
  with ``NB_RELEASE`` = 56,

where core cycle *k* begins at board time 8 *k* + 4 ``core_phase``. The
release cycle begins 448 or 452 ns + 8 *s* after the digitizer time 160
*q*. The release depends only on the board time, the superframe number
and the registers, never on when a record leaves the FIFO. ``NB_RELEASE``
covers the last bit of the latest superframe in the window, 217 ns after
160 *q* + ``NB_TX_LAG``, the receiver pipeline and the Gray-coded pointer
of the FIFO with a margin given in section 11.

A record that is not in the FIFO when its release is decided is late and
is never used. It is dropped when it reaches the head of the FIFO and
counted in the side's ``NEIGHBOR_LOSS``, and the side's status records
read code 3 until the receiver locks again. The testbench reports every
late record as an error.

4.6 Ownership
-------------

A hit below every seed threshold loses every comparison against a seed
candidate, so only priority hits can change a seed decision across the
edge. When both boards received and sent codes 0 or 1 for the frames
concerned, both hold the same priority hits of the two edge columns and
apply the same comparison (section 6.4), so exactly one of them seeds each
cluster on the edge.

When a board discards a priority hit of frame *N* toward its neighbor
(sent code 2), the neighbor's halo of frame *N* is incomplete, and both
boards know it. Every comparison between a hit of that frame in the
sender's edge column and a hit of the neighbor's edge column is then
decided in favour of the neighbor, whose halo is incomplete. The rule
gives, for the seed test of an edge hit *h* of frame *N* against a halo
hit *g* of frame *N*\ :sub:`g` (*N* - 1, *N* or *N* + 1) of the same side,
with *own* the code that the board sent for *N* and *received* the early
code that it received for *N*\ :sub:`g`:

* *received* = 2 and *own* is not 2. *h* beats *g*.
* *own* = 2 and *received* is not 2. *g* beats *h* if *g* is a priority
  hit, otherwise the order of section 6.2 applies.
* Otherwise the order of section 6.2 applies.

Each board decides the same comparison the same way, because one board's
sent code is the other's received code, and the pair that decides for the
board with the incomplete halo never needs a hit that it lacks. The
relation still runs one way across the edge, so no pair of adjacent hits
can both be seeds and every cluster keeps at least one seed.

A frame *N* is incomplete in both directions on a side when *own* = 2
for *N* and *received* = 2 for *N* - 1, *N* or *N* + 1. Its edge seeds carry the
possible-duplicate flag, as do edge seeds whose side has final code 3 in
frame *N* - 1, *N* or *N* + 1. The rate is given in section 12.2.

Ownership needs both boards to run the same ``SEND_WINDOW``, ``WINDOW``,
``PIN_OFFSET``, ``RELAY_PRIORITY_MIN`` and seed thresholds. A comparison
whose earlier hit lies in frame *M* (both hits of one frame included)
takes the received and sent codes as the map store holds them 5 core
cycles after the map read of frame *M* + 1 starts, two cycles before band
0 of that frame reaches the core. The possible-duplicate flag of frame *N*
takes them at the same point of the read of *N* + 1. The early status
record of a frame carries both codes (section 5.3), so a frame whose
early record is written later reads as code 3 on both. Section 11 gives
the margin.

4.7 Check strength
------------------

A one-bit slip or a frame count that differs from the sender's makes
every later superframe random after the receiver removes the whitening.
Such a superframe passes its check with a chance of 1/4, and the rules of
section 4.5 catch a further part of it. For an idle stream over all
65,536 superframe numbers, both of them outside training superframes,
and every count offset from 1 to 400 and 2^9 to 2^15, the pass rate lies
between 0.244 and 0.255, with no more than 12 passes in a row, and a
slip of one bit, dropped or repeated, passes in 0.250 and 0.251 of
superframes (``model/check_strength.py``). A slip is always caught at the next
training superframe, because ``T`` shifted by one bit differs from
itself in 24 bits.

Garbage from a slip first seen in superframe *q*\ :sub:`0` + *k* is
written only into frames whose deadline is at least *q*\ :sub:`0`, and a
frame is valid only if every superframe up to its deadline plus one was
taken. A slip therefore reaches a frame with a valid code only if *k* >=
2, with a chance of 1/16, and then reaches the 5 (*k* - 1) frames with
deadlines *q*\ :sub:`0` to *q*\ :sub:`0` + *k* - 2, 0.42 frames on
average per slip. A wrong frame count behaves the same, and a receiver
with a wrong count gives a frame a valid code only after eight taken
superframes in a row, the training superframe at which it locked
included, a chance of 4^-8 (1.5e-5) per training superframe.

5 Map Store
===========

5.1 Organization
----------------

The map store holds the hits of 128 frame slots for every tower. It uses
72 block RAMs of 512 words of 36 bits in pseudo-dual-port mode, one
write and one read port each, and one more block RAM per writer for its
table of kept hits (section 5.2).

.. table:: Map RAMs

   =================  =================  ===========================  ==========================
   RAM                Count              Holds                        Address
   =================  =================  ===========================  ==========================
   link *L*, RAM *e*  64                 towers *i* of link *L* with  {*N* mod 128, *i* div 8}
                                                                      *i* mod 8 = *e*
   halo side *s*,     8                  halo rows *r* with           {*N* mod 128, *r* div *R*}
   RAM *h*            *r* mod *R* = *h*
   =================  =================  ===========================  ==========================

*R* is the number of rows in a band, 4 in the barrel and 2 in the
endcap. In the endcap, halo RAMs 2 and 3 of each side are not used.
Read cycle *k* of a frame reads address {*N* mod 128, *k*} of all 72
RAMs and so delivers band *k* with its halo towers.

.. table:: Map entry

   =====  =====  ==================================================
   Bits   Width  Field
   =====  =====  ==================================================
   35     1      valid
   34:28  7      frame tag *N*\[13:7\]
   27:15  13     energy, MeV
   14:9   6      raw time, 0.5 ns counts
   8:2    7      corrected time plus 32, 0 to 126
   1      1      seed-eligible
   0      1      pattern
   =====  =====  ==================================================

Every field is computed once, when the entry is written. The corrected
time is the raw time plus the tower offset, ``TIME_OFFSET[p]`` for core
towers and ``HALO_OFFSET[s][r]`` for halo towers, each signed 6 bits in
0.5 ns counts (-16 to +15.5 ns), so it lies in -32 to 94 counts and is
stored plus 32. The seed-eligible bit is set if the energy is at least
``SEED_THRESHOLD`` of the tower's cut set (a threshold of 0 acts as 1).
Halo towers are never seeds, and in their entries the same bit is the
priority bit, set if the energy is at least ``RELAY_PRIORITY_MIN``, which
the ownership rule of section 4.6 reads. The pattern bit is set
if the energy is at least ``PATTERN_THRESHOLD``. Each writer holds the
offsets of its own towers in a small RAM.

5.2 Writes, reads and scrub
---------------------------

An entry read for frame *N* is present if its valid bit is set and its
tag equals *N*\[13:7\]. Otherwise the tower has no hit in frame *N*.
Clearing every slot after its read would need the whole write port
(four entries per RAM per frame), so stale entries are left in place
and removed by a scrub.

Each RAM's write port serves, in priority order, the flush clear, hit
writes and the scrub. At any core cycle the live frames are those from
the next frame to be read to the newest frame that a hit can belong to,
plus two frames of guard. A hit write to a frame that has already been
read is dropped and counted as a map overrun.

The scrub walks each RAM's addresses downward, one per free write
cycle, and clears an entry only if its slot is not live. It waits at a
live slot until the slot is dead. The rules below were found by model
checking (run record 2026-12-21-model-check) and are binding.

* A hit write is an overrun if the read of its frame starts at or
  before the cycle in which the write lands, not the cycle in which it
  was decided.
* The frame being read stays live until its last band has been read.
* A scrub decision that loses the write port is dropped and made again
  in the next free cycle, never held.
* A hit and a scrub write in the same cycle need no further order,
  because the scrub targets only dead slots and hits only live ones.
* Reads during a flush run at their fixed times, and their data are
  ignored.

The live span is at most 60 frames out of 128 for ``MAP_READ`` up to
79, so a full pass takes at most about 1,800 cycles with its waits, far
below the 2^14 frames after which a stale tag could match again. The timing of section
11 keeps every on-time local hit and every halo hit clear of its frame's
read.

The rule of section 3.6 is checked against a table of kept hits that
each writer keeps in one block RAM, addressed like its map RAMs. The
word of an address holds the frame tag of the last hit written there
and one bit for each RAM of the writer, set where that RAM's tower holds
a kept hit of the frame. A hit is a second hit if its bit is set under
its own tag. A kept hit writes the word with its tag and its bit, and
keeps the other bits only if the tag was already its own. The flush
clear and the scrub clear the word with the entries of the address. The
table is read when the record enters the writer, and the words of the
three records ahead, which are written after that read, are taken from
the writer's pipeline. Two live hits at one address belong to one frame,
because the live span is below 128 frames, so the rule holds for hits
in any order.

5.3 Status
----------

For every frame the map store keeps the validity and late-hit flag of
each digitizer link and, for each halo side, the early code, the final
code and the code that the board sent (section 4.5), tagged with the
frame. The early status record writes the early and sent codes and the
final record writes the final code, so neither replaces the other. The
seed test uses the early and sent codes (section 4.6), the flags use the
final code. A frame without a status record reads as invalid (code 3 for
a halo side). The status of frame *N* is written before the map read of
frame *N* + 1 starts, except for halo status (below), and a record is
cleared when it is read for the last time, with the clusters of frame
*N* + 1, so that a stale record can never match a later frame's tag. A record
that arrives after the last read of its frame, as late halo status can
(section 11), is dropped by the writer for the same reason. The status of frames *N* - 1, *N* and *N* + 1 is read 37 core cycles
(296 ns) after the map read of frame *N* starts, when its clusters are
collected, not with the map read, because the halo status of frame
*N* + 1 is final only 772 ns after the close of frame *N* + 1 (section
11). A record written later reads as missing. Section 11 gives the
range of ``MAP_READ`` for which every halo record is in time.

The seed test needs only whether each code is 2. The map store takes the
early and sent flags of frames *F* - 2 to *F* at the point of the read of
*F* that section 4.6 gives, passes those of *F* - 1 and *F* to the core
with every band of *F*, and records whether *F* - 1 is incomplete in
both directions. The flags of a frame are cleared after the take of
*F* = *N* + 2, which is their last read, and a later early record of the
frame is dropped.

5.4 Flush
---------

A flush clears all 512 entries of every map RAM in parallel (512
cycles) and every status record. During a flush every digitizer and
halo hit and status record is discarded (section 8.4).

6 Clustering
============

6.1 Hits and absolute time
--------------------------

A hit *h* of the map has a position (row, column, halo columns
included), a frame *N*\ :sub:`h`, an energy *E*\ :sub:`h`, a raw time
*t*\ :sub:`h` and a corrected time *c*\ :sub:`h`. Its absolute time is
*T*\ :sub:`h` = 64 *N*\ :sub:`h` + *t*\ :sub:`h` counts. Seed tests and
window capture use raw times, so that a board and its neighbor compare
identical values without sharing offsets. The mean time uses corrected
times.

6.2 Order of hits
-----------------

Hit *h* beats hit *g* if *E*\ :sub:`h` > *E*\ :sub:`g`, or if the
energies are equal and (row, column, frame) of *h* is smaller than that
of *g*, compared in that order. Halo columns take their real place in
this order (-1 on the left, 16 or 32 on the right), so a board and its
neighbor order every pair of edge hits alike.

6.3 Boundary hits
-----------------

A hit of frame *N* can lie within ``WINDOW`` of a hit of frame *N* + 1
only if it lies near the edge between them. The boundary hit of a
position for that edge is its frame-*N* hit if that hit's raw time *t*
satisfies 64 - *t* <= ``WINDOW``, otherwise its frame-*N* + 1 hit if
that hit's raw time satisfies *t* < ``WINDOW``, otherwise none. A
frame-*N* hit at *t* and a frame-*N* + 1 hit at *t'* are 64 - *t* + *t'*
counts apart, so under the input rule of section 3.6 a hit of the other
frame that lies within ``WINDOW`` of a hit is always the boundary hit of
its position. Where a close pair breaks the rule, the frame-*N* hit is
the boundary hit and the frame-*N* + 1 hit is not, so the seed test
compares the frame-*N* + 1 hit with no hit of frame *N*, in either
direction (section 6.4). It still takes part in frame *N* + 1, where it
is compared with the hits of that frame and can be a seed, and its window
captures hits of frame *N* as section 6.5 states.

6.4 Seeds
---------

A hit *h* at a core position *q* in frame *N* is a seed if all of the
following hold.

* Its seed-eligible bit is set (section 5.1).
* *h* beats every other hit of frame *N* among the eight neighbors.
* If *h* is the boundary hit of its own position for the edge between
  frames *N* - 1 and *N*, it beats the boundary hit of that edge at each
  of its eight neighbors where that hit lies in frame *N* - 1 and its
  absolute time differs from *T*\ :sub:`h` by at most ``WINDOW``, and
  likewise for the edge between frames *N* and *N* + 1 with boundary hits
  in frame *N* + 1.

Neighbors outside the tile rows do not exist. Halo hits take part as
neighbors and are never seeds. A comparison across a tile edge in a
frame whose halo is incomplete in one direction follows section 4.6. Two adjacent towers of one frame are
never both seeds, on one board or across an edge. Under the input rule a
shower across a frame edge gives one seed. A close pair that breaks the
rule can give one seed in each of the two frames, because the frame-*N*
+ 1 hit of the pair is compared with no hit of frame *N*.

The cut set is 0 for every row of the barrel and equal to the row in
the endcap. ``WINDOW`` is 0 to 31 counts (0 to 15.5 ns). Each pair of
adjacent positions therefore needs one energy compare for frame *N* and
one energy compare and one time compare for each frame edge, and no
threshold is compared after the map write.

6.5 Window capture
------------------

For each of the nine positions of the seed's window the in-window hit is
the first of the following that exists and lies within ``WINDOW`` of
*T*\ :sub:`h` in absolute time: the position's frame-*N* hit, the
boundary hit of the edge between *N* - 1 and *N* if it lies in frame
*N* - 1, and the boundary hit of the edge between *N* and *N* + 1 if it
lies in frame *N* + 1. The seed is its own in-window hit. A position may
have none. Under the input rule at most one of the three lies within
the window. A hit of frame *N* - 1 or *N* + 1 within ``WINDOW`` of the
seed is always the boundary hit of its position or is preceded by an
in-window frame-*N* hit, so the window path can test the position's
hits of frames *N* and *N* +/- 1 directly, *N* + 1 for a seed time of
32 or more and *N* - 1 below.

6.6 Cluster quantities
----------------------

Each quantity below is formed from the in-window hits.

.. table:: Cluster quantities

   =========  =====  ====================================================
   Quantity   Width  Definition
   =========  =====  ====================================================
   sum *S*    17     sum of the energies of the in-window hits
   pattern    9      bit 3 (*dr* + 1) + (*dc* + 1) set if the position at
                     row offset *dr*, column offset *dc* has an in-window
                     hit with energy >= ``PATTERN_THRESHOLD``
   count      4      number of pattern bits set
   mean time  8      see below, signed, 0.5 ns counts from the start of
                     frame *N*, clamped to -128 to 127
   =========  =====  ====================================================

For each in-window hit *g* the relative time is *r*\ :sub:`g` = 64
(*N*\ :sub:`g` - *N*) + *c*\ :sub:`g`, and the numerator is *M* = sum
of *E*\ :sub:`g` *r*\ :sub:`g` (signed, 25 bits). The quotient uses a
reciprocal table of 512 entries.

  *k* = floor(log2 *S*)

  *m* = *S* >> (*k* - 9) if *k* >= 9, else *S* << (9 - *k*), so 512 <= *m* <= 1023

  RECIP[*m*] = floor((2^27 + *m*) / (2 *m*)), that is 2^26 / *m* rounded half up (18 bits)

  mean = (*M* RECIP[*m*] + 2^(16 + *k*)) >> (17 + *k*), an arithmetic shift

6.7 Cluster flags
-----------------

The cluster flags are set as follows, with the cut set of the seed's
row.

.. table:: Cluster flags

   ==================  =====================================================
   Flag                Set when
   ==================  =====================================================
   late                mean >= ``LATE_THRESHOLD`` (signed, counts)
   narrow              count <= ``NARROW_COUNT[set]`` and
                       64 *E*\ :sub:`seed` >= ``NARROW_FRACTION[set]`` *S*
   energy              *S* >= ``ENERGY_CUT[set]``
   invalid touch       a position of the window belongs to a digitizer link
                       or halo side that is invalid in frame *N* - 1, *N* or
                       *N* + 1
   incomplete halo     the window contains a halo position of a side whose
                       code is 1 or 2 in frame *N* - 1, *N* or *N* + 1
   possible duplicate  the seed is in column 0 and the left side is
                       incomplete in both directions or has final code 3 in
                       frame *N* - 1, *N* or *N* + 1 (section 4.6), or the
                       same on the right edge column with the right side
   ==================  =====================================================

A position in a row outside the tile belongs to no link and never sets
a flag.

6.8 Candidates
--------------

A cluster is a class-0 candidate if it has every flag of late, narrow
and energy that ``CLASS0_MASK`` selects (bit 0 late, bit 1 narrow, bit 2
energy, default all three). The candidate count of a frame is the number
of class-0 candidates, saturating at 15. The candidate of a frame is the
class-0 candidate with the largest sum, and the lowest position on a
tie. A cluster that is not a candidate is kept in the cluster history
for readout only, so a prompt cluster never hides a delayed one.

6.9 Engine assignment and drain
-------------------------------

Engine *g* serves the positions of engine group *g* (section 3.2). No
2x2 block holds two seeds of one frame, so a band puts at most two seeds
into each engine and a frame at most eight. The seeds of band *k* of
frame *N* enter their engine's queue in capture cycle 4 *N* + *k*
(counted in core cycles from any origin), ordered by frame, band and
position. Each engine starts at most one seed per core cycle, in queue
order, and a seed can start in the cycle after its capture at the
earliest. A seed of frame *N* not started by cycle 4 *N* + 8 is dropped
and counted, and its frame gets the seed-drain flag. A seed dropped at
its deadline takes no start cycle. A lone worst-case frame of 64 seeds
therefore drains completely, in eight cycles.

7 Trigger Link
==============

7.1 Physical layer
------------------

Four data pairs at 500 Mb/s carry one 64-bit word per frame, 16 bits per
pair, most significant bit first. Pair *d* carries word bits 16 *d* + 15
to 16 *d*. The data pairs carry 0 outside words. The ``trig_clk`` pair
carries 16'hFF00 every frame, a frame clock whose rising edge coincides
with the first bit of each word.

7.2 Trigger word
----------------

The trigger word of frame *N* is laid out as follows.

.. table:: Trigger word

   =====  =====  =========================================
   Bits   Width  Field
   =====  =====  =========================================
   63:60  4      frame number *N*\[3:0\]
   59:56  4      class-0 candidate count, saturating at 15
   55     1      class-1 candidate (reserved, 0)
   54     1      seed drain
   53     1      late hits
   52     1      invalid link
   51     1      incomplete halo
   50     1      missed release
   49     1      flush
   48:41  8      candidate position *p*
   40:24  17     candidate sum
   23:16  8      candidate mean time
   15:7   9      candidate hit pattern
   6      1      candidate invalid touch
   5      1      candidate incomplete halo
   4      1      candidate possible duplicate
   3:0    4      CRC-4 of bits 63:4
   =====  =====  =========================================

Without a candidate, bits 48:4 are 0. The CRC-4 uses polynomial x^4 + x
+ 1, initial value 4'hF, bits 63 to 4 most significant first, no final
inversion.

.. table:: Frame flags

   ===============  ==============================================================
   Flag             Set when
   ===============  ==============================================================
   seed drain       a seed of frame *N* was dropped at its drain deadline
   late hits        a link saw a late frame-*N* hit up to *S*\ :sub:`check`\ (*N*)
   invalid link     a digitizer link is invalid for *N*, or a halo side has
                    code 3 for *N*
   incomplete halo  a halo side has code 1 or 2 for *N*
   missed release   the frame's clusters were not complete at the release
                    cycle; the word then carries only the frame number,
                    this flag and the CRC
   flush            the frame lies in a flush (section 8.4); the word then
                    carries only this flag, the frame number and the CRC
   ===============  ==============================================================

7.3 Output states
-----------------

The trigger link is in one of three states.

.. table:: Trigger link states

   ==============  =============  ==================
   State           ``trig_data``  ``trig_clk``
   ==============  =============  ==================
   running         trigger words  16'hFF00 per frame
   unsynchronized  0              16'hFF00 per frame
   clock lost      0              0
   ==============  =============  ==================

The frame clock runs on at its own phase through a core reset, which
leaves the link in the unsynchronized state, and takes the frame grid of
the new count with the first word after the next load. Its phase at
power-up and after a clock loss is arbitrary, and after a clock loss it
resumes with a whole word. At a load the clock word in progress is sent
whole and ``trig_clk`` stays low until the first word of the new count
(section 8.4), so every rising edge is followed by a whole 16'hFF00.

8 Commands, Flush, Busy and Resets
==================================

8.1 Command stream
------------------

The ``cmd_in`` pair carries one bit per ref cycle, 0 when idle. A
command word is 32 bits, most significant bit first.

.. table:: Command word

   =====  =====  ======================================
   Bits   Width  Field
   =====  =====  ======================================
   31     1      start bit, 1
   30:28  3      type: 1 sync, 2 accept, others ignored
   27:4   24     payload
   3:0    4      CRC-4 of bits 31:4, as in section 7.2
   =====  =====  ======================================

Words are separated by at least 4 idle bits. A word with a failing CRC
or an unknown type is counted in ``COMMAND_ERROR`` and ignored, and the
next start bit begins a word as after any other word. The receiver needs
64 idle bits after a reset before its first word.

A command bit must change between 3.5 and 0.5 ns before a rising edge
of ``ref_clk`` at the pins, and it belongs to the ref cycle that this
edge starts. The receiver takes one sample per ref cycle, on the core
clock edge that starts the cycle, through a DELAYF held at tap 0. The
delay is never moved, so a bit at a given phase at the pins is always
taken in the same ref cycle (section 14, item 11). The window rests on
the figures below.

.. table:: Command bit window

   ===========================================  =========
   Item                                         Value
   ===========================================  =========
   bit period                                   4.0 ns
   sampling edge after the ``ref_clk`` edge     0.05 ns
   window start before the edge                 3.5 ns
   margin after the previous sampling edge      0.45 ns
   window end before the edge                   0.5 ns
   margin before the sampling edge              0.55 ns
   ===========================================  =========

The sampling edge is given as the simulation models place it, referred
to the pins. A bit that changes after it belongs to the next ref cycle.
On the device that edge is not timed, and the window holds while it lies
within 0.5 ns of the ``ref_clk`` edge less the setup or hold time of the
``IDDRX1F`` (corrientes-l1t Interface, section 5).

8.2 Sync and accept
-------------------

A sync with payload *F* states that frame *F* begins at its start bit.
If the board is synchronized, the start bit falls on a frame boundary of
the running count and that frame is *F*, the sync is counted as
matching and changes nothing. Otherwise the frame count is loaded and a
flush starts. The load takes effect at the start of frame *F* + 5, 160
ns after the start bit, because the word takes 128 ns to arrive. The
sync also gives ``core_phase``.

An accept with payload *A* accepts frame *A*. Every accept is numbered
in order of arrival, from 0 after power-up, and produces one readout
event with that number (section 9.3). *A* may lie from 240 frames before
to 64 frames after the board frame, taken while the event waits to
start its assembly and compared on the low 20 bits. An event of a frame
outside that range starts at once and carries the history-incomplete
flag and no records.

8.3 Synchronized state
----------------------

The board has no frame count after power-up, after a core reset and
after a clock loss. It is then unsynchronized: busy is asserted, the
trigger link is in the unsynchronized state, every neighbor status code
sent is 3, and no digitizer link starts a search or locks (section 3.5).
The first sync loads the count and starts a flush.

8.4 Flush
---------

A flush starts at the start of frame *F* + 5 on a sync that loads the
count. It clears the map store (section 5.4) in 512 core cycles, which
end 4,256 ns after the start bit, before frame *F* + 134 opens at 4,288
ns. Hits and status records that arrive during the flush, or that
belong to a frame below *F* + 134, are discarded. The engine and relay
queues are emptied at the load. Busy rises one core cycle after the load
takes effect, 8 ns after the start of frame *F* + 5 on ``core_phase`` 0
and 12 ns after it on phase 1.

A trigger word is formed in the core cycle that starts 52 ns before its
first bit reaches the pins (56 ns with the two-bit shift). The load takes
effect in the first core cycle that starts at or after the start of frame
*F* + 5, which is that instant on ``core_phase`` 0 and one ref cycle later
on ``core_phase`` 1. Words formed before that cycle follow the old count
and words formed from it on follow the new one, so the switch lies 52 ns
after the start of frame *F* + 5 on phase 0 and 56 ns after it on phase 1.
On phase 1 a word whose first bit is due exactly 52 ns after that start
uses the two-bit shift and is formed 4 ns before it, so it is an old-count
word. A word in progress at the switch is finished, and a new-count word
whose first bit would fall inside it is not sent. On a load while
unsynchronized the word in progress is the frame clock word that started
before the switch, so which new-count word comes first depends on the
phase of the frame clock.
A frame of the old count whose word would fall after the switch is never
released and is not counted in ``CANDIDATE_FRAMES``. Seeds of such a frame
that the engines drop until they empty their queues, 17 to 20 core cycles
after the load takes effect, are counted in ``SEED_DROP``, and seeds still
queued then are not.
Every later word for a frame below *F* + 134 is a flush word. From
frame *F* + 134 on, whose whole send window opens after the clear,
frames are normal, subject to link validity. Frame *F* + 133 has no
status, so the clusters of frame *F* + 134 carry the invalid-touch flag.
A link whose count check fails after the load is lost and relocks under
the new count at the next header. Until board time under the new count
reaches the digitizer receivers (section 3.5), they go on checking headers
against the old count, so a sync that moves the count by less than the
20 ns tolerance of the period count check costs no digitizer link its
lock.

8.5 Busy
--------

``busy_out`` is a level. It is asserted while any of the following
holds.

* The board is unsynchronized or a flush is running.
* The core or control domain, or the accept path between them, is in
  reset.
* The readout buffer is above its high-water mark (``READOUT_HIGH``).
* The reference is lost. This source does not depend on any PLL clock.

Busy falls after the last of its sources ends with the delays below.
The flush ends when frame *F* + 134 opens, in the core cycle that starts
at that frame's board time on ``core_phase`` 0 and one ref cycle later on
``core_phase`` 1.

.. table:: Busy fall

   ===============================  ==========================================
   Last source                      ``busy_out`` falls
   ===============================  ==========================================
   flush                            8 ns after the flush ends, 4,296 ns
                                    (``core_phase`` 0) or 4,300 ns
                                    (``core_phase`` 1) after the start bit
   control domain reset             32 to 40 ns after the reset ends
   ``readout_high``                 24 ns after it falls
   core reset, clock loss           not before the flush of the next load
                                    ends, because the board is then
                                    unsynchronized
   ===============================  ==========================================

8.6 Resets
----------

Each clock domain has its own reset, which is held while the clock's
source is not ready or its ``COMMAND`` bit is set. The hold presets one
flip-flop on the domain's own clock, which two more follow, so the reset
rises on the second edge of the domain's clock after its hold begins and
falls on the third edge after its hold ends. Because the reset leaves a
flip-flop of its own domain, every register of the domain takes it from
the same edge, and no decision is split between registers that see it
and registers that do not. A domain whose clock has stopped takes its
reset on the second edge after the clock returns. Configuration registers are
cleared only at power-up and by the ``CONFIG_CLEAR`` command, and no
domain reset changes them. Counters keep their values through every
domain reset.

The sources of each domain's reset are listed below. A loss of the trigger
PLL resets the control, ``rgmii_tx`` and core domains together, so only a
``COMMAND`` bit resets one of them alone. ``rgmii_rx`` runs on the PHY's
receive clock and is held by no PLL.

.. table:: Domain reset sources

   ==============  ======================================  ============
   Domain          Held in reset while                     ``COMMAND``
   ==============  ======================================  ============
   core            reference lost (section 8.7)            bit 8
   control         trigger PLL not locked or not started   bit 9
   ``link_left``   link PLL not locked or left edge clock  bit 10
                   not started
   ``link_right``  link PLL not locked or right edge       bit 11
                   clock not started
   ``rgmii_rx``    monitor power-up count                  bit 12
   ``rgmii_tx``    trigger PLL not locked or not started   bit 12
   monitor         power-up only                           none
   ==============  ======================================  ============

8.6.1 Crossings
~~~~~~~~~~~~~~~

A port never accepts a transfer while the logic behind it is in reset.
Every crossing therefore has a fixed behaviour toward the side that keeps
running, which is given below. No crossing pointer is reset, so neither
side sees the other's pointer jump, and a crossing is usable again in the
first cycle after the reset ends.

.. table:: Crossings while one side is in reset

   =====================  ==============  ==============  ==============================  ================================
   Crossing               Writer          Reader          Writer in reset                 Reader in reset
   =====================  ==============  ==============  ==============================  ================================
   digitizer record FIFO  ``link_left``   core            nothing is written, the core    drained and discarded, the link
   (8)                                                    reads it empty                  never sees it full
   halo FIFO (2)          ``link_right``  core            nothing is written, the map     drained and discarded
                                                          store reads it empty
   board time             core            link domains    the time runs out at the end    held, and takes the next
                                                          of its superframe               superframe toggle after the reset
   configuration load     control         core            the grant is withdrawn, the     the request is withdrawn, and
                                                          load waits and starts again     memory writes wait for it to end
   receive buffer         ``rgmii_rx``    control         nothing is written, no new      records are dropped as they
                                                          record appears                  arrive
   transmit buffer        control         ``rgmii_tx``    nothing is written, queued      nothing is read, the writer sees
                                                          replies are sent                its space run out (full)
   event buffer           core            ``rgmii_tx``    committed events stay, the      nothing is read, the head event
                                                          event in assembly is dropped    is sent again from its start
   monitor requests       control         core            nothing is queued               drained, reads answered with 0
   accepts to readout     core            core, gated     not applicable                  numbered, counted in
                                          by control                                      ``ACCEPT_DROPPED``, no event
   =====================  ==============  ==============  ==============================  ================================

Busy is asserted while the core or the control domain is in reset
(section 8.5). A reset of any other domain alone leaves busy to its other
sources.

8.6.2 Core
~~~~~~~~~~

A core reset removes the frame count, so the board is unsynchronized
(section 8.3) and busy is asserted. It empties the engine queues, the
cluster queue, the relay queues and the accept queue, and abandons the
event in assembly (section 9.3.2). The trigger link enters the
unsynchronized state, and its frame clock runs on at its own phase. A
trigger word handed over before the reset reaches the trigger link is
sent whole, and no later word is sent, so the pins never carry a cut
word (section 11 gives the times). The
digitizer links and the neighbor receivers lose lock when board time
leaves their domains, each locked one counting one loss, but keep their
alignment (sections 3.5 and 4.5), so
they relock without a full search after the next load. Their records are
discarded while the core is in reset. Board time stops at the end of the
superframe in progress in both link domains. The superframe in progress at
the neighbor outputs is sent to its end, and no superframe follows it until
the count is loaded again.

The command receiver takes its first word after 64 idle bits that follow
the end of the reset (section 8.1), so a word that starts in the first ref
cycle after the reset is ignored. The first sync taken loads the count and
starts a flush.

8.6.3 Control
~~~~~~~~~~~~~

A control reset drops the register access in progress, every request that
waits in the receive buffer and every request whose record reaches the
protocol engine during the reset, without a reply. A record reaches the
engine 86 ns after its frame ends at the pins. Replies already in the
transmit buffer are sent. A running MDIO transaction is abandoned. An
accept whose word ends during the reset is numbered, counted in
``ACCEPT_DROPPED`` and produces no event. Busy is asserted during the
reset. A configuration load under way is withdrawn and starts again after
the reset, and register writes wait for it as usual.

The first request whose record reaches the protocol engine after the
reset ends is executed and answered. The reset reaches the accept path
through two core-clock flip-flops, so an accept whose word ends less than
64 ns after the reset's hold ends can fall on either side, and one whose
word ends later produces its event.

8.6.4 ``link_left``
~~~~~~~~~~~~~~~~~~~

A ``link_left`` reset drops the alignment of every digitizer link, which
writes nothing into its record FIFO during the reset. Every link whose
validity window of a frame overlaps the reset is invalid for that frame
(section 3.7). Board time reaches the receivers again from the first
superframe toggle after the reset (section 3.5), and the full search
starts at the header that section 3.5 gives.

A hit in the first slot after the reset is discarded, because no link
is locked until its search ends. Hits are taken again from the lock
header on.

8.6.5 ``link_right``
~~~~~~~~~~~~~~~~~~~~

A ``link_right`` reset drops the lock of both neighbor receivers, which
write nothing into their halo FIFOs during the reset, and both senders
drive 0 on their lanes, which the neighbors see as a lost link. The
halo of every frame that the lost lock reaches is flagged as section 4.5
gives for a receiver out of lock. After the reset the senders follow board time from
board superframe ceil(*t* / 160) (section 4.3), *t* being the end of the
reset in board time, and the receivers search again at the training
superframes of section 4.5.

A halo hit in the first superframe after the reset is discarded, because
the receiver is not locked. Halo hits are taken again from the lock on.

8.6.6 ``rgmii_rx``
~~~~~~~~~~~~~~~~~~

A reset of ``rgmii_rx`` drops the frame being received and every frame
whose preamble began during the reset, which is skipped until
``rgmii_rx_ctl`` falls. Dropped frames are not counted. The network
settings and the learnt host address are kept.

A frame whose preamble starts at the pins in the first receive cycle
after the reset ends, 24 ns after the reset's hold ends, is received and
answered.

8.6.7 ``rgmii_tx``
~~~~~~~~~~~~~~~~~~

A reset of ``rgmii_tx`` cuts the frame being sent, which the host sees as
a frame with a bad FCS, and the port sends that reply or event again
whole after the reset (section 9.1). Replies and events that wait in
their buffers are kept, and the control and core domains go on writing
them until the buffers are full.

The last FCS byte of a frame is registered for the ODDRX1F cells four
transmit cycles before the end of the frame at the pins. A frame is
therefore cut by a hold that begins more than 32 ns before its end and
left whole by one that begins less than 32 ns before it, and a hold that
begins on the transmit clock edge 32 ns before the end can do either.

A reply or event that waits when the reset ends starts its preamble at
the pins seven transmit cycles (56 ns) after the reset ends, which is 72
to 80 ns after the reset's hold ends. The transmitter takes four cycles
to read the reply's length word, and the byte choice, the output stage
and the ODDRX1F cells take three more. ``rgmii_txc`` follows the data by
2 ns.

8.6.8 Monitor
~~~~~~~~~~~~~

The monitor domain runs from the internal oscillator and is reset only by
the configuration values of its flip-flops at power-up. Until its
power-up count ends it holds every other domain in reset and asserts
busy, so that no clock loss can pass unseen while it starts. It has no
``COMMAND`` bit and no reset of its own after power-up, so a reset of the
monitor domain alone does not occur.

8.7 Clock loss
--------------

The monitor domain runs from the internal oscillator. It detects loss of
the reference by PLL unlock or by missing core clock ticks within 1 us,
then forces busy, holds the trigger link in the clock-lost state and
holds the core in reset. The edge clocks are not stopped, because the
core clock is divided from the trigger edge clock. When the PLLs relock,
the core leaves reset unsynchronized, and trigger output resumes after a
sync and its flush. Configuration registers keep their values.

9 Host Port
===========

9.1 Network
-----------

The host port is a 1000BASE-T PHY on RGMII at 1000 Mb/s. The receiver
runs in the ``rgmii_rx`` domain on the PHY's receive clock and samples
``rgmii_rxd`` and ``rgmii_rx_ctl`` on both edges of ``rgmii_rxc`` with
IDDRX1F cells, bits 3:0 of a byte and RX_DV on the rising edge, bits 7:4
and RX_DV xor RX_ER on the falling edge. The transmitter runs in the
``rgmii_tx`` domain and drives the same fields through ODDRX1F cells,
with ``rgmii_txc`` from a second PLL output 2 ns (90 degrees) behind
the data clock. The board sends no TX_ER and supports neither 10 nor
100 Mb/s nor VLAN tags.

A received frame is the run of bytes after the first 0xD5 while RX_DV
stays high, from the destination address through the FCS. Its length
*L* counts those bytes. Frames are Ethernet II. The board takes a frame
only in the cases of the table below, and every other frame with a good
FCS and a legal length is ignored without a count.

.. table:: Frames taken by the board

   ==============  ==================================================  ==================
   Frame           Conditions                                          Answer
   ==============  ==================================================  ==================
   ARP request     type 0x0806, destination broadcast or               ARP reply
                   ``MAC_ADDRESS``, hardware type 1, protocol type
                   0x0800, lengths 6 and 4, operation 1, target
                   protocol address ``IP_ADDRESS``
   ICMP echo       IPv4 (below), protocol 1, ICMP type 8, code 0       echo reply
   Register        IPv4 (below), protocol 17, destination port 5000    register reply
   request         (``REG_PORT``)                                      (section 9.2)
   ==============  ==================================================  ==================

An IPv4 frame has type 0x0800, destination ``MAC_ADDRESS``
(``MAC_HIGH`` and ``MAC_LOW``), version 4, header length 5 words, no
fragment (more-fragments bit and offset 0) and destination
``IP_ADDRESS``. Header options and fragments are ignored. Frames with
an error are dropped and counted in exactly one counter, the first of
the list below that applies.

.. table:: Receive errors

   ====  ====================  ===================================================
   Rank  Counter               Error
   ====  ====================  ===================================================
   1     ``FCS_ERROR``         FCS wrong, or RX_ER asserted within the frame
   2     ``LENGTH_ERROR``      *L* below 64 or above 1,518
   3     ``CHECKSUM_ERROR``    IPv4 header checksum wrong (IPv4 frames only)
   4     ``LENGTH_ERROR``      IPv4 total length *T* below 28 or above *L* - 18,
                               or UDP length other than *T* - 20
   5     ``CHECKSUM_ERROR``    ICMP checksum wrong, or UDP checksum not 0 and wrong
   6     ``RECEIVE_OVERFLOW``  ICMP echo or register request that finds the
                               receive buffer without room for it
   ====  ====================  ===================================================

``FRAME_COUNT`` counts every frame with a good FCS and a legal length.
Bytes after *T* + 14 are padding. The receive buffer (one block RAM)
holds the requests and echo requests that wait for the protocol engine,
at least six requests of the largest size (264 bytes) or one echo
request of the largest size (1,472 bytes of data). A host that waits for
each reply before it sends the next request never meets an overflow.

Every answer is queued in arrival order behind the requests before it,
and the transmit buffer sends answers in that order. Every answer leaves
with the addresses that its request was accepted under, even if these
registers change meanwhile. An ARP reply goes to the request's sender
hardware address. It carries as sender the ``MAC_ADDRESS`` that the
``rgmii_rx`` domain held while the request's destination address
arrived and the request's target protocol address, and as target the
request's sender addresses. An echo reply and a register reply
go to the source MAC and IPv4 address of the request and carry the
request's destination MAC and IPv4 address as source. An echo reply copies the identifier, sequence number
and data, with type 0 and a new checksum. A register reply leaves from
UDP port 5000 to the request's source port.

Readout events (section 9.3) leave from UDP port 5001 and
``IP_ADDRESS`` to ``HOST_IP_ADDRESS``:``HOST_PORT``. Their destination
MAC is learnt from the frames that the host sends: the source MAC of the
latest taken or ignored frame with a good FCS whose IPv4 source address,
or ARP sender protocol address, equals ``HOST_IP_ADDRESS``. The learnt
address is forgotten at power-up and whenever ``HOST_IP_ADDRESS``
changes. While no address is known, each complete event is discarded
at the port and counted in ``EVENT_DISCARD``, so the host must send a
frame (a register read, for example) after it sets
``HOST_IP_ADDRESS``. ``EVENT_SENT`` counts an event when its last byte
has been sent, so an event that a reset of ``rgmii_tx`` cuts and that is
then sent again whole counts once.

Every sent frame starts with seven bytes 0x55 and 0xD5, is padded with
zeros to 60 bytes before its FCS and is followed by at least 12 idle
byte times before the next preamble. A sent IPv4 header has type of service
0, identification 0, the don't-fragment bit, time to live 64 and a
correct checksum. Sent UDP datagrams carry checksum 0. When a reply and
an event are both ready, the reply goes first. A frame once started is
sent to its end.

The network registers (``IP_ADDRESS``, ``MAC_LOW``, ``MAC_HIGH``,
``HOST_IP_ADDRESS``, ``HOST_PORT``) and ``PHY_CONTROL`` take effect
within 1 us of their write, without waiting for a configuration
snapshot. A frame whose reception started before a new address took
effect in the ``rgmii_rx`` domain is checked against the old one. After
each change of a network or readout register (``READOUT_FRAMES``,
``TOWER_MAP_PRESCALE``, ``READOUT_HIGH``), a further write of one of
them, or of ``COMMAND``, waits 16 control cycles (256 ns), so that both
MAC domains and the readout copy stable values.

The PHY is managed through ``MDIO_COMMAND`` and ``MDIO_STATUS``. A write
of ``MDIO_COMMAND`` starts one clause-22 transaction: 32 preamble bits,
start, operation, PHY address, register, turnaround and 16 data bits on
``mdc`` at the control clock divided by 32 (1.95 MHz), 64 ``mdc``
periods in all (32.8 us). The board drives ``mdio`` after the falling
edge of ``mdc`` and samples it just before the rising edge. While a
transaction runs, ``MDIO_STATUS`` bit 31 is set and a further write of
``MDIO_COMMAND`` is ignored. ``phy_reset_n`` is held low from power-up
for 2^20 control cycles (16.8 ms) and whenever ``PHY_CONTROL`` bit 0 is
set.

A reset of ``rgmii_rx`` drops the frame being received and every frame
whose preamble began during the reset (section 8.6.6). A reset of
``rgmii_tx`` cuts the frame being sent, and the port sends that reply
or event again from its start after the reset, so a reply or an event
can reach the host twice (the second time whole) but is never lost. A
frame is sent when its last FCS byte is registered for the ODDRX1F
cells. A reset that reaches the transmitter at the edge that registers
the last FCS byte, or earlier in the frame, cuts the frame, and a later
one leaves it whole (section 8.6.7). Only a sent
reply leaves the transmit buffer, and only a sent event leaves the event
buffer and is counted in ``EVENT_SENT``. The event buffer's read side
returns to the first byte of its head event when ``rgmii_tx`` is reset. A reset of the control domain
drops every request that waits or is being executed, and every request
that arrives during it, without a reply. Answers already queued for
sending are kept through every reset.

9.2 Register protocol
---------------------

Register requests arrive on UDP port 5000 (``REG_PORT``) and are answered
to the sender's address and port. All fields are big-endian.

.. table:: Register request and reply

   ======  =====  ===================================================
   Offset  Bytes  Field
   ======  =====  ===================================================
   0       2      sequence number, echoed
   2       1      opcode: 1 read, 2 write; the reply sets bit 7
   3       1      word count *n*, 1 to 64
   4       4      first register address (word address, incrementing)
   8       4 n    write data (write request), read data (read reply)
   ======  =====  ===================================================

A read request is exactly 8 bytes and a write request exactly 8 + 4 *n*
bytes of UDP payload. A good read reply is 8 + 4 *n* bytes and a good
write reply 8 bytes, each echoing bytes 0 to 7 of its request with bit 7
of the opcode set (0x81, 0x82). A payload shorter than 8 bytes is
dropped without a reply and counted in ``REQUEST_ERROR``. Every other
request gets exactly one reply, except a write that resets the control
or ``rgmii`` domain (below).

A request is checked in full before any access, and a request that
fails the check makes no access. The checks are made in the order of the
table below, and the first that fails gives an error reply of 8 bytes:
the sequence number, opcode 0xFF, the error code, and the address named
in the table. Error replies are counted in ``REQUEST_ERROR``.

.. table:: Register request errors

   ====  =========================================  ==========================
   Code  Check that fails                           Address in the reply
   ====  =========================================  ==========================
   1     opcode 1 or 2                              request's first address
   2     count 1 to 64                              request's first address
   3     payload length as above                    request's first address
   4     every word address mapped                  first unmapped address
   5     a write touches no read-only register      first read-only address
   6     a read touches no write-only register      first write-only address
   ====  =========================================  ==========================

Mapped addresses are those of the register map (the corrientes-l1t
Interface, section 3), including the whole monitor range 0x400 to 0x7FF,
which counts as read and write. Every address from 0x800 up is unmapped,
and the address does not wrap. Codes 4 to 6 are found word by word from
the first address, so the reply names the lowest failing address, and
a word that is unmapped gives code 4 before any later word is looked at.

A good request makes its accesses one word at a time in ascending
address order, and a read reply holds the values in that order. Requests
are executed one at a time in the order of arrival, and section 10 gives
how long a request can wait for configuration loads. The board keeps no
record of sequence numbers, so a repeated request is executed again;
every write is idempotent except a write of ``COMMAND``.

A write of ``COMMAND`` with bit 9 (control) or bit 12 (``rgmii``) set
ends its request: the write is made, later words of the request are not
written and no reply is sent, because the reset would cut it.

9.3 Readout events
------------------

Each accept produces one event, sent from UDP port 5001 to
``HOST_IP_ADDRESS``:``HOST_PORT``. The readout assembles it in the core
domain from the cluster history of the cluster queue and from hit
histories of its own, writes it into the event buffer and hands it to
the host port. In this section *A* is the accepted frame and *R* is
``READOUT_FRAMES``, with values above 3 taken as 3.

.. table:: Event header

   ======  =====  =======================================================
   Offset  Bytes  Field
   ======  =====  =======================================================
   0       4      accept number
   4       4      bits 31:24 flags (table below), bits 23:0 accepted
                  frame *A*
   8       2      cluster count *n*\ :sub:`c`
   10      2      hit count *n*\ :sub:`h`
   12      8 n_c  clusters
   ..      4 n_h  hits
   ======  =====  =======================================================

Every field is big-endian. The accept number is the value of
``ACCEPT_COUNT`` before the accept, so it counts from 0 after power-up
and after ``COUNTER_CLEAR``. The flags are given below.

.. table:: Event flags

   ===  ===================  ================================================
   Bit  Flag                 Set when
   ===  ===================  ================================================
   0    tower map            the event carries the tower map of frame *A*
   1    history incomplete   a record of the event's frames is missing, or
                             its presence cannot be shown (9.3.3)
   2    accepted while busy  ``busy_out`` was asserted when the accept
                             arrived
   3    truncated            records were left out at the size limit
   ===  ===================  ================================================

Each cluster is formed from one record of the cluster history as
follows.

.. table:: Event cluster record (64 bits)

   =====  =====  ==================================================
   Bits   Width  Field
   =====  =====  ==================================================
   63:56  8      frame offset from *A*, signed
   55:48  8      position *p*
   47:31  17     sum
   30:23  8      mean time
   22:14  9      hit pattern
   13:8   6      flags: late, narrow, energy, invalid touch,
                 incomplete halo, possible duplicate (bit 13 first)
   7:4    4      count
   3:0    4      0
   =====  =====  ==================================================

Each hit is formed from one hit record of a digitizer link as follows.

.. table:: Event hit record (32 bits)

   =====  =====  ============
   Bits   Width  Field
   =====  =====  ============
   31:24  8      position *p*
   23:11  13     energy
   10:5   6      raw time
   4:0    5      0
   =====  =====  ============

9.3.1 Contents
~~~~~~~~~~~~~~

The clusters are every record that the cluster history holds for frames
*A* - *R* to *A* + *R*, ordered by frame and then by position. Every
cluster of those frames is included, candidate or not.

The tower map is added to the event of every accept whose prescale
count is 0. The prescale count is 0 after power-up and after
``COUNTER_CLEAR``, steps by one with every accept, dropped ones
included, and returns to 0 after it reaches ``TOWER_MAP_PRESCALE`` - 1
(a value of 0 acts as 1). The hits of the tower map are, for each tower,
the first hit record of frame *A* that the tower's digitizer link
delivered, in position order. Late hits are never delivered, so they
never appear. A hit that the map store discarded (during a flush, as a
map overrun or as a second hit) is listed as delivered, so the tower map
shows what arrived, not what was clustered.

Records are added in the order clusters, then hits. An event is cut at
1,472 bytes of payload, one Ethernet frame. The first record that would
take the payload above 1,472 bytes and every record after it are left
out, and the truncated flag is set. The counts give the records that
the event carries. At most 512 records are collected for one event.
More are found only with over 36 clusters per frame in seven frames,
and those beyond the limit are left out with the same flag.

9.3.2 Queue, buffer and busy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Accepts wait for their event in a queue of 16, and events are assembled
one at a time in accept order. Complete events wait in the event
buffer, 1,024 words of 32 bits (4,096 bytes), until the host port has
sent them. An event of *L* bytes takes *L*/4 words, and the largest, of
1,472 bytes, takes 368 words.

``readout_high`` is asserted while the buffer holds more than 64
``READOUT_HIGH`` words, the event being written included, and busy
follows it (section 8.5). With the default of 8 the mark lies at 512
words, which leaves room for one more event of the largest size after
busy has been raised. An accept is numbered, counted in
``ACCEPT_DROPPED`` and produces no event when any of the following
holds.

* The accept queue is full.
* The control domain is in reset when the accept arrives.
* Fewer than 368 words of the buffer are free when its assembly starts.

The host therefore sees every lost event as a gap in the accept numbers.
A core reset empties the accept queue and abandons the event being
written. Their numbers are missing from the event stream and are not
counted. A reset of ``rgmii_tx`` returns the buffer's read side to the
first byte of the event at its head, which is then sent again whole, and
leaves the other events in place (section 9.1).

9.3.3 Histories and the longest accept delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cluster history keeps the last 512 cluster records and takes at most
one record per core cycle. The clusters of frame *N* reach it between
sweep frames *N* + 4 and *N* + 48, where the sweep frame is the frame
whose records the cluster queue is collecting. It reaches frame *N* 21
core cycles after the map read of frame *N* starts. Each engine's
records wait for the history in a queue of 16, and a record that finds
its queue full is refused. The history notes for every frame whether it
refused a record of that frame, about nine sweep frames after the frame,
when no record of it can arrive any more. The readout notes
the history's write position at the start of every block of four sweep
frames and keeps the last 64 blocks. It searches the records written
from the start of the block that holds frame *A* - *R* + 4 to the start
of the block after the one that holds frame *A* + *R* + 48, and starts
the assembly once that last position has been noted. At one record per
core cycle the search reads at most 228 records.

The readout keeps one hit history per digitizer link, the last 256 hit
records of that link, and notes its write position at the start of
every block of eight board frames for the last 32 blocks. A hit of
frame *A* reaches the core between board frames *A* and *A* + 40 (a send
window of 28 frames, a pin offset of up to 39 ref cycles and the link
latency). The search covers the blocks from the one that holds frame
*A* - 1 to the one that holds frame *A* + 44. It runs before the cluster
search, on four link pairs side by side, and the pairs hand their hits
of frame *A* to the event in turn, one core cycle in four each. A hit
therefore waits up to three cycles for its pair's turn, during which
that pair's scan stops.

The history-incomplete flag is set in the cases below. The event still
carries every record of its frames that the searches find, and no record
of a kind whose search does not run.

* Clusters: at the start of assembly the sweep frame is more than 240
  frames past *A*, or a history record of the search had been
  overwritten when it was read.
* Hits: at the start of assembly the board frame is more than 240
  frames past *A*, a hit record of the search had been overwritten
  when it was read, or a link lost a hit record between the starts of
  the first and the last block of the search. A link loses a hit that
  it delivers while its previous hit still waits for the write port
  that it shares with another link.
* Either kind: a block position that the search needs was noted before
  the last load of the frame count, or the board is unsynchronized or
  flushing when the assembly starts. Positions are noted only while the
  board is synchronized and not flushing.
* Clusters: the cluster history refused a record of frames *A* - *R*
  to *A* + *R*.

At the highest rates, one history record per core cycle and 35.9 M
hits/s on every link, the event is complete if its assembly starts by
sweep frame *A* + 90 and by board frame *A* + 180. The sweep frame runs
behind board time by the send window, the pin offset, the map read and
21 core cycles, 52 frames with the default settings (``SEND_WINDOW``
28, ``PIN_OFFSET`` 0, ``MAP_READ`` 72). With the defaults the longest
delay from the start of frame *A* to the start of the assembly that
still finds every cluster and hit is therefore 142 frames (4.5 us). At
lower rates the limit of 240 frames applies. The assembly starts at the
earliest between sweep frames *A* + *R* + 49 and *A* + *R* + 52, which
is about board frame *A* + 105 with the defaults and *R* = 2.

9.3.4 Assembly time
~~~~~~~~~~~~~~~~~~~

The searches read one record per core cycle and link pair. A cluster
that is kept takes four core cycles to be written into the buffer and a
hit three. A record that takes the last key of its bitmap word takes
five, because the summary bit of an emptied word is cleared a cycle
after the pick and the first-set search trails the summary by two more.
This adds at most one cycle per cluster and 32 cycles to a tower map.
At the highest history rate an event with *R* = 2 and 30 clusters takes
about 380 core cycles (3.0 us), and its tower map about 170 cycles more.
With ``TOWER_MAP_PRESCALE`` = 16 the mean is about 3.1 us per event,
below the 5 us between accepts at 200 kHz.

10 Registers
============

Registers are 32 bits wide at word addresses. The register map, with
each register's address, type, default and content, is given in the
corrientes-l1t Interface, section 3. Configuration registers keep their
values through every domain reset and clock loss and return to their
defaults only at power-up and on ``CONFIG_CLEAR``.

A configuration write changes the configuration memory at once, and
the value takes effect in the core domain at the next configuration
load. A load starts at the start of every flush, loads follow one
another while the board is unsynchronized, and a load ends within 400
core cycles of its start (332 words and the memory handshake), inside
the flush's clear, during which every hit is discarded and every
trigger word is a flush word. All units therefore use the same values
for every frame. A write in the same cycle as the start of a load is
taken by that load or the next one. The network and readout registers
and ``PHY_CONTROL`` take effect at once in the control domain, the
network registers reach the MAC domains within 1 us (section 9.1), and
the readout registers reach the readout in the core domain within eight
core cycles (64 ns) of the write. There ``READOUT_FRAMES`` applies from
the next event whose assembly starts, ``TOWER_MAP_PRESCALE`` from the
next accept and ``READOUT_HIGH`` at once. The
link domains copy ``SEND_WINDOW`` and ``PIN_OFFSET`` while
``config_update`` is high. ``HALO_OFFSET`` must equal the neighbor's
``TIME_OFFSET`` of its edge column, because the neighbor link carries
raw times.

A configuration register reads back the value last written, in its own
field width, sign-extended where the register is signed and with zeros
above otherwise. Bits of a written value above the field are ignored.
The monitor settings (``MONITOR_PAGE``, ``SCOPE_SOURCE``,
``SCOPE_TRIGGER`` and ``SCOPE_LEVEL``) read back the same way, in the
fields that the register map gives, with zeros elsewhere. A
status register reads its current value, and a counter reads a value
that it held at most 1 us before the read. Reads have no side effect.

``COMMAND`` is write-only and acts on the bits set in the written value.
``CONFIG_CLEAR`` (bit 0) returns every configuration register to its
default, ``COUNTER_CLEAR`` (bit 1) sets every counter to 0, and bits 8
to 12 each reset one domain (core, control, ``link_left``,
``link_right``, and both ``rgmii_rx`` and ``rgmii_tx``) for 64 control
cycles (1,024 ns) from the write. A reset of a domain alone has the
effects of section 8.6. When several bits are set, the clears are made
first and the resets start together.

``CONFIG_CLEAR`` waits for a load under way to end, as a configuration
write does. It then sets the control-domain registers to their defaults
at once and writes the defaults into the 332 loaded words of the
configuration memory, one per control cycle (5,312 ns), and its write
is answered once the last word is written. Every read after its reply
returns the defaults. A load that starts during these 332 cycles takes
the default of every word, so no load takes a mixture of old values and
defaults.

While the board is unsynchronized, loads follow one another, and a
register request waits for them as the table below gives, in addition
to the time that the protocol engine takes on an idle board (about
1.3 us from the end of a one-word read request to the end of its reply
at the pins). Each word of a configuration write waits for the gap
after the load under way, which comes about every 2.8 us.

.. table:: Waits for loads while unsynchronized

   ===============================  ================================================
   Request                          Longest wait
   ===============================  ================================================
   read                             none
   write of *n* configuration       *n* x 3,200 ns (one load of 400 core cycles per
   words                            word), 204.8 us for 64 words
   ``CONFIG_CLEAR``                 3,200 ns for the load under way and 5,312 ns
                                    for the walk, 8,512 ns
   write of other registers         none
   ===============================  ================================================

While the board is synchronized, a load runs only at the start of a
flush, so a request waits for a load only when it meets that one.

The register read path reads the configuration memory, the network
registers, a small set of status words and the counters, which every
domain keeps in its own clock and passes to the control domain through
its synchronizer. It is not a multiplexer over the configuration copies
of the units.

11 Frame Timeline and Latency
=============================

All times below are board time after the close of frame *N* at the
digitizer pins. The halo rows hold for either board of an edge, with a
cable of up to 25 ns and the same ``PIN_OFFSET`` on both.

.. table:: Frame timeline

   ==========  ================================================================
   Time (ns)   Event
   ==========  ================================================================
   0           close, the last on-time slot has ended
   -96 to 32   deadline superframe *q*\ :sub:`dead`\ (*N*) begins in digitizer
               time
   85 to 107   link validity check slot *S*\ :sub:`check`\ (*N*) ends at the pins
   <= 104      hit slots of *q*\ :sub:`dead`\ (*N*) chosen at the sender
   <= 179      first bit of *q*\ :sub:`dead`\ (*N*) at the sender's pins
   <= 254      edge link validity of frame *N* known at the sender's relay
   <= 275      every on-time local hit and link status of frame *N* written
               (check slot, 17 core cycles of link receiver, 4 of map write)
   >= 280      codes of superframe *q*\ :sub:`dead`\ (*N*) + 1 composed
   <= 532      every halo hit of frame *N* written (release slot 2 of
               *q*\ :sub:`dead`\ (*N*), 32 + 452 + 16, and 4 cycles of map write)
   <= 572      early halo status of frame *N* written (release slot 7)
   576         map read of frame *N* starts (``MAP_READ`` = 72 core cycles)
   608         map read of frame *N* + 1 starts
   648         early and sent codes of frames *N* - 1 to *N* + 1 taken for
               the seed test of *N* (section 4.6)
   664         band 0 of frame *N* + 1 reaches the core
   <= 772      final halo status of frame *N* written (release slot 12 of
               *q*\ :sub:`dead`\ (*N*) + 1)
   872         status of frames *N* - 1 to *N* + 1 read (map read + 296 ns)
               and the status flags applied
   960         trigger word formed and handed to the serializer
   1000        release, first bit at the trigger link pins
   ==========  ================================================================

``MAP_READ`` is at most 72 with the units as built: band *k* of a read
started in cycle *t* reaches the core in cycle *t* + 7 + *k*, the core
gives the seed descriptors of band 0 of frame *N* four cycles after band
0 of frame *N* + 1 (eight after band 0 of frame *N*), the engines take 14
cycles with the window fetch and
the cluster queue needs the frame 17 cycles before its release strobe,
which comes 118 cycles after the close.

The halo sets the lower bound, with the three conditions below over
every ``SEND_WINDOW``, ``PIN_OFFSET`` and ``core_phase``. Times are in ns
after the close of frame *N*.

.. table:: Lower bounds of MAP_READ

   =====================================  ======================================  =====  ==========
   Record, written by                     Needed before                           Bound  Margin at
                                                                                         72 (ns)
   =====================================  ======================================  =====  ==========
   last halo hit of *N*, 532              map read of *N*, 8 ``MAP_READ``         67     44
   early code of *N* + 1, 572 + 32        codes taken with the read of *N* + 1,   67     44
                                          8 ``MAP_READ`` + 32 + 40
   final code of *N* + 1, 772 + 32        status read of *N*, 8 ``MAP_READ`` +    64     68
                                          296
   =====================================  ======================================  =====  ==========

``MAP_READ`` is therefore supported from 67 to 72 core cycles, and the
default of 72 keeps the margins of the last column. Above 72 every
normal frame is sent as a missed release and counted in
``MISSED_RELEASE``, while the frames of a flush keep their flush words
and are counted in ``FLUSH_FRAMES`` only. Below 67 the write of the last
halo hit of a deadline superframe can land after the read of its frame
starts, which section 5.2 makes a map overrun, and the other outcomes
are not specified. A pipeline stage added to the halo path raises the
lower end, one added between the map read and the release lowers the
upper end, and the range closes when they meet.

The halo rows rest on ``NB_TX_LAG`` and ``NB_RELEASE`` (sections 4.3 and
4.5). The last bit of the latest superframe that the receiver window
holds ends 363.7 ns after digitizer time 160 *q*, and its records are
released 448 or 452 ns after it, which leaves the receiver pipeline and
the FIFO crossing 84 to 88 ns. The neighbor link must meet both
constants, and its depths have not yet been measured against them.

A core reset reaches the core at the first core clock edge at or after its
start, because it is asserted without a synchronizer. Whatever the core
handed to a serializer before that edge is finished at the pins, and
nothing later leaves. The latencies that follow are listed below, in ns
after the reset starts, at the nominal link clock phase of section 4.3.

.. table:: Core reset to the pins

   ===================  ==========================================================
   Output               Rule
   ===================  ==========================================================
   trigger word         sent whole if its first bit is due less than 36 ns after
                        the reset starts (40 ns with the two-bit shift), otherwise
                        not sent, so the data pairs are 0 from 72 ns at the latest
   neighbor superframe  sent whole if composed before the reset, which holds for
                        a first bit due less than 70.7 ns after the reset starts
                        and never for one due 76 ns or more after it, so the lane
                        carries zeros from 236 ns at the latest
   neighbor codes       all 3 in a superframe sent whole whose codes were not
                        written before the reset, which holds when the reset
                        starts at most 68 ns after its first bit and never
                        when it starts more than 73.3 ns after it
   ===================  ==========================================================

The word rule follows from the hand-over of each word to the trigger link
at the end of the core cycle after the one that forms it (section 8.4),
36 ns before its first bit (40 ns with the two-bit shift). A reset seen at
that edge withholds the word, and one seen later leaves it whole. The
superframe rules follow from the composition and code cycles of section
4.3. Busy follows section 8.5.

12 Rates
========

12.1 Digitizer links
--------------------

A link sends 23 hits per 640 ns, 35.9 M hits/s. The rated 250 M hits/s
loads each link to 31.25 M hits/s, 0.87 of capacity. For Poisson
arrivals and a link sending in arrival order, a queue simulation gives a
late share of 1.6e-3 at a send window of 20 frames, 4.5e-4 at 24 and
1.3e-4 at 28 frames (bit-exact model, 1.68e7 hits). Showers that put
three hits on one link in one frame raise it to 3.2e-3 at 28 frames, and
showers of five to 1.2e-2 (run record 2026-12-21-model-rate-study). The
long Verilator run has not been made yet.

12.2 Neighbor links
-------------------

A neighbor link carries 3 hits per 160 ns, less two hit slots in every
32nd superframe for the training pattern, 18.36 M hits/s. A barrel edge
column under uniform hits at 250 M hits/s carries 15.6 M hits/s, 0.85 of
capacity, and an endcap edge column 7.8 M hits/s.

The table below gives the relay figures of one barrel edge at the rated
load with a send window of 28 frames and ``RELAY_PRIORITY_MIN`` = 50
MeV, for 4,194,304 frames of each kind, uniform hits and showers of
three and five hits on average (run record
2026-12-22-neighbor-protocol). The shares of frames are per direction,
and both directions are counted together for the last column.

.. table:: Relay figures at the rated load

   ========  ===========  ===========  =========  =========  ==========  ============
   Hits      Priority     Normal       Frames     Frames     Frames      Frames
             discarded    discarded    code 2     code 1     code 3      incomplete
                                                  or 2                   both ways
   ========  ===========  ===========  =========  =========  ==========  ============
   uniform   5.9e-4       0.12         2.1e-4     1.1e-2     7.2e-4      4.8e-7
   showers   5.4e-3       0.18         1.6e-3     1.8e-2     6.9e-3      1.4e-5
   of 3
   showers   1.4e-2       0.19         3.4e-3     2.4e-2     1.8e-2      5.9e-5
   of 5
   ========  ===========  ===========  =========  =========  ==========  ============

Ownership is exact in every frame except those incomplete in both
directions and those with final code 3, whose edge seeds carry the
possible-duplicate flag (section 4.6). About half of the priority
discards are relay-late hits, sent by the digitizer in the last slots of
the send window, and each relay-late hit turns ten frames to code 3.
Frames with code 1 or 2 carry the incomplete-halo flag on clusters whose
window touches the halo.

12.3 Engines
------------

Eight engines start 32 seeds per frame. A frame of up to 64 seeds drains
within two frames. Back-to-back frames of 64 seeds exceed the sustained
rate and lose seeds at the drain deadline, which the seed-drain flag and
counter report.

12.4 Ethernet
-------------

At 200 kHz accepts the link allows 5,000 bits per accept. Preamble, MAC,
IPv4, UDP, FCS and gap take 66 bytes, which leaves 559 bytes of event.
At the rated load with uniform hits the bit-exact model finds about
six clusters per frame, and the average event is 252.5 bytes (318.5
bytes with framing, 51 % of the allowance) with ``READOUT_FRAMES`` = 2
and ``TOWER_MAP_PRESCALE`` = 16. Busy is raised above
``READOUT_HIGH``.

The cluster history takes at most one record per core cycle, four per
frame. The six clusters per frame of the rated load exceed that, so at
the rated load the cluster queue loses history records and most events
carry the history-incomplete flag (section 9.3.3). The readout itself
keeps up with 200 kHz at that load (section 9.3.4).

13 Monitoring
=============

13.1 Histograms
---------------

The monitor counts every hit record of the eight digitizer links and
every cluster that an engine delivers, in the core domain, into the
histograms below. A hit record is counted whether or not the map store
keeps it. Each bin is an 18-bit counter that stops at 262,143. The
histograms are not part of the trigger path and keep their contents
through every domain reset.

.. table:: Histograms

   ==================  ==========  ============================================
   Histogram           Bins        Bin of a record
   ==================  ==========  ============================================
   hit time            256 x 64    tower *p*, raw time (0.5 ns per bin)
   cluster mean time   256         mean time + 128 (0 is -128 counts)
   cluster sum         256         sum / 64, 255 for a sum of 16,320 MeV or
                                   more
   ==================  ==========  ============================================

The hit-time histogram of link *L* is one counter array of 2,048 bins,
which takes one record every three core cycles behind a queue of eight.
A link delivers at most one hit per slot, 3.33 core cycles. The cluster
histograms are kept per engine, both histograms of an engine in one
array that takes one cluster every three cycles behind its own queue of
eight, and a read returns the sum of the eight engines' counters of a
bin (up to 2,097,144). A record that finds its queue full is not counted
and adds one to ``MONITOR_LOST``. At the rated load an engine delivers
about one cluster in every five cycles.

Every array counts on a common period of three core cycles, and a
record starts only in the first cycle of a period. A register read
takes one whole period in which no record starts, so a read costs every
array one record slot.

A clear command sets every counter of the chosen histograms to 0. The
clear of the hit-time histograms takes 2,048 core cycles and that of the
cluster histograms 512. Records that arrive during a clear are not
counted and not counted as lost. ``MONITOR_STATUS`` shows the clear
while it runs.

13.2 Scope
----------

The scope captures the records of one selected stream into a buffer of
1,024 words of 64 bits. Each word is one record, taken in the core
cycle in which the stream delivers it, with the low 24 bits of a free
count of core cycles in bits 63:40 and the record in bits 39:0.

.. table:: Scope sources

   ==========  ==================  =========================================
   Source      Stream              Bits 39:0 of the word
   ==========  ==================  =========================================
   0 to 7      digitizer link *L*  the 36-bit record of units section 4.1
   8 to 15     engine *g* - 8      {position 8, sum 17, mean time 8, late,
                                   narrow, energy, count 4}
   16          accepts             {accepted frame 24, accept number 15:0}
   ==========  ==================  =========================================

An arm command starts a capture with the source, trigger mode, level and
post-trigger count written before it. The scope then writes every
record of the source into the buffer in a ring until the trigger, and
after the trigger record a further number of records given by the
post-trigger count, then stops. Words older than 1,024 records are
overwritten. The trigger is one of the following.

.. table:: Scope trigger modes

   ====  ================================================================
   Mode  Trigger record
   ====  ================================================================
   0     the first record after the arm
   1     the first record after the arm that arrives with or after an
         accept (an accept in the same core cycle counts)
   2     the first record after the arm whose level field is at least
         ``SCOPE_LEVEL``: the energy of a hit record (status records never
         trigger) or the sum of a cluster. With source 16 every accept
         triggers.
   ====  ================================================================

``MONITOR_STATUS`` gives the state of the scope and the buffer index of
the trigger record. A capture that is armed again restarts. A read of
the buffer during a capture returns the word as it stands.

13.3 Register access
--------------------

The monitor registers lie at 0x400 to 0x7FF and are listed in the
corrientes-l1t Interface, section 3. The histograms and the scope
buffer are read through a window of 256 registers at 0x700 to 0x7FF,
whose content ``MONITOR_PAGE`` selects.

.. table:: Monitor pages

   =========  ===================================================================
   Page       Word *w* of the window (0x700 + *w*)
   =========  ===================================================================
   0 to 63    hit-time bin *w* mod 64 of tower 4 page + *w* div 64
   64         cluster mean-time bin *w*
   65         cluster sum bin *w*
   128 + *j*  scope word 128 *j* + *w* div 2, bits 31:0 for even *w*, bits 63:32
              for odd *w* (*j* = 0 to 7)
   others     0
   =========  ===================================================================

Requests reach the monitor through a queue into the core domain and are
carried out in order, so a write to ``MONITOR_PAGE`` applies to every
later read. A read is answered within 16 control cycles. An unused
address in 0x400 to 0x7FF reads 0 and ignores writes. While the core
domain is in reset every read returns 0, writes are ignored, and the
scope and ``MONITOR_PAGE`` return to 0 when the reset ends.

14 Corrections to the Architecture
==================================

The items below change the architecture. Each gives the reason and its
arithmetic.

1. **Per-word check.** The three low tower bits checked only the link
   number, and a lane stuck high still passed them. The tower field now
   carries the link-local index (5 bits) and the three freed bits carry
   per-lane odd parity and a link-keyed parity. A stuck lane fails on
   every word, so a burst after a good header is caught at its first
   word, before any frame's check point. A one-bit slip is caught at
   its first idle word (item 9). Inside a burst of hits a slipped word
   passes all three bits with a probability of about 1/8, so a slip
   that stays unseen through the four slots up to a check point is a
   residual risk of about 3.9e-3 per slip (a slipped lane's word
   passes with a probability of about 1/4, because the other lane's
   parity bit always passes).
2. **Neighbor header.** Two 5-bit watermarks, an invalid indication and
   a check do not fit in 12 bits. Because every frame's deadline is a
   fixed superframe, the superframe reports a 2-bit code for the five
   frames of its own deadline, 10 bits, and a 2-bit check. Three hit
   slots are kept, because two (12.5 M hits/s) are below the 15.6 M
   hits/s of a barrel edge column. Every 28-bit pattern is a legal hit,
   so no framing field can keep a loaded stream from matching at a wrong
   offset. The receiver therefore takes the superframe position from the
   shared frame timeline, locks only on a 56-bit training pattern sent in
   every 32nd superframe, and removes a whitening seeded by the
   superframe number, so that a slip or a wrong count fails the check in
   three of four superframes (section 4.7). The training pattern costs
   two hit slots per 32 superframes, 18.36 M hits/s remain. The validity
   of a frame's edge link is known only 254 ns after its close, after
   its codes are composed, so an invalid frame turns every code of the
   next superframe into 3.
3. **Neighbor tag.** With queueing, a 5-bit tag was ambiguous. Each
   frame now has a relay deadline, and the hits of superframe *q* belong
   to frames *N*\ :sub:`0`\ (*q*) = 5 *q* - ``SEND_WINDOW`` - 2, the
   oldest frame whose deadline is not before *q*, to *N*\ :sub:`max` =
   floor(5 (6 *q* - 4) / 6) = 5 *q* - 4, the newest whose first slot is
   eligible at *q*. The span is ``SEND_WINDOW`` - 1 frames, at most 27,
   so the tag is never ambiguous and tags outside the span mark a broken
   superframe (checked for all windows 1 to 28 by enumeration in the
   unit tests).
4. **Seed and capture times.** Raw times are used for seeds and window
   capture, so that both boards compare the same values for edge hits.
   The neighbor link carries raw times, and the corrected times are used
   only for the mean time.
5. **Candidate choice.** The count and the candidate are taken only
   over clusters that pass the class-0 cuts, so a prompt cluster never
   hides a delayed one.
6. **Flush.** Hits are discarded until the clear ends, and normal trigger
   words resume with frame *F* + 134, the first frame whose whole send
   window opens after the clear (load at *F* + 5 plus 512 clear cycles
   ends at 4,256 ns after the start bit, frame *F* + 134 opens at 4,288
   ns).
7. **Status storage.** The per-frame status of eight links and two
   halo sides needs ten writes per frame, more than one RAM write port
   gives in four cycles, so it is kept in small tagged tables instead of
   two block RAMs.
8. **Halo timeline.** With the relay fed from the map store, the status
   of a frame in the header after its deadline and the halo released at
   342.7 ns after the superframe time, the last halo hit of a frame
   reached the map store 828 ns after its close and its status 864 to
   964 ns after it, against a map read at 576 ns. Four changes close it.
   The relay takes the link records (48 ns), the deadline is one
   superframe earlier (160 ns, the hits of the last one to six slots of
   a send window are then relay-late), the hit slots come first in the
   superframe and the receiver window is 60 ns wide instead of 160 ns,
   and the status of a frame travels in its own deadline superframe with
   the validity one superframe later. The last halo hit is then written
   by 532 ns, the early codes by 572 ns and the final status by 772 ns,
   and ``MAP_READ`` can lie between 67 and 72 (section 11). The cluster
   flags that depend on status are still applied when the clusters are
   collected, 872 ns after the close.
9. **Idle words.** An idle word whose lane is slipped by one bit passed
   the parity and key checks as a hit of 4 to 4,096 MeV on several
   links. The idle words now have zero bits beside the energy field, so
   such a slip always gives a broken idle word.
10. **Window fetch.** Capturing each seed's window at band time took 16
    ports in the core, each choosing nine slots of 24 bits from four
    placements and three frames, and eight engine queues of full
    windows. In the barrel core the capture data path alone took 19,058
    LUT positions and its decisions 15,128, and the barrel image needed
    95,034 of the device's 83,640 (run record 2026-12-21-full-synth-fit-2).
    The core now keeps the band rows in window memories, one set per
    engine, and the engine fetches its seed's window when the seed
    starts. An engine's set holds its own columns and one column on each
    side, in banks by column and row modulo 4, so the nine positions of a
    window lie in nine different banks. The barrel has 16 banks per
    engine. The endcap has 24, but a two-row band writes only half of
    them, so one memory holds the bank of column *c* and row *h* for even
    bands and the bank of column *c* + 3 (modulo 6) and row *h* + 2 for
    odd bands. A window spans three adjacent columns, so it never needs
    both, and the endcap needs 12 memories per engine. The memories of
    each engine's first column are block RAMs (64 in the barrel), which
    leaves the device's distributed RAM room to place. Each bank has one copy per frame parity of 16
    entries (four frames of four bands), so frame *N* and the other frame
    are read from different copies and an entry lives 32 cycles. The
    oldest entry a seed can need, band 0 of frame *N* - 1, is written 9
    cycles before the descriptor of band 0 of frame *N*, and a seed starts
    at most 8 cycles after that descriptor and reads one cycle later, so
    the entry is read at most 18 cycles after its write. One copy of 16
    entries would be rewritten after 16 cycles. The fetch adds two
    cycles to the engines, and the descriptors leave the core two cycles
    earlier than the windows did, so every cluster reaches the cluster
    queue in the same cycle as before and section 11 is unchanged.
11. **Command delay.** The command lane is not delay-aligned. It idles
    at 0 and carries no training pattern, so an alignment could only
    search on live words. With one sample per 4 ns bit, a delay that moves
    the sampling point across the core clock edge moves every later word,
    and board time with it, by a ref cycle, and the 128 taps of about
    25 ps (3.2 ns) are less than a bit, so no setting reaches the middle of
    the eye at every phase. The delay is held at tap 0 and the phase at
    the pins is a stated window instead (section 8.1).

15 Resources
============

15.1 Allocation
---------------

Each image, with every unit built and every configuration register
live, must pack to at most 62,000 LUT positions (``TRELLIS_COMB`` after
packing, 74 % of the device's 83,640), at most 62,000 flip-flops and at
most 200 of the 208 block RAMs, and must route. The allocation below
holds for the endcap, the larger image, and keeps a reserve for the
second candidate class of the later release, about a tenth of the
engine logic. Units may trade within the total. The measured columns
are filled from the full-size run records.

.. table:: Resource allocation and measured figures

   =============================================  =======  =======  ===  ======================  ======================
   Unit                                           LUT      FF       EBR  Barrel measured         Endcap measured
                                                  pos.                   LUT pos. / FF / EBR     LUT pos. / FF / EBR
   =============================================  =======  =======  ===  ======================  ======================
   Digitizer link receivers (8)                   7,600    7,600    8    as endcap               8,419 / 6,892 / 8
   Neighbor links (2)                             3,600    3,000    4    as endcap               8,812 / 4,498 / 2
   Map builder and map store                      4,500    3,500    82   not rerun               4,726 / 3,566 / 72
   Core, seed test and window path                26,500   24,000   28   36,416 / 23,762 / 0     39,103 / 22,031 / 0
   Timing and shape engines (8)                   7,200    8,800    8    as endcap               10,713 / 8,112 / 8
   Cluster queue, retimer, trigger link           3,000    3,000    16   as endcap               3,939 / 3,668 / 23
   Time histograms and scope                      2,400    1,800    36   as endcap               2,885 / 1,839 / 28
   Register bus, Ethernet, readout, commands      5,000    4,500    12   as endcap               9,680 / 5,320 / 12
   Timeline, clocks, command receiver, top level  1,200    2,000    0    as endcap               1,831 / 3,973 / 0
   Reserve for the second candidate class         800      800      0    --                      --
   Total, packed full chip                        61,800   59,000   194  83,458 / 59,151 / 153   87,713 / 57,985 / 149
   =============================================  =======  =======  ===  ======================  ======================

The endcap column is the hierarchical synthesis of tree 1a9d6b6
(``flow/synth_units.sh``, counts before packing) and the totals are the
packed flat netlists of the same tree, both in run record
2026-12-23-full-chip-area. The barrel core is the out-of-context run of
run record 2026-12-23-ooc-core-ownership. The barrel map store was not
run again after the ownership codes were added (4,211 / 3,350 / 72
before, run record 2026-12-22-ooc-map-rework). The units that are the
same in both images take the endcap figures. Every unit is over its LUT
row, and the endcap image exceeds the device (section 15.5 and the run
record). The histograms and scope use 28 of their 36 block RAMs, and the
cluster queue 23 against 16, so the two rows together use 51 of 52.

A LUT position is one ``TRELLIS_COMB`` site. A ``DPR16X4`` distributed
RAM takes six of them after packing (four RAM LUTs and two of the write
port, counted by nextpnr as RAM and RAMW LUTs) and a ``CCU2C`` carry cell
two. The arithmetic by which each unit reaches its
row follows.

15.2 Digitizer link receivers
-----------------------------

The allocation is 7,600 LUT positions, 7,600 flip-flops and 8 block
RAMs for the eight links. The table below gives one link by module as
measured with hierarchical ``synth_ecp5 -nowidelut`` (``LINK`` 3), the
header timing that the eight links share, and the board time link of
the left side, which the row also carries.

.. table:: Digitizer link cells by module

   ===================================  =========  =====  ===
   Module                               LUT pos.   FF     EBR
   ===================================  =========  =====  ===
   receiver checks, lock and counters   527        388    0
   header search and word slip (2)      294        290    0
   delay stepper (2)                    138        62     0
   record FIFO, 512 x 36                64         80     1
   one link                             1,024      820    1
   eight links                          8,192      6,560  8
   shared header timing                 225        168    0
   board time link                      263        164    0
   row total                            8,680      6,892  8
   ===================================  =========  =====  ===

Packed out of context, where synthesis optimizes across the module
boundaries, one link takes 917 LUT positions and 798 flip-flops and the
shared timing 226 and 168. The eight links and the shared timing in one
netlist pack to 7,556 positions, 6,482 flip-flops and 8 block RAMs,
because synthesis also merges the few registers that remain alike
across the links. With the board time link the row comes to about 7,820
positions and 6,650 flip-flops, so the flip-flop column is met and the
LUT column is missed by about 220 positions.

The header timing depends only on board time, ``PIN_OFFSET``,
``SEND_WINDOW`` and the reset of the link domain, which all eight links
share, so one copy (``digitizer_timing``, unit interfaces section 3)
serves them. It holds the offset, period and distance pipelines, the
header windows, the search gate, the free cycle count and the expected
header. A link makes the expected header CRC its own by inverting fixed
bits, because the CRC is affine in the link number.

A link decides the validity of frame *N* (section 3.7) from the frame
itself. It locks only at a header slot 24 *P*, and ceil(6 *N* / 5) >
24 *P* holds exactly for *N* > 20 *P*, so the link keeps 20 *P* modulo
128 from its lock and reports frame *N* valid when *N* - 20 *P* modulo
128 lies in 1 to 63, or when it has been locked for 63 slots or more.
Within 63 slots of the lock the checked frame lies within 64 frames of
20 *P* for every ``SEND_WINDOW`` of 1 to 28.

The relock, late and loss counts share one 4 x 32 distributed RAM
(eight ``DPR16X4``, 32 positions), one 32-bit incrementer and one Gray
encoder, and only the Gray copies (72 flip-flops) are registers, because
they are sampled in the control domain. The word checks read the lane
words in slot phase 0, so the receiver keeps no copy of the word. The
remaining positions are spread over logic that each link needs for its
own lanes: the header match at four bit offsets (about 40 a lane), the
delay steppers, the word checks, the slot counters and the late flags.
The interface document fixes the late and loss counts at 32 bits, which
keeps 64 of the Gray flip-flops and the carry chain.

15.3 Neighbor links
-------------------

The allocation is 3,600 LUT positions, 3,000 flip-flops and 4 block
RAMs for both links, so one link has 1,800 positions and 1,500
flip-flops.

The stores of one link follow from sections 4.4 and 4.5. A relay queue
holds at most the edge hits of nine superframes, six per superframe, 54
entries, so each class gets 128 entries of 36 bits in a block RAM of its
own and cannot overflow. Frame tables are indexed by the frame modulo 64,
because records name frames from F - 49 to F. The table below lists the
stores with the form that they take.

.. table:: Stores of one neighbor link

   ======================================  ============  =================  =============
   Store                                   Size (bits)   Form               LUT positions
   ======================================  ============  =================  =============
   relay queues, one per class             2 x 128 x 36  2 block RAMs       0
   rows seen, superframe and slack         64 x 23       24 DPR16X4         96
   last sequence number per class          2 x 64 x 8    16 DPR16X4         64
   queue heads, three per class            6 x 44        flip-flops         --
   deadline tags, two copies               4 x 128 x 4   32 DPR16X4         128
   halo record FIFO                        32 x 36       18 DPR16X4         72
   halo rows seen                          64 x 16       16 DPR16X4         64
   superframe hold, capture and records    about 500     flip-flops         --
   ======================================  ============  =================  =============

The distributed RAMs take 424 positions. The rest is logic, and the
allocation leaves about 1,380 positions for it per link. The relay must
choose the hit slots of a superframe one core cycle after the last
eligible record arrives (section 11), which forces the queue heads into
flip-flops with a three-way choice, a compaction and an append per
class. The choice is made in the composition cycle, the slots are
filled in the next cycle, and the sent and expired heads leave in the
cycle after that. Entries can expire only when a composition moves the
superframe number on, so no deadline compare is needed in the other
cycles.

Expired entries of the block RAMs are passed over by their deadline tags,
which are kept in eight banks by sequence number modulo 8. One copy of
the tags is read at the aligned block of eight of the read pointer and a
second at the block after it, and the compares are registered. In each
cycle the read pointer of a class moves to the first entry of its block
that is live or not yet written, and every entry that it passes is
counted as discarded. A live entry is fetched only while the cache has
room for it and for every fetch in flight, so no fetch is refused and no
entry is passed twice. Neither class passes or fetches in the cycle after
a composition, whose compares still use the old superframe number. The
54 entries of a queue include the three heads, so at most 51 are in its
block RAM, and they span at most eight blocks. A class therefore needs at
most 10 passing cycles (eight blocks, two of them split again by a live
entry) and 3 fetches. Fetches can start 3 cycles after a composition,
once the heads that leave are gone, so the last fetch starts at most 15
cycles after the composition, and its entry is in the cache 3 cycles
later, 2 cycles before the next composition.

Out of context one link as built is above this allocation and misses
both clock targets (run record 2026-12-24-relay-pass). The table below
gives the last build, on three placement seeds.

.. table:: One neighbor link out of context

   ==========================  ========================  ==========
   Quantity                    Measured                  Target
   ==========================  ========================  ==========
   LUT positions               5,061                     1,800
   Flip-flops                  2,180                     1,500
   ``DPR16X4``                 106                       --
   Block RAMs                  2                         2
   ``core_clock`` (MHz)        125.82, 127.60, 127.23    167
   ``link_clock`` (MHz)        172.00, 179.89, 178.03    200
   ==========================  ========================  ==========

15.4 Map builder and map store
------------------------------

The allocation is 4,500 LUT positions, 3,500 flip-flops and 82 block
RAMs, eight of which come from the core row, whose window path uses no
block RAM. The map takes 72 block RAMs and the kept-hit tables ten. The
read data of the map leave through the blocks' own output registers, so
the band stream holds no fabric flip-flops. The two cycles of the read
pipeline that the band timing leaves are spent on the 9-bit read address
instead of on 2,088 bits of band data. The offsets live in one distributed RAM per writer, written
from the configuration bus, and the thresholds come from the loader's
static buses. Each endcap link writer reads its eight seed thresholds
from a small RAM that takes one set from the bus in every cycle, in
place of an 8:1 select of 13 bits per writer.

The table below counts the parts of the endcap, the larger image, from a
synthesis that keeps the hierarchy, made before the halo codes of
section 5.3 and the kept-hit tables were added. A ``CCU2C`` counts as two
LUT positions, and a ``DPR16X4`` as six, which is what nextpnr packs
here (four RAM LUTs and two ``TRELLIS_RAMW`` halves).

.. table:: Map store parts, endcap

   ==================================================  =====  ========  =============  ==========
   Part                                                Count  DPR16X4   LUT positions  Flip-flops
   ==================================================  =====  ========  =============  ==========
   tower offsets, 32 x 6 a link, 16 x 6 a halo side    10     36        216            0
   last kept frame, 32 x 8 a link, 16 x 8 a halo side  10     36        216            0
   seed thresholds, 8 x 13 an endcap link, and select  8      32        283            19
   writer pipelines: frame restore, corrected time,    10     0         1,958          2,376
   two threshold compares, overrun, status and scrub
   status tables, 64 frames of 4 bits in four banks    10     40        540            200
   band present compares, valid and 7-bit tag          72     0         about 390      0
   counters of 32 bits, overrun and second hits        11     0         352            352
   read sequencer, address delay, limits, status read  1      0         about 380      422
   sum                                                        144       about 4,340    3,369
   packed out of context (run record                          144       4,469          3,369
   2026-12-22-ooc-map-rework)
   ==================================================  =====  ========  =============  ==========

The packed figure differs from the sum by the logic that the flattened
synthesis shares across the hierarchy (about 40 positions fewer), the 48
``CCU2C`` that feed the chains with a constant carry in, and 76 cells of
constants that packing adds. The barrel has no threshold RAMs and packs
to 4,211 LUT positions and 3,350 flip-flops.

The kept-hit tables of section 5.2 replace the last kept frame of each
tower that the table above counts, which missed a second hit of a frame
that followed a hit of another frame of the same tower. The map RAMs have
no free read cycle, because the four band reads of a frame fill each read
port. A bit map of the 64 frames that can be live would take 2,048 bits
a link in distributed RAM, about 250 LUT positions with its read select
and about 2,000 for the unit. A table in a block RAM leaves each writer
only the tag compare, the three passed words and the merge of the
written word. The figures below come from synthesizing one writer alone
before and after the change, with LUT positions counted as above.

.. table:: Kept-hit tables, one writer

   ====================  ==============  ==============  ===============
   Writer                Before          After           Change
                         LUT pos. / FF   LUT pos. / FF   LUT pos. / FF
   ====================  ==============  ==============  ===============
   link, barrel          252 / 243       298 / 253       +46 / +10
   link, endcap          275 / 243       322 / 253       +47 / +10
   halo side, barrel     199 / 232       232 / 233       +33 / +1
   halo side, endcap     200 / 232       225 / 233       +25 / +1
   ====================  ==============  ==============  ===============

Eight link writers and two halo writers add 434 LUT positions and 82
flip-flops in the barrel and 426 and 82 in the endcap, and one block RAM
each. Packed out of context, where some of it is shared, the map store
grows from 4,879 to 5,216 LUT positions and from 3,502 to 3,575
flip-flops in the endcap, and from 4,597 to 4,982 and from 3,483 to
3,556 in the barrel (run record 2026-12-24-map-kept-hits).

15.5 Core
---------

The allocation is 26,500 LUT positions, 24,000 flip-flops and 36 block
RAMs for the seed test and the window path of either image. The
arithmetic below counts an energy compare (13 bits, seven ``CCU2C`` with
open chain ends) as 14 LUT positions, a six-bit compare as 6, one bit of
a two-way selection as 1, of a three-way selection as 2 and of a
four-way selection as 3. A ``DPR16X4`` is counted as 6, not the 4 of
section 15.1, because its write slice keeps two more positions from the
logic after packing (1,792 ``DPR16X4`` take 10,752 positions of the
barrel core).

15.5.1 Seed test
~~~~~~~~~~~~~~~~

Each cycle the seed test forms the boundary record of every position of
one band, halo columns included, for the edge between frames *N* and
*N* + 1 (section 6.3): a flag for a frame-*N* hit within ``WINDOW`` of
the edge, a flag for a frame-*N* + 1 hit within it, the energy of the
chosen hit and its edge value, 2 (*t* + ``WINDOW`` - 64) + 1 for a
frame-*N* hit and 2 *t* for a frame-*N* + 1 hit. Two records of
different frames lie within ``WINDOW`` of each other exactly when the
frame-*N* + 1 value is the smaller, and the two parities keep the values
apart, so one six-bit compare gives the time test. It then compares the
pairs of adjacent positions that hold a core position, inside the band
and with the last row of the band before, once for frame *N* and once
for the records. The parts per cycle are listed in the table below.

.. table:: Seed test per cycle

   ===============================================  =========  =========  ==============
   Part                                             Barrel     Endcap     LUT positions
                                                                          (barrel/endcap)
   ===============================================  =========  =========  ==============
   energy compares, frame *N*                       268        262        3,752/3,668
   energy compares, boundary records                268        262        3,752/3,668
   time compares, boundary records                  268        262        1,608/1,572
   boundary selection, bits                         1,368      1,368      1,368
   entry flags and edge values, entries             72         72         1,152
   decision terms, three per neighbor and position  1,536      1,536      2,112
   descriptor selection, ports                      16         16         560
   Total                                                                  14,304/14,100
   ===============================================  =========  =========  ==============

A pair's edge result serves both frames of the edge: a position whose
record lies in frame *N* and that loses the pair cannot be a seed of
frame *N*, and one whose record lies in frame *N* + 1 and that loses is
kept as one bit per position for four cycles, until the same band of
frame *N* + 1 is decided. The band delay line holds frames *N* and *N* +
1 only (seven stages of up to 29 bits per entry). All terms of a seed
but the pairs with the band below are combined a cycle before the
decision, and since a 2x2 block lies inside one band, that partial
result is one-hot in each block and selects the descriptor fields.
Synthesized without the window path, the seed test packs to 14,159 LUT
positions and 11,535 flip-flops in the barrel and 13,807 and 11,641 in
the endcap.

Each edge compare takes the two boundary records of its pair, which is
the test of section 6.4, because a hit meets the other frame only as the
boundary hit of its own position. The frame-*N* + 1 hit of a close pair
(section 6.3) is not a boundary record and meets no hit of frame *N*.
Comparing it as well would need a second energy and time compare per
pair and edge, 268 x 20 = 5,360 LUT positions in the barrel, and one per
position with its own partner, 64 x 20 = 1,280. The own-position compare
alone would still leave the neighbors' boundary hits unseen, and both
parts serve only pairs that the digitizers do not send (section 3.6)
while the core is above its row (section 15.5.3). The close-pair rule of
sections 6.3 and 6.4 therefore takes no hit of such a pair across the
edge, and no compare is added. Ownership between boards stays exact,
because both boards hold the same boundary records of the two edge
columns and compare them alike.

A pair of an edge position and a halo position follows the ownership
rule of section 4.6. The core registers the band codes of the
following frame as six flags per side (the edge hit wins, or yields to a
priority halo hit, for the pair of frames compared), and each of the 24 halo pairs of a barrel band and 12 of an endcap band turns its two
compare results into those of the rule with one more LUT each. The
priority bit comes with the halo entry (section 5.1), so no threshold is
compared in the core.

In the endcap the two blocks of an engine lie side by side in both rows
of the band, so when the seed of the left block lies in the lower row
and that of the right block in the upper row, the two ports exchange
blocks to keep the lower position on port 2 *g*. Each endcap port then
chooses among six candidates in place of four. The raw time is chosen
per block row and shared by the two ports, and the other fields follow
from the row and column of the chosen candidate, so the exchange costs
about 90 LUT positions in the endcap and none in the barrel.

15.5.2 Window path
~~~~~~~~~~~~~~~~~~

Capture at band time selects, for each of the 16 engine ports, the
window of one of four seed candidates, each of nine positions from three
frames, and writes it into the engine's queue. It needs frame *N* - 1
in the delay line until the capture. Fetch keeps every band in window
memories, one set per engine, banked by column and row modulo 4 with one
copy per frame parity, and forms the window when the engine asks: frame
*N* from one copy, frame *N* - 1 or *N* + 1 from the other, a window
test on each read and a choice of frame *N* first. The endcap pairs the
banks of columns three apart, as in section 14, item 10. The two paths
compare as follows.

.. table:: Window path per cycle

   ===========================  ==================  ==================  ==================  ==================
   Item                         Capture, barrel     Capture, endcap     Fetch, barrel       Fetch, endcap
   ===========================  ==================  ==================  ==================  ==================
   six-bit compares             532                 520                 512                 384
   selected bits (sources)      3,600 (12)          3,600 (12)          2,688 (2),          2,016 (2),
                                                                        2,400 (2)           2,400 (4)
   memory bits                  59,648              59,648              114,688             86,016
   write and read ports         16 and 8            16 and 8            256 and 256         192 and 192
   ``DPR16X4``                  944                 944                 1,792               1,344
   pipeline flip-flops          25,800              25,800              5,900               5,200
   LUT positions                31,200              31,200              20,100              17,100
   Core total, LUT positions    45,500              45,300              34,400              31,200
   Core total, flip-flops       41,400              41,300              21,600              20,900
   ===========================  ==================  ==================  ==================  ==================

Capture is ruled out by both columns. Its selection alone, 3,600 bits a
cycle from twelve sources each, costs more than the whole fetch, and the
delay line that it needs for frame *N* - 1 exceeds the flip-flop row.
Fetch is chosen and uses no block RAM. A block RAM answers 4.1 ns after
its clock without its output register, which leaves no time for the
window test in a 6 ns cycle, and with the register the answer would
take a fourth cycle.

15.5.3 Measured figures
~~~~~~~~~~~~~~~~~~~~~~~

The core was synthesized and placed out of context on seeds 1 to 3 of
both images (run records 2026-12-22-ooc-core-boundary and
2026-12-23-ooc-core-ownership). The table below
gives the figures of the core as built, against its row and against the
core before the boundary-hit rework.

.. table:: Core out of context

   ========================  ==========  ==========  ============  ===========================
   Core                      LUT         Flip-flops  ``DPR16X4``   Fmax, seeds 1, 2, 3 (MHz)
                             positions
   ========================  ==========  ==========  ============  ===========================
   allocation                26,500      24,000      (28 EBR)      167 each
   endcap, before rework     44,867      22,968      1,120         108.12 (seed 1 only)
   barrel, before ownership  36,412      23,730      1,792         147.73, 161.32, 167.17
   endcap, before ownership  38,989      21,949      1,344         147.23, 148.08, 148.68
   barrel                    36,416      23,762      1,792         163.00, 142.84, 150.90
   endcap                    39,032      22,031      1,344         150.60, 151.31, 143.29
   ========================  ==========  ==========  ============  ===========================

The flip-flops meet the row in both images and the LUT positions miss
it by 9,916 in the barrel and 12,532 in the endcap. The row
cannot be reached with windows fetched from distributed RAM. The seed
test takes 14,159 positions in the barrel (section 15.5.1), which leaves
12,341 for the window path, and its memories alone take 10,752 (1,792
``DPR16X4`` at six). The remaining 11,501 are the window tests (512
six-bit compares as pair trees, about 3,600), the frame choice (2,688
bits), the column selection (2,400 bits), the relative time, and the
per-memory address and existence selection that keeps the reads short.
In the endcap the memories take 8,064 and the four-way column selection
about 7,200. The 28 block RAMs of the row could hold at most 28 of the
256 memory copies of the barrel (about 1,170 positions), and only with
a fourth answer cycle. The capture path is larger still (section
15.5.2).

No seed meets the out-of-context target of 167 MHz. The worst paths
left run from a window memory's registered read address
through the distributed RAM and the window test (6.2 to 6.8 ns, about
three quarters of it routing), through the frame choice and the
four-way column selection of the endcap answer, and from the band
sequence compare to the copies of the follows terms.

15.6 Timing and shape engines
-----------------------------

The allocation is 7,200 LUT positions, 8,800 flip-flops and 8 block
RAMs for the eight engines, with 96 multipliers, so one engine has 900
LUT positions, 1,100 flip-flops, one block RAM and twelve multipliers.

The twelve multipliers of an engine are used as listed below.

.. table:: Engine multipliers

   ===========  =====  ==========================================  ==============
   Use          Count  Operands                                    Registers
   ===========  =====  ==========================================  ==============
   products     9      energy (13 bits) by relative time (10)      own, both sides
   narrow test  1      ``NARROW_FRACTION`` (7) by *S* (17)         own, both sides
   quotient     2      numerator high part (8, signed) and low     product only
                       part (17) by the table word (18)
   ===========  =====  ==========================================  ==============

The answer of the unit interfaces' section 4.5 holds twelve entries, one
bank row of which is always empty, so the nine products take their
operands from a choice of two bank rows each, 207 selected bits. No
fixed assignment does without the choice, because a product fixed to one
bank row leaves the three rows that are present when that row is the
unused one to two multipliers. The window pattern is taken from the
entries by the unused bank row, since window row *w* is bank row
(unused + 1 + *w*) mod 4.

The quotient products take the numerator *M* as it is. The table word
is unsigned, ``RECIP[512]`` = 2^17 included, and needs no special case.
Bits 42:17 of *M* ``RECIP`` are the high product plus bits 33:17 of the
low product, and eleven bits of (*M* ``RECIP``) >> (16 + *k*) are then
chosen by the *k* of section 6.6. The rounding bit is bit 0 of this
quotient *q*, so the mean is (*q* + 1) >> 1 as section 6.6 requires. The late flag is formed from *q* in a chain
of its own, beside the rounding, and a ``LATE_THRESHOLD`` outside -127
to 127 is decided by the clamp alone. The table index is the nine bits
of *S* below its leading one. Both shifts take their largest step
first, so that each step keeps only the bits still needed. The block
RAM's clock-to-output time (4.10 ns) leaves no room for routing into a
multiplier's operand register, so the quotient operands are registered
in the fabric.

The sums are formed by the carry chains below, counted in the
synthesized netlist. A sum of three is two chained adders in one cycle.

.. table:: Engine adders

   ========================================  ======  ==========  =====
   Sum                                       Chains  Bits        CCU2C
   ========================================  ======  ==========  =====
   energy sum *S*                            8       14 to 17    62
   numerator *M*                             8       24 to 25    101
   quotient, upper part                      1       26          13
   frame of the record                       1       24          12
   rounding, late compare, threshold         3       11 to 12    17
   energy and narrow compares, count check   3       8 to 17     18
   Total                                     24                  223
   ========================================  ======  ==========  =====

Sums of four bits or fewer (queue pointers, drop count) are mapped to
LUTs by synthesis. The unused carry ends are opened before packing, as
in the full chip, which leaves 30 feed positions.

The seed queue holds 14 seeds at most, the number that the drain rule
of section 6.9 leaves when back-to-back frames of eight seeds reach the
deadline of frame *M* - 2 (four of that frame, eight of frame *M* - 1
and two of frame *M*). Two seeds can arrive in one cycle and a
distributed RAM has one write port, so each port has its own bank of 16
entries of 40 bits, addressed by a row per capture cycle that brings a
seed. The valid bits of each row sit in one more ``DPR16X4``, 21 in all.
The head is port 0's seed of the head row, or port 1's once port 0's
has started or when port 0 brought none. Drops are counted on seed
numbers, which the row pointers follow. The position, touch mask and
frame distance of a started seed wait for the record in 6 more
``DPR16X4``.

The flip-flops fall into the groups below, counted in the synthesized
netlist to within a few, with the total from the packed netlist.

.. table:: Engine flip-flops

   ================================================  ===========
   Group                                             Flip-flops
   ================================================  ===========
   queue pointers and rows, drop count, drop frames  142
   stage 1 energies, pattern bits and row order      132
   pattern and count to the record                   117
   partial sums, sums and numerator stages           356
   seed energy, cut set, flags and exponent          124
   quotient operands and result                      56
   record and valid bits                             95
   Total, measured                                   1,014
   ================================================  ===========

The LUT positions of one engine out of context (run record
2026-12-23-ooc-engine-area) are given below by part. Every LUT, carry
cell (two positions) and distributed RAM (six) of the synthesized
netlist is counted with the signal that it drives, and the feed
positions of packing are added at the end.

.. table:: Engine LUT positions by part

   ===========================================================  =============
   Part                                                         LUT positions
   ===========================================================  =============
   operand choice of nine products, 207 bits                    207
   numerator sum, 8 adders                                      202
   cut set choice from the static buses, 28 bits of 8 sets      144
   quotient: upper sum, shift, rounding, clamp, late compare    139
   seed queue banks and valid bits, 21 ``DPR16X4``              128
   energy sum, 8 adders                                         124
   queue control, drop count and pointers                       100
   table index and exponent                                     64
   flags: energy and count cuts, narrow compare                 49
   head choice, 40 bits                                         40
   record fields, 6 ``DPR16X4``                                 36
   window pattern and count                                     34
   seed energy choice                                           26
   frame of the record                                          24
   count continuity check, 8 bits                               13
   carry feeds after packing                                    30
   Total, measured                                              1,360
   Row                                                          900
   ===========================================================  =============

The engine meets its flip-flop row (1,014 of 1,100), its block RAM and
its twelve multipliers, and misses its LUT row by 460 positions, 3,680
for eight engines. Four parts alone come to about 840 positions: the
operand choice, which the twelve-multiplier limit requires, the two
sums of nine operands, which need eight adders each, the cut set
choice, which may keep no table of its own because the unit interfaces'
section 2 allows no copy of a configuration value, and the queue and
record RAMs.
An engine of this arithmetic therefore stays well above 900. The
``ALU54B`` of the DSP slices could add pairs of products, but
nextpnr-ecp5 0.11 does not time any path through it. The count
continuity check compares the capture count modulo 256 (13 positions
instead of 75 for 22 bits). A jump by a multiple of 256 is not seen, and
the queue then drains by the deadline rule within nine cycles, inside
the flush that every jump starts.

15.7 Cluster queue, retimer and trigger link
--------------------------------------------

The allocation is 3,000 LUT positions, 3,000 flip-flops and 16 block
RAMs. The table below gives the measured cells by module, from
hierarchical ``synth_ecp5 -nowidelut``, with a ``DPR16X4`` counted as four
positions. The trigger link was not synthesized again.

.. table:: Cluster queue cells by module

   ===============================  =========  =====  ===
   Module                           LUT pos.   FF     EBR
   ===============================  =========  =====  ===
   candidate choice, status, word   2,912      3,215  5
   cluster history                  805        338    18
   trigger link                     102        115    0
   row total                        3,819      3,668  23
   ===============================  =========  =====  ===

Out of context the queue and its history pack to 4,156 LUT positions,
3,616 flip-flops, 64 ``DPR16X4`` and 23 block RAMs, and close at 181.72,
179.53 and 174.98 MHz on seeds 1 to 3 (run record
2026-12-24-readout-history-loss). The cells by module above were taken
before the history's loss notes were added.

The history keeps each engine's bodies in 256 x 65 bits, two block RAMs
per engine, written in every cycle at the cycle's slot. The head body of
an engine queue is the output register of its block RAMs, which are
placed as primitives because Yosys does not infer that register. The
read address holds the head's slot until the next refill, so the
register keeps the body, whose slot is rewritten only 256 cycles after
its arrival. The touch masks and window frames that wait for the status
leave their block RAMs the same way, and the window matches are formed
at the inputs. The retimer store holds 16 frames in 16 ``DPR16X4``, so
a word is kept from its first release cycle for 63 more cycles, against
the 5 that the range of ``MAP_READ`` needs (section 11).

The row is not met in any column. The parts that remain are these.

.. table:: Cluster queue, largest parts

   ====================================================  =========  ==========
   Part                                                  LUT pos.   Flip-flops
   ====================================================  =========  ==========
   input registers of eight engine records (77 bits)     --         616
   payload stages of the two selections (54 bits each,   about 750  1,404
   leaf, pair, cross and selected) and their selects
   18 compares of 26 bits (13 ``CCU2C`` each)            468        --
   64 ``DPR16X4`` (retimer store, status tables,         256        --
   history queues, map read starts)
   four counters of 32 bits                              128        128
   ====================================================  =========  ==========

The packed figure exceeds LUT4 plus two per ``CCU2C`` by 658 positions,
most of them the write ports of the ``DPR16X4`` and the cells that feed
the carry chains.

A paired tree (pairs, then pair winners two by two, then the last two)
needs six compares fewer and 216 flip-flops fewer, but puts a carry chain
in front of each 54-bit select and closed at 136.17 to 146.67 MHz, so
the selection keeps its compares of all pair winners against each other
one stage ahead of the select. The block RAMs follow from the history's
write rate. When all eight engines deliver in one cycle, 520 bits of
bodies are written at once, which needs at least 15 blocks of 36 bits,
and the ring of 512 records takes 2 more, so no history written by
arrival slot fits 16. The monitor uses 28 of its 36 block RAMs (section
15.8), and the two rows together use 51 of their 52.

15.8 Time histograms and scope
------------------------------

The allocation is 2,400 LUT positions, 1,800 flip-flops and 36 block
RAMs. The block RAMs are counted below.

.. table:: Monitor block RAMs

   ==================  ======  ================================================
   Store               Blocks  Arithmetic
   ==================  ======  ================================================
   hit time            16      8 links x 2,048 bins x 18 bits, two 1,024 x 18
                               blocks per link
   cluster histograms  8       8 engines x 2 histograms x 256 bins, one
                               1,024 x 18 block per engine, mean-time bins at
                               words 0 to 255 and sum bins at 256 to 511
   scope buffer        4       1,024 words x 64 bits in four 1,024 x 18 blocks
   total               28
   ==================  ======  ================================================

There are 16 counter arrays, one per link and one per engine, each with
a queue of eight records in distributed RAM and an 18-bit increment in
nine carry cells. All arrays count on the common period of section 13.1.
A record's first bin is read at the end of the period's first cycle and
written at the end of its third, and an engine's second bin, in the
other half of the block, is read at the end of the second cycle and
written at the end of the next period's first, when only a first bin
can be read. No read therefore meets a write of its own word, and the
block RAMs need no bypass. The second bin of an engine shares the
queue, the count register and the increment of the first, so the 16
cluster arrays of two histograms each became 8.

A register read reads every array at the end of the second cycle of a
period without starts, takes the count through the array's count
register, which is placed at the block, into a read register one cycle
later, and answers three cycles after that through the engine sum and
the link selection. A saturated count is held by not writing it, which
keeps the 18-input test off the increment's carry chain.

The out-of-context run (run record 2026-12-23-ooc-monitor-queue-area)
packs the monitor to 2,895 LUT positions, 1,671 flip-flops, 66
``DPR16X4`` and 28 block RAMs, and closes at 176.09, 177.53 and 177.97
MHz on seeds 1 to 3. The parts, from the unflattened synthesis with a
``DPR16X4`` counted as four positions, are these.

.. table:: Monitor parts

   ==============================================  =====  =========  ==========
   Part                                            Count  LUT pos.   Flip-flops
                                                          each       each
   ==============================================  =====  =========  ==========
   cluster array, two histograms of an engine      8      99         72
   hit-time array of a link                        8      82         69
   scope source select, 17 streams into 40 bits    1      462        --
   rest of the top: scope, engine sum of seven     1      836        687
   adders, link selection, answer, request queue,
   settings and lost-record count
   ==============================================  =====  =========  ==========

The row is met in flip-flops and block RAMs and missed by 495 LUT
positions. The source select is an AND-OR of the 17 streams for each
of 40 bits, which needs about 12 LUT4 per bit. The 66 ``DPR16X4`` of
the record queues and the request queue take about eight positions each
after packing, 518 in all. Pairing the hit-time arrays of two links in
one array would save about 35 positions a pair and double the clear of
the hit-time histograms to 4,096 cycles, and was not done.

15.9 Register bus, Ethernet, readout and commands
-------------------------------------------------

The allocation is 5,000 LUT positions, 4,500 flip-flops and 12 block
RAMs. The host part (MAC, protocol engine, register bank, configuration
memory and loader, read path) has 3,000 positions, 2,500 flip-flops and
4 block RAMs of it, and the readout the rest. The host part is built
from the pieces below. A byte-wide CRC-32 is 32 flip-flops and about
130 LUTs (every output bit is an exclusive or of up to 14 inputs), and a
17-bit ones' complement adder is 9 ``CCU2C`` (18 positions).

.. table:: Host part of the allocation

   ==========================================  =====  =====  ===
   Piece                                       LUT    FF     EBR
   ==========================================  =====  =====  ===
   Receive MAC and parser (``rgmii_rx``)         650    450    0
   Receive buffer and its pointers               100    120    1
   Protocol engine (control)                     550    300    0
   Transmit buffer and its pointers              100    120    1
   Transmit MAC and frame builder                700    350    0
   MDIO master and PHY reset                     100     80    0
   Host counters (8 x 32 bits)                   150    300    0
   Network registers and their crossings          50    260    0
   Read path, status and counter words           400    200    0
   Configuration memory and loader               200    320    1
   Total                                       3,000  2,500    3
   ==========================================  =====  =====  ===

The counter copies that the other domains pass to the control domain
are not part of the host part. The receive and transmit buffers are one
block RAM each (1,024 words of 18 bits, two bytes a word), so both sides
move two bytes per control cycle and the protocol engine keeps up with
the line rate. The figures above are estimates.

Out of context (run records 2026-12-22-ooc-host-port and
2026-12-23-ooc-host-readout-area) the host part packs to the figures
below, which miss the LUT and flip-flop rows.

.. table:: Host part measured out of context

   ===================================  =====  =====  =======  ===
   Piece                                LUT    FF     DPR16X4  EBR
   ===================================  =====  =====  =======  ===
   Host part, packed (TRELLIS_COMB)     5,340  2,839  16       3
   Register bank                        1,779  438    --       1
   Read path over the 48 counter words  1,132  48     --       --
   of other units (part of the bank)
   Protocol engine                      1,278  501    --       --
   Transmit MAC with its CRC            729    362    --       --
   Receive MAC with its CRC             706    497    --       --
   ===================================  =====  =====  =======  ===

The pieces are LUT4 plus two per ``CCU2C`` from synthesis with the
hierarchy kept, which is a little below the packed count. The read
path's estimate left out the counter words that the other units pass as
parallel buses, 1,536 bits. They are read through one registered enable
per word and an AND-OR, in which a LUT4 takes two words' bits and an OR
tree of 24 inputs follows, about 1,050 LUT4 over the 32 bits. A
multiplexer on the address bits took 1,478. A read path much below this needs the
counters in a RAM, written by the domain that counts them, because any
logic that selects among the parallel buses takes at least one LUT input
per bit. The top level's synchronizers of these words hold about 3,550
flip-flops, those of the core counters (about 700) in this row and the
rest in the row of section 15.10.

The readout was estimated at about 1,500 LUT positions and 1,000
flip-flops, within its share, and takes 9 of the row's 12 block RAMs,
which leaves 2 for the host port beside the configuration memory. Its
block RAMs are counted below.

.. table:: Readout block RAMs

   ==============  ======  =================================================
   Store           Blocks  Arithmetic
   ==============  ======  =================================================
   hit histories   4       8 links x 256 records x 31 bits, two links per
                           512 x 36 block
   record list     2       512 records x 64 bits in two 512 x 36 blocks
   key map         1       2,048 keys (eight frame offsets x 256
                           positions) x 9-bit list index, one 2,048 x 9
                           block
   event buffer    2       1,024 words x 32 bits in two 1,024 x 18 blocks
   total           9
   ==============  ======  =================================================

The distributed RAMs are the accept queue (16 x 57 bits, 60 positions),
the block positions of both histories (64 x 10 and 32 x 72 bits, 192),
the cluster history's loss notes (64 x 8 bits, 32),
the key bitmap (128 x 16 bits with its read select, 170) and the event
length queue (16 x 11 bits, 12). The search and assembly logic (four hit
scanners, the cluster scan with its frame and overwrite compares, the
bitmap's two-level first-set search, the word select and the length
count) is estimated at 800 positions, and the write selects of the hit
histories at 150. The flip-flops are mostly the link records waiting
for their history's write port (8 x 31), the write positions (72), the
bitmap summary (128), the event being assembled (about 150), the buffer
pointers and their Gray copies (about 100) and the counters (48).

The out-of-context run measured 4,871 LUT positions and 1,995
flip-flops after packing (run record 2026-12-24-readout-history-loss),
against the estimate of 1,500 and 1,000 and the share of 2,000 and
2,000.
Synthesis without flattening gives each of the four hit histories 304
positions (LUT4 plus two per ``CCU2C``) and 178 flip-flops, the event
buffer 194 and 76, and the assembly (accept queue, block notes, cluster
scan, key bitmap with its two-stage first-set search, and sequence)
2,430 and 1,136 with 95 ``DPR16X4``. The key bitmap, its summary and
search and the key map, which sort the records, and the 20-bit frame
arithmetic of the age and block checks, with about 510 positions in
carry chains, take most of the assembly. The flip-flops above the
estimate are mostly pipeline registers added for the core clock target,
which the readout still misses at 143.62 to 152.77 MHz.

15.10 Timeline, clocks and top level
------------------------------------

The allocation is 1,200 LUT positions and 2,000 flip-flops.
