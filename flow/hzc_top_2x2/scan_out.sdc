# Flow only: the last slice's scan outputs held to the slice's scan_out budget

# The chains end in u_slice3, whose pins face the spine at its east end, some 290 um of wire from
# the scan_out ports under the logic region. The budget views keep the slices' own scan_out arcs,
# so the flow saw about 194 ps of slack there and left the wire unbuffered, and flat timing read the
# top's part at 384.9 ps against the budget's 335 ps (with the ports at the south edge's east end,
# down the east channel, where no spare group fits). The ports' output
# delay was first raised by the 132.5 ps of slack that a 323 ps part (the budget less the 12 ps
# margin) leaves, and 10 ps more, so that repair buffers the wire. Around the slices of release 2.2
# the flow read 102.3 ps of slack at scan_out[0] with that delay, where flat timing read 334.2 ps,
# so the delay is raised until the flow keeps 10 ps of slack at a 323 ps part.
set_output_delay {*}[at_mean_arrival clk] -max 395 [get_ports scan_out*]
