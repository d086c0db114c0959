# =====================================================================
# corruption.py
# Pytest plugin that corrupts model results on purpose
# =====================================================================

# Load with CORRUPT=<mode> python3 -m pytest tests/model -p corruption.
# Every mode must make some tests fail. The first modes alter the result,
# the modes of MODEL_MODES plant a fault in the model itself.

import os

import scenario
import word_formats

MODE = os.environ.get("CORRUPT", "")
MODEL_MODES = ("boundary", "double_hit", "live_config", "request_check")
MODES = ("release", "candidate_bit", "invalid_flag", "crc") + MODEL_MODES
assert MODE in MODES, f"CORRUPT must be one of {MODES}"

model_run = scenario.run_model


def recheck(word):
    return (word & ~0xF) | word_formats.crc4(word >> 4, 60)


def corrupted_run(stimulus, name):
    result = dict(model_run(stimulus, name))
    trigger = []
    for frame, release, word in result["trigger"]:
        word = int(word, 16)
        if MODE == "release":
            release += 4
        elif MODE == "candidate_bit" and (word >> 56) & 0xF:
            word = recheck(word ^ (1 << 24))
        elif MODE == "invalid_flag":
            word = recheck(word & ~(1 << 52))
        trigger.append([frame, release, "%016x" % word])
    result["trigger"] = trigger
    return result


scenario.run_model = corrupted_run

# the tests' own CRC register stuck at 0
if MODE == "crc":
    word_formats.crc = lambda bits, width, polynomial, initial: 0


# ---------------------------------------------------------------------
# Faults planted in the model
# ---------------------------------------------------------------------

if MODE in MODEL_MODES:
    import sys
    sys.path.insert(0, str(scenario.REPOSITORY / "model"))
    from corrientes_model import clustering, host, mapstore, registers


def later_boundary_hit(earlier, later, window):
    if later is not None and later.raw_time < window:
        return later
    if earlier is not None and 64 - earlier.raw_time <= window:
        return earlier
    return None


def keep_last(store, hit):
    entries = store.hits.setdefault(hit.frame, {})
    entries[(hit.row, hit.column)] = hit
    return True


def live_registers(self, time):
    return registers.Config(self.registers, time)


def unmapped_last(payload):
    """Register check with the type tests ahead of the unmapped test."""
    error = original_check(payload)
    if error is None or error[0] != host.ERROR_UNMAPPED:
        return error
    opcode, count = payload[2], payload[3]
    address = int.from_bytes(payload[4:8], "big")
    for word in range(count):
        entry = host.register_at(address + word)
        if entry is not None and opcode == 2 and entry[2] == "R":
            return host.ERROR_READ_ONLY, address + word
    return error


if MODE == "boundary":
    clustering.boundary_hit = later_boundary_hit
elif MODE == "double_hit":
    mapstore.keep_first = keep_last
elif MODE == "live_config":
    registers.SnapshotConfig.at = live_registers
elif MODE == "request_check":
    original_check = host.check_request
    host.check_request = unmapped_last
