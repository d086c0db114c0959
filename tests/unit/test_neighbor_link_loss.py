# =====================================================================
# test_neighbor_link_loss.py
# Neighbor link loss, slip, frame count and relock
# =====================================================================

import pathlib
import shutil
import subprocess
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent / "neighbor_link"))

from neighbor_bench import BUILD, HERE, ROOT, Scenario, stream_scenario, superframe_at  # noqa: E402
import neighbor_protocol as protocol  # noqa: E402


# ---------------------------------------------------------------------
# Loss, slip, frame count and relock
# ---------------------------------------------------------------------

@pytest.mark.parametrize("slip_ps", [1667, -1667], ids=["repeat", "drop"])
def test_one_bit_slip_is_caught(slip_ps):
    """A one-bit slip of the lane into board b is seen by the next training
    superframe at the latest, and board b relocks after a new search."""
    slip_ns = 95000
    scenario = Scenario(f"slip_{slip_ps}", seed=13, load=(0.3, 0.3), end_ns=200000,
                        plusargs=[f"+slip_ns={slip_ns}", f"+slip_ps={slip_ps}"])
    result = scenario.run()
    first, last = result.superframe_range()
    lock = result.lock_superframe(1)
    assert lock is not None and lock < superframe_at(slip_ns)
    losses = [time for time in result.losses[1] if time > slip_ns * 1000]
    assert losses, "side 1 did not lose lock after the slip"
    slipped = superframe_at(slip_ns)
    next_training = (slipped // 32 + 1) * 32
    caught = [number for time, number, takes in result.ends[1] if time == losses[0]]
    assert losses[0] <= result.release_ps(1, next_training, 0), "slip not caught by the next training"
    taken_after = [number for _, number, takes in result.ends[1] if takes and slipped < number < next_training + 1]
    relocked = [number for _, number, takes in result.ends[1] if takes and number > next_training]
    assert relocked, "side 1 did not relock"
    assert not result.losses[0] and not result.late[0]
    result.check_received(1, relocked[0] + 8, last - 6)
    result.check_received(0, result.lock_superframe(0) + 8, last - 6)
    print({"slipped": slipped, "caught": caught, "taken_after_slip": len(taken_after),
           "relock": relocked[0]})


@pytest.mark.parametrize("offset", [1, 32])
def test_wrong_frame_count_is_caught(offset):
    """A sender whose superframe count is off: off by 1 its training never lines
    up, off by 32 the check fails within a few superframes of any lock, and no
    frame gets a final code other than 3."""
    end_ns = 300000
    last = (end_ns + 32000) // 160
    superframes = {q: protocol.superframe_bits(q + offset, [], [0] * 5) for q in range(200, last)}
    result = stream_scenario(f"stream_count_{offset}", superframes, end_ns).run()
    runs, run = [], 0
    for _, _, takes in result.ends[1]:
        run = run + 1 if takes else 0
        runs.append(run)
    assert max(runs) < 8, f"wrong count held for {max(runs)} superframes"
    finals = [word for time, word in result.halo[1] if not word >> 35 and (word >> 26) & 3 != 3
              and any(time == result.release_ps(1, q, slot) for q in range(200, last)
                      for slot in range(8, 13))]
    assert not finals, f"final codes other than 3: {[hex(word) for word in finals[:3]]}"
    if offset % 32:
        assert not any(takes for _, _, takes in result.ends[1])


@pytest.mark.parametrize("direction", ["ab", "ba"])
def test_direction_relocks_while_other_is_down(direction):
    """Both directions are cut after lock. One comes back after 2 us and
    relocks by itself while the other stays down to the end of the run."""
    receiver = 1 if direction == "ab" else 0
    other = 1 - receiver
    back = direction
    down = "ba" if direction == "ab" else "ab"
    plusargs = [f"+down_{back}_ns=95000", f"+down_{back}_length=2000",
                f"+down_{down}_ns=95000", f"+down_{down}_length=200000"]
    scenario = Scenario(f"down_{direction}", seed=17, load=(0.3, 0.3), end_ns=200000, plusargs=plusargs)
    result = scenario.run()
    first, last = result.superframe_range()
    assert result.losses[receiver] and result.losses[other]
    relocked = [number for _, number, takes in result.ends[receiver] if takes and number > superframe_at(97000)]
    assert relocked, f"side {receiver} did not relock"
    assert not [number for _, number, takes in result.ends[other] if takes and number > superframe_at(97000)]
    result.check_received(receiver, relocked[0] + 8, last - 6)


def test_failing_check_loses_lock():
    """A superframe whose code bits were changed without its check is not
    taken and costs the lock, although it breaks no other rule."""
    end_ns = 110000
    last = (end_ns + 32000) // 160
    bad = 760
    superframes = {q: protocol.superframe_bits(q, [], [0] * 5) for q in range(200, last)}
    superframes[bad] ^= 1 << 4
    result = stream_scenario("stream_check", superframes, end_ns).run()
    lock = result.lock_superframe(1)
    assert lock is not None and lock < bad
    takes = {number: takes for _, number, takes in result.ends[1]}
    assert takes[bad - 1] and not takes[bad] and not takes[bad + 1]
    assert len(result.losses[1]) == 1


# ---------------------------------------------------------------------
# Halo FIFO alone
# ---------------------------------------------------------------------

@pytest.mark.parametrize("late_superframe", [6, 9])
def test_halo_release_and_late_records(late_superframe):
    """Records leave at their release slot; a superframe written too late is
    dropped and counted, status reads code 3 until the receiver has been out
    of lock and locked again, and a second hit of a row is dropped."""
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            pytest.fail(f"{tool} is not installed")
    BUILD.mkdir(parents=True, exist_ok=True)
    binary = BUILD / f"tb_halo_release_{late_superframe}.vvp"
    sources = [ROOT / "rtl" / "neighbor" / "neighbor_halo_fifo.v", HERE / "tb_halo_release.v"]
    subprocess.run(["iverilog", "-g2012", "-DSIMULATION", "-o", str(binary), "-s", "tb_halo_release",
                    f"-Ptb_halo_release.LATE_SUPERFRAME={late_superframe}"] + [str(path) for path in sources],
                   check=True)
    run = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=300)
    released, late, doubles, errors, ended = {}, [], [], 0, False
    for line in run.stdout.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "R":
            word = int(fields[3], 16)
            released.setdefault(int(fields[1]), []).append((int(fields[2]) - 1, word))
        elif fields[0] == "L":
            late.append(int(fields[1]))
        elif fields[0] == "D":
            doubles.append(int(fields[1]))
        elif fields[0] == "ERROR":
            errors += 1
        elif fields[0] == "END":
            ended = True
        elif not line.startswith("tests/") and "$finish" not in line:
            pytest.fail(f"unparsed line: {line}")
    assert ended, run.stdout[-2000:]
    assert late_superframe not in released and len(late) == 13 and errors == 13
    # the rows table is cleared during the first superframes after the reset
    for superframe in range(4, 16):
        if superframe == late_superframe:
            continue
        records = released.get(superframe, [])
        assert [slot for slot, _ in records] == [0, 1] + list(range(3, 13)), (superframe, records)
        held = late_superframe < superframe <= late_superframe + 4
        for slot, word in records:
            if slot < 3:
                assert word >> 35 and (word >> 24) & 15 == slot
            else:
                assert (word >> 28) & 127 == (5 * superframe + slot) % 128
                assert (word >> 26) & 3 == (3 if held else 0), (superframe, slot, hex(word))
                assert (word >> 24) & 3 == 1
    assert sorted(set(doubles) & set(range(4, 16))) == [q for q in range(4, 16) if q != late_superframe]
