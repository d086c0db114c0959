# =====================================================================
# relay.py
# Independent neighbor relay composition for expected superframes
# =====================================================================

from dataclasses import dataclass

from timeline import eligible_superframe, q_dead, reported_frames
from word_formats import neighbor_hit, pack_superframe, training_superframe


@dataclass
class EdgeHit:
    frame: int
    row: int
    energy: int
    time: int
    slot: int


def compose_relay(hits, send_window, priority_min, superframes, invalid_frames=()):
    """Return ({q: superframe word}, discarded normal, discarded priority, {frame: code})."""
    pending = sorted(hits, key=lambda hit: hit.slot)
    lost = {}
    late = set()
    discarded = {"normal": 0, "priority": 0}
    words = {}
    sent_codes = {}

    def drop(hit):
        kind = "priority" if hit.energy >= priority_min else "normal"
        discarded[kind] += 1
        lost.setdefault(hit.frame, set()).add(kind)
        pending.remove(hit)

    for superframe in superframes:
        eligible = [hit for hit in pending if eligible_superframe(hit.slot) <= superframe]

        # relay-late hits and deadline discards
        for hit in eligible:
            if eligible_superframe(hit.slot) > q_dead(hit.frame, send_window):
                late.add(hit.frame)
                drop(hit)
            elif q_dead(hit.frame, send_window) < superframe:
                drop(hit)
        eligible = [hit for hit in eligible if hit in pending]

        # priority hits first, oldest slot first, one slot in a training superframe
        priority = [hit for hit in eligible if hit.energy >= priority_min]
        normal = [hit for hit in eligible if hit.energy < priority_min]
        chosen = (priority + normal)[:1 if training_superframe(superframe) else 3]
        for hit in chosen:
            pending.remove(hit)
        still_queued = [hit for hit in pending if eligible_superframe(hit.slot) <= superframe]

        frames = reported_frames(superframe, send_window)
        if any(frame in invalid_frames or frame in late for frame in reported_frames(superframe - 1, send_window)):
            codes = [3] * 5
        else:
            codes = []
            for frame in frames:
                kinds = set(lost.get(frame, set()))
                kinds.update("priority" if hit.energy >= priority_min else "normal"
                             for hit in still_queued if hit.frame == frame)
                codes.append(2 if "priority" in kinds else 1 if "normal" in kinds else 0)
        sent_codes.update(zip(frames, codes))
        fields = [neighbor_hit(hit.row, hit.energy, hit.frame % 32, hit.time) for hit in chosen]
        if training_superframe(superframe):
            fields = [0, 0] + fields
        words[superframe] = pack_superframe(superframe, codes, fields)

    return words, discarded["normal"], discarded["priority"], sent_codes
