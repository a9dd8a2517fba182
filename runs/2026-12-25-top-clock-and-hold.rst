Top clock feeds and hold margin
===============================

In the first full pass the top met timing by fractions of a picosecond: setup
+0.2 ps and hold +3.7 ps at sign-off, with 3,449 hold cells, a quarter of its
placed cells. Both came from one cause, the remap's clock feed, and from the
repair margins that had been raised to cover it.

Cause
-----

The remap's clock pin sits at the west end, 274 um from the ``clk`` port. Its
feed was two buffers, one at the tap beside the port and one at the pin, with
the whole 274 um between them unrepeated: 68 ps of wire at SS and 71 ps at FF,
with a 229 ps edge at the far buffer. A wire's delay hardly changes with the
corner while the tree's buffers halve from SS to FF, so the remap came 9 ps
before the top's registers at SS and 18 ps after them at FF in flat timing.
Early at SS costs the remap's primitive inputs setup, late at FF costs them
hold. Hold repair then put two delay cells on each of the worst primitive
inputs (the port buffer resized to ``HB1xp67`` and one cell after routing),
75 ps at SS, against the 70 ps that the remap's budget leaves the top.

The sign-off worst setup path of the first full pass was ``prim_data[66]`` into
``u_remap`` (+0.2 ps), and flat timing's was ``prim_data[69]`` into the remap's
``ymax`` table address (+6.1 ps), both behind those cells. The first paths
printed in sign-off's ``setup.rpt`` are the APB crossing from
``u_apb_regs.core_index`` to ``u_core_regs.core_rdata``, but they belong to
the path delay group and had 151 ps to spare: the read mux behind
``core_rdata`` takes 705 ps (a decode of the index, four levels of repeaters
across the 32 data bits, then OA332, OA211 and OAI21) against the 892 ps
bound less 36 ps of setup. Nothing there needed a change, and the bound stays.

Fixes
-----

- Feeds are repeated (``flow/scripts/partition_clocks.tcl``): a buffer every
  90 um (``HZC_CLOCK_FEED_SPACING``) between a feed's first buffer at its tap
  and its last at the pin, evaluated at every tap that the feed tries. The
  remap's feed now has three repeaters from the port buffer, the slices' zero
  to two.
- The hold step after routing (``flow/scripts/hold_eco.tcl``) timed the
  routed top without its wires. Extraction alone does not annotate timing in
  the router, so the step judged the partition inputs on the earlier estimates
  and found them about 12 ps shorter on hold than the final report did (103
  inputs under its margin, 2 cells on many, and -28.7 ps of setup in the
  flow). The extraction is now written to SPEF and read back, and on the same
  top no input was under the margin.
- Repair margins were set from a measurement, the hold cell census
  (``make hold-census``) of a trial top with the repeated feeds: 20 ps for
  repair on estimated wires after the tree and global routing (it left 13.5 ps
  at sign-off), and 15 ps for the step after routing, against a flow's hold
  slack that exceeded sign-off's by 1.2 ps on average, 7.0 ps at the 99th
  percentile and 12.8 ps at most (a slice command input).

Runs
----

Sign-off figures are from ``signoff run signoff/hzc_top.toml`` whole (first
and last column) or with ``--only parasitics,slack,clocks`` (trials), hold cell
counts from the flow's final report.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - first full pass (d0747ed)
     - repeated feeds, margins 40 and 25
     - margins 20 and 10
     - final, margins 20 and 15 (309dd9a)
   * - remap against the top's mean, flow estimate SS / FF
     - -5.6 / +8.9 ps
     - -5.1 / -15.7 ps
     - -5.1 / -15.7 ps
     - -13.5 / -14.6 ps
   * - setup slack, sign-off
     - +0.2 ps
     - -27.3 ps
     - +26.1 ps
     - +49.1 ps
   * - hold slack, sign-off
     - +3.7 ps
     - +25.4 ps
     - +13.5 ps
     - +7.4 ps
   * - hold cells
     - 3,449
     - 3,205
     - 2,189
     - 2,491
   * - delay cells after routing
     - 73
     - 80
     - 47
     - 0

The final column's partitions are the rebudgeted slice and the remap with
buffered scan inputs, which changed the views the top repairs against; that
explains most of its 300 cells over the trial. The last whole run ends in
SIGNOFF PASS with 29 checks passed, IR drop 1.59% and 164.6 mW.

Flat timing on the final layouts: setup +23.6 ps at SS (was +6.1 ps) and hold
+7.5 ps at FF (was +3.6 ps). The remap's port registers now lie within 5.3 ps
of the top's mean at SS and 5.9 ps at FF (were 17.6 and 21.9 ps).

Hold cells by what they guard
-----------------------------

From the hold cell census (``runs/hold_census.rst`` for the final layouts),
which times each level's sign-off netlist at FF with the sign-off parasitics. A cell counts as margin when the endpoints behind it
keep at least 0 ps without its delay, an estimate that ignores the load it
takes away.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - level
     - first full pass
     - final
   * - ``hzc_slice``
     - 602 cells: 435 on SRAM inputs (395 of them margin), 120 on register
       D pins, 47 on scan inputs
     - 567 cells: 387 on SRAM inputs (355 of them margin), 151 on register
       D pins, 28 on scan inputs, 1 on an output
   * - ``hzc_remap``
     - 675 cells: 60 on SRAM inputs, 500 on register D pins (most behind the
       primitive inputs' minimum of 0 ps), 115 on scan inputs
     - 707 cells: 60 on SRAM inputs, 489 on register D pins, 103 on scan
       inputs, 55 output buffers resized into delay cells
   * - ``hzc_top``
     - 3,652 cells: 2,304 on scan inputs, 963 on register D pins, 381 on
       partition inputs; 2,621 margin
     - 2,692 cells: 1,732 on scan inputs, 820 on register D pins, 113 on
       partition inputs, 27 elsewhere; 1,775 margin

The census counts more cells than the flow's report (602 against 523 in the
slice), because it also counts input buffers that repair resized into delay
cells. The plan meant the partitions' hold cells for the SRAM inputs, whose
fakeram views ask 50 ps of hold, and in the slice they are: 435 of 602. By the
estimate most of them are margin, so fewer would do. The remap's cells sit
mostly behind its primitive inputs, whose minimum budget is 0 ps.

Not checked
-----------

On the final top the flow's hold slack exceeded sign-off's by 8.5 ps at the
99th percentile and by 17.0 ps at most, at ``u_remap/scan_in[2]``, more than
the 15 ps margin after routing. That input still met hold at sign-off, but a
partition input can in principle pass the flow's step and miss at sign-off.
The margin estimate takes each cell alone. The 90 um repeater spacing was
chosen from the wire's edge rate and not swept.
