Partitions routed, and the first whole sign-off
===============================================

This run takes the slice and the remap from placement through the clock
tree, routing and the GDS, writes their routed views, and runs the whole
sign-off of each on its final DEF and GDS. Both partitions meet timing at
both corners and route without a violation. Neither is signed off yet, for
reasons outside the layout that are listed at the end.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - stage
     - slice SS WNS (ps)
     - slice FF hold WNS (ps)
     - slice cells
     - remap SS WNS (ps)
     - remap FF hold WNS (ps)
     - remap cells
   * - placed, ideal clocks
     - -8.9
     - (20.6 at SS)
     - 7,865
     - -7.0
     - (-5.9 at SS)
     - 5,841
   * - after the tree and repair
     - 27.8
     - 10.3
     - 8,251
     - 18.5
     - 10.0
     - 6,253
   * - global route
     - 19.9
     - 11.6
     - 8,387
     - 21.6
     - 10.1
     - 6,430
   * - routed and extracted
     - 22.7
     - 3.1
     - 8,387
     - 23.8
     - 10.3
     - 6,430

TNS is 0 at both corners from the tree on, and the fast corner's setup slack
is 165 ps or more. The cell counts leave out fillers. The routed slice has
6,122 logic and clock cells, 438 hold cells (273 HB1xp67, 14 HB2xp67, 150
BUFx2, one BUFx4), 1,823 taps and the four banks. The routed remap has 4,973
logic and clock cells, 504 hold cells (198 HB1xp67, 66 HB2xp67, 78 HB3xp67,
3 HB4xp67, 150 BUFx2, 9 BUFx4), 948 taps and five SRAMs. The placed slice
reads -8.9 ps, against +29.4 ps before the bank gap below narrowed column A
by one site, and the repair after the tree takes that back.

Global routing ends with no overflow on real tracks. On the tracks left after
the platform's 25% adjustment, the slice has one gcell edge one track over and
the remap two edges two tracks over::

    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.

Detailed routing ends with no violation left on either partition.
ASAP7 has no antenna rules, so antenna repair finds nothing.

Four faults came up on the way and are fixed in the flow:

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - fault
     - cause
     - fix
   * - one M4 spacing marker between ``u_bank1`` and ``u_bank2``, the only
       router violation
     - the back-to-back banks stood 40 nm apart, and their M4 obstructions
       cover them whole, under the 72 nm of M4 wide metal
     - the pair is one site wider, 94 nm apart
   * - sign-off's netlist read stops: ``Cannot add cell \scan_en_tree_0_0``
     - the stitch step gave 28 scan_en buffers and their nets the same name
     - new nets take an ``_out`` suffix
   * - ``275 n-wells reach no tap`` in the slice's lvs check
     - filler placement leaves the pin strips' partly blocked sites empty,
       which cuts the n-well of every short row in the columns
     - the blockages are removed before the filler cells
   * - ``3 ports meet logic with no buffer``: the remap's ``scan_out[1]`` to
       ``[3]``
     - the RTL ties them low without a port buffer, and the stitch step
       joined the last flop to the port directly
     - a BUFx2 of its own at each such port

The remap's static drop also missed its 0.5% at first. Its four tables are
small (14.6 x 6.0 um) and draw up to 4 mA each through the few straps that cross
them, and the sign-off model feeds each SRAM at its centre:

.. list-table::
   :header-rows: 1
   :widths: 54 23 23

   * - remap grid
     - drop (%)
     - at
   * - M5 and M6 at 5.4 um, as in the slice
     - 1.36
     - u_table_ymax
   * - M5 and M6 at 2.7 um
     - 0.72
     - u_table_ymax
   * - the same, with a VDD strap over the tables' centre
     - 0.58
     - u_table_ymax
   * - M6 at 1.35 um as well
     - 0.47
     - u_table_ymax

Sign-off, on the final DEF and GDS of each (``signoff run ... --record``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - slice
     - remap
     - limit
   * - setup slack at SS (ps)
     - 18.0
     - 29.9
     - 0
   * - hold slack at FF (ps)
     - 1.6
     - 10.2
     - 0
   * - mean clock latency at SS (ps)
     - 171
     - 200
     -
   * - clock skew (ps)
     - 15.1
     - 16.4
     -
   * - port registers from the mean (ps)
     - 7.6
     - 8.7
     - 30
   * - clock slew at TT (ps)
     - 26.1
     - 25.4
     - 60
   * - static drop (%)
     - 0.28
     - 0.47
     - 0.5
   * - power (mW)
     - 34.2
     - 24.6
     -
   * - utilization (%)
     - 54.6
     - 62.6
     -
   * - router and DRC markers
     - 0
     - 0
     - 0

Sign-off's setup slack lies within about 6 ps of the flow's last report (22.7 and
23.8 ps). The slice's four worst hold paths are all port paths (``scan_in[3]``,
``cmd_zmin[5]``, ``cmd_zmin[3]``, ``cmd_zmax[8]``, 1.6 to 6.2 ps), timed from
the mean arrival with a zero minimum input delay. How much they keep at the
top depends on the top's clock arrival at the partitions, which is R12.

Both runs end ``SIGNOFF FAIL`` with 26 checks passed and one failed::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode

Neither partition reads ``test_mode``. Both take it as a port and fold it
into an unused signal (``scan_unused`` in the slice, ``unused`` in the remap),
and only the top's logic uses it. An ``[[allow]]`` entry with that reason, or
a use in the RTL, clears it.

The slice's first whole run, before the fixes above, had also failed mutants
at 53.3% (16 of 30). Its second run passes them at 96.7%, after the bench
gained cases for the surviving mutants (commit f83d004). The remap passes them
at 96.7% too.

The session that writes the slice's fast view reads -3.2 ps on the same
``scan_in[3]`` path, because its SDC copy has no driving cell and the input
edge is ideal. That view is for the top, where the driver is real.

Not checked: DRC outside the 36 of 140 windows that sign-off drew, any
metal density fill (the platform has no fill rules), and the top on the
routed views.
