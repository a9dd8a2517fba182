# Metal-only patch of the release 1.2 top for the cull bypass (CTRL bit 1, STATUS bit 4) and ID
# 0x485A_0101.
# One row a pin: the instance, its pin, the net that the pin joins after the patch, and what the
# connection does in the patched RTL. Spare cells take every pin that they use; cells of the base
# layout appear only where one of their inputs moves to a new net. Nets named eco_* are new.
# Unlisted spare pins stay on their group's tie nets.
instance	pin	net	function
# core_wdata1 on pclk, loaded and reset as core_wdata
spare_g000_nand2x1_0	A	_03151_	core_wdata's load-or-reset select
spare_g000_nand2x1_0	B	_02918_	apb_pwdata[1] gated by the APB reset
spare_g000_nand2x1_0	Y	eco_wdata1_load_n	not (select and data)
spare_g000_oai21x1_0	A1	_03151_	select
spare_g000_oai21x1_0	A2	eco_wdata1_n	held value, inverted
spare_g000_oai21x1_0	B	eco_wdata1_load_n	loaded value, inverted
spare_g000_oai21x1_0	Y	eco_wdata1_d	next core_wdata1
spare_g000_sdfhx1_0	CLK	clknet_leaf_1_pclk	pclk leaf
spare_g000_sdfhx1_0	D	eco_wdata1_d	core_wdata1 register
spare_g000_sdfhx1_0	QN	eco_wdata1_n	core_wdata1, inverted
# ID bit 0 set for revision 0x485A_0101
spare_g000_nand2x1_1	A	_02845_	no other source of read bit 0 set
spare_g000_nand2x1_1	B	_02861_	ID not selected
spare_g000_nand2x1_1	Y	eco_id0_n	read bit 0 set, before the last gate
spare_g000_invx2_0	A	eco_id0_n	read bit 0
spare_g000_invx2_0	Y	eco_id0	no source of read bit 0 set, ID included
_06240_	B	eco_id0	apb_prdata[0] gate, was _02845_
# cull_bypass on clk, written by CTRL when the core acts on it
spare_g001_nor2x1_0	A	_02753_	not (index 0 and write and not index 3)
spare_g001_nor2x1_0	B	_02755_	index 1
spare_g001_nor2x1_0	Y	eco_ctrl_write	write to index 1, 3, 5 or 7 with index 1 low
spare_g001_nand2x1_0	A	eco_ctrl_write	write decode
spare_g001_nand2x1_0	B	net5737	act
spare_g001_nand2x1_0	Y	eco_ctrl_act_n	not (act and decode)
spare_g001_nor2x1_1	A	eco_ctrl_act_n	acted decode, inverted
spare_g001_nor2x1_1	B	_02754_	index 2
spare_g001_nor2x1_1	Y	eco_bypass_load	act and CTRL write
spare_g001_invx2_0	A	eco_bypass_n	cull_bypass, inverted
spare_g001_invx2_0	Y	eco_bypass	cull_bypass
spare_g001_oai21x1_0	A1	eco_bypass_load	load
spare_g001_oai21x1_0	A2	eco_bypass	held value
spare_g001_oai21x1_0	B	net1805	core reset, low in reset
spare_g001_oai21x1_0	Y	eco_bypass_keep_n	reset or (no load and bypass low)
spare_g001_aoi21x1_0	A1	eco_bypass_load	load
spare_g001_aoi21x1_0	A2	eco_wdata1_n	core_wdata1, inverted
spare_g001_aoi21x1_0	B	eco_bypass_keep_n	held value or reset
spare_g001_aoi21x1_0	Y	eco_bypass_d	next cull_bypass
spare_g001_sdfhx1_0	CLK	clknet_leaf_13_clk	clk leaf of the core registers
spare_g001_sdfhx1_0	D	eco_bypass_d	cull_bypass register
spare_g001_sdfhx1_0	QN	eco_bypass_n	cull_bypass, inverted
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
# combiner: cull and accept leave as draw while the bypass is set
spare_g005_nand2x1_0	A	_05321_	cull test before the untested term
spare_g005_nand2x1_0	B	eco_bypass_east_n	combiner's bypass, inverted
spare_g005_nand2x1_0	Y	eco_cull_n	cull, inverted
spare_g005_invx2_0	A	eco_cull_n	cull
spare_g005_invx2_0	Y	eco_cull	cull with the bypass
_08706_	A	eco_cull	result bit 0, was _05321_
_08721_	A1	eco_cull	result bit 1 and accept, was _05321_
_08824_	A1	eco_cull	hazard flag update, was _05321_
spare_g005_nor2x1_0	A	eco_bypass_east_n	combiner's bypass, inverted
spare_g005_nor2x1_0	B	_05322_	east_untested
spare_g005_nor2x1_0	Y	eco_bypass_tested	bypass set on a tested primitive
spare_g005_nor2x1_1	A	_05338_	result bit 1 clear, before the bypass
spare_g005_nor2x1_1	B	eco_bypass_tested	bypass set on a tested primitive
spare_g005_nor2x1_1	Y	eco_result1	result bit 1 set
spare_g005_invx2_1	A	eco_result1	result bit 1
spare_g005_invx2_1	Y	eco_result1_n	result bit 1 clear
_08723_	B1	eco_result1_n	verdict register bit 9, was _05338_
hold5338	A	eco_result1_n	verdict FIFO bit 9, was _05338_
# Hold of the configuration clock gate's enable in shift mode, the top's thinnest, which the core
# registers' clk leaf took from 2.1 to 1.8 ps with the bypass flop: a delay cell ahead of the gate
spare_g000_hb1xp67_0	A	_02789_	enable of u_core_regs.u_cfg_gate
spare_g000_hb1xp67_0	Y	eco_cfg_enable	the enable, delayed
u_core_regs.u_cfg_gate.u_icg	ENA	eco_cfg_enable	configuration clock gate, was _02789_
