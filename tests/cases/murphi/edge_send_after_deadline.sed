# expect: hit outside its frame's relay span
# The sender discards a hit one superframe after its deadline.
s/if side\[board\].hits\[r\]\[f\].state = QUEUED & deadline(f) < superframe then/if side[board].hits[r][f].state = QUEUED \& deadline(f) + 1 < superframe then/
