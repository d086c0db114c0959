# expect: invariant "each seed decided as with full knowledge" failed
# The code counts only hits already discarded, not those still queued
# after the hit slots of the deadline superframe.
/if side\[board\].hits\[r\]\[superframe - 1\].state = QUEUED/{
s/state = QUEUED/state = DISCARDED/
}
