# =====================================================================
# test_neighbor_link_receiver.py
# Neighbor receiver on listed lane streams
# =====================================================================

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent / "neighbor_link"))

from neighbor_bench import SEARCH_TRAININGS, plain_without_training, receiver_states, stream_scenario  # noqa: E402
import neighbor_protocol as protocol  # noqa: E402


# ---------------------------------------------------------------------
# Receiver on a listed stream (board b's input)
# ---------------------------------------------------------------------

def test_idle_stream_never_locks():
    scenario = stream_scenario("stream_idle", {}, 100000)
    result = scenario.run()
    assert 3 not in receiver_states(result) and 2 not in receiver_states(result)
    assert not any(takes for _, _, takes in result.ends[1])


def test_quiet_stream_without_training_never_locks():
    """Empty superframes, also in training positions, at every bit offset."""
    end_ns = 520000
    last = (end_ns + 32000) // 160
    superframes = {q: plain_without_training(q, [], [0] * 5) for q in range(200, last)}
    scenario = stream_scenario("stream_quiet", superframes, end_ns, shift=lambda q: (q // 32) % 96)
    result = scenario.run()
    assert 3 not in receiver_states(result) and 2 not in receiver_states(result)
    assert not any(takes for _, _, takes in result.ends[1])


def test_loaded_stream_holding_training_bits_never_locks():
    """Three hits in every superframe whose energies carry 13-bit runs of the
    training pattern, at every bit offset."""
    end_ns = 520000
    last = (end_ns + 32000) // 160
    pieces = [(protocol.TRAINING >> shift) & 0x1FFF for shift in range(0, 44)]
    superframes = {}
    for q in range(200, last):
        fields = [protocol.pack_hit(slot + 1, pieces[(q + 7 * slot) % 44] or 1, 5 * q - 10, 3)
                  for slot in range(3)]
        superframes[q] = plain_without_training(q, fields, [0] * 5)
    scenario = stream_scenario("stream_loaded", superframes, end_ns, shift=lambda q: (q // 32) % 96)
    result = scenario.run()
    assert 3 not in receiver_states(result) and 2 not in receiver_states(result)


def test_training_outside_window_never_locks():
    """A good stream whose training pattern falls outside the receiver's window."""
    end_ns = 300000
    last = (end_ns + 32000) // 160
    superframes = {q: protocol.superframe_bits(q, [], [0] * 5) for q in range(200, last)}
    wrong = list(range(-20, -7)) + list(range(29, 61))
    scenario = stream_scenario("stream_outside", superframes, end_ns,
                               shift=lambda q: wrong[(q // 32) % len(wrong)])
    result = scenario.run()
    assert 3 not in receiver_states(result)


def test_lock_on_training_and_halo_double_hit():
    """The receiver locks at the 17th training superframe of its search; a
    second hit of a halo row in one frame is dropped and counted."""
    end_ns = 110000
    last = (end_ns + 32000) // 160
    frames = {}
    for q in range(200, last):
        fields = []
        if q % 7 == 3 and not protocol.is_training(q):
            fields = [protocol.pack_hit(4, 800, 5 * q - 6, 9), protocol.pack_hit(4, 300, 5 * q - 6, 11)]
        frames[q] = (fields, [0] * 5)
    superframes = {q: protocol.superframe_bits(q, *frames[q]) for q in frames}
    scenario = stream_scenario("stream_lock", superframes, end_ns)
    result = scenario.run()
    search = [time for time, state, _, _ in result.states[1] if state == 1]
    lock = result.lock_superframe(1)
    assert search and lock is not None
    first_training = min(number for time, number, _ in result.ends[1]
                         if time > search[0] and number % 32 == 0)
    assert lock == first_training + 32 * SEARCH_TRAININGS
    taken = [number for _, number, takes in result.ends[1] if takes]
    assert taken == list(range(lock, taken[-1] + 1))
    doubles = [q for q in range(lock, last) if q % 7 == 3 and not protocol.is_training(q)
               and result.release_ps(1, q, 1) < (end_ns - 200) * 1000]
    assert result.double_counts[1] == len(doubles) and doubles
    result.check_received(1, lock + 8, last - 6,
                          frames={q: (fields[:1], codes) for q, (fields, codes) in frames.items()})


# ---------------------------------------------------------------------
