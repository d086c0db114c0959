# =====================================================================
# test_timeline.py
# Halo arrival against the map and status reads, register table
# =====================================================================

import functools
import re
from pathlib import Path

import pytest

from scenario import STEADY_FRAME, Scenario
from timeline import ceil_div, close_ns, eligible_superframe, halo_release_ns, is_header_slot, q_dead, s_last

REPOSITORY = Path(__file__).resolve().parents[2]
MAP_WRITE_NS = 32
STATUS_READ_NS = 296
CODES_TAKEN_NS = 40
MAP_READ_RANGE = (67, 72)


# ---------------------------------------------------------------------
# Section 11 bounds over every setting
# ---------------------------------------------------------------------

@functools.lru_cache(maxsize=None)
def latest_writes():
    """Latest write after the close of N, in ns, of the last halo hit of N, the early code of N
    and the final code of N, over every send window, pin offset and core phase."""
    latest = {"hit": 0, "early": 0, "final": 0}
    for send_window in range(1, 29):
        for pin_offset in range(40):
            for core_phase in (0, 1):
                for frame in range(3000, 3010):
                    close = close_ns(frame, send_window, pin_offset)
                    deadline = q_dead(frame, send_window)
                    writes = {"hit": halo_release_ns(deadline, 2, pin_offset, core_phase),
                              "early": halo_release_ns(deadline, 7, pin_offset, core_phase),
                              "final": halo_release_ns(deadline + 1, 12, pin_offset, core_phase)}
                    for name, moment in writes.items():
                        latest[name] = max(latest[name], moment + MAP_WRITE_NS - close)
    return latest


def test_halo_write_times():
    """Section 11: the last halo hit of N is written by 532 ns after its close, its early code
    by 572 ns and its final code by 772 ns."""
    assert latest_writes() == {"hit": 532, "early": 572, "final": 772}


def test_map_read_range():
    """Section 11: MAP_READ lies between 67 and 72. Halo hits of N are written before the map
    read of N, the early codes of N + 1 before they are taken with the read of N + 1, and the final
    codes of N + 1 before the status read of N."""
    latest = latest_writes()
    lowest = max(latest["hit"] // 8 + 1,
                 ceil_div(latest["early"] + 32 - CODES_TAKEN_NS - 32 + 1, 8),
                 ceil_div(latest["final"] + 32 - STATUS_READ_NS, 8))
    assert (lowest, 72) == MAP_READ_RANGE
    margins = {"hit": 8 * 72 - latest["hit"], "early": 8 * 72 + 32 + CODES_TAKEN_NS - 32 - latest["early"],
               "final": 8 * 72 + STATUS_READ_NS - 32 - latest["final"]}
    assert margins == {"hit": 44, "early": 44, "final": 68}


# ---------------------------------------------------------------------
# The bounds in the model
# ---------------------------------------------------------------------

def edge_slots(frame):
    """The last three hit slots of the frame that are eligible by its deadline."""
    slot = s_last(frame, 28)
    while eligible_superframe(slot) > q_dead(frame, 28):
        slot -= 1
    slots = []
    while len(slots) < 3:
        if not is_header_slot(slot):
            slots.append(slot)
        slot -= 1
    return slots


@functools.lru_cache(maxsize=None)
def map_read_run(map_read, core_phase):
    """Two boards whose edge hits all travel in the deadline superframe of their frame."""
    from scenario import run_pair
    left = Scenario(f"map_read_{map_read}_{core_phase}_left", core_phase=core_phase, CLASS0_MASK=0,
                    MAP_READ=map_read, PIN_OFFSET=39)
    right = Scenario(f"map_read_{map_read}_{core_phase}_right", core_phase=core_phase, CLASS0_MASK=0,
                     MAP_READ=map_read, PIN_OFFSET=39)
    frames = range(STEADY_FRAME, STEADY_FRAME + 25, 5)
    for frame in frames:
        for row, slot in zip((2, 6, 10), edge_slots(frame)):
            left.hit(frame, row, 15, 400, 20, slot=slot)
            right.hit(frame, row + 1, 0, 300, 20)
    return run_pair(left, right, frames[-1] + 3, frames[-1] + 3), frames


@pytest.mark.parametrize("map_read", MAP_READ_RANGE)
@pytest.mark.parametrize("core_phase", [0, 1])
def test_halo_in_time_at_range_ends(map_read, core_phase):
    """Section 11: at both ends of the range every halo hit of a deadline superframe is
    written and every frame has valid, complete halo status."""
    (left, right), frames = map_read_run(map_read, core_phase)
    assert right.counter("MAP_OVERRUN") == 0
    for frame in frames:
        fields = right.fields(frame)
        assert (fields["invalid_link"], fields["incomplete_halo"]) == (0, 0), frame
        halo = {position for position, _, _, _ in right.clusters(frame)}
        assert halo == set(), frame
        assert left.fields(frame)["count"] == 3, frame


# ---------------------------------------------------------------------
# Register table
# ---------------------------------------------------------------------

ROW = re.compile(r"^\s+(0x[0-9A-F]{3})(\+\S+)?\s+``(\w+)``\s+(R|W|C|RW)\s+(\S+)")


def interface_registers():
    text = (REPOSITORY / "doc" / "interface.rst").read_text()
    rows = {}
    for line in text.split("3 Registers", 1)[1].split("4 Meeting Requests", 1)[0].splitlines():
        match = ROW.match(line)
        if match:
            address, _, name, kind, default = match.groups()
            rows[name] = (int(address, 16), kind, default)
    return rows


def test_model_register_table_follows_interface():
    """Interface section 3: every register of the model has the address, type and default of
    the interface document's register map, and every register below 0x400 is in the model."""
    from corrientes_model.registers import CONFIG_REGISTERS, STATUS_REGISTERS

    rows = interface_registers()
    assert len(rows) > 50
    model = {register.name: (register.address, "C", register.default) for register in CONFIG_REGISTERS}
    model.update({name: (address, None, None) for name, (address, _) in STATUS_REGISTERS.items()})
    wrong = []
    for name, (address, kind, default) in rows.items():
        if address >= 0x400:
            continue
        if name not in model:
            wrong.append(f"{name} missing from the model")
            continue
        model_address, model_kind, model_default = model[name]
        if model_address != address:
            wrong.append(f"{name} at {model_address:#05x}, interface {address:#05x}")
        if (kind == "C") != (model_kind == "C"):
            wrong.append(f"{name} type {kind} in the interface")
        if kind == "C" and int(default, 0) != model_default:
            wrong.append(f"{name} default {model_default:#x}, interface {default}")
    extra = [name for name in model if name not in rows]
    assert not wrong and not extra, wrong + [f"{name} not in the interface" for name in extra]


def test_deadline_frames_and_tag_span():
    """Sections 4.4 and 4.5: the frames whose deadline is q are 5 q - SEND_WINDOW - 2 to 4 more,
    and with the newest frame 5 q - 4 that q can carry the span is SEND_WINDOW - 2 frames, so a
    5-bit tag is never ambiguous, for every send window."""
    from timeline import neighbor_newest_frame, reported_frames
    for send_window in range(1, 29):
        for superframe in range(600, 700):
            frames = reported_frames(superframe, send_window)
            assert frames[0] == 5 * superframe - send_window - 2
            newest = neighbor_newest_frame(superframe)
            assert newest == 5 * superframe - 4
            assert newest - frames[0] == send_window - 2 < 32
            assert eligible_superframe(ceil_div(6 * newest, 5)) == superframe
            assert eligible_superframe(ceil_div(6 * (newest + 1), 5)) > superframe
