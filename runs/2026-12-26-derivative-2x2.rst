Derivative top hzc_top_2x2
==========================

A second SoC has a slot for the culler of at most 241.0 x 285.0 um, with the
setup unit to the west, the rasterizer to the east, the depth unit to the
south and the APB bridge to the north. The product top, a 3:1 strip of
443.8 x 147.4 um, does not fit it. The derivative top ``hzc_top_2x2`` is the
same RTL module ``hzc_top`` with the same netlist and constraints at 833 ps,
laid out again around release 2.0's hardened ``hzc_remap`` and ``hzc_slice``
in two rows of two. The partitions are not laid out again. Their final DEFs
rebuild to release 2.0's SHA-256 (slice ``92d6b7a1...``, remap
``98484f40...``), which was checked on a clean clone at commit cd63fa1.

.. image:: hzc_top_2x2_routed.png
   :width: 400

The picture (``runs/hzc_top_2x2_routed.png``, ``make picture-routed-hzc_top_2x2``)
is drawn from the final DEF of the released layout. The product top stays the
main product, and its layout is release 2.0's (below).

The released layout is the one that the flow of commit 9f859c8 makes, and
release 2.1's ``make signoff`` (commit 989b515, record *Release 2.1*) rebuilt
it with the same SHA-256 (``18ecd53d...``) as the working build. Its figures
are in the next section. Later sections follow the layouts of the day, which
are named by their time or commit, to show what changed and why.

Released layout
---------------

Whole sign-off run with the release bars (``signoff run
signoff/hzc_top_2x2.toml --release``, SIGNOFF PASS, release: true) and our own
checks of the same layout (``runs/hzc_top_2x2_*``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - derivative
     - product top (release 2.0's layout)
   * - setup / hold slack, worst mode and corner
     - +17.8 / +5.0 ps
     - +23.8 / +9.4 ps
   * - flat timing, setup / hold
     - +18.0 / +6.1 ps
     - see *Release 2.1*
   * - remap primitive inputs, late part / early part
     - 388.2 ps (11.8 ps left, under the 12 ps margin) / 5.2 ps
     - see *Release 2.1*
   * - least room elsewhere
     - slice ``scan_en`` 379.9 of 395 ps, ``scan_out`` 319.9 of 335 ps
     -
   * - remap mean after the top's, SS / FF
     - +9.4 / +11.3 ps (0 to +13 and at most +20 wanted)
     - +9.5 / +9.2 ps at release 2.0
   * - slices' means after the top's, SS
     - +6.5, -16.7, +4.8, -6.4 ps
     -
   * - clock skew of the hierarchy, SS / FF
     - 41.7 / 25.4 ps
     -
   * - hold cells (of them on scan SI and SE)
     - 2,340 (496)
     - 2,660 (1,656)
   * - die area (goal)
     - 68,262.8 um2 (68,685)
     - 65,428.8 um2 (65,430)
   * - wire length of the top
     - 107,325 um
     - 146,912 um
   * - power on the workload, TT
     - 169.35 mW
     - 169.58 mW
   * - static IR drop, VDD / VSS (2.5% allowed)
     - 1.10 / 1.64%
     - 1.24 / 1.64%
   * - SLVT share of the top's cells
     - 6.1%
     - 9.0%
   * - spare groups, share of logic area, furthest cell
     - 12, 1.86%, 52.7 of 70 um
     - 18, 2.6%, 46.9 of 50 um
   * - mutants caught, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20

Every partition budget keeps its margins but the remap's primitive inputs,
which keep 11.8 ps of the 12 ps late margin, so ``make partition-budget``
fails for the derivative. Two of those inputs have their port buffer about
23 um from both their port and their remap pin, where legalisation put it.
A scripted step that moved such buffers back to their ports after routing
brought the flow's late part under the margin but its early part 16.5 ps
under the minimum in the flow's view, about 2 ps under flat timing's 2 ps
early margin, and was left out.

The hold repair's 10 ps margin took the scan SI and SE cells from 1,656 to
496. The cells on register D pins rose from 852 to 1,723, of which the census
judges 1,304 margin. Why was not traced. A likely cause is the third one that
the hold census points at: the fast budget views give a partition's outputs
no credit for their own clock-to-output delay, and in the derivative the
spine registers that take them stand close to the pin edges (the flow's
budget report of the released layout puts 762 hold cells behind the remap's
request outputs, against 113 at release 2.0). It stays open.

Floorplan
---------

The north row holds ``u_remap``, ``u_slice0`` and ``u_slice1`` in R0 with
their pins on their south edges. The south row holds ``u_slice2`` under
``u_slice0`` and ``u_slice3`` under ``u_slice1``, mirrored about the x axis
(MX), so that their pins lie on their north edges. Every partition pin then
faces the 10.26 um spine channel between the rows. Origins stand on the
0.432 um grid in x and the 2.16 um grid in y, as in the product top.

.. list-table:: Partition origins in the final DEF (um)
   :header-rows: 1
   :widths: 20 20 20 20

   * - instance
     - x
     - y
     - orientation
   * - ``u_remap``
     - 8.208
     - 146.880
     - R0
   * - ``u_slice0``
     - 39.744
     - 146.880
     - R0
   * - ``u_slice1``
     - 141.264
     - 146.880
     - R0
   * - ``u_slice2``
     - 39.744
     - 6.480
     - MX
   * - ``u_slice3``
     - 141.264
     - 6.480
     - MX

The die is 240.786 x 283.5 um (68,262.8 um2, against the slot's goal of
68,685 um2). The channels are 8.208 um west, 6.048 um between partitions,
4.05 um east, 6.48 um north and south, and 10.26 um for the spine. The remap
is 70 um narrower than a slice, so the area under it, west of ``u_slice2``, is
39.744 x 146.880 um. That area is the top's own logic region and not a
channel. In the working build's DEF most cells of the head, the taps, the
combiner, the counters, the update decode, the APB and core registers and the
reset synchronizers lie in it, each block's median x between 5 and 23 um.

The spine was measured in the final DEF of the working build at ac74a76 from
the remap's south-east corner, its origin plus its LEF size (25.488 x
130.140 um), to the die's east edge: from x 33.696 to 240.786 um at y 146.88,
207.1 um. In the product top the same measure gives 410.1 um.

Pins follow the data flow (``flow/hzc_top_2x2/pins.tcl``): the primitive port
on the west edge along the remap's west pins, APB with ``pclk`` and
``presetn`` on the north edge over the remap, the verdict port on the east
edge at the spine, and the update port, ``scan_in``, ``scan_en``, ``clk``,
``rst_n`` and ``test_mode`` on the south edge under the logic region. On the
working build ``scan_out`` left by the south edge's east end (x 224.7 to
225.0 um), under ``u_slice3``, where the chains end. Commit 9f859c8 put the
scan outputs back under the logic region with the other south pins (Scan
outputs, below).

Paths by class at placement
---------------------------

``make path-classes`` on each top's ``3_place.odb`` (SS, wires estimated from
placement, ideal clocks, partitions by the top's budget views). The derivative
column is the first derivative placement. At that time the product top
had also been placed with the mended budget views (run record *Budget view
gap at the remap's primitive inputs*), and that placement is the first
column. The second is release 2.0's placement, timed again with its own
views.

.. list-table:: Worst setup slack (ps) and negative endpoints at placement, SS
   :header-rows: 1
   :widths: 22 22 22 34

   * - class
     - product, mended views
     - product, release 2.0
     - derivative, first placement
   * - APB to core
     - 218.8 (0 of 106)
     - 78.5 (0 of 106)
     - 205.2 (0 of 112)
   * - spine hops
     - -26.4 (2 of 904)
     - -80.4 (2 of 903)
     - -129.9 (11 of 694), ``test_mode`` to ``u_slice1/test_mode``
   * - combiner
     - -11.1 (9 of 603)
     - 41.9 (0 of 603)
     - -249.1 (72 of 601), ``verdict_ready`` into the verdict FIFO count
   * - top ports
     - -12.1 (17 of 2401)
     - -64.3 (1 of 2365)
     - -290.9 (75 of 2397), ``verdict_data`` from the combiner to the east
       port
   * - register to register
     - +80.9 (0 of 2839)
     - +57.9 (0 of 2876)
     - -10.2 (2 of 3049)

The derivative's worst classes are the verdict port's. Its pins stand on the
east edge at the spine, while the combiner lies in the logic region (in the
working build's DEF its cells' median is at x 20 um, y 74 um), so both
``verdict_ready`` into the FIFO and ``verdict_data`` out of it cross the
whole spine. Repair buffers these wires, and every class closes after the
clock tree and routing (flat timing below).

Clock
-----

The derivative takes the product top's clock step. A strong buffer stands at
each clock port, the top's tree is built for its own registers, and each
partition's feed of two buffers is tapped from the level of the tree that
brings the partition's registers nearest the top's mean, with a repeater every
90 um. Three things were added, each for a fault found on the derivative's
layouts.

Feed repeaters are placed along x first and then y, as the router runs the
wire. On the two-row top a feed from the logic region to a pin on the spine
puts such repeaters over ``u_slice2``, and legalisation moved them far from
their places. On the first layouts slices 0 and 2 came 26 to 28 ps later at
sign-off than the flow's estimate. A feed now runs y first wherever x first
would stand a repeater over a partition. The feed and hold cells of a
mirrored slice also stand on the channel (north) side of its pins.

Each partition now has a target at each corner (``HZC_CLOCK_OFFSETS``). The
remap's request outputs and primitive inputs keep their budgets' margins only
with its registers 0 to +13 ps after the top's mean at SS and at most +20 ps
at FF. The sign-off clock report read the remap 3.4 ps later than the flow at
SS and 0.7 ps earlier at FF, so the flow aims it 5 ps after the mean at SS and
2 ps at FF. The buffer that drives each partition's clock pin is then sized to
the target (``HZC_CLOCK_TRIM_SIZES``, ``BUFx4`` to ``BUFx16f``).

Mean of each level against the top's own registers at SS, from the clock
report of each layout:

.. list-table:: Partition clock offsets (ps) at SS
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - layout
     - ``u_remap``
     - ``u_slice0``
     - ``u_slice1``
     - ``u_slice2``
     - ``u_slice3``
     - skew
   * - first routed layout, 14:31
     - -2.0
     - +13.6
     - +5.8
     - +38.7
     - +6.2
     - 52.3
   * - y-first feeds, no targets (trial)
     - -1.9
     - -6.9
     - -0.3
     - +18.0
     - -3.4
     -
   * - targets and trim, 15:52
     - +3.4
     - +1.3
     - -7.9
     - +4.8
     - +5.5
     - 29.0
   * - working build at ac74a76
     - +10.0
     - +2.9
     - -4.2
     - +8.2
     - -1.3
     - 29.7

At FF the working build puts the remap 2.6 ps after the top's mean and the
slices between -5.9 and +3.5 ps, and its skew is 19.8 ps. The top's own
registers arrive at 385.6 ps (SS) and 230.7 ps (FF) on average
(``runs/hzc_top_2x2_clock_report.rst``). Every partition's port registers lie
within 16.8 ps of the top's mean (flat timing), inside the 41.7 ps window.

Hold
----

Release 2.0's top has 2,660 hold cells by the hold census, of which 1,823 are
judged margin. 1,656 of them guard scan inputs (SI or SE), and 1,246 of those
are margin. The cause is the repair's margin. The top's 20 ps came from the
largest difference between the flow's final hold slack and sign-off's
(20.8 ps), but that and every difference over 8 ps lay at endpoints with 85 to
210 ps of hold slack. At the endpoints that the flow read under 30 ps, release
2.0's top differed by +6.2 ps at most and +1.2 ps on average, and the
partitions by +5.5 ps. With 20 ps the repair put a cell on 1,656 of the 2,078
scan inputs.

The derivative repairs to 10 ps, the partitions' margin. On the first
derivative layout the flow's count of hold cells went from 2,219 (20 ps) to
1,672 (10 ps). The scan chains' order across clock leaves was not changed: the
scan inputs' sign-off hold after repair had a median of 30 ps and a minimum of
15.5 ps.

.. list-table:: Hold cell census, sign-off netlist and parasitics at FF
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - product, release 2.0
     - derivative, first layout
     - derivative, working build
   * - hold cells
     - 2,660
     - 2,038
     - 1,998
   * - on scan inputs (SI or SE)
     - 1,656
     - 316
     - 518
   * - judged margin / needed
     - 1,823 / 733
     - 1,615 / 213
     - 1,654 / 214
   * - worst hold, sign-off / flow (ps)
     - 4.1 / 5.6
     - 9.7 / 10.3
     - 8.8 / 11.3
   * - flow less sign-off, p99 / largest (ps)
     - +10.4 / +20.8
     - +8.3 / +14.8
     - +10.1 / +18.9

The hold step after routing reads the constraints again on the routed wires
(``HZC_ECO_ROUTED_SDC``) and may take a partition input's setup slack down to
0 ps (``HZC_ECO_SETUP_KEEP``). On the working build it put 87 delay cells on
partition inputs.

Budget views
------------

The derivative is the first top built with the mended budget views (run
record *Budget view gap at the remap's primitive inputs*). With the whole
31 ps of feed allowance, its layout of 15:52 left the remap's primitive inputs
2.9 ps and the slices' ``scan_en`` 4.0 ps over their budgets in flat timing,
where the flow had read them within 2 ps. Its feeds spread less between their
early and late sides than the product top's, so the allowance was taken down
to 15 ps.

The product top was also laid out with the mended views during the day. Its
remap feed then landed 11 ps early, and flat timing left its primitive inputs
only 1.8 ps inside their budget, under the 12 ps margin. Commit cd63fa1 put
its flow back to release 2.0's views (from the ideal clock edge, no feed
allowance) and hold step, and its final DEF again equals release 2.0's
(SHA-256 ``27bae9e9...``). It takes the mended views at its next release.

Scan outputs
------------

The budget views keep the slices' own ``scan_out`` arcs
(``BUDGET_VIEW_REAL``), because a chain's hop from one slice to the next is
judged at the receiving input. The last slice's hop goes to the top's
``scan_out`` ports, and there the flow saw 194 ps of slack and left the wire
unbuffered. Flat timing read the top's part at 389.2 ps with the ports under
the logic region, and at 384.9 ps with the ports at the south edge's east end,
against the slice's 335 ps budget.

A constraint read by the flow alone (``flow/hzc_top_2x2/scan_out.sdc``,
through ``HZC_FLOW_SDC``, from the clock tree on) raises the ``scan_out``
ports' output delay from the top's 150 ps to 292 ps, by the 132.5 ps of slack
that a 323 ps part (the budget less the 12 ps margin) would leave and 10 ps
more. Repair then buffers
the wire, and flat timing reads 307.2 ps. Sign-off and flat timing read the
top's own constraints unchanged.

The ports at the east end had been meant to shorten that wire, but the 4 um
east channel holds no spare group, and repair buffers there lay far from every
group (below). Commit 9f859c8 put the ports back under the logic region, some
290 um of wire from the chains' ends, and the same flow-only delay buffers
that wire along the spine. No flat timing of that layout is in this record.

Results
-------

Flat timing and the partition budget check of the working build at ac74a76
(``runs/hzc_top_2x2_flat_timing.rst``,
``runs/hzc_top_2x2_partition_budget.rst``), beside the derivative's earlier
layouts and release 2.0's product top. Parts in ps.

.. list-table::
   :header-rows: 1
   :widths: 28 15 15 15 15 12

   * - figure
     - layout of 14:31
     - layout of 15:52
     - working build
     - product, release 2.0
     - budget
   * - flat setup, SS func
     - +8.8
     - +4.8
     - +23.6
     - +26.4
     - 0
   * - flat hold, FF
     - +8.9
     - +8.9
     - +8.8
     - +4.1
     - 0
   * - remap ``prim`` in, late
     - 408.5
     - 402.9
     - 385.8
     - 378.4
     - 400
   * - remap ``prim`` in, early
     - 18.1
     - 9.1
     - 13.5
     - 12.9
     - 0
   * - remap ``req`` out, late
     - 502.0
     - 502.2
     - 522.9
     - 543.8
     - 560
   * - slice ``scan_en`` in, late
     - 376.7
     - 399.0
     - 365.2
     - 358.3
     - 395
   * - slice ``scan_out`` out, late
     - 389.2
     - 384.9
     - 307.2
     - 291.0
     - 335
   * - slice ``res`` out, late
     - 531.9
     - 561.4
     - 512.3
     - 634.2
     - 685

On the working build every partition budget is kept with the stated margins
(12 ps late, 2 ps early). The least late room is at the remap's primitive
inputs (14.2 ps) and its request outputs (37.1 ps), and the least early room
at the primitive inputs (13.5 ps). The worst flat setup path runs from
``prim_data[107]`` into ``u_remap/u_table_xmin``, and the worst hold from
``scan_in[0]`` into a counter's scan input at FF.

.. list-table:: Other figures of the derivative
   :header-rows: 1
   :widths: 30 22 22 26

   * - figure
     - derivative
     - product, release 2.0
     - run
   * - die area (goal)
     - 68,262.8 um2 (68,685)
     - 65,428.8 um2 (65,430)
     - layout figures, working build
   * - widest channel
     - 10.26 um (spine)
     - 10.8 um (south)
     - same
   * - SLVT share, top / hierarchy
     - 5.2% / 18.2%
     - 9.0% / 18.8%
     - same
   * - clock skew, SS / FF
     - 29.7 / 19.8 ps
     - 55.6 / 38.5 ps
     - clock report, working build
   * - wire length of the top
     - 109,930 um
     - 146,912 um
     - sign-off run of 16:39
   * - power on the workload, TT
     - 169.35 mW
     - 169.58 mW
     - sign-off run of 16:39
   * - static IR drop of the top
     - passed 2.5%, figure not kept
     - 1.24% (VDD), 1.64% (VSS)
     - sign-off run of 16:39
   * - scan chains
     - 1,577, 1,577, 1,575, 1,030 flops, pass
     - the same
     - scan shift, working build
   * - ready outputs after ``rst_n``
     - 267 cycles, none unknown
     - 267 cycles
     - reset simulation, working build

The top's wire is 37,000 um shorter than the product top's, and its spine is
half as long. The top's own logic takes 3.0 mW of the derivative's power against
3.2 mW in the product top, and the rest is the partitions' own runs.

Shift constraints
-----------------

The product top rebuilt during the day read -0.5 ps of hold at FF in shift
from the ``pclk`` side's index register into the enable of
``u_core_regs.u_cfg_gate``. In shift ``scan_en`` drives every gate's ``SE``,
which opens the gate whatever ``ENA`` carries, so that path carries nothing.
The flow times the functional mode alone, where the two clocks are
asynchronous, and never sizes it. Release 2.0 had +4.1 ps there by chance.
``constraints/hzc_top_shift.sdc`` now drops the hold check from ``pclk``
registers through the gates' ``ENA`` pins to ``clk``, at both tops (commit
f281294). The rebuilt product top then read +6.6 ps as its worst shift hold.

What went wrong
---------------

- The scan stitcher stopped on the first placement with ``scan_out[0] is
  driven by rebuffer1368, not a tie``: timing-driven placement had buffered a
  scan port's long wire. The stitcher now removes such extra buffers.
- The spare placer stopped with ``no room for a spare group``, at a cell that
  global placement had left inside a partition at its pin edge. It now leaves
  out such cells, which legalisation moves out of the partition.
- Clock feed repeaters planned over ``u_slice2`` were legalised far away
  (above), and slices 0 and 2 came 26 to 28 ps late.
- The remap came 2.0 ps early at SS on the first layout and its primitive
  inputs 8.5 ps over their budget, which led to the clock targets.
- The full 31 ps feed allowance left the primitive inputs and ``scan_en``
  over budget on the layout of 15:52 (above).
- The last slice's scan outputs were over budget on both earlier layouts
  (above), first with the ports at the south-west corner, about 290 um of
  wire from the chains' ends.
- The product top, laid out with the mended views, kept its primitive inputs
  by 1.8 ps (above), and it went back to release 2.0's flow.

What failed and what was not checked
------------------------------------

- The spare report fails on every derivative layout up to the working
  build. There 6 logic cells lie over 50 um from every group, the furthest
  (``rebuffer2207``) at 92.9 um, and the 28 groups take 4.44% of the logic
  area, over the 4% at most (``runs/hzc_top_2x2_spares.rst``). The layouts of
  14:31 and 15:52 had 7 and 8 such cells (at most 136.2 and 86.8 um), with
  spares at 3.30% and 4.11% of the logic area. The derivative's logic lies
  thinly along every channel of a nearly square die, and repair buffers in
  the 4 um east channel, where no group fits, lay 93 um from any group.
  Commit 9f859c8 gives the derivative a spare distance of 70 um, within the
  162 um that an ECO path at 833 ps reaches at the top (specification,
  *Spare cells*), and 40 um tiles. Its commit gives 12 groups, 1.9% of the
  logic area and the furthest cell at 52.7 um for the layout that its flow
  made, and this record holds no spare report of that layout.
- The derivative's whole sign-off run on the working build at ac74a76 was
  stopped after LVS. Lock, size, structure, design, grid, equivalence,
  parasitics, crossings, electrical, slack, corners and LVS had passed, and
  power, IR drop, DRC, the bench, coverage, mutants and the remaining checks
  did not run. Its figures are missing.
- The sign-off run of 16:39 on the layout of 15:52 passed every check but the
  record (``runs/signoff.csv`` had no row for ``hzc_top_2x2``). Its IR figures
  were not kept, since a later run emptied its folder; only the pass of the
  2.5% limit is known.
- Crosstalk is not analysed, as at the product top.
