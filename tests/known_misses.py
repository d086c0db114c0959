# ----------------------------------------------------------------------
# known_misses.py  Tests that fail against the design as it stands
# ----------------------------------------------------------------------
# Each entry stays in the suite and is reported as an expected failure.
# strict=True makes a test that starts to pass fail the run, so that its
# entry is removed. The README's known issues give the causes.

# Top-level cases. Each names the design behaviours that differ from the
# model and the specification (README known issue 9).
NEIGHBOR_SEND = ("board superframe 5, the first that the neighbor link sends after the first load of the frame "
                 "count, carries stale hit slots, codes and a failing check where the model sends an empty "
                 "superframe with all-3 codes (section 4.3)")
NEIGHBOR_FLUSH = NEIGHBOR_SEND
NEIGHBOR_SHIFT = ("after a sync whose start bit is off the 20 ns grid of the link PLL, superframes leave two lane "
                  "bits before their send bit")
NEIGHBOR_RELOCK = ("after the reference returns, the link PLL relocks on another phase against the reference, "
                   "and superframes leave three lane bits before their send bit")
SEND_TO_END = ("a superframe in flight when a core reset takes the frame count away is sent to its end, where "
               "the model sends zeros from the reset on")
RESET_BOUNDARY = ("a link_right reset that starts 1.3 ns after the last bit of superframe 551 at the pins: the "
                  "design takes the superframe and writes the final codes of frames 2720 to 2724, where the model "
                  "drops it because the receiver window reaches into the reset and flags the frames invalid_link; "
                  "superframe 555, the first sent after the reset, differs as well")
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
    "tests/top/test_top.py::test_clean_cluster_barrel[verilator]":
        top(NEIGHBOR_SEND),
    "tests/top/test_top.py::test_clean_cluster_endcap[verilator]":
        top(NEIGHBOR_SEND),
    "tests/top/test_top.py::test_first_lock_power_up[verilator]":
        top(NEIGHBOR_SEND),
    "tests/top/test_top.py::test_moderate_rate_drift[verilator]":
        top(NEIGHBOR_SEND),
    "tests/top/test_top.py::test_stalls_and_bursts[verilator]":
        top(NEIGHBOR_SEND),
    "tests/top/test_top.py::test_r1_late_hit[verilator]":
        top(NEIGHBOR_SEND),
    "tests/top/test_top.py::test_r2_edge_shower_left[verilator]":
        top(NEIGHBOR_SEND),
    "tests/top/test_top.py::test_r2_edge_shower_right[verilator]":
        top(NEIGHBOR_SEND),
    "tests/top/test_top.py::test_r3_edge_boundary[verilator-0]":
        top(NEIGHBOR_SEND),
    "tests/top/test_top.py::test_r3_edge_boundary[verilator-1]":
        top(NEIGHBOR_SEND),
    "tests/top/test_top.py::test_r4_slip_before_close[verilator]":
        top(NEIGHBOR_SEND),
    "tests/top/test_top.py::test_r5_frame_edge[verilator-barrel]":
        top(NEIGHBOR_SEND),
    "tests/top/test_top.py::test_r5_frame_edge[verilator-endcap]":
        top(NEIGHBOR_SEND),
    "tests/top/test_top.py::test_r6_back_to_back[verilator]":
        top(NEIGHBOR_SEND),
    "tests/top/test_top.py::test_r8_sync_and_core_reset[verilator]":
        top(NEIGHBOR_SEND, NEIGHBOR_SHIFT, SEND_TO_END, RESET_WORD_CUT),
    "tests/top/test_top.py::test_r9_r10_clock_loss[verilator]":
        top(NEIGHBOR_SEND, NEIGHBOR_RELOCK),
    "tests/top/test_top.py::test_r11_divider_phase[verilator-0]":
        top(NEIGHBOR_SEND),
    "tests/top/test_top.py::test_r11_divider_phase[verilator-1]":
        top(NEIGHBOR_SEND),
    "tests/top/test_top.py::test_stuck_lane_after_header[verilator]":
        top(NEIGHBOR_SEND),
    "tests/top/test_top.py::test_hits_during_flush[verilator]":
        top(NEIGHBOR_SEND, NEIGHBOR_SHIFT),
    "tests/top/test_top.py::test_flush_word_at_switch[verilator]":
        top(NEIGHBOR_FLUSH),
    "tests/top/test_top.py::test_link_loss_relock[verilator]":
        top(NEIGHBOR_SEND),
    "tests/top/test_top.py::test_domain_reset[verilator-core]":
        top(NEIGHBOR_SEND, SEND_TO_END),
    "tests/top/test_top.py::test_domain_reset[verilator-control]":
        top(NEIGHBOR_SEND),
    "tests/top/test_top.py::test_domain_reset[verilator-link_left]":
        top(NEIGHBOR_SEND),
    "tests/top/test_top.py::test_domain_reset[verilator-link_right]":
        top(NEIGHBOR_SEND, RESET_BOUNDARY),
    "tests/top/test_top.py::test_domain_reset[verilator-rgmii]":
        top(NEIGHBOR_SEND),
    "tests/top/test_top.py::test_frame_wrap[verilator]":
        top(NEIGHBOR_SEND),
    "tests/top/test_top.py::test_v1_stream[verilator-idle]":
        top(NEIGHBOR_SEND),
    "tests/top/test_top.py::test_v1_stream[verilator-quiet]":
        top(NEIGHBOR_SEND),
    "tests/top/test_top.py::test_v1_stream[verilator-loaded]":
        top(NEIGHBOR_SEND),
    "tests/top/test_top.py::test_v2_edge_burst[verilator-left]":
        top(NEIGHBOR_SEND),
    "tests/top/test_top.py::test_v2_edge_burst[verilator-right]":
        top(NEIGHBOR_SEND),
    "tests/top/test_top.py::test_v6_second_hit[verilator]":
        top(NEIGHBOR_SEND),
    "tests/top/test_top.py::test_domain_reset[verilator-rgmii_rx]": RGMII_ALONE,
    "tests/top/test_top.py::test_domain_reset[verilator-rgmii_tx]": RGMII_ALONE,
}

# Specification tests of the map store and core (README known issues)
MAP_ONE_HIT_ORDER = ("the map writer remembers only the last kept frame of each tower, so a second hit of "
                     "frame N that arrives after a hit of another frame of the same tower replaces the first")


def spec(*names):
    return {f"tests/unit/{name}": reason for name, reason in names}


KNOWN_MISSES.update(spec(
    ("test_map_store_spec.py::test_second_hit_after_hit_of_other_frame", MAP_ONE_HIT_ORDER),
    ("test_map_store_spec.py::test_full_rate_traffic[0-False]", MAP_ONE_HIT_ORDER),
    ("test_map_store_spec.py::test_full_rate_traffic[1-False]", MAP_ONE_HIT_ORDER),
))
