# Settings of the budget views by which the top's flow times its partitions

# The flow's timing at partition inputs read 25 to 53 ps later than flat timing's (late) and 2 to
# 59 ps earlier (early) on the first top timed by budget views, since its setup and hold checks at a
# partition's clock pin take the clock feed's OCV that flat timing's mean arrivals leave out. At
# outputs it read up to 10.4 ps earlier than flat timing late (cfg_busy, whose load is a clock-gate
# enable that flat timing times with the gate's own arc) and 1.6 ps later early (res_nearer). The
# outputs' late arcs keep that much inside each budget, and the hold repair's 18 to 20 ps cover
# the early side.
BUDGET_VIEW_MARGIN_LATE := 11
BUDGET_VIEW_MARGIN_EARLY := 0

# Scan outputs keep their own arcs. The scan stitch chains three slices' and the remap's scan
# outputs straight into the next partition's scan inputs, where the two late budgets (425 ps after
# the output, 455 ps up to the input) together exceed the cycle. Flat timing judges those paths at
# the receiving input, and the last slice's path to the scan_out ports at the output.
BUDGET_VIEW_REAL := scan_out*
