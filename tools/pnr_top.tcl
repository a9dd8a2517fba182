# Router settings of the top, read once after the floorplan and kept in its database

# The remap's outputs to the far slices' taps ran through chains of small slew buffers, about
# 1,300 ps/mm against the 335 ps/mm of the best wires (report_failing_paths on the first top with
# budget views), and missed the remap's 535 ps budget by 54 ps. Setup repair may then choose among
# all buffers, and gives long late nets wider wires from the third layer up.
set_opt_config -disable_buffer_pruning 1 -wide_late_nets 4

# Repair closes every endpoint that it can reach. The partitions' scan_en branches are kept as built
# and cannot meet in the flow's view (-149 ps after the clock tree on the derivative), and with the
# default the repair stopped there and left the enables of the verdict FIFO's clock gates 29 ps
# short after routing, which sign-off read as -35 ps.
set_opt_config -close_reachable 1
