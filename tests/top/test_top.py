# =============================================================================
# test_top.py
# Top-level testbench cases against the bit-exact model
# =============================================================================

import json
from pathlib import Path

import pytest

from cases import CASES_DIRECTORY, RELOCK_TRAINING, SMOKE, build_case
from corrientes_model.formats import TRAINING_PERIOD
from corrientes_model.timing import SYNC_EFFECT_NS, first_grid_superframe
from run_case import PLANTS, run_case


def check(name, simulator, source=None):
    outcome = run_case(source if source is not None else build_case(name), name, simulator)
    assert outcome.passed, outcome.report


def stored(name):
    path = CASES_DIRECTORY / f"{name}.json"
    assert path.exists(), f"{path} is missing, write it with tests/top/cases.py --write"
    return Path(path)


# =============================================================================
# Bench self-check
# =============================================================================

@pytest.mark.smoke
@pytest.mark.parametrize("name", SMOKE)
def test_stored_case_is_current(name):
    """Bench: the stored smoke cases are what the case builder writes today."""
    stored_case = json.loads(stored(name).read_text())
    built = json.loads(json.dumps(build_case(name)))
    assert stored_case["stimulus"] == built["stimulus"] and stored_case["bench"] == built["bench"], \
        f"{name}.json is stale, rewrite it with tests/top/cases.py --write"


@pytest.mark.smoke
def test_bench_passes_replayed_model(simulator):
    """Bench: the model's own outputs, replayed at the pins, pass every comparison."""
    outcome = run_case(build_case("clean_cluster_barrel"), "bench_playback_clean", simulator, playback="clean")
    assert outcome.passed, outcome.report


@pytest.mark.smoke
@pytest.mark.parametrize("plant", PLANTS)
def test_bench_catches_planted_fault(simulator, plant):
    """Bench: a flipped word bit, a release one ref cycle late, a late busy edge, a flipped
    superframe bit, a set idle bit or a cut frame clock word in the replayed outputs must fail
    the comparison."""
    outcome = run_case(build_case("clean_cluster_barrel"), f"bench_playback_{plant}", simulator, playback=plant)
    assert not outcome.passed, outcome.report


# =============================================================================
# Normal operation
# =============================================================================

@pytest.mark.smoke
def test_clean_cluster_barrel(simulator):
    """Normal operation: one clean 3x3 cluster in the barrel image."""
    check("clean_cluster_barrel", simulator, stored("clean_cluster_barrel"))


@pytest.mark.smoke
def test_clean_cluster_endcap(simulator):
    """Normal operation: one clean 3x3 cluster in the endcap image."""
    check("clean_cluster_endcap", simulator, stored("clean_cluster_endcap"))


def test_first_lock_power_up(simulator):
    """Normal operation: digitizer links search from power-up without a link reset."""
    check("first_lock_power_up", simulator)


@pytest.mark.ci
def test_moderate_rate_drift(simulator):
    """Normal operation: hits at about 125 M/s, lanes at different, drifting phases and skews,
    reference frequency wander."""
    check("moderate_rate_drift", simulator)


def test_stalls_and_bursts(simulator):
    """Normal operation: short send window, bursts of back-to-back hit words between idle runs."""
    check("stalls_and_bursts", simulator)


# =============================================================================
# Review findings
# =============================================================================

@pytest.mark.ci
def test_r1_late_hit(simulator):
    """R1: a burst beyond the send window; the late hits are counted and the frame flagged."""
    check("r1_late_hit", simulator)


@pytest.mark.ci
def test_r2_edge_shower_left(simulator):
    """R2: two boards, shower across the edge, the right board's relay overloaded; left board."""
    check("r2_edge_shower_left", simulator)


def test_r2_edge_shower_right(simulator):
    """R2: two boards, shower across the edge, the right board's relay overloaded; right board."""
    check("r2_edge_shower_right", simulator)


@pytest.mark.parametrize("variant", (0, 1))
def test_r3_edge_boundary(simulator, variant):
    """R3: edge hits at the relay eligibility and deadline boundaries, halo hits in their
    deadline superframe, under two sets of lane phases and drifts."""
    check(f"r3_edge_boundary_{variant}", simulator)


@pytest.mark.ci
def test_r4_slip_before_close(simulator):
    """R4: bit slip on link 0 just before a close; flags on this board and status code 3 on
    its left neighbor output."""
    check("r4_slip_before_close", simulator)


@pytest.mark.parametrize("image", ("barrel", "endcap"))
def test_r5_frame_edge(simulator, image):
    """R5: showers straddling frame edges, one cluster each, in both images."""
    check(f"r5_frame_edge_{image}", simulator)


@pytest.mark.ci
def test_r6_back_to_back(simulator):
    """R6: two consecutive frames of 64 seeds; every cluster and the seed drain against the model."""
    check("r6_back_to_back", simulator)


def test_seed_drop_at_load(simulator):
    """R6, R8: two frames of 64 seeds whose words fall after a load; their drops are counted in
    SEED_DROP and their candidates are not counted in CANDIDATE_FRAMES."""
    check("seed_drop_at_load", simulator)


def test_seed_drop_at_engine_clear(simulator):
    """R6, R8: the last drops of a seed frame are reported as the engines empty their queues at a
    load; only those reported before count."""
    check("seed_drop_at_engine_clear", simulator)


def test_seed_drop_at_core_reset(simulator):
    """R6, resets: a core reset while the engines report the drops of a seed frame whose word
    is never sent; only the drops counted before the reset's first core edge remain."""
    check("seed_drop_at_core_reset", simulator)


@pytest.mark.ci
def test_r8_sync_and_core_reset(simulator):
    """R8: repeated sync, shifted sync and core reset in mid-traffic, each followed by a command
    in the first cycle allowed after it."""
    check("r8_sync_and_core_reset", simulator)


def test_r9_r10_clock_loss(simulator):
    """R9, R10: the reference is lost for 2 us; registers keep their values, the trigger link goes
    silent and busy rises, and output returns after a sync and its flush."""
    check("r9_r10_clock_loss", simulator)


@pytest.mark.parametrize("core_phase", (0, 1))
def test_r11_divider_phase(simulator, core_phase):
    """R11: the core divider starts on either reference phase and the releases stay put."""
    check(f"r11_divider_phase_{core_phase}", simulator)


# =============================================================================
# Errors, flushes and resets
# =============================================================================

def test_stuck_lane_after_header(simulator):
    """Errors: energy lane of link 5 stuck just after a header, loss and relock of that link."""
    check("stuck_lane_after_header", simulator)


def test_hits_during_flush(simulator):
    """R8: hits inside a flush are dropped and the first normal frame is flagged."""
    check("hits_during_flush", simulator)


def test_flush_word_at_switch(simulator):
    """R8: the first word of the new count leaves exactly 52 ns after the load and is a flush word."""
    check("flush_word_at_switch", simulator)


@pytest.mark.parametrize("core_phase", (0, 1))
def test_frame_clock_at_load(simulator, core_phase):
    """R8: the frame clock word in progress at a load is finished whole and a new-count word
    that would start inside it is not sent, after power-up, after a core reset and while running."""
    check(f"frame_clock_at_load_{core_phase}", simulator)


def test_core_reset_word_boundary(simulator):
    """Resets: a word whose first bit is due 20 ns after a core reset starts is sent whole."""
    check("core_reset_word_boundary", simulator)


@pytest.mark.parametrize("shift", (0, 1))
def test_core_reset_handover_edge(simulator, shift):
    """Resets: a core reset that starts at the handover edge of a word, 36 ns before its first
    bit (40 ns with the two-bit shift), keeps it from the pins, and one that starts 1 ns later
    lets it out whole."""
    check(f"core_reset_handover_edge_{shift}", simulator)


def test_link_loss_relock(simulator):
    """Errors: link 3 loses its signal and relocks alone."""
    check("link_loss_relock", simulator)


def test_command_errors(simulator):
    """Errors: command words that fail their CRC leave the next sync, accept and unknown word,
    each taken in its own ref cycle with the bits 0.2 to 1.5 ns before the reference edge."""
    check("command_errors", simulator)


def test_search_after_failed_lock(simulator):
    """Errors: a search whose lock header fails starts again at that header whatever the lane
    phase, so the links lock 66 periods later and take the hits after that header."""
    check("search_after_failed_lock", simulator)


def test_short_core_reset(simulator):
    """Resets: every locked link counts one loss when board time leaves its domain at a short core
    reset, whether or not a header falls while the time is away."""
    check("short_core_reset", simulator)


def test_core_reset_during_search(simulator):
    """Resets: a core reset while the digitizer links search stops the search and its delay steps;
    after a sync the links search from the header that the new board time allows, lock 66 periods
    later and take the hits after the lock."""
    check("core_reset_during_search", simulator)


@pytest.mark.parametrize("domain", ("core", "control", "link_left", "link_right", "rgmii", "rgmii_rx",
                                    "rgmii_tx"))
def test_domain_reset(simulator, domain):
    """Resets: one clock domain alone in mid-traffic, an access in the first cycle after it."""
    check(f"reset_{domain}", simulator)


def test_frame_wrap(simulator):
    """P3: hits, relay and halo across the frame number wrap at 15 x 2^20, and a sync after it
    that matches the wrapped count."""
    check("frame_wrap", simulator)


# =============================================================================
# Neighbor protocol
# =============================================================================

@pytest.mark.parametrize("kind", ("idle", "quiet", "loaded"))
def test_v1_stream(simulator, kind):
    """V1: both receivers lock at the training offset on an idle, a quiet and a fully loaded
    stream whose energy bits carry the training pattern, and never lose lock."""
    check(f"v1_stream_{kind}", simulator)


@pytest.mark.parametrize("board", ("left", "right"))
def test_v2_edge_burst(simulator, board):
    """V2: two boards, priority edge bursts in the last relay slots toward the right, toward
    the left and both ways in one frame; each shower seeded once, duplicates flagged."""
    check(f"v2_edge_burst_{board}", simulator)


@pytest.mark.parametrize("board", ("left", "right"))
def test_window_end_burst(simulator, board):
    """V2: two boards, eight priority edge hits in the last slots of the send window on both
    edges of one frame, the latest of them relay-late; codes, flags and clusters as the model."""
    check(f"window_end_burst_{board}", simulator)


def test_v6_second_hit(simulator):
    """V6: a second hit of an edge tower after the first was relayed, and a second halo hit of
    one tower, are dropped; clusters and superframes keep the first."""
    check("v6_second_hit", simulator)


def test_halo_search_through_load(simulator):
    """V1: a load while synchronized leaves the first neighbor search running, and both
    receivers lock under the new count where they would have locked without the load."""
    check("halo_search_through_load", simulator)


def test_halo_load_kept(simulator):
    """V1: a load by 2^16 superframes with the halo locked; both receivers keep their lock,
    NEIGHBOR_LOSS stays 0 and the halo of the first normal frames is used."""
    check("halo_load_kept", simulator)


def test_halo_load_renumbered(simulator):
    """V1: a load by 2^15 superframes with the halo locked; the receivers lose their lock at the
    first superframe whose check fails under the new number, and NEIGHBOR_LOSS counts it."""
    check("halo_load_renumbered", simulator)


def model_relocks(directory):
    """Problems with the model's relock after the last core reset of a run: both receivers must
    lock at the first training superframe numbered q or later, q being the first superframe of
    the last sync's count."""
    stimulus = json.loads((directory / "stimulus.json").read_text())
    result = json.loads((directory / "result.json").read_text())
    reset_ns = max(start for start, domain, _ in stimulus["resets"] if domain == "core")
    frame = [entry for entry in stimulus["commands"] if entry[1] == "sync"][-1][2]
    q = first_grid_superframe(frame + SYNC_EFFECT_NS // 32)
    expected = TRAINING_PERIOD * -(-q // TRAINING_PERIOD)
    locks = {}
    for event in result["debug"]["neighbor_events"]:
        if event["event"] in ("lock", "search") and event["t_ns"] > reset_ns:
            locks.setdefault(event["side"], []).append((event["event"], event["superframe"]))
    if locks != {0: [("lock", expected)], 1: [("lock", expected)]}:
        return [f"model after the core reset: {locks}, expected a lock at superframe {expected} on each side "
                f"(q = {q})"]
    return []


@pytest.mark.parametrize("kind", tuple(RELOCK_TRAINING))
def test_halo_relock(simulator, kind):
    """Resets: after a core reset with the halo locked, both receivers relock without a search at
    the first training superframe numbered q or later, q being the superframe with which board
    time returns, whether a training window straddles the arrival of the time, opens just after
    it under the number q - 1, or q is itself a training superframe."""
    name = f"halo_relock_{kind}"
    outcome = run_case(build_case(name), name, simulator)
    problems = [] if outcome.passed else [outcome.report]
    problems += model_relocks(outcome.directory)
    assert not problems, "\n".join(problems)


# =============================================================================
# Relay
# =============================================================================

def test_relay_edge_link_lost(simulator):
    """Relay: edge link 7 is lost across a header and relocks after a full search; the right
    output sends codes 3 for the whole outage."""
    check("relay_edge_link_lost", simulator)


def test_relay_expiring_queue(simulator):
    """Relay: nine priority hits that expire together sit between queued hits; the next
    superframe still carries three hits and the codes and discards match the model."""
    check("relay_expiring_queue", simulator)


def test_relay_expiring_burst(simulator):
    """Relay: priority hits hold back 22 normal hits of the frames with one deadline, which
    expire together ahead of five eligible normal hits; superframe 305 carries three of them."""
    check("relay_expiring_burst", simulator)


def test_relay_expiring_mass(simulator):
    """Relay: priority hits hold back 31 normal hits, one in every slot of the frames with deadline
    superframe 320, which expire together; superframe 321 carries three of the five waiting behind."""
    check("relay_expiring_mass", simulator)


def test_relay_expiring_interleaved(simulator):
    """Relay: in both queues, hits whose deadline has just passed alternate with later ones in runs
    of 1 to 9 over superframes 305 to 311, and superframe 315 finds its three normal hits behind 13
    expired ones in runs of 2, 5 and 6; hits, codes and discards match the model."""
    check("relay_expiring_interleaved", simulator)


def test_relay_restart_after_load(simulator):
    """Relay: a core reset whose free count continues the next load modulo 64 but not modulo 5,
    PIN_OFFSET 38 and SEND_WINDOW 25; every edge hit after the flush leaves in its superframe."""
    check("relay_restart_after_load", simulator)


@pytest.mark.parametrize("image", ("barrel", "endcap"))
@pytest.mark.parametrize("seed", (0, 1, 2))
def test_relay_random(simulator, image, seed):
    """Relay: edge hits of both edge links in most slots for 60 to 100 superframes, in bursts and
    pauses, with random send window, priority level, classes and frames over each hit's relay
    window; queues build up and runs of 11 to 23 entries of one class expire at one composition."""
    check(f"relay_random_{image}_{seed}", simulator)


def test_v6_second_hit_reordered(simulator):
    """V6: a second hit of a tower and frame that arrives after a hit of the next frame is dropped
    and counted, on an inner tower and on an edge tower of each side; the clusters keep the first."""
    check("v6_second_hit_reordered", simulator)
