# =====================================================================
# test_digitizer_link.py
# Digitizer link unit tests on serial lanes
# =====================================================================

import os
import pathlib
import random
import shutil
import subprocess
import sys

import pytest

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(HERE / "digitizer_link"))

import link_reference as ref  # noqa: E402

# Each pytest worker builds and runs in a folder of its own
BUILD = ROOT / "build" / "links" / "unit" / os.environ.get("PYTEST_XDIST_WORKER", "main")
SLOT_NS = 80.0 / 3.0
SLOTS = 2048

SOURCES = [
    ROOT / "rtl" / "platform" / "lane_io.v",
    ROOT / "rtl" / "link" / "board_time_link.v",
    ROOT / "rtl" / "link" / "digitizer_link.v",
    ROOT / "rtl" / "link" / "digitizer_fabric.v",
    ROOT / "rtl" / "link" / "digitizer_receiver.v",
    ROOT / "rtl" / "link" / "digitizer_timing.v",
    ROOT / "rtl" / "link" / "lane_align.v",
    ROOT / "rtl" / "link" / "lane_delay.v",
    ROOT / "rtl" / "link" / "range_compare.v",
    ROOT / "rtl" / "link" / "record_fifo.v",
    ROOT / "sim" / "primitives" / "DELAYF.v",
    ROOT / "sim" / "primitives" / "IDDRX2F.v",
    ROOT / "sim" / "primitives" / "ODDRX2F.v",
    ROOT / "sim" / "primitives" / "IDDRX1F.v",
    ROOT / "sim" / "primitives" / "ODDRX1F.v",
    HERE / "digitizer_link" / "tb_digitizer_link.v",
]


# ---------------------------------------------------------------------
# Build and run
# ---------------------------------------------------------------------

def build(link, slots, sources=SOURCES, binary=None):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            pytest.fail(f"{tool} is not installed")
    for source in sources:
        if not source.exists():
            pytest.fail(f"missing source {source}")
    BUILD.mkdir(parents=True, exist_ok=True)
    binary = binary or BUILD / f"tb_digitizer_link_{link}_{slots}.vvp"
    newest = max(s.stat().st_mtime for s in sources)
    if not binary.exists() or binary.stat().st_mtime < newest:
        subprocess.run(["iverilog", "-g2005", "-o", str(binary), "-s", "tb_digitizer_link",
                        f"-Ptb_digitizer_link.LINK={link}",
                        f"-Ptb_digitizer_link.SLOTS={slots}"]
                       + [str(s) for s in sources], check=True)
    return binary


def run(name, link, words, binary=None, **settings):
    binary = binary or build(link, len(words))
    words_path = BUILD / f"{name}.hex"
    result = BUILD / f"{name}.log"
    words_path.write_text("".join(f"{w:08x}\n" for w in words))
    if result.exists():
        result.unlink()
    arguments = [f"+words={words_path}", f"+result={result}"]
    arguments += [f"+{key}={value}" for key, value in settings.items()]
    completed = subprocess.run(["vvp", "-n", str(binary)] + arguments,
                               capture_output=True, text=True, timeout=1800)
    if completed.returncode != 0 or "FATAL" in completed.stdout:
        pytest.fail(f"simulation failed:\n{completed.stdout}\n{completed.stderr}")
    return parse(result)


def parse(path):
    if not path.exists():
        pytest.fail(f"no result file {path}")
    records, locks, end = [], [], None
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[0] == "R":
            records.append((int(fields[1]), ref.decode_record(int(fields[2], 16))))
        elif fields[0] == "L":
            locks.append((int(fields[1]), int(fields[2])))
        elif fields[0] in ("COMPARE", "MISMATCH"):
            continue
        elif fields[0] == "END":
            end = [ref.gray_decode(int(value)) for value in fields[1:4]] + [int(fields[4])]
        else:
            pytest.fail(f"unparsed line {line!r}")
    if end is None:
        pytest.fail("result file has no END line")
    return records, locks, end


# ---------------------------------------------------------------------
# Stimulus and expectations
# ---------------------------------------------------------------------

# Measured with the primitive models: board time reaches the link logic 70
# to 78 ns after the first superframe start that is at least 8 frames after
# the load, and the search steps at period midpoints 640 P + 4 PIN_OFFSET +
# 336 to 345 ns.
TIME_VALID_NS = 395
TIME_CROSSING_NS = 75
MIDPOINT_NS = 336


def first_search_lock(pin_offset, valid_ns=TIME_VALID_NS):
    """Header slot of the first lock. The search starts at the first period
    P with 640 P + 4 PIN_OFFSET + 200 >= 160 q, q being the superframe that
    brought board time, and that period's midpoint must come after the time
    with a clear margin."""
    superframe = (valid_ns - TIME_CROSSING_NS) // 160
    period = 0
    while 640 * period + 4 * pin_offset + 200 < 160 * superframe:
        period += 1
    margin = 640 * period + 4 * pin_offset + MIDPOINT_NS - (valid_ns + 3 + 33)
    assert margin >= 20, "the search would start before board time is usable"
    return 24 * (period + ref.SEARCH_PERIODS)


def idle_stream(link, slots):
    return [ref.header_word(link, slot // 24) if slot % 24 == 0 else ref.idle_word(link)
            for slot in range(slots)]


def add_hits(words, link, first, last, seed):
    """Hits in every data slot of [first, last] with tags sweeping 0 to 31
    frames back, so that on-time, boundary and late cases all occur."""
    generator = random.Random(seed)
    sweep = 0
    for slot in range(first, last + 1):
        if slot % 24 == 0:
            continue
        g = (5 * slot) // 6
        tag = (g - sweep) % 32
        sweep = (sweep + 1) % 32
        words[slot] = ref.hit_word(link, generator.randrange(32), generator.randrange(1, 8192),
                                   tag, generator.randrange(64))


def slot_end_ns(slot, pin_offset):
    return (slot + 1) * SLOT_NS + 4 * pin_offset


def check_records(records, link, words, window, lock_slots, end_ns, pin_offset,
                  resets=(), dropped=(), bad_headers=()):
    """Compare the records seen with the expected ones. Records of slots in
    a dropped range [first, last] may be missing, and every other one must
    be there in order. Returns the counter ranges and the worst latency in
    ns."""
    slots = len(words)
    settled = max(s for s in range(slots) if slot_end_ns(s, pin_offset) + 400 <= end_ns)
    reachable = max(s for s in range(slots) if slot_end_ns(s, pin_offset) <= end_ns)
    must, low = ref.expected_records(link, words, window, lock_slots, settled, resets,
                                     bad_headers)
    may, high = ref.expected_records(link, words, window, lock_slots, reachable, resets,
                                      bad_headers)
    counts = {key: (low[key], high[key]) for key in low}
    must_count = len(must)

    def optional(slot):
        return any(first <= slot <= last for first, last in dropped)

    latency = 0
    position = 0
    for time_ns, record in records:
        while position < len(may) and may[position][1] != record and optional(may[position][0]):
            position += 1
        assert position < len(may), f"unexpected record {record} at {time_ns} ns"
        slot, want = may[position]
        assert record == want, f"record at {time_ns} ns: got {record}, expected {want} (slot {slot})"
        latency = max(latency, time_ns - slot_end_ns(slot, pin_offset))
        position += 1
    missing = [record for slot, record in may[position:must_count] if not optional(slot)]
    assert not missing, f"{len(missing)} records missing, first {missing[0]}"
    return counts, latency


def check_counters(end, counts):
    """The Gray-coded counters at the end lie within the expected ranges."""
    for value, key in zip(end[:3], ("lock", "late", "loss")):
        low, high = counts[key]
        assert low <= value <= high, f"{key} count {value} outside {low} to {high}"


def check_locks(locks, lock_slots, pin_offset):
    """Every lock falls within 150 ns after the end of an expected header."""
    rises = [time_ns for time_ns, state in locks if state == 1]
    for time_ns in rises:
        assert any(0 < time_ns - slot_end_ns(slot, pin_offset) < 150 for slot in lock_slots), \
            f"lock at {time_ns} ns is not at an expected header"


# ---------------------------------------------------------------------
# Tests
# ---------------------------------------------------------------------

def test_lock_hits_losses_and_relock():
    link, pin_offset, window = 3, 30, 6
    words = idle_stream(link, 2048)
    add_hits(words, link, 1585, 1790, seed=1)

    # parity failure, then a broken idle word
    words[1800] = words[1800] ^ (1 << 20)
    add_hits(words, link, 1825, 1890, seed=2)
    words[1900] = ref.idle_word(link) ^ (1 << 25) ^ (1 << 16)
    add_hits(words, link, 1921, 1990, seed=3)

    end_ns = 54500
    records, locks, end = run("basic", link, words, pin_offset=pin_offset, send_window=window,
                              end_ns=end_ns, lane0_skew=0.29, lane1_skew=3.61)

    lock_slot = first_search_lock(pin_offset)
    assert lock_slot == 24 * 66
    check_locks(locks, [lock_slot, 1824, 1920], pin_offset)
    assert [state for _, state in locks] == [1, 0, 1, 0, 1]

    counts, latency = check_records(records, link, words, window, {lock_slot}, end_ns, pin_offset)
    check_counters(end, counts)
    assert end[3] == 0
    print(f"worst record latency {latency} ns after the slot end")


@pytest.mark.parametrize("window", (2, 4))
def test_validity_at_the_lock_slot(window):
    """Frame 20 P opens at the lock slot 24 P and is invalid, frame 20 P + 1
    is valid. At send windows 2 and 4 the check slot of frame 20 P falls in
    superframe slots 0 and 3, which the other tests do not reach, so every
    relock here checks the validity decision at the lock in those slots."""
    link, pin_offset = 5, 12
    words = idle_stream(link, 2048)
    first = first_search_lock(pin_offset)
    add_hits(words, link, first + 1, 2040, seed=20 + window)

    # a broken word a few slots after each lock, so the link relocks at the
    # next header with the alignment kept
    relocks = list(range(first + 48, 2000, 48))
    for relock in relocks:
        words[relock - 10] ^= 1 << 20

    end_ns = 54500
    records, locks, end = run(f"lock_slot_{window}", link, words, pin_offset=pin_offset,
                              send_window=window, end_ns=end_ns, lane0_skew=2.5, lane1_skew=0.7)
    check_locks(locks, [first] + relocks, pin_offset)
    assert [state for _, state in locks] == [1] + [0, 1] * len(relocks)
    counts, _ = check_records(records, link, words, window, {first}, end_ns, pin_offset)
    check_counters(end, counts)


@pytest.mark.parametrize("link, pin_offset, window, core_phase, skews", [
    (0, 0, 1, 0, (0.3, 11.0)),
    (7, 39, 28, 1, (11.5, 0.2)),
    (5, 22, 13, 0, (6.1, 6.1)),
])
def test_window_offset_and_skew_bounds(link, pin_offset, window, core_phase, skews):
    words = idle_stream(link, 2048)
    lock_slot = first_search_lock(pin_offset)
    add_hits(words, link, lock_slot + 1, 2040, seed=link)
    end_ns = 54500
    records, locks, end = run(f"bounds_{link}", link, words, pin_offset=pin_offset,
                              send_window=window, core_phase=core_phase, end_ns=end_ns,
                              lane0_skew=skews[0], lane1_skew=skews[1])
    check_locks(locks, [lock_slot], pin_offset)
    assert [state for _, state in locks] == [1]
    counts, latency = check_records(records, link, words, window, {lock_slot}, end_ns,
                                    pin_offset)
    check_counters(end, counts)
    kinds = {record[0] for _, record in records}
    assert kinds == {"hit", "status"}
    print(f"worst record latency {latency} ns after the slot end")


def test_full_search_after_failing_headers():
    link, pin_offset, window = 2, 30, 10
    words = idle_stream(link, 4096)
    first = first_search_lock(pin_offset)
    add_hits(words, link, first + 1, first + 100, seed=7)

    # A CRC failure loses the link. A wrong period count at the next header
    # keeps the alignment, and the link relocks at the header after.
    bad = first + 120
    words[bad] ^= 0x1
    words[bad + 24] = ref.header_word(link, bad // 24 + 5)
    kept = bad + 48
    add_hits(words, link, kept + 1, kept + 40, seed=8)

    # A CRC failure after the next loss starts a full search there.
    second = kept + 48
    words[second] ^= 0x1
    words[second + 24] ^= 0x2
    relock = second + 24 + 24 * ref.SEARCH_PERIODS
    add_hits(words, link, relock + 1, relock + 200, seed=10)

    end_ns = int(slot_end_ns(relock + 220, pin_offset))
    records, locks, end = run("search", link, words, pin_offset=pin_offset, send_window=window,
                              end_ns=end_ns, lane0_skew=2.0, lane1_skew=1.0)
    check_locks(locks, [first, kept, relock], pin_offset)
    assert [state for _, state in locks] == [1, 0, 1, 0, 1]
    counts, _ = check_records(records, link, words, window, {first, relock}, end_ns, pin_offset)
    check_counters(end, counts)


def test_link_reset_starts_a_search():
    link, pin_offset, window = 4, 30, 8
    words = idle_stream(link, 4096)
    first = first_search_lock(pin_offset)
    add_hits(words, link, first + 1, 4000, seed=9)

    # The reset ends near 45.3 us. Board time returns with the next
    # superframe start and the search begins at the following midpoint.
    reset_ns, reset_length = 45000, 300
    release_ns = reset_ns + reset_length
    valid_ns = 160 * (release_ns // 160 + 1) + 75
    relock = first_search_lock(pin_offset, valid_ns) - 24 * ref.SEARCH_PERIODS
    relock += 24 * ref.SEARCH_PERIODS
    # words still in the lane and slot pipelines at the reset are lost too
    reset_slots = (int((reset_ns - 4 * pin_offset) / SLOT_NS) - 4,
                   int((release_ns - 4 * pin_offset) / SLOT_NS) + 1)

    end_ns = int(slot_end_ns(relock + 200, pin_offset))
    records, locks, end = run("link_reset", link, words, pin_offset=pin_offset,
                              send_window=window, end_ns=end_ns, link_reset_ns=reset_ns,
                              link_reset_length=reset_length, lane0_skew=4.4, lane1_skew=0.9)
    check_locks(locks, [first, relock], pin_offset)
    assert [state for _, state in locks] == [1, 0, 1]
    counts, _ = check_records(records, link, words, window, {first, relock}, end_ns, pin_offset,
                              resets=[reset_slots], dropped=[reset_slots])
    # the reset ends a lock without counting a loss
    assert end[0] == 2 and end[2] == 0


def test_header_timing_tolerance():
    link, pin_offset, window = 6, 20, 6
    words = idle_stream(link, 2048)
    first = first_search_lock(pin_offset)
    add_hits(words, link, first + 1, 2000, seed=11)
    end_ns = 54500

    # 12 ns of cable beyond the pin offset is inside the 20 ns tolerance.
    records, locks, _ = run("late_inside", link, words, pin_offset=pin_offset,
                            send_window=window, end_ns=end_ns, lane0_skew=12.0,
                            lane1_skew=12.5)
    assert [state for _, state in locks] == [1]
    check_records(records, link, words, window, {first}, end_ns, pin_offset)

    # 30 ns is outside, so no header is found and nothing is recorded.
    records, locks, _ = run("late_outside", link, words, pin_offset=pin_offset,
                            send_window=window, end_ns=end_ns, lane0_skew=30.0,
                            lane1_skew=30.5)
    assert all(state == 0 for _, state in locks)
    assert records == []


def test_discard_drops_records():
    link, pin_offset, window = 1, 30, 6
    words = idle_stream(link, 2048)
    first = first_search_lock(pin_offset)
    add_hits(words, link, first + 1, 2040, seed=12)
    end_ns = 54500
    discard = (44000, 800)
    dropped = (int((discard[0] - 200 - 4 * pin_offset) / SLOT_NS),
               int((sum(discard) + 50 - 4 * pin_offset) / SLOT_NS))

    records, locks, end = run("discard", link, words, pin_offset=pin_offset, send_window=window,
                              end_ns=end_ns, discard_ns=discard[0], discard_length=discard[1],
                              lane0_skew=1.0, lane1_skew=2.0)
    assert [state for _, state in locks] == [1]
    check_records(records, link, words, window, {first}, end_ns, pin_offset, dropped=[dropped])
    for time_ns, _ in records:
        assert not discard[0] + 16 <= time_ns < sum(discard)
    # the link itself keeps counting
    assert end[1] > 0


def test_core_reset_stops_board_time():
    link, pin_offset, window = 1, 30, 6
    words = idle_stream(link, 4096)
    first = first_search_lock(pin_offset)
    add_hits(words, link, first + 1, 4000, seed=13)

    # Board time stops with the core reset, so the header at 1800 fails.
    # The one at 1824 comes before board time returns and keeps the
    # alignment, so the link relocks at 1848 without a search.
    core_reset = (48000, 600)
    bad_headers = {1800, 1824}
    relock = 1848
    dropped = (int((core_reset[0] - 200 - 4 * pin_offset) / SLOT_NS),
               int((sum(core_reset) + 50 - 4 * pin_offset) / SLOT_NS))

    end_ns = int(slot_end_ns(relock + 200, pin_offset))
    records, locks, end = run("core_reset", link, words, pin_offset=pin_offset,
                              send_window=window, end_ns=end_ns, core_reset_ns=core_reset[0],
                              core_reset_length=core_reset[1], lane0_skew=1.0, lane1_skew=2.0)
    check_locks(locks, [first, relock], pin_offset)
    assert [state for _, state in locks] == [1, 0, 1]
    counts, _ = check_records(records, link, words, window, {first}, end_ns, pin_offset,
                              dropped=[dropped], bad_headers=bad_headers)
    check_counters(end, counts)
    for time_ns, _ in records:
        assert not core_reset[0] + 16 <= time_ns < sum(core_reset)


def test_shifted_load_keeps_lock():
    link, pin_offset, window = 2, 30, 6
    words = idle_stream(link, 2048)
    first = first_search_lock(pin_offset)
    add_hits(words, link, first + 1, 2040, seed=14)

    # A load moves the count 8 ns back 150 ns before header 75. Board time
    # is rederived over the following frames, and the header in that gap,
    # 8 ns inside the 20 ns window under the new count, keeps the lock.
    shift_ns = 640 * 75 + 4 * pin_offset - 150
    end_ns = 54500
    records, locks, end = run("shifted_load", link, words, pin_offset=pin_offset,
                              send_window=window, end_ns=end_ns, shift_ns=shift_ns,
                              lane0_skew=1.5, lane1_skew=0.5)
    assert [state for _, state in locks] == [1]
    counts, _ = check_records(records, link, words, window, {first}, end_ns, pin_offset)
    check_counters(end, counts)
    assert end[2] == 0


# ---------------------------------------------------------------------
# Comparison with the previous version
# ---------------------------------------------------------------------

PREVIOUS = HERE / "digitizer_link" / "digitizer_link_previous.v"


def random_stream(link, slots, generator):
    """Hits from the first lock on, with broken words, bad headers and
    shifted periods spread over the stream."""
    words = idle_stream(link, slots)
    first = first_search_lock(0) - 24
    for slot in range(first, slots):
        if slot % 24 and generator.random() < 0.6:
            g = (5 * slot) // 6
            words[slot] = ref.hit_word(link, generator.randrange(32), generator.randrange(1, 8192),
                                       (g - generator.randrange(32)) % 32, generator.randrange(64))
    for _ in range(generator.randrange(1, 5)):
        slot = generator.randrange(first, slots)
        words[slot] ^= 1 << generator.randrange(32)
    for _ in range(generator.randrange(0, 3)):
        words[24 * generator.randrange(first // 24, slots // 24)] ^= 1 << generator.randrange(24)
    return words


@pytest.mark.parametrize("seed", range(3))
def test_matches_previous_version(seed):
    """Every port of the link, cycle by cycle, against the link logic of
    e209cc7 on the same pads, with random hits, errors, resets, discards and
    counter clears. locked is a register now and is compared a link cycle
    later."""
    generator = random.Random(1000 + seed)
    link = generator.randrange(8)
    slots = 4096
    words = random_stream(link, slots, generator)
    binary = BUILD / f"tb_compare_{seed}.vvp"
    sources = SOURCES + [PREVIOUS]
    newest = max(s.stat().st_mtime for s in sources)
    if not binary.exists() or binary.stat().st_mtime < newest:
        BUILD.mkdir(parents=True, exist_ok=True)
        subprocess.run(["iverilog", "-g2005", "-DCOMPARE", "-o", str(binary), "-s",
                        "tb_digitizer_link", f"-Ptb_digitizer_link.LINK={link}",
                        f"-Ptb_digitizer_link.SLOTS={slots}"] + [str(s) for s in sources],
                       check=True)
    end_ns = int(slot_end_ns(slots - 8, 0))
    settings = dict(pin_offset=generator.randrange(40), send_window=generator.randrange(1, 29),
                    core_phase=generator.randrange(2), end_ns=end_ns,
                    lane0_skew=round(generator.uniform(0, 8), 2),
                    lane1_skew=round(generator.uniform(0, 8), 2),
                    clear_period=generator.randrange(3000, 20000),
                    link_reset_ns=generator.randrange(75000, 85000), link_reset_length=200,
                    core_reset_ns=generator.randrange(90000, 100000), core_reset_length=300,
                    discard_ns=generator.randrange(50000, 100000), discard_length=500)
    records, locks, end = run(f"compare_{seed}", link, words, binary=binary, **settings)
    lines = (BUILD / f"compare_{seed}.log").read_text().splitlines()
    mismatches = [line for line in lines if line.startswith("MISMATCH")]
    summary = [line.split() for line in lines if line.startswith("COMPARE")]
    assert summary, "no COMPARE line in the log"
    assert int(summary[0][1]) > 16000, f"only {summary[0][1]} link cycles compared"
    assert not mismatches, f"{len(mismatches)} mismatches, first {mismatches[0]}"
    assert int(summary[0][3]) > 1000, "the counters never held a lock, a late hit and a loss at once"
    assert len(records) > 500 and any(state == 1 for _, state in locks), \
        f"{len(records)} records and {len(locks)} lock changes are too few to compare"
    print(f"link {link}: {summary[0][1]} cycles, {len(records)} records, "
          f"{len(locks)} lock changes, {summary[0][3]} cycles with all counts above zero")


# ---------------------------------------------------------------------
# Simulation checks of the receiver
# ---------------------------------------------------------------------

RECEIVER = ROOT / "rtl" / "link" / "digitizer_receiver.v"
DELAY_SOURCE = ROOT / "rtl" / "link" / "lane_delay.v"

# Both stepper faults leave the link working, because the receiver's logic
# does not use busy and a request lost while idle is made again by the idle
# loop. The stepper's own testbench and the receiver's check that no move
# overlaps a header window see them.
DELAY_PLANTS = {
    "busy_inverted": ("assign busy = (state != IDLE);", "assign busy = (state == IDLE);"),
    "request_inverted": ("if (go || queued) begin", "if (!(go || queued)) begin"),
}

# A header decision a phase late puts the lock event in slot phase 0, and a
# lock that clears align_ok on a loss changes it outside alignment.
RECEIVER_PLANTS = {
    "event_phase": (RECEIVER,
                    "decide_header <= !aligning && (slot_phase == 2'd2) && word_is_header;",
                    "decide_header <= !aligning && (slot_phase == 2'd3) && word_is_header;",
                    "counter event outside slot phase 3"),
    "align_ok": (RECEIVER,
                 "                    else if (word_failed)\n                        state <= LINK_LOST;",
                 "                    else if (word_failed) begin\n                        state <= LINK_LOST;\n"
                 "                        align_ok <= 1'b0;\n                    end",
                 "align_ok changed outside alignment"),
}
for name, (original, planted) in DELAY_PLANTS.items():
    RECEIVER_PLANTS[f"delay_{name}"] = (DELAY_SOURCE, original, planted,
                                        "delay move in a header window")


@pytest.mark.parametrize("plant", sorted(RECEIVER_PLANTS))
def test_receiver_checks_catch_planted_fault(tmp_path, plant):
    path, original, planted, message = RECEIVER_PLANTS[plant]
    text = path.read_text()
    assert text.count(original) == 1, f"plant {plant} no longer matches {path.name}"
    source = tmp_path / path.name
    source.write_text(text.replace(original, planted))
    sources = [source if each == path else each for each in SOURCES]

    link, pin_offset, window = 3, 30, 6
    words = idle_stream(link, 2048)
    add_hits(words, link, 1585, 1790, seed=1)
    words[1801] = words[1801] ^ (1 << 20)
    binary = build(link, len(words), sources, tmp_path / "planted.vvp")
    words_path = tmp_path / "words.hex"
    words_path.write_text("".join(f"{w:08x}\n" for w in words))
    completed = subprocess.run(["vvp", "-n", str(binary), f"+words={words_path}",
                                f"+result={tmp_path / 'result.txt'}", f"+pin_offset={pin_offset}",
                                f"+send_window={window}", "+end_ns=50000"],
                               capture_output=True, text=True, timeout=1800)
    assert "FATAL" in completed.stdout and message in completed.stdout, completed.stdout[-2000:]


# ---------------------------------------------------------------------
# Delay stepper
# ---------------------------------------------------------------------

DELAY_BENCH = [ROOT / "sim" / "primitives" / "DELAYF.v", HERE / "digitizer_link" / "tb_lane_delay.v"]


def run_lane_delay(directory, home, source=DELAY_SOURCE):
    binary = directory / f"tb_lane_delay_{home}.vvp"
    subprocess.run(["iverilog", "-g2005", "-o", str(binary), "-s", "tb_lane_delay",
                    f"-Ptb_lane_delay.HOME={home}", str(source)] + [str(path) for path in DELAY_BENCH],
                   check=True, capture_output=True, text=True)
    completed = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=600)
    return completed.stdout


@pytest.mark.parametrize("home", (0, 5))
def test_lane_delay_moves(home):
    BUILD.mkdir(parents=True, exist_ok=True)
    output = run_lane_delay(BUILD, home)
    assert "ERROR" not in output and "PASS" in output, output


@pytest.mark.parametrize("plant", sorted(DELAY_PLANTS))
def test_lane_delay_catches_planted_fault(tmp_path, plant):
    original, planted = DELAY_PLANTS[plant]
    text = DELAY_SOURCE.read_text()
    assert text.count(original) == 1, f"plant {plant} no longer matches the stepper"
    source = tmp_path / "lane_delay.v"
    source.write_text(text.replace(original, planted))
    output = run_lane_delay(tmp_path, 5, source)
    assert "ERROR" in output and "PASS" not in output, output

