# Flow only: the last slice's scan outputs held to the slice's scan_out budget

# The chains end in u_slice3 at the east end, and the scan_out ports are at the south edge. The
# budget views keep the slices' own scan_out arcs, and the flow read 253 ps of slack there at the
# 150 ps output delay, where flat timing read the top's part at 340.3 ps against the budget's 335 ps.
# The output delay is raised until the flow keeps 10 ps of slack at a 323 ps part (the budget less the 12 ps margin), and repair then
# buffers the wire instead of padding it for hold.
set_output_delay {*}[at_mean_arrival clk] -max 410 [get_ports scan_out*]
