# ======================================================================
# twoboard.py  Two boards joined across one tile edge
# ======================================================================

import copy
import json

from .board import BoardRun
from .inputs import parse_stimulus
from .timing import NB_TX_LAG_NS, REF_NS, SUPERFRAME_NS


def sent_superframes(board_run, side):
    """{stimulus-axis index: value} of everything one board sends on one side."""
    board = board_run.board
    pin_offset = board.digitizer_pin_offset
    sent = {}
    for relay in board_run.relays[side]:
        for superframe in relay.superframes:
            index = (superframe.sent - NB_TX_LAG_NS - REF_NS * pin_offset) / SUPERFRAME_NS
            if index.denominator != 1:
                raise ValueError("sender superframes are not on the stimulus superframe grid")
            sent[int(index)] = superframe.value

    # a sender without a frame count sends zeros
    end = board_run.stimulus.end
    index = 0
    while True:
        moment = SUPERFRAME_NS * index + NB_TX_LAG_NS + REF_NS * pin_offset
        if moment >= end:
            break
        if index not in sent and board.epoch_at(moment) is None:
            sent[index] = 0
        index += 1
    return sent, pin_offset


def with_neighbor(stimulus, side, superframes, pin_offset, cable_ns):
    data = copy.deepcopy(stimulus)
    data.setdefault("neighbor_in", {})[str(side)] = [[index, f"{value:024x}"]
                                                     for index, value in sorted(superframes.items())]
    data.setdefault("neighbor_cable_ns", {})[str(side)] = cable_ns
    data.setdefault("neighbor_pin_offset", {})[str(side)] = pin_offset
    return data


def as_dict(stimulus):
    if hasattr(stimulus, "to_dict"):
        return stimulus.to_dict()
    if isinstance(stimulus, str):
        if stimulus.lstrip().startswith("{"):
            return json.loads(stimulus)
        with open(stimulus) as handle:
            return json.load(handle)
    return stimulus


def run_pair(stimulus_a, stimulus_b, cable_ns=0, both_ways=True):
    """Board A on the left, board B on the right: A's side 1 feeds B's side 0.

    With both_ways, B's side 0 output also feeds A's side 1. A board's relay
    output does not depend on its own neighbor inputs, so one standalone run
    of each board gives the inputs of the joined runs.
    """
    data_a, data_b = as_dict(stimulus_a), as_dict(stimulus_b)
    alone_a = BoardRun(parse_stimulus(data_a))
    alone_a.run()
    to_b, offset_a = sent_superframes(alone_a, 1)
    joined_b = with_neighbor(data_b, 0, to_b, offset_a, cable_ns)

    if both_ways:
        alone_b = BoardRun(parse_stimulus(data_b))
        alone_b.run()
        to_a, offset_b = sent_superframes(alone_b, 0)
        joined_a = with_neighbor(data_a, 1, to_a, offset_b, cable_ns)
        result_a = BoardRun(parse_stimulus(joined_a)).run()
    else:
        joined_a = data_a
        result_a = alone_a.result()
    result_b = BoardRun(parse_stimulus(joined_b)).run()
    return {"a": result_a, "b": result_b, "stimulus_a": joined_a, "stimulus_b": joined_b}
