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
They differ only in the core region.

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
command (section 8.2) defines it: the ref cycle in which the start bit
of a sync word is present at the ``cmd_in`` pins is the first ref cycle
of frame *F*, where *F* is the sync payload. Frame *N* then occupies
board time [32 *N*, 32 *N* + 32) ns. The frame number counts modulo
15 x 2^20 = 15,728,640, which fits 24 bits and is a multiple of 20
(header periods), of 2^14 (map tags) and of 32 (frame tags), with
15 x 2^20 / 20 a multiple of 256 and 15 x 2^20 / 5 a multiple of 2^16,
so that every slot, superframe and tag sequence runs on across the
wrap. A count of 2^24 would break the header and superframe grids at
every wrap, once per 0.537 s.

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
   period count        the header's first bit arrives at board time
                       640 *P'* + 4 ``PIN_OFFSET`` ns within 20 ns,
                       for some *P'* with *P'* mod 256 = *P*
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
count included, in the 20 ns window around its expected time. No search
starts while the board has no frame count, and a search under way when
the count is lost or loaded starts again. Board time reaches the
receivers 70 to 78 ns after the start of superframe *q*, the first
superframe that begins at least eight frames after a load, or the first
whose time arrives after a reset of the link domain ends. The first
search after board time arrives, at power-up as after a reset, starts at
the first header slot 24 *P* for which

  640 *P* + 4 ``PIN_OFFSET`` + 200 ns >= 160 *q* ns,

so that the search steps at least 25 ns after the receiver can use the
time, whatever the crossing takes.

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
  counted in the link's ``DOUBLE_HIT`` counter (the halo side's for a
  halo hit), so a hit that has been relayed is never replaced.
* Across a frame edge both hits are kept, and the frame-*N* hit is the
  boundary hit of the edge (section 6.3).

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
the right halo comes in). The left edge column is carried by digitizer
link 0 and the right edge column by digitizer link 7 in both images.

4.2 Superframe format
---------------------

Each direction is one lane at 600 Mb/s carrying one 96-bit superframe
every 160 ns, most significant bit first.

.. table:: Neighbor superframe

   =====  =====  =============================================================================================
   Bits   Width  Field
   =====  =====  =============================================================================================
   95:86  10     status codes of frames *N*\ :sub:`0` to *N*\ :sub:`0` + 4, two bits each, *N*\ :sub:`0` first
   85:84  2      check *C*
   83:56  28     hit slot 0
   55:28  28     hit slot 1
   27:0   28     hit slot 2
   =====  =====  =============================================================================================

.. table:: Neighbor hit

   =====  =====  ===============================================
   Bits   Width  Field
   =====  =====  ===============================================
   27:24  4      row
   23:11  13     energy, MeV (0 marks an empty slot, all bits 0)
   10:6   5      frame tag, *N* mod 32
   5:0    6      raw time within the frame, 0.5 ns counts
   =====  =====  ===============================================

The check *C* is the CRC-2 with polynomial x^2 + x + 1, initial value
2'b11, over the 16 bits *q*\[15:0\] of the superframe number followed
by bits 95:86 and 83:0, most significant bit first. Because the
superframe number seeds the check, a receiver whose frame count differs
from the sender's fails the check on most superframes.

.. table:: Status codes

   ====  ===================================================
   Code  Meaning for frame *N*
   ====  ===================================================
   0     edge link valid, every relayed hit sent
   1     edge link valid, a normal hit was discarded
   2     edge link valid, a priority hit was discarded
   3     edge link invalid, or the sender has no frame count
   ====  ===================================================

4.3 Superframe timing
---------------------

Superframe *q* leaves the sender's pins in the first lane bit period that
starts at or after digitizer time 160 *q* + ``NB_TX_LAG``, where
``NB_TX_LAG`` is 35 link cycles (233.3 ns). Lane bit periods start at board
time multiples of 5/3 ns, so the first bit is bit 140 + ceil(2.4
``PIN_OFFSET``) of board superframe *q*, counted from board time 160 *q*.
The lag covers the edge hit's path from the digitizer pins through the
link receiver (at most 17 core cycles) and the map store (6 core cycles)
to the relay, plus the composition of the superframe. The sender loads
each superframe on its link cycle grid and delays the lane by 0 to 3 bits
in front of the serializer to reach the bit.

The bit is exact while the lane bit periods start at board time
multiples of 5/3 ns and the link divider runs on the reference phase of
the core divider. The lane bits lie on that grid when the start bit of
the sync that set the count falls on the 20 ns grid at which the link PLL
aligns its clock to the reference, and the PLL has kept that alignment
since. Otherwise the superframe leaves off that bit. No receiver rule
needs the exact bit, because the receiver below accepts a superframe
anywhere in a 160 ns window. It is kept so that the testbench, which
samples the lanes on the board time grid, can compare every bit.

The sender takes its grid from the board time that the link domain
receives from the core. After a load of the frame count, whose first frame
is *N*, that time is valid again from board superframe ceil((*N* + 8) /
5), and after a reset of the ``link_right`` domain that ends at board time
*t*, from board superframe ceil(*t* / 160). Superframes from these on
leave at the time above. Superframes before them run on the old grid and
are not specified. No receiver depends on them, because a load that moves
the count makes the neighbor search again (section 4.5), a board without a
count sends code 3 for every frame, and a reset of the sender's link
domain cuts its lane, so the neighbor's receiver loses lock anyway.

The receiver takes the superframe number from its own board time. The
superframes arriving within [160 *q* + ``NB_TX_LAG`` - 40, 160 *q* +
``NB_TX_LAG`` + 120) ns of its digitizer time are number *q*, which
tolerates a cable of up to 25 ns and a difference of up to 10 ref cycles
between the two boards' pin offsets.

4.4 Relay rules at the sender
-----------------------------

Only on-time hits of the edge column from a locked link are relayed.
Each one carries its arrival slot *S*.

* A hit is eligible for superframe *q* if *S* <= 6 *q* - 4, that is if
  its slot ended at least 80 ns before the superframe's digitizer time.
* A hit is a priority hit if its energy is at least
  ``RELAY_PRIORITY_MIN``. This register must be set to the lowest seed
  threshold in use, because a hit below every seed threshold can never
  change a seed decision.
* The deadline of frame *N* is superframe
  *q*\ :sub:`dead`\ (*N*) = ceil((*S*\ :sub:`last`\ (*N*) + 4) / 6),
  the first superframe in which the last on-time slot of frame *N* is
  eligible.
* When superframe *q* is composed, eligible hits whose frame deadline is
  before *q* are discarded and counted per class. The three hit slots
  then take the oldest eligible priority hits in order of arrival slot,
  and the remaining slots the oldest normal hits. Unused slots are
  empty.
* The header of superframe *q* reports the five frames with
  *q*\ :sub:`dead`\ (*N*) = *q* - 1. Because *S*\ :sub:`last` advances
  by 6 every 5 frames, these are always 5 consecutive frames,
  *N*\ :sub:`0`\ (*q*) to *N*\ :sub:`0`\ (*q*) + 4.

The code of a frame is 3 if the edge link is invalid for it, else 2 if
a priority hit of it was discarded, else 1 if a normal hit of it was
discarded, else 0. A sender without a frame count sends code 3 for every
frame and empty hit slots.

4.5 Receiver rules
------------------

The receiver scans 32 delay settings for three superframes each and
applies the chosen one during seven more, 103 superframes in all, and
then locks after eight consecutive superframes with a good check. It
loses lock on one superframe with a failing check. The next superframe
is tried at once, and counts as the first of the eight if its check is
good; otherwise a full search starts. The check cannot tell a bit error
from a frame count that differs from the sender's, so after a sync or a
core reset the neighbor receivers search again.

The receiver writes the records of each taken superframe into a FIFO to
the core domain: the five status records in slots 0 to 4, oldest frame
first, and hit slot *k*, if it is not empty, in slot 5 + *k*. Each record
carries its slot and *q* modulo 4. The core releases slot *s* of
superframe *q* to the map store in core cycle

  20 *q* + ``NB_RELEASE`` + ceil((``PIN_OFFSET`` - ``core_phase``) / 2) + *s*,
  with ``NB_RELEASE`` = 72,

where core cycle *k* begins at board time 8 *k* + 4 ``core_phase``. This is
342.7 to 346.7 ns + 8 *s* after the receiver's digitizer time 160 *q* +
``NB_TX_LAG``. The release depends only on the board time, the superframe
number and the registers, never on when a record leaves the FIFO.

``NB_RELEASE`` covers the latest superframe that section 4.3 allows, whose
first bit arrives 65 ns after its time (a 25 ns cable and pin offsets 10
ref cycles apart) and whose last bit ends 225 ns after it. The receiver
takes the superframe about ten link cycles after its last bit and writes
one record per link cycle, and the Gray-coded pointer crosses in two core
cycles. In the unit testbench at this arrival, every record is in the
FIFO at least 4 core cycles before the cycle in which its release is
decided, on every link clock phase tried, and 10 to 12 cycles at equal
pin offsets and short cables. The pointer can take one core cycle more in
hardware than in simulation, so at least 3 cycles (24 ns) of margin
remain.

A record that is not in the FIFO when its release is decided is late and
is never used. It is dropped when it reaches the head of the FIFO and
counted in the side's ``NEIGHBOR_LOSS``, and the status records released
in the rest of that superframe's release and in at least the eight
following ones read code 3. The side is then invalid for every frame that
the record could belong to. The testbench reports every late record as an
error.

A hit received in superframe *q* with tag *tag* belongs to frame

  *N* = *N*\ :sub:`max` - ((*N*\ :sub:`max` - *tag*) mod 32), with
  *N*\ :sub:`max` = floor(5 (6 *q* - 4) / 6),

the newest frame that can have a hit eligible at *q*. With the send
window of at most 28 frames, the oldest frame that can still be sent at
*q* is 31 frames older than *N*\ :sub:`max`, so the tag is never
ambiguous (section 14, item 3).

The receiver writes every received hit into the halo of its side and
records each frame's status code. The halo side is valid for frame *N*
only if the receiver was locked, with every check good, in every
superframe from ceil((*S*\ :sub:`open`\ (*N*) + 4) / 6) to
*q*\ :sub:`dead`\ (*N*) + 1. Otherwise the frame's code is taken as 3.

4.6 Ownership
-------------

A hit below every seed threshold loses every comparison against a seed
candidate, so only priority hits can change a seed decision across the
edge. When code 0 or 1 is received for frames *N* - 1, *N* and *N* + 1,
both boards hold the same hits of the two edge columns and apply the
same comparison (section 6.4), so exactly one of them seeds each cluster
on the edge. Otherwise the seeds in the adjacent edge column carry the
possible-duplicate flag. Ownership needs both boards to run the same ``SEND_WINDOW``,
``WINDOW`` and seed thresholds, and ``PIN_OFFSET`` within 10 ref
cycles. Two hits of one edge tower in one frame break it too, because
the relay may send the one that the sender's map store has replaced, so
a hit that replaces an unsent hit of the same tower and frame must
remove it from the relay queue (not built, see the README). The edge load
up to which it holds is given in section 12.

5 Map Store
===========

5.1 Organization
----------------

The map store holds the hits of 128 frame slots for every tower. It uses
72 block RAMs of 512 words of 36 bits in pseudo-dual-port mode, one
write and one read port each.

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
``SEED_THRESHOLD`` of the tower's cut set (a threshold of 0 acts as 1)
and is 0 for halo towers, which are never seeds. The pattern bit is set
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
11 keeps on-time local hits clear of their frame's read, but not every
halo hit (section 11).

5.3 Status
----------

For every frame the map store keeps the validity and late-hit flag of
each digitizer link and the status code of each halo side, tagged with
the frame. A frame without a status record reads as invalid (code 3 for
a halo side). The status of frame *N* is written before the map read of
frame *N* + 1 starts, except for halo status (below), and a record is
cleared when it is read for the last time, with the clusters of frame
*N* + 1, so that a stale record can never match a later frame's tag. A record
that arrives after the last read of its frame, as late halo status can
(section 11), is dropped by the writer for the same reason. The status of frames *N* - 1, *N* and *N* + 1 is read 37 core cycles
(296 ns) after the map read of frame *N* starts, when its clusters are
collected, not with the map read, because the halo status of frame
*N* + 1 can arrive up to 741 ns after the close of frame *N* (section
11). A record written later reads as missing. ``MAP_READ`` must
therefore be at least 88 cycles for the halo status of the units as
built (section 11), which the release does not allow.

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
the boundary hit and the other is ignored by the seed test and the
window.

6.4 Seeds
---------

A hit *h* at a core position *q* in frame *N* is a seed if all of the
following hold.

* Its seed-eligible bit is set (section 5.1).
* *h* beats every other hit of frame *N* among the eight neighbors.
* If *h* is the boundary hit of *q* for the edge between frames *N* and
  *N* + 1, *h* beats the boundary hit of that edge at each of the eight
  neighbors where that hit lies in frame *N* + 1 and its absolute time
  differs from *T*\ :sub:`h` by at most ``WINDOW``.
* Likewise for the edge between frames *N* - 1 and *N*, with the
  boundary hits that lie in frame *N* - 1.

A hit of another frame can lie within ``WINDOW`` of *h* only if *h* is
the boundary hit of its own position for that edge, so under the input
rule the last two conditions compare *h* with every hit of frames
*N* - 1 and *N* + 1 in its window. Where a close pair at *q* breaks the
rule, so that the frame-*N* - 1 hit of *q* is the boundary hit, *h* is
not compared across that edge. Every comparison across an edge is
therefore one between the boundary hits of two adjacent positions, and
it serves the seed tests of both frames of the edge.

Neighbors outside the tile rows do not exist. Halo hits take part as
neighbors and are never seeds. Two adjacent towers of one frame are
never both seeds, on one board or across an edge.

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
   possible duplicate  the seed is in column 0 and the left side's code is 2
                       or 3 in frame *N* - 1, *N* or *N* + 1, or the same on
                       the right edge column with the right side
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
and counted, and its frame gets the seed-drain flag. A lone worst-case
frame of 64 seeds therefore drains completely, in eight cycles.

7 Trigger Link
==============

7.1 Physical layer
------------------

Four data pairs at 500 Mb/s carry one 64-bit word per frame, 16 bits per
pair, most significant bit first. Pair *d* carries word bits 16 *d* + 15
to 16 *d*. The ``trig_clk`` pair carries 16'hFF00 every frame, a frame
clock whose rising edge coincides with the first bit of each word.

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
the new count with the first word after the next load.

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
or an unknown type is counted and ignored. The receiver aligns its
delay like a digitizer lane and needs 64 idle bits after a reset before
its first word.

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
event with that number (section 9.3).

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
queues are emptied at the load.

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
whose first bit would fall inside it is not sent.
Every later word for a frame below *F* + 134 is a flush word. From
frame *F* + 134 on, whose whole send window opens after the clear,
frames are normal, subject to link validity. Frame *F* + 133 has no
status, so the clusters of frame *F* + 134 carry the invalid-touch flag.
A link whose count check fails after the load is lost and relocks under
the new count at the next header. Until board time under the new count
reaches the digitizer receivers (section 3.5), they go on checking headers
against the old count, so a sync that moves the count by less than the
20 ns header window costs no digitizer link its lock.

8.5 Busy
--------

``busy_out`` is a level. It is asserted while any of the following
holds.

* The board is unsynchronized or a flush is running.
* The core or control domain, or the accept path between them, is in
  reset.
* The readout buffer is above its high-water mark (``READOUT_HIGH``).
* The reference is lost. This source does not depend on any PLL clock.

8.6 Resets
----------

Configuration registers are cleared only at power-up and by the
``CONFIG_CLEAR`` command. No domain reset changes them. A port never
accepts a transfer while the logic behind it is in reset, and a FIFO
shows full or empty to the side still running.

.. table:: Domain resets

   ==========  ==============================================================
   Domain      Effect of a reset of this domain alone
   ==========  ==============================================================
   core        frame count lost (unsynchronized), engines and queues cleared,
               trigger link unsynchronized, busy asserted; needs a sync,
               which starts a flush
   control     register bus and readout restart; busy asserted during the
               reset; accepts arriving meanwhile are numbered, counted as
               dropped and produce no event
   link_left   every digitizer link loses lock and relocks after release;
               frames are invalid per section 3.7
   link_right  both neighbor receivers lose lock and relock; both senders
               send nothing (all zero) during the reset, which the
               neighbors see as a lost link
   rgmii       the MAC restarts; register replies and events in progress
               are lost; events produced meanwhile wait in the readout
               buffer
   ==========  ==============================================================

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

The host port is a 1000BASE-T PHY on RGMII. The board answers ARP for
``IP_ADDRESS`` and accepts IPv4 UDP frames addressed to it. Frames with
a bad FCS, IP header checksum or length are dropped and counted.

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
   3       1      word count, 1 to 64
   4       4      first register address (word address, incrementing)
   8       4 n    write data (write request), read data (read reply)
   ======  =====  ===================================================

A reply to a request that is malformed or touches an unmapped address
has opcode 0xFF and no data. A write reply carries no data.

9.3 Readout events
------------------

Each accept produces one event, sent from UDP port 5001 to
``HOST_IP_ADDRESS``:``HOST_PORT``. It holds the clusters of frames
*A* - ``READOUT_FRAMES`` to *A* + ``READOUT_FRAMES`` and, on every
``TOWER_MAP_PRESCALE``\ -th accept, the hits of frame *A* from the link
hit histories.

.. table:: Event header

   ======  =====  =======================================================
   Offset  Bytes  Field
   ======  =====  =======================================================
   0       4      accept number
   4       4      bits 31:24 flags (bit 0 tower map present, bit 1 frames
                  missing from the history, bit 2 accepted while busy),
                  bits 23:0 accepted frame *A*
   8       2      cluster count *n*\ :sub:`c`
   10      2      hit count *n*\ :sub:`h`
   12      8 n_c  clusters
   ..      4 n_h  hits
   ======  =====  =======================================================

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

.. table:: Event hit record (32 bits)

   =====  =====  ============
   Bits   Width  Field
   =====  =====  ============
   31:24  8      position *p*
   23:11  13     energy
   10:5   6      raw time
   4:0    5      0
   =====  =====  ============

Clusters are ordered by frame and then position, hits by position. An
event is cut at 1,472 bytes of payload, one Ethernet frame, and then
sets bit 3 of its flags (truncated).

10 Registers
============

Registers are 32 bits wide at word addresses. The register map, with
each register's address, type, default and content, is given in the
corrientes-l1t Interface, section 3. Configuration registers keep their
values through every domain reset and clock loss and return to their
defaults only at power-up and on ``CONFIG_CLEAR``.

A configuration write takes effect at the next configuration snapshot.
The register bank copies every configuration register into a shadow
set when the timeline asks for it, which happens at the start of every
flush and once per microsecond while the board is unsynchronized. Every
domain copies the shadow set while ``config_update`` is high, from the
snapshot to the end of the flush, so all domains use the same values
for every frame. ``HALO_OFFSET`` must equal the neighbor's
``TIME_OFFSET`` of its edge column, because the neighbor link carries
raw times.

11 Frame Timeline and Latency
=============================

All times below are board time after the close of frame *N* at the
digitizer pins.

.. table:: Frame timeline

   ==========  ================================================================
   Time (ns)   Event
   ==========  ================================================================
   0           close, the last on-time slot has ended
   85 to 107   link validity check slot *S*\ :sub:`check`\ (*N*) ends at the pins
   <= 275      every on-time local hit and link status of frame *N* written
               (check slot, 17 core cycles of link receiver, 4 of map write)
   <= 192      deadline superframe *q*\ :sub:`dead`\ (*N*) begins in digitizer
               time, before ``NB_TX_LAG`` (worst frame of a superframe)
   <= 828      last halo hit of frame *N* at the map store (hit slot 2 of
               its deadline superframe, 192 + 576 + 4 + 56)
   832 to 932  halo status of frame *N* at the map store, 928 - 24 *k* + 0
               or 4 for header position *k* (header at 352 - 32 *k*,
               release slot *k*), written 32 ns later
   576         map read of frame *N* starts (``MAP_READ`` = 72 core cycles)
   608         map read of frame *N* + 1 starts
   872         status of frames *N* - 1 to *N* + 1 read (map read + 296 ns)
               and the status flags applied
   960         trigger word formed and handed to the serializer
   1000        release, first bit at the trigger link pins
   ==========  ================================================================

``MAP_READ`` is at most 72 with the units as built: band *k* of a read
started in cycle *t* reaches the core in cycle *t* + 7 + *k*, the core
gives the seed descriptors of band 0 of frame *N* eight cycles after band
0 of frame *N* + 1, the engines take 14 cycles with the window fetch and
the cluster queue needs the frame 17 cycles before its release strobe,
which comes 118 cycles after the close.

The timeline does not close at the halo. The halo records are released
at fixed cycles that cover the latest arrival of section 4.3, so cable
length and pin offsets no longer change which records are in time. With
``MAP_READ`` = 72, halo hits relayed in their frame's deadline superframe
reach the map store up to 252 ns after the map read and are dropped as
map overruns. The halo status of frame *N* is written 864 to 964 ns after
its close, while the status of frames *N* - 1 to *N* + 1 is read 872 ns
after the close of *N*. The status of frame *N* + 1 is therefore never
written in time, so every cluster that touches a halo position reads a
missing halo status and carries the invalid-touch flag. ``MAP_READ`` would
have to be at least 88 cycles for the halo status, against at most 72 for
the release. Closing the halo path needs the relay to take hits from the
link records instead of the map store, the status of a frame in the
header of its own deadline superframe, and a shorter link receiver path.

``MAP_READ`` is the only free parameter. Its lower bound is set by the
halo status arrival and its upper bound by the release. The RTL's
pipeline depths replace the planning values above and give the exact
range of ``MAP_READ`` in the run records. A value above the upper bound
makes every frame a missed release.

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

A neighbor link carries 3 hits per 160 ns, 18.75 M hits/s. A barrel
edge column under uniform hits at 250 M hits/s carries 15.6 M hits/s,
0.83 of capacity, and an endcap edge column 7.8 M hits/s. Ownership
holds exactly when no priority hit is discarded, that is while the
priority hits eligible in every run of superframes, with deadlines
inside that run, fit into three hits per superframe. A sustained rate
below 18.75 M priority hits/s is not enough, because bursts still
overflow a deadline. At the rated load with uniform hits the bit-exact
model discards 1.9e-5 of the priority hits and 7.3e-2 of the normal
hits on a barrel edge, and 2.3e-5 of the frames carry a
possible-duplicate flag. With showers of three hits these become 3.1e-4
and 2.5e-4 (run record 2026-12-21-model-rate-study).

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

13 Monitoring
=============

Histograms are read through registers 0x400 to 0x7FF with an index
register and are not part of the trigger path. The per-tower hit-time
histogram has 64 bins per tower, and the cluster mean-time and sum
histograms have 256 bins each. The scope captures 1,024 words of a
selected internal stream around a trigger. Their layout will be fixed
when the units are built.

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
   fixed superframe, the header reports a 2-bit status for the five
   frames whose deadline has just passed, 10 bits, and a 2-bit check
   seeded by the superframe number.
3. **Neighbor tag.** With queueing, a 5-bit tag was ambiguous. Each
   frame now has a relay deadline, and the hits of superframe *q* belong
   to frames *N*\ :sub:`max` - 31 to *N*\ :sub:`max` for a send window
   of 28: the last on-time slot of the oldest frame is eligible at
   *q*, so *S*\ :sub:`last` >= 6 *q* - 9, and floor(5 (6 *q* - 4) / 6)
   minus the oldest frame is at most 31 (checked for all windows 1 to
   28 by enumeration).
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
8. **Late status use.** The worst halo status header of frame *N*
   starts 352 ns after its close (160 (*q*\ :sub:`dead` + 1) - 32 (*N*
   + 1 + ``SEND_WINDOW``) takes the values 224 to 352 ns). The check
   covers the whole superframe, so the status is known 352 + 60 + 160 +
   25 = 597 ns after the close and written by 669 ns, after a map read
   at 600 ns. The cluster flags that depend on status are therefore
   applied when the clusters are collected, about 900 ns after the
   close. With the planning figures the status of frame *N* + 1, written
   by 701 ns, was in time. With the units as built and the fixed halo
   release of section 4.5 it is written 864 to 964 ns after the close of
   its frame, so it misses the read (section 11).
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

   =============================================  =======  =======  ===  ============  ============
   Unit                                           LUT      FF       EBR  Barrel        Endcap
                                                  pos.                   measured      measured
   =============================================  =======  =======  ===  ============  ============
   Digitizer link receivers (8)                   7,600    7,600    8    --            --
   Neighbor links (2)                             3,600    3,000    4    --            --
   Map builder and map store                      4,500    3,500    74   --            --
   Core, seed test and window path                26,500   24,000   36   --            --
   Timing and shape engines (8)                   7,200    8,800    8    --            --
   Cluster queue, retimer, trigger link           3,000    3,000    16   --            --
   Time histograms and scope                      2,400    1,800    36   --            --
   Register bus, Ethernet, readout, commands      5,000    4,500    12   --            --
   Timeline, clocks, command receiver, top level  1,200    2,000    0    --            --
   Reserve for the second candidate class         800      800      0    --            --
   Total                                          61,800   59,000   194  --            --
   =============================================  =======  =======  ===  ============  ============

A LUT position is one ``TRELLIS_COMB`` site. A ``DPR16X4`` distributed
RAM takes four of them (its two RAM halves and their read LUTs) and a
``CCU2C`` carry cell two. The arithmetic by which each unit reaches its
row follows.

15.2 Digitizer link receivers
-----------------------------

The allocation is 7,600 LUT positions, 7,600 flip-flops and 8 block
RAMs for the eight links.

15.3 Neighbor links
-------------------

The allocation is 3,600 LUT positions, 3,000 flip-flops and 4 block
RAMs for both links.

15.4 Map builder and map store
------------------------------

The allocation is 4,500 LUT positions, 3,500 flip-flops and 74 block
RAMs.

15.5 Core
---------

The allocation is 26,500 LUT positions, 24,000 flip-flops and 36 block
RAMs for the seed test and the window path of either image. The
arithmetic below sized the window path before it was rebuilt. It counts
an energy compare (13 bits, seven ``CCU2C`` with open chain ends) as 14
LUT positions, a six-bit compare as 6, one bit of a two-way selection as
1, of a three-way selection as 2, of a four-way selection as 2.5 and a
``DPR16X4`` as 4.

15.5.1 Seed test
~~~~~~~~~~~~~~~~

Each cycle the seed test compares the pairs of adjacent positions of one
band, halo columns included, that hold a core position: the pairs inside
the band and those with the first row of the next band. The pairs with
the row above are those of the band before and are taken from its
registers. The seed test is the same for both window paths, and its
parts are listed in the table below.

.. table:: Seed test per cycle

   ===============================================  =========  =========  ==============
   Part                                             Barrel     Endcap     LUT positions
                                                                          (barrel/endcap)
   ===============================================  =========  =========  ==============
   energy compares, frame *N*                       268        262        3,752/3,668
   energy compares, boundary hits of one edge       268        262        3,752/3,668
   time compares, boundary hits of one edge         268        262        1,608/1,572
   boundary selection, bits                         1,368      1,368      1,368
   entry flags and edge distance, entries           72         72         1,152
   decision terms, three per neighbor and position  1,536      1,536      2,112
   descriptor selection, ports                      16         16         560
   Total                                                                  14,304/14,100
   ===============================================  =========  =========  ==============

The band delay line holds frames *N* and *N* + 1 only (seven stages of
up to 29 bits per entry), because the comparisons of frame *N* with
frame *N* - 1 were made four cycles earlier, when frame *N* - 1 was
evaluated, and only their result per position (64 bits a band) is kept.
With the boundary records and compare registers the seed test holds
about 15,600 flip-flops.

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
   LUT positions                29,300              29,300              16,500              13,200
   Core total, LUT positions    43,600              43,400              30,800              27,300
   Core total, flip-flops       41,400              41,300              21,600              20,900
   ===========================  ==================  ==================  ==================  ==================

Capture is ruled out by both columns. Its selection alone, 3,600 bits a
cycle from twelve sources each, costs more than the whole fetch, and the
delay line that it needs for frame *N* - 1 exceeds the flip-flop row.
Fetch is chosen. Its estimate is 4,300 LUT positions above the row in the
barrel and 800 in the endcap. The barrel is the larger image here,
because a four-row band writes all sixteen banks of an engine in every
cycle, while a two-row band writes half of its banks and two banks share
one memory. The fetch uses no block RAM. Packing four columns of one
bank row into three block RAMs would save about 37 positions per block
RAM, about 1,300 within the 36.

Before the rework of the seed test the endcap core packs to 44,867 LUT
positions, 22,968 flip-flops and 32 block RAMs out of context and routes
at 108.12 MHz against 167 MHz (run record 2026-12-22-ooc-core-rework),
18,367 LUT positions over the row.

15.6 Timing and shape engines
-----------------------------

The allocation is 7,200 LUT positions, 8,800 flip-flops and 8 block
RAMs for the eight engines, with 96 multipliers.

15.7 Cluster queue, retimer and trigger link
--------------------------------------------

The allocation is 3,000 LUT positions, 3,000 flip-flops and 16 block
RAMs.

15.8 Time histograms and scope
------------------------------

The allocation is 2,400 LUT positions, 1,800 flip-flops and 36 block
RAMs.

15.9 Register bus, Ethernet, readout and commands
-------------------------------------------------

The allocation is 5,000 LUT positions, 4,500 flip-flops and 12 block
RAMs.

15.10 Timeline, clocks and top level
------------------------------------

The allocation is 1,200 LUT positions and 2,000 flip-flops.
