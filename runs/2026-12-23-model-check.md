# Murphi Models and Their Seeded Faults

## 1 Cause

The edge exchange of the specification's section 4 (relay with
deadlines and discards, status codes and the ownership rule) and the
two map store models are checked again on the tree whose neighbor link
and map store carry the ownership codes, and each seeded fault must
still give a counterexample.

## 2 Runs

`make model` and `make model-selftest` (rumur, C compiled with `-O2
-mcx16`) at 39a34a4. The models did not change after that commit.

| Model | States | Rules fired | Time (s) | Result |
|---|---|---|---|---|
| map_messages | 2,700,873 | 28,615,769 | 174 | no error |
| map_pipeline | 4,915,043 | 29,614,556 | 36 | no error |
| edge_exchange | 1,441,111 | 3,381,110 | 13 | no error |
| edge_exchange_rows | 811,111 | 1,821,110 | 7 | no error |

All eleven seeded faults of `tests/cases/murphi/` gave a
counterexample (3 min 43 s in all):

    edge_code_before_slots    invariant "each seed decided as with full knowledge" failed
    edge_flag_one_way         invariant "each seed decided as with full knowledge" failed
    edge_relay_late_queued    invariant "each seed decided as with full knowledge" failed
    edge_rule_seed_frame      invariant "each seed decided as with full knowledge" failed
    edge_send_after_deadline  hit outside its frame's relay span
    map_pipeline_scrub_holds  read misses a hit or shows a removed one

## 3 Not covered

The models leave out the lane, the first-hit rule and link loss, which
the neighbor link's unit tests and the top-level cases cover, and the map
store models keep one writer and one RAM (README known issue 10). The
edge model found no error, so it gave no counterexample to turn into a
test.
