# expect: invariant "each seed decided as with full knowledge" failed
# A relay-late hit is queued and discarded without the all-3 codes.
s/if eligible(f, side\[board\].hits\[r\]\[f\].offset) > deadline(f) then/if false then/
