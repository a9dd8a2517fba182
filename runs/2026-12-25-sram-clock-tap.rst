SRAM clocks on the register tree
================================

This run builds the first clock trees of the partitions and settles how the
SRAM clock pins join them. The slice is the hard case. Its four banks need
50 ps of hold on 138 inputs each, and the clock pin of every bank sits at the
far end of its pin edge, 87 to 93 um from the nearest register.

The tree builder would put the SRAMs on a macro tree of their own, so their
clock pins are taken off the clock before the tree is built and hung back on
it afterwards. The first tries put them on a leaf of the register tree. Each
bank then saw 80 to 90 um of wire and its own 25 fF, and was clocked 140 to
200 ps after its registers at the slow corner::

    clkbuf_leaf_3_clk/Y (BUFx12_ASAP7_75t_L)   44.6  187.2 ^
    sram_clock590/Y (BUFx8_ASAP7_75t_L)        42.1  229.3 ^
    sram_clock592/Y (BUFx8_ASAP7_75t_L)        64.1  293.5 ^
    u_bank3.u_ram/clk (fakeram_256x128)         4.7  298.1 ^

A late SRAM clock makes both of its problems worse. The hold check at its
inputs moves out, and its read data leaves late into the compare logic. An
early SRAM clock helps both, and costs only setup into the SRAM inputs, which
have 209 to 258 ps to spare in the slice. The clock step now moves each
SRAM's two-buffer chain up the tree, one level at a time, while the setup
slack into that SRAM stays above 40 ps. All four banks end on the root net,
and hold repair needs a fifth of the cells:

.. list-table::
   :header-rows: 1
   :widths: 40 12 14 14 20

   * - slice after the tree, repaired at both corners
     - SS WNS (ps)
     - SS TNS (ps)
     - FF hold WNS (ps)
     - hold cells
   * - bank pins on the nearest leaf driver's net
     - -71.0
     - -24,071
     - -143.7
     - 1,726 (repair's cap)
   * - one BUFx4 at the nearest register
     - -48.2
     - -15,255
     - 10.6
     - 1,610
   * - two BUFx8, at that register and at the pin
     - -6.2
     - -235
     - 10.7
     - 1,045
   * - the same chain, moved up to the root net
     - 27.4
     - 0
     - 10.5
     - 317

These rows are from the placement before the bank gap of the routing run.
On the final placement the last row gives +27.8 ps and 287 hold cells. In the
remap the rate map has room to move up and ends on the root net. The four
tables have only 47 to 66 ps of setup slack into their inputs, so one goes to
the root and three stay on their leaf:

.. list-table::
   :header-rows: 1
   :widths: 28 26 15 15 16

   * - SRAM
     - clock net
     - read (ps)
     - setup in (ps)
     - hold in (ps)
   * - slice u_bank0 to u_bank3
     - clknet_0_clk
     - -7.6 to 43.2
     - 209 to 258
     - 7.2 to 12.6
   * - remap u_rate_map
     - clknet_0_clk
     - 138.1
     - 121.4
     - 46.1
   * - remap u_table_xmax
     - clknet_0_clk
     - 617.6
     - 46.8
     - 23.6
   * - remap u_table_xmin, ymin, ymax
     - clknet_leaf_3_clk
     - 559 to 571
     - 64 to 66
     - 4.7 to 7.3

The slacks are those before the repair, at placement estimates. Row R11 of
the Grebe-HZC design review asks for a deliberate SRAM clock delay where the read path
has slack. For these fakerams the hold need is at the SRAM inputs, so it is an
earlier SRAM clock, not a later one, that saves hold cells, and the read path
gains as well.

The register tree itself has a skew of 6 ps by the tree builder and 33 ps by
the timer at the slow corner, derates included. The clock gates in the
columns are reached 110 ps before the last register, which the gating check
absorbs. The clock slew at the typical corner was not checked here, only in
the routing run's sign-off (26.1 ps at the registers, against 60 ps).
