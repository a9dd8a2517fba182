# Metal-only patch of the release 1.2 top for the cull bypass (CTRL bit 1, STATUS bit 4) and ID
# 0x485A_0101.
# One row a pin: the instance, its pin, the net that the pin joins after the patch, and what the
# connection does in the patched RTL. Spare cells take every pin that they use; cells of the base
# layout appear only where one of their inputs moves to a new net. Nets named eco_* are new.
# Unlisted spare pins stay on their group's tie nets.
instance	pin	net	function
# core_wdata1 on pclk, loaded and reset as core_wdata
spare_g001_nand2x1_1	A	_03151_	core_wdata's load-or-reset select
spare_g001_nand2x1_1	B	_02918_	apb_pwdata[1] gated by the APB reset
spare_g001_nand2x1_1	Y	eco_wdata1_load_n	not (select and data)
spare_g001_oai21x1_0	A1	_03151_	select
spare_g001_oai21x1_0	A2	eco_wdata1_n	held value, inverted
spare_g001_oai21x1_0	B	eco_wdata1_load_n	loaded value, inverted
spare_g001_oai21x1_0	Y	eco_wdata1_d	next core_wdata1
spare_g001_sdfhx1_0	CLK	clknet_leaf_4_pclk	pclk leaf of core_wdata
spare_g001_sdfhx1_0	D	eco_wdata1_d	core_wdata1 register
spare_g001_sdfhx1_0	QN	eco_wdata1_n	core_wdata1, inverted
# ID bit 0 set for revision 0x485A_0101
spare_g000_nand2x1_1	A	_02845_	no other source of read bit 0 set
spare_g000_nand2x1_1	B	_02861_	ID not selected
spare_g000_nand2x1_1	Y	eco_id0_n	read bit 0 set, before the last gate
spare_g000_invx2_0	A	eco_id0_n	read bit 0
spare_g000_invx2_0	Y	eco_id0	no source of read bit 0 set, ID included
_06240_	B	eco_id0	apb_prdata[0] gate, was _02845_
# cull_bypass on the core's read-data clock, which runs exactly when the core acts on a request, so the
# load needs only the CTRL write decode; the core reset clears it asynchronously
spare_g001_nand2x1_0	A	_00141_	index 1 low
spare_g001_nand2x1_0	B	_00142_	index 2 low
spare_g001_nand2x1_0	Y	eco_index12	index 1 or index 2
spare_g001_nor2x1_0	A	_02753_	not (index 0 and write and not index 3)
spare_g001_nor2x1_0	B	eco_index12	index 1 or index 2
spare_g001_nor2x1_0	Y	eco_bypass_load	write to CTRL
spare_g001_invx2_0	A	eco_bypass_n	cull_bypass, inverted
spare_g001_invx2_0	Y	eco_bypass	cull_bypass
spare_g001_nor2x1_1	A	eco_bypass_load	load
spare_g001_nor2x1_1	B	eco_bypass	held value
spare_g001_nor2x1_1	Y	eco_bypass_keep_n	no load and bypass low
spare_g001_aoi21x1_0	A1	eco_bypass_load	load
spare_g001_aoi21x1_0	A2	eco_wdata1_n	core_wdata1, inverted
spare_g001_aoi21x1_0	B	eco_bypass_keep_n	held value, inverted
spare_g001_aoi21x1_0	Y	eco_bypass_d	next cull_bypass
spare_g001_dffasrhqnx1_0	CLK	clknet_leaf_1__02333_	leaf of u_core_regs.u_rdata_gate, open when the core acts
spare_g001_dffasrhqnx1_0	D	eco_bypass_d	cull_bypass register
spare_g001_dffasrhqnx1_0	RESETN	net1805	core reset, low in reset
spare_g001_dffasrhqnx1_0	QN	eco_bypass_n	cull_bypass, inverted
spare_g001_bufx4_0	A	eco_bypass	repeater east
spare_g001_bufx4_0	Y	eco_bypass_1	cull_bypass
# STATUS bit 4 reads cull_bypass
spare_g008_invx2_1	A	eco_bypass_1	cull_bypass
spare_g008_invx2_1	Y	eco_status_bypass_n	cull_bypass, inverted
spare_g008_oai21x1_0	A1	net1251	STATUS not selected
spare_g008_oai21x1_0	A2	eco_status_bypass_n	cull_bypass, inverted
spare_g008_oai21x1_0	B	_02984_	no counter bit 4 selected and set
spare_g008_oai21x1_0	Y	eco_status4_n	read bit 4 set, before the last gate
spare_g008_invx2_0	A	eco_status4_n	read bit 4
spare_g008_invx2_0	Y	eco_status4	no selected source of bit 4 set
_06379_	B	eco_status4	core_rdata[4] gate, was _02984_
# repeaters along the south strip to the combiner's register of the bypass
spare_g008_bufx4_0	A	eco_bypass_1	repeater east
spare_g008_bufx4_0	Y	eco_bypass_2	cull_bypass
spare_g011_bufx4_0	A	eco_bypass_2	repeater east
spare_g011_bufx4_0	Y	eco_bypass_3	cull_bypass
spare_g014_bufx4_0	A	eco_bypass_3	repeater east
spare_g014_bufx4_0	Y	eco_bypass_4	cull_bypass
spare_g004_bufx4_0	A	eco_bypass_4	repeater east
spare_g004_bufx4_0	Y	eco_bypass_5	cull_bypass
spare_g005_sdfhx1_0	CLK	clknet_leaf_18_clk	clk leaf of the combiner
spare_g005_sdfhx1_0	D	eco_bypass_5	combiner's bypass register
spare_g005_sdfhx1_0	QN	eco_bypass_east_n	combiner's bypass, inverted
# combiner: the early inputs of its cull and accept terms masked by the bypass, so that the slices'
# results reach the verdict through the same gates as before
spare_g005_invx2_0	A	eco_bypass_east_n	combiner's bypass, inverted
spare_g005_invx2_0	Y	eco_bypass_east	combiner's bypass
spare_g005_nand2x1_0	A	net344	inc flag low
spare_g005_nand2x1_0	B	eco_bypass_east_n	bypass low
spare_g005_nand2x1_0	Y	eco_inc_open_n	inc flag set or bypass set
spare_g005_invx2_1	A	eco_inc_open_n	inc flag set or bypass set
spare_g005_invx2_1	Y	eco_inc_open	inc flag and bypass low
_08704_	A3	eco_inc_open	cull on LESS, was net344
_08716_	C	eco_inc_open	accept on GREATER, was net344
spare_g005_nor2x1_0	A	net2724	dec flag
spare_g005_nor2x1_0	B	eco_bypass_east	bypass
spare_g005_nor2x1_0	Y	eco_dec_open	dec flag and bypass low
_08703_	C	eco_dec_open	cull on GREATER, was _02033_
_08718_	B	eco_dec_open	accept on LESS, was _02033_
spare_g005_nor2x1_1	A	_05316_	z_func bit 2
spare_g005_nor2x1_1	B	eco_bypass_east	bypass
spare_g005_nor2x1_1	Y	eco_never_open	z_func bit 2 and bypass low
_08704_	B3	eco_never_open	cull on NEVER, was _01779_
spare_g005_nand2x1_1	A	_05316_	z_func bit 2
spare_g005_nand2x1_1	B	eco_bypass_east_n	bypass low
spare_g005_nand2x1_1	Y	eco_always_shut	z_func bit 2 low or bypass set
_08720_	B3	eco_always_shut	accept on ALWAYS, was _01779_
# Hold of the configuration clock gate's enable in shift mode, the top's thinnest: a delay cell on
# its word-write input from the pclk side, off the enable's path from act
spare_g001_hb1xp67_0	A	_02788_	CFG_WRITE decode of u_core_regs.u_cfg_gate's enable
spare_g001_hb1xp67_0	Y	eco_cfg_word	the decode, delayed
_06183_	B	eco_cfg_word	configuration clock gate's enable, was _02788_
