# Settings of the budget views by which the top's flow times its partitions

# On the tops of release 1.2 timed by budget views, the flow read the late part at partition inputs
# 20 to 57 ps over flat timing and the early part 2 to 59 ps under it, since its setup and hold
# checks at a partition's clock pin take the clock feed's OCV that flat timing's mean arrivals
# leave out. At outputs within 50 ps of a budget it read the late part up to 11.9 ps under flat
# timing (prim_ready), so the outputs' late arcs keep 12 ps inside each maximum. The hold repair's
# 18 to 20 ps cover the early side, where flat timing was never worse near a budget.
BUDGET_VIEW_MARGIN_LATE := 12
BUDGET_VIEW_MARGIN_EARLY := 0

# Scan outputs keep their own arcs. The scan stitch chains three slices' and the remap's scan
# outputs straight into the next partition's scan inputs, where at 892 ps the two late budgets
# (425 ps after the output, 455 ps up to the input) together exceeded the cycle. Flat timing judges
# those paths at the receiving input, and the last slice's path to the scan_out ports at the output.
BUDGET_VIEW_REAL := scan_out*
