# Router settings of the top from the clock tree on, kept in its database

# Nets over the partitions get no noise cures. The cures cut every top net that crosses a slice
# into buffers about 30 um apart to keep its edges under 71 ps (2,945 nets at global routing),
# which took the remap's outputs 500 ps to reach the far slices' taps. Set before placement, the
# timed placement's own repair inverted the scan enable on the way, so they go off here.
set_signoff_parts -noise_cures 0
