# Settings of the budget views by which the top's flow times its partitions

# On the tops of release 1.2 timed by budget views, the flow read the late part at partition inputs
# 20 to 57 ps over flat timing and the early part 2 to 59 ps under it. At outputs within 50 ps of a
# budget it read the late part up to 11.9 ps under flat timing (prim_ready), so the outputs' late
# arcs keep 12 ps inside each maximum. The hold repair's 18 to 20 ps cover the early side, where
# flat timing was never worse near a budget.
BUDGET_VIEW_MARGIN_LATE := 12
BUDGET_VIEW_MARGIN_EARLY := 0

# The top's setup check at a partition input takes the clock at the partition's pin on its early
# side, while a budget counts from its late side, as flat timing does. On the routed top of release
# 2.0 the two sides lay 31.0 ps apart at u_remap/clk at SS (280.7 and 249.7 ps) and 31.4 to 36.5 ps
# at the slices. A path from a register of the top gets back the part on the tree that it shares
# with the feed (7.5 ps at the remap, 12.9 to 26.9 ps at the slices), but a path from an input port
# gets nothing back, since the timer gives an input delay no common-path credit. The late views
# therefore allow the inputs that the top drives from its ports the whole 31 ps. Their rst_n counts
# among them, because its latest path starts at test_mode. Register-fed inputs get none, which leaves
# the flow 14 to 25 ps over flat timing there. The spread is about 11% of the feed's latency, so a
# top with another clock tree needs it measured again.
BUDGET_VIEW_FEED := 31
BUDGET_VIEW_PORT_FED := prim_* rst_n scan_en test_mode

# The derivative's first layouts with the whole 31 ps left the remap's primitive inputs 2.9 ps and
# the slices' scan_en 4.0 ps over their budgets in flat timing, where the flow had read them within
# 2 ps of flat timing: its feeds spread less between the early and late sides. Both tops allow 15 ps.
# Up to release 2.1 the product top counted both sides from the ideal clock edge with no feed
# allowance (--ideal-edge).
BUDGET_VIEW_FEED_ALLOWED := 15
BUDGET_VIEW_ARGS_hzc_top := --feed $(BUDGET_VIEW_FEED_ALLOWED) --port-fed '$(BUDGET_VIEW_PORT_FED)'
BUDGET_VIEW_ARGS_hzc_top_2x2 := $(BUDGET_VIEW_ARGS_hzc_top)

# Scan outputs keep their own arcs. The scan stitch chains three slices' and the remap's scan
# outputs straight into the next partition's scan inputs, where at 892 ps the two late budgets
# (425 ps after the output, 455 ps up to the input) together exceeded the cycle. Flat timing judges
# those paths at the receiving input, and the last slice's path to the scan_out ports at the output.
BUDGET_VIEW_REAL := scan_out*
