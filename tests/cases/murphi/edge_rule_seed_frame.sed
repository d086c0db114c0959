# expect: invariant "each seed decided as with full knowledge" failed
# The rule takes the received code of the seed's frame, not the halo hit's.
s/side\[board\].own\[frame\], side\[board\].early\[f\])/side[board].own[frame], side[board].early[frame])/
