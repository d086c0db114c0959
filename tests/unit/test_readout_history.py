# ============================================================================
# test_readout_history.py
# Cluster queue and readout under history overload
# ============================================================================

import os
import random
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "readout_history"
SOURCES = [ROOT / "rtl" / "trigger" / "cluster_queue.v", ROOT / "rtl" / "trigger" / "cluster_history.v",
           ROOT / "rtl" / "map" / "map_ram.v", ROOT / "rtl" / "readout" / "readout.v",
           ROOT / "rtl" / "readout" / "hit_history.v", ROOT / "rtl" / "readout" / "event_buffer.v",
           ROOT / "rtl" / "common" / "gray_sync.v"]
BENCH = ROOT / "tests" / "unit" / "readout_history" / "tb_readout_history.v"

FIRST_FRAME = 5000
SWEEP_LAG = 52
ENGINE_LATENCY = 12
READOUT_FRAMES = 2
CLUSTER, ACCEPT, END = 0, 1, 99


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

def cycle_of_sweep(count):
    """Bench cycle at which the sweep count 4 sweep_frame + band is count."""
    return count - 4 * (FIRST_FRAME - SWEEP_LAG)


def traffic(seed, frames, positions, accept_every, accept_lag=37, first_accept=80):
    """Isolated clusters of each frame, sent by their engines inside the
    frame's window, and accepts of frame A at board frame A + accept_lag.
    positions gives the cluster positions of a frame, engine g taking
    positions 32 g to 32 g + 31."""
    rng = random.Random(seed)
    rows, sent = [], set()
    free = [0] * 8
    first = FIRST_FRAME - SWEEP_LAG + 4
    for frame in range(first, first + frames):
        opening = cycle_of_sweep(4 * frame + 1 + ENGINE_LATENCY)
        for position in sorted(positions(rng, frame - first)):
            engine = position // 32
            cycle = max(opening + rng.randint(0, 3), free[engine])
            if cycle > opening + 7:
                continue
            free[engine] = cycle + 1
            record = ((frame << 61) | (position << 53) | (rng.randint(1, (1 << 17) - 1) << 36)
                      | (rng.getrandbits(9) << 27) | (rng.randint(1, 9) << 23) | (rng.getrandbits(8) << 15)
                      | (rng.getrandbits(3) << 12) | rng.getrandbits(12))
            rows.append((cycle, CLUSTER, engine, record))
            sent.add((frame, position))
    accepted = list(range(first + first_accept, first + frames - 120, accept_every))
    for frame in accepted:
        rows.append((4 * (frame + accept_lag - FIRST_FRAME), ACCEPT, frame, 0))
    rows.sort(key=lambda row: row[0])
    rows.append((rows[-1][0] + 1, END, 0, 0))
    text = f"0 100 {FIRST_FRAME} 0\n" + "".join(f"{c} {k} {a} {v:x}\n" for c, k, a, v in rows)
    return text, sent, accepted


def uniform(low, high):
    """low to high clusters at random positions in every frame."""
    return lambda rng, frame: rng.sample(range(256), rng.randint(low, high))


def bursts(heavy, light, period):
    """heavy = (count, frames): count clusters a frame in the first frames
    of each period, and light = (low, high) clusters a frame after them."""
    heavy_count, heavy_frames = heavy
    return lambda rng, frame: rng.sample(range(256), heavy_count if frame % period < heavy_frames
                                         else rng.randint(*light))


def engine_fills(period, accept_at):
    """One cluster a frame on the engines other than 6 and, once a period,
    a burst on engine 6 that ends at frame accept_at of the period, then
    nothing on engine 6 until three frames later. The burst has four
    clusters a frame after a first frame of one to four, and its length
    moves a frame every four periods. Engine 6 is served every other
    cycle, so its queue fills after about eight frames of the burst."""
    def positions(rng, frame):
        episode, place = divmod(frame, period)
        chosen = rng.sample([position for position in range(256) if position // 32 != 6], 1)
        length = 7 + (episode // 4) % 4
        if place == accept_at - length + 1:
            chosen += rng.sample(range(192, 224), 1 + episode % 4)
        elif accept_at - length + 1 < place <= accept_at:
            chosen += rng.sample(range(192, 224), 4)
        elif place == accept_at + 3:
            chosen += [192 + rng.randint(0, 31)]
        return chosen
    return positions


# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

def build():
    iverilog = shutil.which("iverilog")
    assert iverilog, "iverilog is not installed"
    BUILD.mkdir(parents=True, exist_ok=True)
    image = BUILD / "main.vvp"
    partial = BUILD / f"main.{os.getpid()}.vvp"
    command = [iverilog, "-g2005", "-o", str(partial), "-s", "tb_readout_history"]
    command += [str(source) for source in SOURCES] + [str(BENCH)]
    subprocess.run(command, check=True, capture_output=True, text=True)
    os.replace(partial, image)
    return image


def run(image, name, text):
    vvp = shutil.which("vvp")
    assert vvp, "vvp is not installed"
    stimulus = BUILD / f"{name}.txt"
    stimulus.write_text(text)
    result = subprocess.run([vvp, "-n", str(image), f"+stimulus={stimulus}"], capture_output=True,
                            text=True, timeout=1200)
    output = result.stdout
    assert result.returncode == 0, output[-3000:]
    assert "ERROR" not in output, [line for line in output.splitlines() if "ERROR" in line][:5]
    assert "DONE" in output.splitlines(), output[-3000:]
    return output


# ----------------------------------------------------------------------------
# Event rule
# ----------------------------------------------------------------------------

def event_cluster(offset, record):
    """Event cluster record of a history record, in the event's layout."""
    position = (record >> 44) & 0xFF
    total = (record >> 27) & 0x1FFFF
    pattern = (record >> 18) & 0x1FF
    count = (record >> 14) & 0xF
    mean = (record >> 6) & 0xFF
    return (((offset & 0xFF) << 56) | (position << 48) | (total << 31) | (mean << 23) | (pattern << 14)
            | ((record & 0x3F) << 8) | (count << 4))


def check_events(output, sent, accepted):
    """Each event holds every history record of frames A - R to A + R, and
    it may lack a record sent for those frames only with the
    history-incomplete flag, which it carries only then."""
    kept = []
    events = []
    for line in output.splitlines():
        words = line.split()
        if words and words[0] == "KEPT":
            kept.append((int(words[1]), int(words[2], 16)))
        elif words and words[0] == "EVENT":
            events.append((int(words[1]), bytes.fromhex(words[2])))
    assert len(events) == len(accepted)

    unflagged_short, flagged_whole, flagged = [], [], 0
    for number, (cycle, payload) in enumerate(events):
        frame = int.from_bytes(payload[4:8], "big") & 0xFFFFFF
        flags = payload[4]
        assert int.from_bytes(payload[:4], "big") == number and frame == accepted[number]
        assert flags & 0b1101 == (1 if number % 16 == 0 else 0), number
        span = range(frame - READOUT_FRAMES, frame + READOUT_FRAMES + 1)
        held = {}
        for written, record in kept:
            for member in span:
                if written < cycle and (record >> 52) & 0xFFFF == member & 0xFFFF:
                    held[(member, (record >> 44) & 0xFF)] = record
        wanted = [event_cluster(member - frame, held[(member, position)])
                  for member, position in sorted(held)]
        clusters = int.from_bytes(payload[8:10], "big")
        assert clusters == len(wanted) and int.from_bytes(payload[10:12], "big") == 0, number
        got = [int.from_bytes(payload[12 + 8 * step:20 + 8 * step], "big") for step in range(clusters)]
        assert got == wanted, number
        expected = {(member, position) for member, position in sent if member in span}
        lacking = expected - set(held)
        if flags & 2:
            flagged += 1
            if not lacking:
                flagged_whole.append(number)
        elif lacking:
            unflagged_short.append((number, frame, sorted(lacking)))
    return len(events), flagged, unflagged_short, flagged_whole


ENGINE_PERIOD = 160
ENGINE_ACCEPT = 100

CASES = {
    # Seven to eight clusters a frame and accepts at 200 kHz, each for the
    # frame five frames before its release
    "rated_overload": dict(seed=1, frames=5000, positions=uniform(7, 8), accept_every=156),
    # Bursts of eight clusters a frame, which fill the engine queues after
    # about 30 frames, between quiet stretches that drain them
    "bursts": dict(seed=2, frames=3200, positions=bursts((8, 50), (1, 3), 120), accept_every=127),
    # One engine's queue filling up just at the end of the event's frames
    "engine_fills": dict(seed=3, frames=ENGINE_PERIOD * 24, positions=engine_fills(ENGINE_PERIOD, ENGINE_ACCEPT),
                         accept_every=ENGINE_PERIOD, first_accept=ENGINE_ACCEPT),
}


@pytest.mark.parametrize("name", sorted(CASES))
def test_lost_history_records_flag_every_event_that_lacks_them(name):
    text, sent, accepted = traffic(**CASES[name])
    output = run(build(), name, text)
    total, flagged, unflagged_short, flagged_whole = check_events(output, sent, accepted)
    assert not unflagged_short, f"{len(unflagged_short)} of {total} events lack records without the flag: " \
                                f"{unflagged_short[:3]}"
    assert not flagged_whole, f"events flagged with every record: {flagged_whole}"
    assert flagged > 0 and (name == "rated_overload" or flagged < total), (flagged, total)
