# ======================================================================
# timing.py  Slot, frame and superframe arithmetic, model constants
# ======================================================================

from fractions import Fraction
import math

# ----------------------------------------------------------------------
# Units (ns)
# ----------------------------------------------------------------------

REF_NS = 4
CORE_NS = 8
FRAME_NS = 32
SLOT_NS = Fraction(80, 3)
LINK_CYCLE_NS = Fraction(20, 3)
LANE_BIT_NS = Fraction(5, 3)
SUPERFRAME_NS = 160
HEADER_PERIOD_NS = 640
SLOTS_PER_HEADER = 24
RELEASE_LATENCY_NS = 1000
COMMAND_BIT_NS = 4
COMMAND_WORD_NS = 128

# ----------------------------------------------------------------------
# Fixed points that the specification leaves to the RTL
# ----------------------------------------------------------------------

# neighbor_link, LAG_CYCLES: superframe q leaves at digitizer time 160 q + NB_TX_LAG
NB_TX_LAG_NS = 22 * LINK_CYCLE_NS

# neighbor_transmit: the sender times superframe q from the first link clock
# edge at or after board time 160 q + NB_TX_EDGE_NS + 4 core_phase, where the
# link domain sees the board superframe start, and sends its first bit
# NB_TX_BITS - 2 core_phase + ceil(2.4 PIN_OFFSET) lane bits later. At the
# nominal link clock phase, 10/3 core_phase ns, this is bit 88 +
# ceil(2.4 PIN_OFFSET) of board superframe q.
NB_TX_EDGE_NS = 16
NB_TX_BITS = 76

# frame_timeline, SYNC_EFFECT_FRAMES: load at the start of frame F + 5
SYNC_EFFECT_NS = 160

# Trigger word formed ahead of its first bit at the pins, so the words of
# the old count run on for this long after a load
WORD_FORM_NS = 52

# cluster_queue: the word formed in a core cycle is handed over at the edge
# that ends the next cycle, where the lookup stage takes it, and a core reset
# seen at that edge keeps it from the pins
WORD_HANDOVER_NS = 2 * CORE_NS

# frame_timeline, CLEAR_CYCLES and FIRST_NORMAL
FLUSH_CLEAR_NS = 512 * CORE_NS
FLUSH_FRAMES_AFTER_SYNC = 134

# digitizer_link: slot end at the pins to the record at the map store port
DIG_RECORD_NS = 17 * CORE_NS

# neighbor_link, RELEASE_CYCLES: halo record slot s of superframe q reaches
# the map store port in core cycle 20 q + NB_RELEASE_CYCLES +
# ceil((PIN_OFFSET - core_phase) / 2) + s
NB_RELEASE_CYCLES = 56

# neighbor_relay: superframe q is composed in core cycle 20 q +
# NB_COMPOSE_CYCLES + ceil((PIN_OFFSET - core_phase) / 2), and its codes are
# written NB_CODES_CYCLES cycles later. A core reset keeps a composed
# superframe and its written codes (specification section 8.6).
NB_COMPOSE_CYCLES = 8
NB_CODES_CYCLES = 18

# frame_timeline and neighbor_link: the relay sees the flush of a load from
# core cycle s + NB_LOAD_FLUSH_CYCLES, s being the cycle of the sync's start
# bit. A composition from that cycle on sends no hits, and codes read from
# the next cycle on are 3.
NB_LOAD_FLUSH_CYCLES = 21

# neighbor_transmit: after a load, superframes follow the new count from
# superframe ceil((N + NB_GRID_FRAMES) / 5), N being the first frame of the
# new count, the first board superframe at which the board time of the link
# domain is valid again
NB_GRID_FRAMES = 8

# digitizer_link: board time reaches the receivers 70 to 78 ns after the
# start of superframe q, the first that begins NB_GRID_FRAMES frames or more
# after a load, or the first whose time arrives after a link_left reset
# ends. A search starts at the first header period P with 640 P +
# 4 PIN_OFFSET + DIG_SEARCH_MARGIN_NS >= 160 q. The crossing time is the
# model's own choice inside the measured range, for a reset that ends in it.
DIG_TIME_CROSSING_NS = 74
DIG_SEARCH_MARGIN_NS = 200

# digitizer_link: slot end at the pins to the record written into the
# crossing FIFO. A link_left reset before then loses the record.
DIG_CROSSING_NS = 13 * LINK_CYCLE_NS

# map_store: record at the port to the map RAM and status table write
MAP_WRITE_NS = 4 * CORE_NS

# Specification sections 4.6 and 11: a comparison across a tile edge whose
# earlier hit lies in frame M takes the early and own halo codes written
# this long after the map read of M + 1 starts, two cycles before band 0 of
# that read reaches the core
CODES_TAKEN_NS = 5 * CORE_NS

# Specification section 5.3: status of frames N - 1 to N + 1 read after the
# map read of N. The RTL core still takes the status with band 0.
STATUS_READ_NS = 296

# engine and cluster_queue: the drops of frame N are decided in the capture
# cycle of band 0 of frame N + 2, 15 cycles after its map read starts, and
# the first is counted DROP_COUNT_CYCLES after that read starts, the others
# one a cycle after it
DROP_COUNT_CYCLES = 18

# Specification section 11: largest MAP_READ whose frames make the release
# with the units as built (map read latency 7, core 10, engines 12, cluster
# queue 17 cycles before the release strobe at close + 118 cycles)
MAP_READ_MAX = 72

# digitizer_link: full lane search, header periods from its start to the lock header
SEARCH_PERIODS = 66

# neighbor_receive: training search, one delay setting per training
# superframe, and the receiver window of 36 bit offsets that opens 3 ns
# before the expected start of a superframe
NB_SEARCH_SETTINGS = 16
NB_WINDOW_BITS = 36
NB_WINDOW_EARLY_NS = 3
NB_SEARCH_MARGIN_NS = 200
NB_FINAL_SPAN = 7

# board_time_link and neighbor_receive: board time of a load reaches the
# receivers 36 to 46.7 ns after the start of its first grid superframe. A
# window that opens before then is numbered by the count before the load.
NB_TIME_ARRIVAL_NS = 40

# frame_timeline: configuration snapshots while unsynchronized
UNSYNCHRONIZED_SNAPSHOT_NS = 1000

# command_rx: idle bits after a reset before the first word
COMMAND_IDLE_BITS = 64

# Model's own choice, after the simulation primitives: the EHXPLLL model
# locks 3 us after the reference is steady, and the gearing restart takes
# about 40 cycles of the 38.75 MHz monitor clock
PLL_LOCK_NS = 4000

# readout, model's own choice: cluster and hit history in frames
HISTORY_FRAMES = 256

# readout, model's own choice: buffer in 32-bit words
READOUT_BUFFER_WORDS = 4096

# host_port: Ethernet framing per event (preamble, MAC, IPv4, UDP, FCS, gap)
ETHERNET_OVERHEAD_BYTES = 66
ETHERNET_NS_PER_BYTE = 8

# clock_reset: a domain reset ends three cycles of the domain's clock after
# its hold, 24 ns on the 125 MHz receive clock of the PHY
RGMII_RX_RELEASE_NS = 24
CONTROL_RELEASE_NS = 48

# host_port: end of a request frame at the pins to its record in the control
# domain (receive pipeline, commit and a two-flop pointer crossing)
HOST_RECORD_NS = 86

# clock_reset: busy edge uncertainty (model's own) and clock loss detection
BUSY_TOLERANCE_NS = 100
CLOCK_LOSS_DETECT_NS = 1000


def to_time(value):
    """Stimulus time (int, float or str) as an exact fraction of a ns."""
    if isinstance(value, Fraction):
        return value
    if isinstance(value, int):
        return Fraction(value)
    return Fraction(str(value))


def out_time(value):
    value = Fraction(value)
    if value.denominator == 1:
        return int(value)
    return float(value)


def ceil_div(numerator, denominator):
    return -((-numerator) // denominator)


# ----------------------------------------------------------------------
# Digitizer slot rules
# ----------------------------------------------------------------------

def slot_frame(slot):
    """Frame in which the slot begins, floor(5 S / 6)."""
    return (5 * slot) // 6


def hit_frame(slot, tag):
    base = slot_frame(slot)
    return base - ((base - tag) % 32)


def hit_on_time(slot, frame, send_window):
    return 5 * (slot + 1) <= 6 * (frame + 1 + send_window)


def slot_last(frame, send_window):
    return (6 * (frame + 1 + send_window)) // 5 - 1


def slot_open(frame):
    return ceil_div(6 * frame, 5)


def slot_check(frame, send_window):
    return slot_last(frame, send_window) + 4


def frame_checked_at(slot, send_window):
    """The frame whose check slot is this slot, or None."""
    guess = (5 * (slot - 3)) // 6 - 1 - send_window
    for frame in range(guess - 2, guess + 3):
        if slot_check(frame, send_window) == slot:
            return frame
    return None


# ----------------------------------------------------------------------
# Neighbor superframe rules
# ----------------------------------------------------------------------

def eligible_superframe(slot):
    return ceil_div(slot + 4, 6)


def relay_deadline(frame, send_window):
    return ceil_div(slot_last(frame, send_window) - 2, 6)


def reported_first_frame(superframe, send_window):
    """N0(q), the oldest of the five frames with q_dead(N) = q."""
    return 5 * superframe - send_window - 2


def neighbor_newest_frame(superframe):
    return 5 * superframe - 4


def neighbor_hit_frame(superframe, tag):
    newest = neighbor_newest_frame(superframe)
    return newest - ((newest - tag) % 32)


def halo_release_time(superframe, slot, pin_offset, core_phase):
    """Board time of the core cycle in which a halo record reaches the map store port."""
    cycle = 20 * superframe + NB_RELEASE_CYCLES + ceil_div(pin_offset - core_phase, 2) + slot
    return CORE_NS * cycle + REF_NS * core_phase


def first_grid_superframe(first_frame):
    """First superframe sent on the grid of a count whose first frame is first_frame."""
    return ceil_div(first_frame + NB_GRID_FRAMES, 5)


def final_span(superframe):
    """Superframes that must all be taken for the final codes sent with superframe q."""
    return superframe - NB_FINAL_SPAN, superframe


# ----------------------------------------------------------------------
# Board time
# ----------------------------------------------------------------------

def close_time(frame, send_window, pin_offset):
    """Board time of the close of a frame at the digitizer pins."""
    return FRAME_NS * (frame + 1 + send_window) + REF_NS * pin_offset


def release_time(frame, send_window, pin_offset):
    return close_time(frame, send_window, pin_offset) + RELEASE_LATENCY_NS


def map_read_time(frame, send_window, pin_offset, map_read):
    return close_time(frame, send_window, pin_offset) + CORE_NS * map_read


def status_read_time(frame, send_window, pin_offset, map_read):
    return map_read_time(frame, send_window, pin_offset, map_read) + STATUS_READ_NS


def digitizer_slot_start(slot, pin_offset):
    """Stimulus time at which a digitizer slot begins at the pins."""
    return SLOT_NS * slot + REF_NS * pin_offset


def digitizer_bit_start(bit, pin_offset):
    return LANE_BIT_NS * bit + REF_NS * pin_offset


def first_bit_at_or_after(time, pin_offset):
    return math.ceil((to_time(time) - REF_NS * pin_offset) / LANE_BIT_NS)


def first_slot_at_or_after(time, pin_offset):
    return math.ceil((to_time(time) - REF_NS * pin_offset) / SLOT_NS)


def recip_entry(mantissa):
    return (2 ** 27 + mantissa) // (2 * mantissa)


RECIP = [0] * 512 + [recip_entry(mantissa) for mantissa in range(512, 1024)]


def core_edge_after_cycle(cycle, core_phase):
    """Board time of the clock edge that ends core cycle cycle."""
    return CORE_NS * (cycle + 1) + REF_NS * core_phase


def nb_compose_cycle(superframe, pin_offset, core_phase):
    return 20 * superframe + NB_COMPOSE_CYCLES + ceil_div(pin_offset - core_phase, 2)


def word_handover_edge(first_bit, core_phase):
    """Board time of the edge at which the trigger link takes the word whose
    first bit leaves at first_bit, WORD_HANDOVER_NS after the start of the
    core cycle that forms it."""
    formed = first_bit - WORD_FORM_NS
    if (formed - REF_NS * core_phase) % CORE_NS:
        formed -= REF_NS
    return formed + WORD_HANDOVER_NS


def nb_send_time(superframe, pin_offset, core_phase, link_phase):
    """Board time of the first bit of superframe q, with link clock rising
    edges at board times link_phase + 20/3 m."""
    start = SUPERFRAME_NS * superframe + NB_TX_EDGE_NS + REF_NS * core_phase
    edge = link_phase + LINK_CYCLE_NS * math.ceil((start - link_phase) / LINK_CYCLE_NS)
    return edge + (NB_TX_BITS - 2 * core_phase + ceil_div(12 * pin_offset, 5)) * LANE_BIT_NS


def nominal_link_phase(core_phase):
    """Link clock phase against board time at which the lane bits lie on the board grid."""
    return Fraction(10, 3) * core_phase


def relocked_link_phase(divider_phase, missing_edges):
    """Link clock phase against the stimulus after the link PLL has lost
    missing_edges reference edges. The PLL aligns its clock to every fifth
    reference edge it has counted, and the divider restarts on the edge clock
    phase that its anchor gives."""
    shift = missing_edges % 5
    edge = REF_NS * shift
    return (edge + Fraction(10, 3) * (divider_phase - math.floor(Fraction(6, 5) * shift + Fraction(1, 2)))) \
        % LINK_CYCLE_NS
