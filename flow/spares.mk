# Spare cell groups (specification, spare cells), read by the flow and by the spare cell report

# Logic of both polarities, XOR and XNOR, a flop with reset, a scan flop and delay cells
HZC_SPARE_CELLS = NAND2x1_ASAP7_75t_L:2 NOR2x1_ASAP7_75t_L:2 AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L \
  INVx2_ASAP7_75t_L:2 BUFx4_ASAP7_75t_L XOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L \
  DFFASRHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R HB1xp67_ASAP7_75t_R:2
HZC_SPARE_TIE_LOW = TIELOx1_ASAP7_75t_R L
HZC_SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_R H

# Three rows of at most 3 um, which fit the top's 6 um channels
HZC_SPARE_ROW_WIDTH = 3.0

# A 30 um tile with 20 um2 of logic gets a group of its own
HZC_SPARE_TILE = 30
HZC_SPARE_TILE_LOGIC = 20

# No logic cell further from its nearest group, in um
SPARE_DISTANCE_hzc_slice = 35
SPARE_DISTANCE_hzc_remap = 50
SPARE_DISTANCE_hzc_top = 50
# The derivative top's logic lies thinly along every channel of a nearly square die: at 50 um it
# took 28 groups, 4.4% of its logic area against the 4% limit. An ECO path at 833 ps reaches
# 162 um at the top (specification, spare cells), so it takes 70 um.
SPARE_DISTANCE_hzc_top_2x2 = 70
