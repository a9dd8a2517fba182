Grebe-HZC integration
=====================

Grebe-HZC (``hzc_top``) is placed in the GPU as one hard block. It runs
``clk`` at 833 ps (1.2 GHz), with the function of release 1.3 cycle for
cycle apart from the two mends of release 2.3 (see Changes in 2.3). Release
2.2 gated the memory banks' clocks, and release 2.3 lays out both tops again.
This page is for the team that places the block. What the ports and registers do is specified in the interface
document (*Grebe-HZC interface*). Every figure names the run that made it, and
the runs are listed by title at the end.

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - die
     - 443.826 x 147.420 um, origin at the lower left (south-west) corner
   * - contents
     - ``u_remap`` at the west end, then ``u_slice0`` to ``u_slice3`` west to
       east, as hardened partitions; the top's own logic in the channels,
       10.8 um south, 6.48 um north, 6.05 um between partitions, 8.21 um west
       and 4.05 um east (run: the layout figures)
   * - layers
     - signals on M2 to M7, supply mesh on M8 and M9, supply pins on M9;
       the partitions use M1 to M6 beneath themselves
   * - source
     - final DEF of the top in *Release 2.0* (SHA-256
       ``27bae9e9ddc8d8b6d3183352b422c0faddfba03e66e6de5b44186fe8995a109d``,
       the DEF that its sign-off run read)

Pins
----

Sides and layers are set by the pin placement script of the flow; the order of
the pins within a side is the pin placer's and may change when the top is laid
out again, as it was for release 2.0. Positions are pin centres along the edge,
in um from the south-west corner, from the final DEF above. Signal pins are
0.084 x 0.024 um on M4 (west and east edges) and 0.024 x 0.084 um on M5 (north
and south edges).

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 8 8 38

   * - ports
     - dir
     - bits
     - edge
     - layer
     - position along the edge (um)
   * - ``prim_valid``, ``prim_data``
     - in
     - 1, 112
     - west
     - M4
     - y 19.692 to 69.324
   * - ``prim_ready``
     - out
     - 1
     - west
     - M4
     - y 2.700
   * - ``verdict_valid``, ``verdict_data``
     - out
     - 1, 10
     - east
     - M4
     - y 1.164 to 3.180
   * - ``verdict_ready``
     - in
     - 1
     - east
     - M4
     - y 1.644
   * - ``upd_valid``, ``upd_data``
     - in
     - 1, 72
     - south
     - M5
     - x 251.052 to 361.836
   * - ``upd_ready``
     - out
     - 1
     - south
     - M5
     - x 264.972
   * - ``clk``
     - in
     - 1
     - south
     - M5
     - x 285.612
   * - ``rst_n``
     - in
     - 1
     - south
     - M5
     - x 35.436
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - south
     - M5
     - x 225.228, x 175.596
   * - ``scan_in``
     - in
     - 4
     - south
     - M5
     - x 9.132 to 9.420
   * - ``scan_out``
     - out
     - 4
     - south
     - M5
     - x 394.668 to 395.628
   * - ``pclk``, ``presetn``
     - in
     - 1 each
     - north
     - M5
     - x 33.516, x 35.052
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:2]``,
       ``apb_pwdata``
     - in
     - 1, 1, 1, 10, 32
     - north
     - M5
     - x 1.356 to 35.340
   * - ``apb_paddr[1:0]``
     - in
     - 2
     - north
     - M5
     - x 0.780 and x 442.860 (not read: registers are word aligned)
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - north
     - M5
     - x 2.412 to 34.284
   * - ``VDD``, ``VSS``
     - inout
     - -
     - whole die
     - M9
     - full-height straps, see Power

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - port
     - period
     - expected source
   * - ``clk``
     - 833 ps (1.2 GHz)
     - The GPU's core clock from the chip's tree. It drives one ``BUFx12``
       beside the pin, and the top's tree and the partitions' feeds hang on
       that buffer. The constraints model the source as an ideal edge through
       a ``BUFx2_ASAP7_75t_R`` at the port, with 27 ps of setup and 8 ps of
       hold uncertainty. Jitter and skew between the GPU's registers and the
       block beyond that come out of the port budgets.
   * - ``pclk``
     - 10 ns (100 MHz)
     - The APB clock, asynchronous to ``clk``: every crossing goes through a
       synchronizer, so no phase relation is needed. Same port model and
       uncertainty as ``clk``.
   * - both, shift
     - 10 ns
     - One tester shift clock on both ports, in phase (see Scan).

Insertion delay is the time from the edge at the clock port to the clock pins
of the rising-edge registers of the whole hierarchy read flat, each register
at the midpoint of its early and late arrival; skew is the latest less the
earliest register, and level spread the largest less the smallest mean of the
levels (top's own registers, each partition). The figures include 3 to 6 ps
for the modelled port driver. SRAM clock pins, clock gates and the scan lockup
latch are not counted. Run: *Clock insertion and skew*, on the netlists and
parasitics of the release's sign-off runs (release 2.3), which also gives the
earliest, mean and latest arrival of every level. The hierarchy has 5,650 ``clk``
registers and 123 ``pclk`` registers, the three registers of the cull bypass
among them.

.. list-table::
   :header-rows: 1
   :widths: 12 12 24 24 28

   * - clock
     - corner
     - skew (ps)
     - level spread (ps)
     - top's mean (ps)
   * - ``clk``
     - SS
     - 34.9
     - 17.5
     - 419.1
   * - ``clk``
     - TT
     - 27.8
     - 13.7
     - 308.1
   * - ``clk``
     - FF
     - 25.4
     - 13.8
     - 244.8
   * - ``pclk``
     - SS
     - 12.5
     - top only
     - 225.2
   * - ``pclk``
     - TT
     - 7.6
     - top only
     - 167.6
   * - ``pclk``
     - FF
     - 5.5
     - top only
     - 134.5

Every slice's mean lies within 17.5 ps of the top's own mean at every corner
(``u_slice2`` at SS is the furthest, 17.5 ps early), the remap's within
3.2 ps, and every partition's port
registers lie inside the port window of 5% of the period, 41.7 ps at 833 ps
(*Flat timing*). The per-level figures are in *Clock
insertion and skew*. The port budgets below count from the top's own mean
(last column), so the GPU's registers at the ports should be clocked that long
after the edge at the ``clk`` or ``pclk`` port. To the chip's tree the
``clk`` port is a sink with the insertion delay of the top's mean at each
corner. A tree that clocks those registers earlier or later takes the
difference from the budgets.

Resets
------

Both resets assert asynchronously and are released through a synchronizer of
two ``DFFASRHQNx1`` on their own clock, so the release may be asynchronous too.
The synchronizers are outside the scan chains and held released while
``test_mode`` is 1. The timing constraints bound each raw reset from the port
to its synchronizer only (833 ps for ``rst_n``, 10 ns for ``presetn``); there
is no hold or removal check on them. Behaviour is specified in *Grebe-HZC
interface*, section *Resets*.

.. list-table::
   :header-rows: 1
   :widths: 11 8 25 56

   * - port
     - clock
     - minimum assertion
     - what it does alone
   * - ``rst_n``
     - ``clk``
     - 45 ``clk`` cycles and 40 ns, with ``pclk`` running
     - Resets the whole ``clk`` domain: primitives, updates and verdicts in
       flight are lost; counters, hazard flags, the cull bypass and stored
       bounds reset.
       ``prim_ready`` and ``upd_ready`` are low from the asserting edge and
       ``verdict_valid`` falls by the second ``clk`` edge. After release the
       fill writes every word (256 cycles), and the ready outputs rise no
       earlier than 260 ``clk`` cycles after release. An APB access to a core
       register meanwhile ends with ``apb_pslverr``.
   * - ``presetn``
     - ``pclk``
     - 4 ``pclk`` cycles, with ``clk`` running
     - Clears the APB registers; ``apb_pready`` is low from the asserting
       edge. An access to a core register counts as requested from the first
       rising ``pclk`` edge of its access phase. An action requested before
       the assertion is still taken once, from the core's copy of its command
       and data, and its completion is lost; the next core access waits until
       it has been taken. The cull bypass is left as it is.

The reset simulation starts the top with every register unknown and applies
both resets at their minimum lengths. It requires ``prim_ready``,
``upd_ready``, ``apb_pready``, ``verdict_valid`` and ``apb_pslverr`` never to
be unknown, on the RTL and the final netlists, and the cull bypass to read 0
in ``STATUS`` afterwards. In release 2.3 it passed on the RTL and on the
final netlists of both tops. None of the five outputs was ever unknown, both
ready outputs were high 267 ``clk`` cycles after ``rst_n`` was released, and
``STATUS`` read 0x0000_0001, with the bypass clear (run: the reset simulation
record). ``upd_ready`` rises first, 264 cycles after the release, and
``prim_ready`` at 267 (a count on the RTL of release 2.3 in the four-state
simulator, with every other input idle).

Inside the top, the synchronized ``clk`` reset drives the partitions'
``rst_n`` pins through a copy of its last gate and a buffer tree of their own,
kept as built, apart from the cells of the top that it also resets. The
reset logic and its behaviour at the ports are those of release 1.1.

Scan
----

Four chains, muxed-D scan flops (``SDFHx1``) with ``scan_en`` as the shift
enable. Shift runs at 100 MHz (10 ns) with ``scan_en`` and ``test_mode`` held
at 1 and both clocks from one tester clock in phase. Each chain ``k`` runs from
``scan_in[k]`` through the top's segment, ``u_remap``, ``u_slice0`` to
``u_slice3``, to ``scan_out[k]``. Chain 3's top segment holds the ``pclk``
flops of the APB block, ``core_wdata1`` among them, and hands over to the
partitions' ``clk`` flops through the DLLx1 lockup latch ``scan_lockup_3``; the
other chains are all ``clk``. Since release 2.0 the cull bypass and the
combiner's copy of it are ``clk`` scan flops in the top's segments of chains 0
to 2, so the top's segments gain these flops against release 1.3. Lengths and
polarity are from the scan shift summary, which shifts a random pattern through
all four chains of the final netlists in the four-state simulator (also with
``pclk`` 2 ns ahead of ``clk``).

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 18 14 16

   * - chain
     - top segment
     - ``u_remap``
     - each ``u_slice``
     - flops
     - ``scan_out`` vs ``scan_in``
   * - 0
     - 653
     - 268
     - 164
     - 1,577
     - inverted
   * - 1
     - 653
     - 268
     - 164
     - 1,577
     - inverted
   * - 2
     - 651
     - 268
     - 164
     - 1,575
     - inverted
   * - 3
     - 121 + latch
     - 265
     - 161
     - 1,030
     - not inverted

``scan_out`` is defined in shift mode only. In functional use each output
follows the last flop of its chain and may be unknown after reset; tie
``scan_en``, ``test_mode`` and ``scan_in`` low and leave ``scan_out``
unobserved. Capture cycles and shift timing with delays are not simulated;
shift timing is signed off in the sign-off runs' shift mode
(*Release 2.0*).

Power
-----

The supply pins are the top's M9 straps. The sign-off IR analysis fed the mesh
at bump sites taken as 16 um pads, each feeding the M9 straps of its rail that
lie wholly under it (three, two at a few pads near the west and east ends),
with five source points on each strap; the sites are committed in
``signoff/hzc_top.bumps.toml``. Bumps placed elsewhere void the IR figures
below.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - layer
     - width
     - pitch a rail
     - use
   * - M9
     - 2 um
     - 6 um
     - vertical straps over the whole height (y 1.071 to 146.349), VDD at
       x = 3.08 + 6k um, VSS at x = 6.08 + 6k um; the supply pins; joined to
       the partitions' M6 supply pins
   * - M8
     - 2 um
     - 6 um
     - horizontal straps under M9

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 68

   * - rail
     - row centre y (um)
     - bumps
     - pad centres x (um)
   * - VDD
     - 16.071, 96.071
     - 11 each
     - 9.08, 51.08, 87.08, 129.08, 171.08, 207.08, 249.08, 291.08, 327.08,
       369.08, 411.08
   * - VDD
     - 56.071, 136.071
     - 11 each
     - 27.08, 69.08, 111.08, 147.08, 189.08, 231.08, 267.08, 309.08, 351.08,
       387.08, 429.08
   * - VSS
     - 36.071, 116.071
     - 11 each
     - 12.08, 54.08, 90.08, 132.08, 174.08, 210.08, 252.08, 294.08, 330.08,
       372.08, 414.08
   * - VSS
     - 76.071
     - 11
     - 30.08, 72.08, 114.08, 150.08, 192.08, 234.08, 270.08, 312.08, 354.08,
       390.08, 432.08

That is 44 VDD and 33 VSS bumps, about 40 um apart in each rail, in rows 20 um
apart that take VDD and VSS in turn.

The static IR drop limit of 3% of the 0.7 V supply is shared as 2.5% for the
top and 0.5% for each partition. Each level was analysed alone with ideal
supplies: the partitions at their M6 supply pins, the top at the bump sites,
drawing each partition's whole current at the strap over its centre. A cell in
a partition sees the drop of the top and of its partition together (run:
*Release 2.3*).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - level
     - share
     - measured
   * - ``hzc_top``
     - 2.5%
     - 0.84% (VDD), 1.11% (VSS)
   * - ``hzc_slice``
     - 0.5%
     - 0.21%
   * - ``hzc_remap``
     - 0.5%
     - 0.49%
   * - top and a partition together
     - 3%
     - 1.60% at most (top and remap)

Power on the sustained workload (bench ``+test=workload``), at the typical
corner in functional mode, with activity from a simulation without cell delays,
so glitches are left out. The figures are those of release 2.3's release-bar
sign-off runs (run: *Release 2.3*). Each SRAM counts with what its
typical-only Liberty view states plus the requirements' estimate for it (5 mW
a 256x128, 3 mW the 256x64, 1 mW a 64x28), so the SRAM part, 91% of the total,
is an estimate. Those estimates were given for 1.12 GHz. From release 2.2 each
slice bank's clock is gated by its accesses, and a bank is clocked in 11.5% to
18.9% of the workload's cycles (specification, *Bank clock gating*).

.. list-table::
   :header-rows: 1
   :widths: 22 8 16 34 20

   * - level
     - count
     - each
     - SRAMs in it: Liberty + estimate
     - in all
   * - ``hzc_slice``
     - 4
     - 23.75 mW
     - 22.26 mW: 2.26 + 20 (4 x 5)
     - 94.99 mW
   * - ``hzc_remap``
     - 1
     - 25.88 mW
     - 23.78 mW: 16.78 + 7 (3 + 4 x 1)
     - same
   * - top's own logic
     - 1
     - 3.49 mW
     - none
     - same
   * - ``hzc_top``
     -
     -
     - 112.81 mW
     - 124.36 mW

The derivative draws 123.92 mW, with 3.05 mW in its own logic. Release 2.2's
product top drew 124.05 mW, and release 2.1's, before the bank clock gates,
169.58 mW, 35.11 mW a slice.

Port budgets
------------

A budget is the time given to the outside of a port: the maximum is how late
the outside's path may end at an input (or how much of the cycle it needs
after an output), the minimum how early. Times count from the mean clock
arrival of that level's own registers on the port's clock, not from the clock
port; in the constraints the reference is the register nearest that mean.
Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs load 10 fF. A minimum of
0 means the level repaired hold against a signal that changes right at the
clock edge.

Top (``hzc_top``), from the top's limits and the *Timing constraints* notes,
section *Top budgets*:

.. list-table::
   :header-rows: 1
   :widths: 45 8 11 18 18

   * - ports
     - dir
     - clock
     - max (ps)
     - min (ps)
   * - ``prim_valid``, ``prim_data``
     - in
     - ``clk``
     - 330
     - 0
   * - ``prim_ready``
     - out
     - ``clk``
     - 250
     - 0
   * - ``verdict_valid``, ``verdict_data``
     - out
     - ``clk``
     - 400
     - 0
   * - ``verdict_ready``
     - in
     - ``clk``
     - 400
     - 0
   * - ``upd_valid``, ``upd_data``
     - in
     - ``clk``
     - 360
     - 0
   * - ``upd_ready``
     - out
     - ``clk``
     - 360
     - 0
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - ``clk``
     - 150
     - 0
   * - ``scan_out``
     - out
     - ``clk``
     - 150
     - 0
   * - APB inputs
     - in
     - ``pclk``
     - 4,500
     - 0
   * - APB outputs
     - out
     - ``pclk``
     - 4,500
     - 0
   * - ``rst_n``, ``presetn``
     - in
     - none
     - 833 and 10,000 to the synchronizer
     - no check

These are the budgets of release 1.3 in ps. At 833 ps they take a larger share
of the cycle, and the block is laid out to them as they stand. For example, a
``prim_data`` bit must reach its pin by 330 ps after the top's mean ``clk``
arrival at each corner (see Clocks), and must not change before that mean
itself.

Slice (``hzc_slice``): one set of budgets for all four instances, counted from
the mean clock arrival of the slice's own registers. The first budgets gave
every port 535 ps outside and 0 ps as the minimum. At 892 ps each port group
was then set from the worst of the four instances' contexts in flat timing
(late at SS for the maximum, early at FF for the minimum), plus 45 ps, the
port window in which the top's tree keeps every partition, rounded outward to
5 ps. The table is in the specification, section *Constraints and budgets*,
and the record is *Slice rebudget*.

Remap (``hzc_remap``): 535 ps outside and 0 ps as the minimum on every port,
except the primitive inputs, which come from the chip pins through the west
buffers and get the top's 330 ps plus 70 ps, 400 ps.

Both partitions' budgets were set again from flat timing at 833 ps in the
same way, with a window of 42 ps, and a minimum was only ever lowered (run:
*Speed grade at 1.2 GHz*). Every maximum of the slice fell by 85 to 130 ps
except that of the results, which keep 685 ps, and the minimums of
``scan_en``, ``scan_in`` and ``test_mode`` fell by 5 to 10 ps. The remap's
primitive inputs keep 400 ps and its scan outputs 535 ps. Its other groups
now range from 205 ps (configuration inputs, with a minimum of -10 ps) to
560 ps (request and configuration outputs), and the timing constraints notes
give each of them. The partitions' budgets bind the top's layout, not the
GPU. Nothing at the top's ports changes with them.

Since release 1.2 the top's flow times the partitions by these budgets rather
than by their views, and flat timing of the release checks every port group of
the four slice instances and the remap. Each group keeps its budget by at least
12 ps late and 2 ps early, the most by which flat timing came out worse than
the flow's own figures near a budget on the tops of release 1.2 (run:
*Partition budgets at the top*). The tightest groups in the release run of
release 2.0 (``make signoff`` at commit ad6d7de) are these:

.. list-table::
   :header-rows: 1
   :widths: 30 8 16 16 15 15

   * - group
     - dir
     - late part (ps)
     - max (ps)
     - early part (ps)
     - min (ps)
   * - remap ``prim_valid``, ``prim_data``
     - in
     - 378.4
     - 400
     - 12.9
     - 0
   * - remap ``req_*``
     - out
     - 543.8
     - 560
     - 57.4
     - 0
   * - remap ``cfg_busy``
     - out
     - 541.6
     - 560
     - 109.2
     - 0
   * - slice ``scan_en``
     - in
     - 358.3
     - 395
     - 78.6
     - 35
   * - slice ``test_mode``
     - in
     - none
     - 360
     - 73.0
     - 40

The partition budget report of the release run (``make partition-budget``)
gives every group.

APB registers
-------------

The register map, its access rules and the crossing into the core are
specified in *Grebe-HZC interface*, section *APB registers*, with the waits
of a core access for the fill, a sweep or an action that ``presetn`` cut.
Without a wait, an access to a register of the core holds ``apb_pready`` low
for 6 to 10 ``pclk`` cycles, counted as APB counts a transfer, the setup cycle
included. Index:

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 10

   * - address
     - name
     - access
     - domain
   * - 0x000
     - ``ID`` (0x485A_0101 since release 1.3)
     - R
     - pclk
   * - 0x004
     - ``CTRL`` (bit 1 the cull bypass since release 1.3)
     - W
     - core
   * - 0x008
     - ``STATUS`` (bit 4 the cull bypass since release 1.3)
     - R
     - core
   * - 0x010 to 0x018
     - ``CFG_ADDR``, ``CFG_DATA_LO``, ``CFG_DATA_HI``
     - RW
     - pclk
   * - 0x01C
     - ``CFG_WRITE``
     - W
     - core
   * - 0x020 to 0x03C
     - ``COUNT_PRIM`` to ``BAD_UPDATE`` (eight counters)
     - R
     - core

Spare cells
-----------

Every level carries groups of spare cells for a fix in the metal and via layers
alone: 12 groups in each slice, 4 in the remap and 18 in the top's channels,
70 in the whole design (runs: *Spare cells*, *Release 2.0*). Every spare of
release 2.0 is unused. A group holds two ``NAND2x1`` and two ``NOR2x1``, an
``AOI21x1`` and an ``OAI21x1``, two ``INVx2``, a ``BUFx4``, an ``XOR2x1`` and
an ``XNOR2x1`` (all LVT), an ``SDFHx1`` scan flop, a ``DFFASRHQNx1`` flop with
asynchronous set and reset, two ``HB1xp67`` delay cells, and its own
``TIELOx1`` and ``TIEHIx1`` (RVT). The specification (spare cells) gives the
reasons and the sizing.

No placed logic cell lies more than 35 um (slice) or 50 um (remap, top) from
the centre of a group, Manhattan distance. The spare cell report of each level
lists the groups with their centres in the level's own coordinates, and the
pictures beside the reports show where they are. All five partitions are
placed R0, so in the top a partition's groups lie at its origin plus those
coordinates (``u_remap`` at 8.208, 10.8 um and ``u_slice0`` to ``u_slice3`` at
x = 39.744, 141.264, 242.784 and 344.304 um, y = 10.8 um).

The cells of group N are named ``spare_gNNN_<cell>_<k>`` (for example
``spare_g007_nand2x1_1``). The inputs of an unused spare are on the group's
nets ``spare_gNNN_low`` and ``spare_gNNN_high``, and its output is open.
Only ``SETN`` of the ``DFFASRHQNx1`` is on the high net, so that flop is held
in reset. Both flops have their clock and data tied low and are on no scan
chain.

An ECO takes a spare by cutting its inputs off the tie net, wiring them and
its output into the changed logic, and routing those nets again. With the
router, that is an incremental global route, the pin changes, removal of the
wires of every net whose pins changed, the end of the incremental route and a
detailed route, on the final database. Release 1.3 was made so, by a patch
stage that is no longer part of the flow and stays buildable from its commit
ed7f563. A new register takes an ``SDFHx1`` or the ``DFFASRHQNx1``, with its
clock from a nearby leaf that runs whenever it must capture. Its hold then
needs checking at FF, and the group's ``HB1xp67`` cells serve for that.
Release 1.3's three new registers stayed off the scan chains, because
stitching one in changes a chain's length and order. A spare in a partition is reached through the partition's
own layout, and the partition's views must be written again for the top.

Derivative top hzc_top_2x2
--------------------------

For the second SoC's slot of at most 241.0 x 285.0 um the block is also
delivered as ``hzc_top_2x2``: the same module ``hzc_top``, with the same
ports, registers, resets, scan chains and port budgets, laid out in two rows
of two around release 2.0's partitions. Everything in the sections above
holds for it except the outline, the pins' places, the clock figures and the
power. Its outline and pin sides are those of release 2.1 (run record
*Derivative top hzc_top_2x2*, section *Released layout*), its pin centres
those of release 2.3's layout; the clock, power and IR figures are those of release 2.3's release-bar
sign-off run (``signoff run signoff/hzc_top_2x2.toml --release``) and our
own checks of the same layout (run record *Release 2.3*).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - die
     - 240.786 x 283.500 um (68,262.8 um2), origin at the south-west corner
   * - contents
     - north row ``u_remap``, ``u_slice0``, ``u_slice1``; south row
       ``u_slice2``, ``u_slice3``; the top's own logic in a 39.744 x
       146.880 um region under the remap and in channels of 8.208 um west,
       6.048 um between partitions, 4.05 um east, 6.48 um north and south
       and 10.26 um between the rows
   * - layers
     - as the product top: signals on M2 to M7, supply mesh on M8 and M9,
       supply pins on M9

.. list-table:: Partitions in the derivative top
   :header-rows: 1
   :widths: 20 20 20 40

   * - instance
     - origin x, y (um)
     - orientation
     - pins face
   * - ``u_remap``
     - 8.208, 146.880
     - R0
     - south, onto the spine; primitive pins west
   * - ``u_slice0``
     - 39.744, 146.880
     - R0
     - south, onto the spine
   * - ``u_slice1``
     - 141.264, 146.880
     - R0
     - south, onto the spine
   * - ``u_slice2``
     - 39.744, 6.480
     - MX
     - north, onto the spine
   * - ``u_slice3``
     - 141.264, 6.480
     - MX
     - north, onto the spine

The origin is the lower left corner of the placed partition. In a mirrored
slice a point (x, y) of the slice's own coordinates, such as a spare group
centre from its spare cell report, lies at (39.744 + x, 136.620 - y) in
``u_slice2`` and at (141.264 + x, 136.620 - y) in ``u_slice3``.

The derivative's own spare groups stand on 40 um tiles, and no placed logic
cell of its top may lie more than 70 um from one (specification, *Spare
cells*). The released layout holds 9 groups, 1.49% of its logic area, and
its furthest logic cell lies 64.2 um from a group (spare cell report of
``hzc_top_2x2``).

Pins
~~~~

Sides are set by the derivative's pin script and follow the slot's
neighbours. Pins are of the product top's sizes and layers, M4 on the west
and east edges and M5 on the north and south edges. Positions are pin
centres from the final DEF of the released layout and may move within their
region when the top is laid out again.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 10 44

   * - ports
     - dir
     - bits
     - edge
     - position along the edge (um), and the region
   * - ``prim_valid``, ``prim_data``
     - in
     - 1, 112
     - west
     - y 155.820 to 205.356, in y 147.88 to 276.02
   * - ``prim_ready``
     - out
     - 1
     - west
     - y 147.948
   * - ``verdict_valid``, ``verdict_data``
     - out
     - 1, 10
     - east
     - y 136.620 to 137.676, in y 136.62 to 146.88
   * - ``verdict_ready``
     - in
     - 1
     - east
     - y 137.580
   * - ``pclk``, ``presetn``
     - in
     - 1 each
     - north
     - x 16.812, x 16.908, in x 9.208 to 32.696
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:2]``,
       ``apb_pwdata``
     - in
     - 1, 1, 1, 10, 32
     - north
     - x 9.228 to 16.716
   * - ``apb_paddr[1:0]``
     - in
     - 2
     - north
     - x 32.556 and 32.652 (not read)
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - north
     - x 9.708 to 12.972
   * - ``upd_valid``, ``upd_data``
     - in
     - 1, 72
     - south
     - x 16.524 to 23.916, in x 2 to 37.744
   * - ``upd_ready``
     - out
     - 1
     - south
     - x 12.684
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - south
     - x 37.260, x 9.516
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - south
     - x 24.012, x 37.356
   * - ``scan_in``
     - in
     - 4
     - south
     - x 9.132 to 9.420
   * - ``scan_out``
     - out
     - 4
     - south
     - x 37.452 to 37.740
   * - ``VDD``, ``VSS``
     - inout
     - -
     - whole die
     - M9 full-height straps, VDD at x = 9.08 + 6k um, VSS at
       x = 6.08 + 6k um

Clocks
~~~~~~

The clock ports, their model and the chip's tree are as for the product top
(see Clocks). The insertion delay and skew of the derivative are measured in
the same way, on the netlist and parasitics of the released layout's
release-bar sign-off run (run: *Clock insertion and skew* of
``hzc_top_2x2``). The port budgets count from the top's mean in the last
column, so the GPU's registers at the ports should be clocked that long after
the edge at the port.

.. list-table::
   :header-rows: 1
   :widths: 12 12 24 24 28

   * - clock
     - corner
     - skew (ps)
     - level spread (ps)
     - top's mean (ps)
   * - ``clk``
     - SS
     - 36.0
     - 22.6
     - 411.1
   * - ``clk``
     - TT
     - 26.0
     - 15.0
     - 303.2
   * - ``clk``
     - FF
     - 22.8
     - 13.4
     - 241.0
   * - ``pclk``
     - SS
     - 2.9
     - top only
     - 199.4
   * - ``pclk``
     - TT
     - 3.8
     - top only
     - 149.8
   * - ``pclk``
     - FF
     - 3.8
     - top only
     - 121.4

In release 2.3 every partition's mean lies within 16.5 ps of the top's own
mean at every corner (``u_slice0`` at SS is the furthest), and every
partition's port registers inside the 41.7 ps window (flat timing). The
derivative's ``clk`` reaches its own registers 8.0 ps earlier at SS than the
product top's, so a chip that uses both tops must take each one's own
figures. The pin centres above are those of release 2.3's layout.

Budgets
~~~~~~~

The derivative keeps the product top's port budgets in ps (see Port
budgets), and the partitions keep theirs. Flat timing of the released layout
(run: *Flat timing* and *Partition budgets in flat timing* of
``hzc_top_2x2``) gives +18.0 ps of setup at SS and +6.1 ps of hold at FF. It
keeps every partition budget with the stated margins but one. The remap's
primitive inputs take 388.2 of their 400 ps late, which leaves 11.8 ps, 0.2 ps
under the 12 ps margin, so the budget check lists them as a miss. Their early
part is 5.2 ps over the 0 ps minimum, the least room early. The least room
late elsewhere is at the slices' ``scan_en`` (379.9 of 395 ps) and
``scan_out`` (319.9 of 335 ps). The release-bar sign-off run gives +17.8 ps
of setup (SS) and +5.0 ps of hold (FF).

Power
~~~~~

The chip must provide the derivative's own bump sites, committed in
``signoff/hzc_top_2x2.bumps.toml``: 42 VDD and 33 VSS bumps taken as 16 um
pads on the M9 straps, in rows 20 um apart that take VDD and VSS in turn, as
in the specification, section *Derivative top*. Bumps placed elsewhere void
the IR figures.

.. list-table::
   :header-rows: 1
   :widths: 8 28 8 56

   * - rail
     - row centre y (um)
     - bumps
     - pad centres x (um)
   * - VDD
     - 16.071, 96.071, 176.071, 256.071
     - 6 each
     - 9.08, 51.08, 87.08, 129.08, 171.08, 207.08
   * - VDD
     - 56.071, 136.071, 216.071
     - 6 each
     - 27.08, 69.08, 111.08, 147.08, 189.08, 231.08
   * - VSS
     - 36.071, 116.071, 196.071
     - 6 each
     - 12.08, 54.08, 90.08, 132.08, 174.08, 210.08
   * - VSS
     - 76.071, 156.071, 236.071
     - 5 each
     - 30.08, 72.08, 114.08, 150.08, 192.08

The top's share of the IR drop stays 2.5%. At these sites the release-bar
sign-off run of release 2.3's layout gives a static IR drop of 0.74% on VDD
and 1.11% on VSS, and 123.92 mW on the sustained workload at TT, against the
product top's 124.36 mW.

Changes in 2.3
--------------

Release 2.3 mends two faults of the top's RTL and lays out both tops again
around release 2.2's partitions, which are unchanged. The ports, the register
map, the outlines, the pin sides, layers and order, the supply meshes and the
bump maps are release 2.2's. What a user of the block sees:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - item
     - change
   * - sweep under load
     - ``upd_ready`` stays low while a sweep step waits to be booked, for at
       most six cycles a step, so a sweep ends within 3,459 ``clk`` cycles
       under any update traffic; before, updates every three cycles or
       faster held it off for as long as they came
   * - ``presetn`` during a core access
     - an action requested before ``presetn`` falls is taken once, with the
       command and configuration word that its access held, and the next core
       access waits until it has been taken; before, a waiting sweep start or
       ``CFG_WRITE`` was lost
   * - pin positions
     - each pin keeps its edge and layer; positions along the edge are those
       of the new layouts (see Pins). At the product top ``upd_ready`` moved
       228.3 um east and now stands among the update port's pins, and the APB
       pins moved by up to 24.6 um; the derivative's pins moved by up to
       3.2 um
   * - clock insertion
     - the product top's own registers sit at 419.1 ps (SS) and 244.8 ps (FF),
       15.8 and 10.7 ps later than in release 2.2, and the derivative's at
       411.1 and 241.0 ps, 10.5 and 9.2 ps earlier (see Clocks); the port
       budgets count from these means
   * - LEF and Liberty views of the tops
     - written again from the new layouts

Changes in 2.2
--------------

Release 2.2 gives each of the 16 memory banks a clock gate of its own and lays
out every level again. The function, the ports, the registers, the outlines,
the pin sides, layers and order, the supply meshes and the bump maps are
release 2.1's. What a user of the block sees:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - item
     - change
   * - power on the sustained workload
     - 124.05 mW at the product top and 123.91 mW at the derivative,
       against 169.58 and 169.35 mW (see Power)
   * - pin positions
     - each pin keeps its edge, layer and order; positions along the edge
       are those of the new layouts, up to 21.6 um from release 2.1's at
       the product top (the APB data pins) and up to 1.6 um at the
       derivative
   * - clock insertion
     - the slice's registers sit about 27 ps (SS) and 15 ps (FF) later behind
       its clock pin, and the tops feed the slices' pins earlier; the tops'
       own mean arrival is 403.3 ps (SS) and 234.1 ps (FF) at the product top
       (see Clocks)
   * - LEF and Liberty views of the tops
     - written again from the new layouts
   * - remap outputs
     - inside the block only: the remap promises 35 ps of hold on its
       registered outputs, and the tops' hold repair relies on it; nothing
       changes at the block's ports

Changes in 2.0
--------------

Release 2.0 is release 1.3's function, cycle for cycle, at 833 ps. Every
level is synthesized and laid out again, with the cull bypass and the ``ID``
of release 1.3 in the RTL rather than in a metal patch. The die, the
partitions' places, the pin sides and layers and the supply mesh are those of
release 1.3. What a user of the block sees:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - item
     - change
   * - ``clk``
     - 833 ps (1.2 GHz), from 892 ps; ``pclk`` and the shift clock stay at
       10 ns
   * - port budgets
     - unchanged in ps (see Port budgets), so they take a larger share of
       the shorter cycle; ``rst_n`` is bounded to its synchronizer by 833 ps
   * - ports, pin sides and layers, outline
     - unchanged; pin positions along each edge are those of the new layout
       (see Pins)
   * - ``ID``, ``CTRL``, ``STATUS``
     - unchanged: ``ID`` still reads 0x485A_0101, so software cannot tell
       release 2.0 from release 1.3 by it
   * - cull bypass registers
     - ``core_wdata1`` (``pclk``), ``cull_bypass`` and the combiner's copy
       (``clk``) are scan flops on the chains; the bypass is on the
       free-running clock with a synchronous clear by the core reset, where
       release 1.3 clocked it behind a clock gate with an asynchronous reset.
       The chain lengths change by these flops (see Scan)
   * - LEF and Liberty views of the top
     - written again from the new layout
   * - timing, power, IR drop
     - figures of the new layout at 833 ps, given under Power and Known
       limits

No other port changes.

Changes in release 1.3
----------------------

Release 1.3 changed the top of release 1.2 in its metal and via layers alone,
at 892 ps: the same cells in the same places, the same pins, pin order and
outline, and the same supply wiring (run: *Cull bypass as a metal-only ECO on
the release 1.2 top*). What a user of the block saw:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - item
     - change
   * - ``ID``
     - reads 0x485A_0101
   * - ``CTRL`` bit 1, ``STATUS`` bit 4
     - the cull bypass, set and cleared by every ``CTRL`` write and cleared by
       the core reset; while set, cull and accept leave as draw (interface,
       *Cull bypass*)
   * - LEF of the top
     - unchanged
   * - Liberty views of the top
     - the same 544 arcs; the setup of ``apb_pwdata[1]`` at ``pclk`` rose by
       48.5 ps at the slow corner (111.5 to 160.0 ps), since that input then
       also loaded ``core_wdata1``, and its hold fell by 22.2 ps (113.0 to
       90.8 ps); every other arc moved by 6.3 ps or less, and the ``pclk``
       tree's longest path by 2.9 ps (views of release 1.2 against those of
       release 1.3, slow, typical and fast)
   * - timing, power, IR drop
     - worst setup +31.9 ps and hold +6.7 ps (release 1.2: +32.1 and +2.1);
       power and IR drop unchanged

Known limits
------------

- Footprints over 2 x 2 windows are not tested: such a primitive gets the
  untested verdict, which the rasterizer treats as draw.
- By design the sustained workload gives three primitives every four cycles (at
  least 750 per 1,000 cycles asked) and a latency of 14 cycles (at most 16
  asked): primitives of one window offered every cycle, one merge update every
  eighth cycle and ``verdict_ready`` always high. The release run of release
  2.0 (``make signoff`` at commit ad6d7de) gives 750 primitives per 1,000
  cycles and a latency of 14 cycles on this workload with the bypass clear
  (run: *Release 2.0*, bench ``+test=workload``).
  Primitives of more windows, markers, clears, sweeps and verdict back-pressure
  lower the throughput.
- The latency bound of 16 cycles holds without contention: a primitive of at
  most 2 x 2 windows, with no window of an earlier primitive still waiting and
  at most one update booked ahead of it. Each further update or sweep step
  booked ahead adds two cycles, each marker one and each waiting window one,
  so back-to-back 2 x 2-window primitives take up to 26 cycles, and a burst of
  updates holds primitives for as long as it lasts (specification, *Data flow
  and pipeline*).
- The SRAMs have typical views only. Every figure that rests on them is an
  estimate: timing into and out of the SRAMs (10% derate each way), the hold
  cells on their inputs, their power and the IR drop that this power causes.
  The requirements' SRAM power estimates were given for 1.12 GHz, and the
  sign-off runs use them unscaled.
- Each level has one extraction for all corners; the corners differ by their
  libraries alone.
- The product top's worst setup slack is +16.7 ps at sign-off and in flat
  timing, at SS from ``verdict_ready`` into the verdict FIFO's count, and its
  worst hold slack +11.2 ps at sign-off and +9.8 ps flat, at FF (runs:
  *Release 2.3*, *Flat timing*). The derivative has +35.1 and +10.2 ps at
  sign-off.
- The remap's primitive inputs have a 400 ps budget, which leaves the top
  about 70 ps for its buffer and wire, and each input carries one delay cell
  for the early side. Up to release 1.3 they kept their budget with the least
  room of any group.
- The top's nets over the partitions have no noise cures from the router, and
  no crosstalk is analysed.
- A verdict in flight while ``CTRL`` is written may take the old or the new
  bypass setting (interface, *Cull bypass*).
- DRC runs on sampled windows at each level, and draws may overlap. The
  sign-off runs of the release run drew 36 of the slice's 140 windows, 36 of
  the remap's 42 and 135 of the top's 675. Further draws on layouts with the
  same final DEFs brought these to 144, 72 and 675, and no draw found a
  violation (run: *Release 2.0*, section *DRC over the whole die*).

Runs
----

The runs cited here are the run records *Release 2.3*, *Sweep under load and
presetn during a core action (release 2.3)*, *Release 2.2*, *Power and area
recovery (release 2.2)*, *Release 2.0*, *Speed grade at 1.2 GHz*, *Release
1.3*, *Cull bypass as a metal-only
ECO on the release 1.2 top*, *Partition budgets at the top*, *Spare cells*,
*Slice rebudget*, *DRC over the whole die*, *Flat timing* and *Clock insertion
and skew*, together with the sign-off figures table, the scan shift summary,
the reset simulation record, the layout figures and the spare cell reports,
which ``make signoff`` writes beside them. The derivative's figures come
from the run record *Derivative top hzc_top_2x2* and the reports of its own
checks under the name ``hzc_top_2x2``.
