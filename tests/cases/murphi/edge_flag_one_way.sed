# expect: invariant "each seed decided as with full knowledge" failed
# The possible-duplicate flag misses frames incomplete in both directions.
/if side\[board\].own\[frame\] = 2 & side\[board\].early\[f\] = 2 then return true; end;/d
