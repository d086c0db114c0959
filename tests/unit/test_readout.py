# ============================================================================
# test_readout.py
# Readout unit testbench against the reference events
# ============================================================================

import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "readout"
SOURCES = [ROOT / "rtl" / "readout" / name for name in ("readout.v", "hit_history.v", "event_buffer.v")]
SOURCES.append(ROOT / "rtl" / "common" / "gray_sync.v")
BENCH = ROOT / "tests" / "unit" / "readout" / "tb_readout.v"

sys.path.insert(0, str(ROOT / "tests" / "unit" / "readout"))

import readout_reference as reference  # noqa: E402

EVENT_CYCLES = {}
CUTS = {}


def build(name="main", sources=None):
    iverilog = shutil.which("iverilog")
    assert iverilog, "iverilog is not installed"
    BUILD.mkdir(parents=True, exist_ok=True)
    image = BUILD / f"{name}.vvp"
    # built under a name of its own and renamed, so that workers that start
    # together never run a half-written image
    partial = BUILD / f"{name}.{os.getpid()}.vvp"
    command = [iverilog, "-g2005", "-o", str(partial), "-s", "tb_readout"]
    command += [str(source) for source in (sources or SOURCES)] + [str(BENCH)]
    subprocess.run(command, check=True, capture_output=True, text=True)
    os.replace(partial, image)
    return image


def run(scenario, name, image=None):
    vvp = shutil.which("vvp")
    assert vvp, "vvp is not installed"
    stimulus = BUILD / f"{name}.txt"
    BUILD.mkdir(parents=True, exist_ok=True)
    stimulus.write_text(scenario.lines())
    result = subprocess.run([vvp, "-n", str(image or build()), f"+stimulus={stimulus}"],
                            capture_output=True, text=True, timeout=900)
    output = result.stdout
    assert result.returncode == 0, output[-3000:]
    assert "ERROR" not in output, [line for line in output.splitlines() if "ERROR" in line][:5]
    assert "DONE" in output.splitlines(), output[-3000:]
    EVENT_CYCLES[name] = [int(line.split()[1]) for line in output.splitlines() if line.startswith("EVENT ")]
    CUTS[name] = [line for line in output.splitlines() if line.startswith("CUT ")]
    return reference.parse(output)


def compare(events, wanted):
    assert len(events) == len(wanted), (len(events), len(wanted))
    for index, (got, want) in enumerate(zip(events, wanted)):
        assert got == want, f"event {index}\n got  {got.hex()}\n want {want.hex()}"


def busy_flags(accepts):
    return [busy for _, _, busy in accepts]


@pytest.fixture(scope="module")
def image():
    return build()


@pytest.mark.parametrize("readout_frames, prescale, seed", [(2, 4, 1), (0, 1, 2), (3, 3, 3), (5, 0, 4)],
                         ids=["frames2", "frames0_every_map", "frames3", "frames5_taken_as_3"])
def test_event_contents(image, readout_frames, prescale, seed):
    scenario, _ = reference.standard(seed, readout_frames=readout_frames, prescale=prescale)
    events, accepts, highs, _, values = run(scenario, f"contents_{seed}", image)
    wanted, dropped = reference.expected(scenario, busy_flags(accepts))
    assert all(busy == 0 for busy in busy_flags(accepts))
    assert not any(level for _, level in highs)
    compare(events, wanted)
    assert values["DROPPED"] == dropped == 0
    assert sum(1 for event in events if event[4] & 1) >= 1
    assert sum(len(event) for event in events) > 12 * len(events)


def compare_allowing_incomplete(events, wanted):
    """An event may carry the history-incomplete flag with no records,
    when its assembly started too late; otherwise it must be complete."""
    assert len(events) == len(wanted), (len(events), len(wanted))
    late = 0
    for index, (got, want) in enumerate(zip(events, wanted)):
        if got[4] & 2 and not want[4] & 2:
            late += 1
            assert got == reference.without_records(want), f"event {index}"
        else:
            assert got == want, f"event {index}\n got  {got.hex()}\n want {want.hex()}"
    return late


def test_burst_at_200_khz(image):
    # One accept every 625 core cycles (5 us) with the rated hit load on
    # every link and tower maps on every fourth accept
    scenario, rng = reference.standard(11, frames=4000, hit_mean=8.0, cluster_mean=3.0, accept_every=1,
                                       prescale=4)
    base = scenario.first_frame
    scenario.accepts = [(scenario.frame_cycle(base + 120) + 625 * step, base + 90 + 156 * step + rng.randint(0, 3))
                        for step in range(24)]
    events, accepts, highs, _, values = run(scenario, "burst", image)
    wanted, dropped = reference.expected(scenario, busy_flags(accepts))
    compare(events, wanted)
    assert values["DROPPED"] == dropped == 0
    assert not any(level for _, level in highs)


def test_accept_queue_full(image):
    # Twenty accepts in twenty cycles: one is taken at once, sixteen wait
    # and three find the queue full. Late assemblies carry the flag.
    scenario, _ = reference.standard(12, frames=400)
    base = scenario.first_frame
    start = scenario.frame_cycle(base + 130)
    scenario.accepts = [(start + step, base + 120 - step) for step in range(20)]
    events, accepts, _, _, values = run(scenario, "queue_full", image)
    wanted, dropped = reference.expected(scenario, busy_flags(accepts), refused={17, 18, 19})
    late = compare_allowing_incomplete(events, wanted)
    assert values["DROPPED"] == dropped == 3
    assert [int.from_bytes(event[:4], "big") for event in events] == list(range(17))
    assert 0 < late < 17


def test_busy_at_high_water(image):
    # The sink is stalled while events with full tower maps arrive, so the
    # buffer fills past the mark of 128 words and then past the room for a
    # largest event
    rng = reference.random.Random(13)
    scenario = reference.Scenario(readout_frames=2, prescale=1, high=2)
    base = scenario.first_frame
    accepted = [base + 100 + 260 * step for step in range(8)]
    window = range(base + 60, base + 2300)
    reference.add_hits(scenario, rng, window, 2.0, dense=set(accepted))
    reference.add_clusters(scenario, rng, window, 1.0)
    scenario.accepts = [(scenario.frame_cycle(frame + 20), frame) for frame in accepted]
    release = scenario.frame_cycle(base + 2400)
    scenario.controls = [(2, reference.STALL, 1, 0), (release, reference.STALL, 0, 0)]
    scenario.end_cycle = scenario.frame_cycle(base + 2500)
    events, accepts, highs, commits, values = run(scenario, "high_water", image)
    wanted, dropped = reference.expected(scenario, busy_flags(accepts), stalled=True)
    compare(events, wanted)
    assert values["DROPPED"] == dropped > 0
    assert any(busy for busy in busy_flags(accepts))

    # readout_high against the words held, a few cycles after each commit
    def level_at(cycle):
        state = 0
        for moment, level in highs:
            if moment <= cycle:
                state = level
        return state

    held = 0
    for cycle, length in commits:
        held += length // 4
        if held > 64 * scenario.high:
            assert level_at(cycle + 4) == 1, cycle
        elif held + reference.LARGEST_EVENT_WORDS <= 64 * scenario.high:
            assert level_at(cycle + 4) == 0, cycle
    assert highs and highs[-1][1] == 0 and highs[-1][0] > release


def test_settings_act_while_synchronized(image):
    # READOUT_HIGH is lowered to 0 and raised again while the board is
    # synchronized and not flushing, with events held in the buffer
    rng = reference.random.Random(21)
    scenario = reference.Scenario(readout_frames=2, prescale=1, high=8)
    base = scenario.first_frame
    accepted = [base + 100, base + 140]
    window = range(base + 60, base + 600)
    reference.add_hits(scenario, rng, window, 2.0)
    reference.add_clusters(scenario, rng, window, 1.0)
    scenario.accepts = [(scenario.frame_cycle(frame + 20), frame) for frame in accepted]
    lower = scenario.frame_cycle(base + 400)
    raise_again = scenario.frame_cycle(base + 450)
    release = scenario.frame_cycle(base + 500)
    scenario.controls = [(2, reference.STALL, 1, 0), (lower, reference.HIGH, 0, 0),
                         (raise_again, reference.HIGH, 8, 0), (release, reference.STALL, 0, 0)]
    scenario.end_cycle = scenario.frame_cycle(base + 600)
    events, accepts, highs, commits, _ = run(scenario, "settings_live", image)
    compare(events, reference.expected(scenario, busy_flags(accepts), stalled=True)[0])
    assert len(commits) == 2 and commits[-1][0] < lower
    rises = [cycle for cycle, level in highs if level == 1]
    falls = [cycle for cycle, level in highs if level == 0 and cycle > lower]
    assert rises and lower < rises[0] <= lower + 8, highs
    assert falls and raise_again < falls[0] <= raise_again + 8, highs


def test_dense_frame(image):
    # Every tower hit in frame A and thirty clusters in each of its frames:
    # the event is cut at 1,472 bytes inside the tower map
    rng = reference.random.Random(14)
    scenario = reference.Scenario(readout_frames=1, prescale=1)
    base = scenario.first_frame
    accepted = base + 100
    window = range(base + 60, base + 500)
    reference.add_hits(scenario, rng, window, 1.0, dense={accepted})
    reference.add_clusters(scenario, rng, window, 1.0, dense={accepted - 1, accepted, accepted + 1})
    scenario.accepts = [(scenario.frame_cycle(accepted + 20), accepted),
                        (scenario.frame_cycle(accepted + 260), accepted + 250)]
    scenario.end_cycle = scenario.frame_cycle(base + 700)
    events, accepts, _, _, values = run(scenario, "dense", image)
    wanted, _ = reference.expected(scenario, busy_flags(accepts))
    compare(events, wanted)
    assert len(events[0]) <= reference.PAYLOAD_LIMIT and events[0][4] & 8
    assert int.from_bytes(events[0][8:10], "big") == 90 and 0 < int.from_bytes(events[0][10:12], "big") < 256


def test_flags_and_resets(image):
    # A late accept, one during a control reset, one abandoned by a core
    # reset, one while unsynchronized, and an event cut by a reset of the
    # event clock's domain, which is then sent again whole
    scenario, rng = reference.standard(15, frames=1400, prescale=2)
    base = scenario.first_frame
    cycle = scenario.frame_cycle
    scenario.accepts = [(cycle(base + 150), base + 120),          # 0 normal
                        (cycle(base + 560), base + 250),          # 1 late by 310 frames
                        (cycle(base + 600), base + 580),          # 2 during a control reset
                        (cycle(base + 700), base + 660),          # 3 core reset in its wait
                        (cycle(base + 800), base + 790),          # 4 cut while sent
                        (cycle(base + 1000) + 10, base + 990),    # 5 unsynchronized
                        (cycle(base + 1300), base + 1280)]        # 6 after the resync
    scenario.controls = [(cycle(base + 600) - 2, reference.CONTROL_RESET, 1, 0),
                         (cycle(base + 600) + 2, reference.CONTROL_RESET, 0, 0),
                         (cycle(base + 720), reference.CORE_RESET, 1, 0),
                         (cycle(base + 720) + 8, reference.CORE_RESET, 0, 0),
                         (cycle(base + 1000), reference.SYNC, 0, 0),
                         (cycle(base + 1000) + 40, reference.SYNC, 1, 0)]
    probe = run(scenario, "flags_probe", image)
    sent = [line for line in probe[0]]
    assert len(sent) == 5

    # The event of accept 4 ends at the core cycle of its EVENT line
    end = EVENT_CYCLES["flags_probe"][2]
    middle = end - len(sent[2]) // 2
    scenario.controls += [(middle, reference.EVENT_RESET, 1, 0), (middle + 6, reference.EVENT_RESET, 0, 0)]
    events, accepts, _, _, values = run(scenario, "flags", image)
    assert CUTS["flags"], "no event was cut"
    wanted, dropped = reference.expected(scenario, busy_flags(accepts), refused={2}, missing={3})
    wanted[1] = reference.without_records(wanted[1])
    wanted[3] = reference.without_records(wanted[3])
    compare(events, wanted)
    assert events[3][4] & 4 and not events[0][4] & 4
    assert values["DROPPED"] == dropped == 1


def test_accepts_far_ahead(image):
    # An accept more than 64 frames ahead of the board frame starts at once
    # with no records, one 60 frames ahead waits for its frames
    scenario, _ = reference.standard(17, frames=900, prescale=1)
    base = scenario.first_frame
    cycle = scenario.frame_cycle
    scenario.accepts = [(cycle(base + 150), base + 250),    # 0 ahead by 100
                        (cycle(base + 400), base + 460)]    # 1 ahead by 60
    events, accepts, _, _, _ = run(scenario, "far_ahead", image)
    wanted, _ = reference.expected(scenario, busy_flags(accepts))
    wanted[0] = reference.without_records(wanted[0])
    compare(events, wanted)
    started = EVENT_CYCLES["far_ahead"]
    assert started[0] < cycle(base + 160)
    assert started[1] > cycle(base + 460)


def test_planted_tower_map_frame_is_caught(tmp_path):
    # A tower map of the frame after A must fail the content comparison
    text = SOURCES[0].read_text()
    planted = text.replace(".match_frame    (accepted[6:0]),", ".match_frame    (accepted[6:0] + 7'd1),")
    assert planted != text
    source = tmp_path / "readout.v"
    source.write_text(planted)
    image = build("planted", [source] + SOURCES[1:])
    scenario, _ = reference.standard(1, readout_frames=2, prescale=1)
    events, accepts, _, _, _ = run(scenario, "planted", image)
    wanted, _ = reference.expected(scenario, busy_flags(accepts))
    with pytest.raises(AssertionError):
        compare(events, wanted)


def test_event_count_limit(image):
    # Twenty small events with the sink stalled: the length queue holds
    # sixteen, and the later assemblies find it full
    scenario, _ = reference.standard(16, frames=1400, hit_mean=1.0, cluster_mean=0.5, prescale=8)
    base = scenario.first_frame
    scenario.accepts = [(scenario.frame_cycle(base + 120 + 60 * step), base + 100 + 60 * step)
                        for step in range(20)]
    release = scenario.frame_cycle(base + 1500)
    scenario.controls = [(2, reference.STALL, 1, 0), (release, reference.STALL, 0, 0)]
    scenario.end_cycle = scenario.frame_cycle(base + 1600)
    events, accepts, _, _, values = run(scenario, "event_limit", image)
    wanted, dropped = reference.expected(scenario, busy_flags(accepts), stalled=True)
    compare(events, wanted)
    assert len(events) == reference.LENGTH_QUEUE and values["DROPPED"] == dropped == 4


@pytest.mark.parametrize("readout_frames", [0, 1, 2, 3])
def test_lost_clusters_flag_their_events(image, readout_frames):
    # One cluster refused by the cluster history next to each accepted
    # frame, at A - R - 1, A - R, A + R or A + R + 1, with A + R at each
    # place in its block of four frames. Only the two inner places belong
    # to the event, which must carry the history-incomplete flag.
    rng = reference.random.Random(30 + readout_frames)
    scenario = reference.Scenario(readout_frames=readout_frames, prescale=3)
    base = scenario.first_frame
    accepted = [base + 100 + 25 * step for step in range(16)]
    window = range(base + 60, base + 560)
    reference.add_hits(scenario, rng, window, 2.0)
    reference.add_clusters(scenario, rng, window, 1.0)
    places = [-readout_frames - 1, -readout_frames, readout_frames, readout_frames + 1]
    for step, frame in enumerate(accepted):
        lost = frame + places[(step // 4) % 4]
        cycle = scenario.frame_cycle(lost + 4 + reference.SWEEP_LAG)
        scenario.clusters.append(reference.Cluster(cycle, lost, 255, 1, 0, 1, 0, 0, lost=True))
    scenario.accepts = [(scenario.frame_cycle(frame + 20), frame) for frame in accepted]
    scenario.end_cycle = scenario.frame_cycle(base + 800)
    events, accepts, _, _, _ = run(scenario, f"lost_clusters_{readout_frames}", image)
    wanted, _ = reference.expected(scenario, busy_flags(accepts))
    compare(events, wanted)
    flagged = [step for step, event in enumerate(events) if event[4] & 2]
    assert flagged == [step for step in range(16) if (step // 4) % 4 in (1, 2)]


def test_hit_lost_before_quiet_link_flags_tower_map(image):
    # Links 0 and 1 each send hits of frame A in three cycles running, so
    # one link loses its third hit, and neither sends again before the hit
    # search ends. The lost mark rides on the held hit, stored in the next
    # cycle, so the tower map that lacks a hit carries the flag.
    rng = reference.random.Random(40)
    scenario = reference.Scenario(readout_frames=2, prescale=1)
    base = scenario.first_frame
    accepted = base + 150
    window = range(base + 60, base + 400)
    reference.add_hits(scenario, rng, window, 4.0)
    reference.add_clusters(scenario, rng, window, 1.0)
    quiet = range(scenario.frame_cycle(accepted - 60), scenario.frame_cycle(accepted + 100))
    scenario.hits = [hit for hit in scenario.hits if hit.position % 8 > 1 or hit.cycle not in quiet]
    taken = {cycle for cycle, link, _ in scenario.statuses if link < 2}
    start = scenario.frame_cycle(accepted) + 8
    while taken & {start, start + 1, start + 2}:
        start += 1
    for step in range(3):
        for link in range(2):
            scenario.hits.append(reference.Hit(start + step, accepted, 8 * step + link, 100 + step, 7))
    scenario.accepts = [(scenario.frame_cycle(accepted + 20), accepted),
                        (scenario.frame_cycle(accepted + 200), accepted + 180)]
    scenario.end_cycle = scenario.frame_cycle(base + 700)
    events, accepts, _, _, _ = run(scenario, "hit_lost_quiet", image)
    wanted, _ = reference.expected(scenario, busy_flags(accepts))
    assert len(events) == 2
    compare(events[1:], wanted[1:])
    got, want = events[0], wanted[0]
    assert got[4] & 2, "a tower map that lacks a hit is not flagged"
    assert got[:4] == want[:4] and got[5:10] == want[5:10]
    hits = int.from_bytes(want[10:12], "big")
    clusters = int.from_bytes(want[8:10], "big")
    body = 12 + 8 * clusters
    wanted_hits = {want[offset:offset + 4] for offset in range(body, body + 4 * hits, 4)}
    got_hits = {got[offset:offset + 4] for offset in range(body, len(got), 4)}
    assert got[12:body] == want[12:body]
    assert int.from_bytes(got[10:12], "big") == hits - 1 and got_hits < wanted_hits
