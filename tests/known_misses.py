# ----------------------------------------------------------------------
# known_misses.py  Tests that fail against the design as it stands
# ----------------------------------------------------------------------
# Each entry stays in the suite and is reported as an expected failure.
# strict=True makes a test that starts to pass fail the run, so that its
# entry is removed. The README's known issues give the causes.

# Top-level cases. Each names the design behaviours that differ from the
# model and the specification (README known issue 9).
NEIGHBOR_SHIFT = ("after a sync whose start bit is 12 ns off the 20 ns grid of the link PLL, the lane bits "
                  "no longer lie on board time multiples of 5/3 ns, and superframes leave one superframe and "
                  "nine bits from their send time")
NEIGHBOR_RELOCK = ("after the reference returns, the link PLL relocks on another phase against the reference, "
                   "and superframes leave one bit before their send time")
NEIGHBOR_LOCK = ("the neighbor receiver locks at a wrong bit offset on an idle stream, writes ghost halo "
                 "hits from it, and loses lock at the first superframe with hits, or never locks on a "
                 "stream of code 3 (README known issue 3)")
SHIFTED_SYNC = ("after a sync that moves the count inside the 20 ns header window, the digitizer links keep "
                "their lock, but neighbor receiver 1 loses it or the first normal frame after the flush "
                "carries invalid_link")
RGMII_ALONE = ("a reset of rgmii_rx or rgmii_tx alone needs its own domain in the model and a register request "
               "over UDP in the first cycle after it, which come with the host port and the bench's PHY model "
               "(README known issue 6); until then the case stops at the model's unknown domain")
RESET_WORD_CUT = ("a word that has begun at the pins when a core reset reaches the trigger link is cut "
                  "after its first bits, in a frame slot that the model, which sends no word that a core "
                  "reset would cut, counts as unsynchronized")


def top(*reasons):
    return "; ".join(reasons) + " (README known issue 9)"


KNOWN_MISSES = {

    # Top-level cases against the model at the pins
    "tests/top/test_top.py::test_frame_wrap[verilator]":
        top("the neighbor relay sends a second hit of an edge tower in one frame, which the model drops "
            "under the one-hit rule, so superframe 3,145,729 after the wrap carries an extra hit"),
    "tests/top/test_top.py::test_r2_edge_shower_left[verilator]":
        top(NEIGHBOR_LOCK),
    "tests/top/test_top.py::test_r2_edge_shower_right[verilator]":
        top(NEIGHBOR_LOCK),
    "tests/top/test_top.py::test_r3_edge_boundary[verilator-0]":
        top(NEIGHBOR_LOCK),
    "tests/top/test_top.py::test_r3_edge_boundary[verilator-1]":
        top(NEIGHBOR_LOCK),
    "tests/top/test_top.py::test_r4_slip_before_close[verilator]":
        top(NEIGHBOR_LOCK),
    "tests/top/test_top.py::test_r8_sync_and_core_reset[verilator]":
        top(SHIFTED_SYNC, RESET_WORD_CUT, NEIGHBOR_SHIFT),
    "tests/top/test_top.py::test_r9_r10_clock_loss[verilator]":
        top(NEIGHBOR_RELOCK),
    "tests/top/test_top.py::test_hits_during_flush[verilator]":
        top(SHIFTED_SYNC),
    "tests/top/test_top.py::test_domain_reset[verilator-rgmii_rx]": RGMII_ALONE,
    "tests/top/test_top.py::test_domain_reset[verilator-rgmii_tx]": RGMII_ALONE,
}

# Specification tests of the map store and core (README known issues)
MAP_ONE_HIT_ORDER = ("the map writer remembers only the last kept frame of each tower, so a second hit of "
                     "frame N that arrives after a hit of another frame of the same tower replaces the first")
CORE_PORT_ORDER = ("in the endcap the core puts the higher position of two seeds of one engine on port b = 0, "
                   "where the unit interfaces give port 0 the lower one")
CORE_UNKNOWN_ANSWER = ("the window answer for a seed of the first frame after reset, whose frame N - 1 was "
                       "never delivered, holds unknown bits in simulation where zeros are due")


def spec(*names):
    return {f"tests/unit/{name}": reason for name, reason in names}


KNOWN_MISSES.update(spec(
    ("test_map_store_spec.py::test_second_hit_after_hit_of_other_frame", MAP_ONE_HIT_ORDER),
    ("test_map_store_spec.py::test_full_rate_traffic[0-False]", MAP_ONE_HIT_ORDER),
    ("test_map_store_spec.py::test_full_rate_traffic[1-False]", MAP_ONE_HIT_ORDER),
    ("test_core_spec.py::test_boundary_hits_at_window_edge[1-16]", CORE_PORT_ORDER),
    ("test_core_spec.py::test_random_tiles[0-1]", CORE_UNKNOWN_ANSWER),
    ("test_core_spec.py::test_random_tiles[1-1]", CORE_PORT_ORDER),
    ("test_core_spec.py::test_random_tiles[1-6]", CORE_PORT_ORDER),
    ("test_core_spec.py::test_random_tiles[1-12]", CORE_PORT_ORDER),
    ("test_core_spec.py::test_dense_frames[0]", CORE_UNKNOWN_ANSWER),
    ("test_core_spec.py::test_dense_frames[1]", CORE_PORT_ORDER + "; " + CORE_UNKNOWN_ANSWER),
    ("test_core_spec.py::test_window_zero[0]", CORE_UNKNOWN_ANSWER),
    ("test_core_spec.py::test_window_zero[1]", CORE_PORT_ORDER + "; " + CORE_UNKNOWN_ANSWER),
    ("test_core_spec.py::test_descriptor_latency[0]", CORE_UNKNOWN_ANSWER),
    ("test_core_spec.py::test_descriptor_latency[1]", CORE_PORT_ORDER + "; " + CORE_UNKNOWN_ANSWER),
    ("test_core_spec.py::test_stream_jump[1-False]", CORE_PORT_ORDER),
    ("test_core_spec.py::test_stream_jump[1-True]", CORE_PORT_ORDER),
))
