Grebe-HZC integration
=====================

This page is for the team that places Grebe-HZC (``hzc_top``) in the GPU. It
gives the outline, the pins, the clocks, resets, scan and power, the port
budgets, the spare cells and the known limits of release 1.3, and what release
1.3 changed against release 1.2.
What the ports and registers do is specified in the interface document
(*Grebe-HZC interface*). Every figure names the run that made it; the runs are
listed by title at the end with their files.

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
     - final DEF of the patched top in *Release 1.3* (SHA-256
       ``86c232419f03...``, the DEF that its sign-off run read); its cells,
       pins and outline are those of release 1.2's top (``b9798f08943b...``)

Pins
----

Sides and layers are set by the pin placement script of the flow; the order of
the pins within a side is the pin placer's and may change when the top is laid
out again. Positions are pin centres along the edge, in um from the south-west
corner, from the final DEF above. Signal pins are 0.084 x 0.024 um on M4
(west and east edges) and 0.024 x 0.084 um on M5 (north and south edges).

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
     - y 18.540 to 71.532
   * - ``prim_ready``
     - out
     - 1
     - west
     - M4
     - y 3.180
   * - ``verdict_valid``, ``verdict_data``
     - out
     - 1, 10
     - east
     - M4
     - y 1.356 to 3.084
   * - ``verdict_ready``
     - in
     - 1
     - east
     - M4
     - y 2.028
   * - ``upd_valid``, ``upd_data``
     - in
     - 1, 72
     - south
     - M5
     - x 250.860 to 363.372
   * - ``upd_ready``
     - out
     - 1
     - south
     - M5
     - x 81.132
   * - ``clk``
     - in
     - 1
     - south
     - M5
     - x 287.916
   * - ``rst_n``
     - in
     - 1
     - south
     - M5
     - x 38.700
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - south
     - M5
     - x 225.420, x 176.364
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
     - x 389.868 to 395.148
   * - ``pclk``, ``presetn``
     - in
     - 1 each
     - north
     - M5
     - x 34.764, x 38.412
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:2]``,
       ``apb_pwdata``
     - in
     - 1, 1, 1, 10, 32
     - north
     - M5
     - x 1.164 to 35.820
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
     - x 2.124 to 35.340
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
     - 892 ps (1.12 GHz)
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
parasitics of the release's sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 10 10 12 14 12 12 10 10 10

   * - clock
     - corner
     - registers
     - earliest (ps)
     - mean (ps)
     - latest (ps)
     - skew (ps)
     - level spread (ps)
     - top's mean (ps)
   * - ``clk``
     - SS
     - 5,642
     - 405.2
     - 432.0
     - 464.6
     - 59.4
     - 39.7
     - 431.5
   * - ``clk``
     - TT
     - 5,642
     - 295.6
     - 317.8
     - 341.1
     - 45.5
     - 30.2
     - 317.5
   * - ``clk``
     - FF
     - 5,642
     - 232.1
     - 252.1
     - 273.6
     - 41.5
     - 27.9
     - 252.0
   * - ``pclk``
     - SS
     - 123
     - 219.2
     - 222.3
     - 226.1
     - 6.9
     - top only
     - 222.3
   * - ``pclk``
     - TT
     - 123
     - 159.8
     - 164.9
     - 170.5
     - 10.7
     - top only
     - 164.9
   * - ``pclk``
     - FF
     - 123
     - 126.0
     - 131.9
     - 138.1
     - 12.1
     - top only
     - 131.9

Every partition's mean lies within 23.9 ps of the top's own mean at every
corner (``u_slice0`` at SS is the furthest), and every partition's port
registers within 30.4 ps of it, inside the port window of 44.6 ps (*Flat
timing*). The ECO's three registers count among the top's own (``clk`` 5,642
and ``pclk`` 123 against release 1.2's 5,640 and 122); the bypass register
sits behind the read-data clock gate and is counted there. The per-level
figures are in *Clock insertion and skew*. The port budgets below count from
the top's own mean (last column), so the GPU's registers at the ports should be
clocked that long after the edge at the ``clk`` or ``pclk`` port. To the chip's
tree the ``clk``
port is a sink with an insertion delay of 431.5 ps (SS), 317.5 ps (TT) and
252.0 ps (FF). A tree that clocks those registers earlier or later takes the
difference from the budgets.

Resets
------

Both resets assert asynchronously and are released through a synchronizer of
two ``DFFASRHQNx1`` on their own clock, so the release may be asynchronous too.
The synchronizers are outside the scan chains and held released while
``test_mode`` is 1. The timing constraints bound each raw reset from the port
to its synchronizer only (892 ps for ``rst_n``, 10 ns for ``presetn``); there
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
       flight are lost; counters, hazard flags and stored bounds reset.
       ``prim_ready`` and ``upd_ready`` are low from the asserting edge and
       ``verdict_valid`` falls by the second ``clk`` edge. After release the
       fill writes every word (256 cycles), and the ready outputs rise no
       earlier than 260 ``clk`` cycles after release. An APB access to a core
       register meanwhile ends with ``apb_pslverr``.
   * - ``presetn``
     - ``pclk``
     - 4 ``pclk`` cycles, with ``clk`` running
     - Clears the APB registers; ``apb_pready`` is low from the asserting
       edge. An action already requested of the core is still taken once and
       its completion is lost.

From reset, ``prim_ready``, ``upd_ready``, ``apb_pready``, ``verdict_valid``
and ``apb_pslverr`` were never unknown on the RTL or the final netlists, with
both resets at their minimum lengths (run: the reset simulation record).

Inside the top, the synchronized ``clk`` reset drives the partitions'
``rst_n`` pins through a copy of its last gate and a buffer tree of their own,
kept as built, apart from the 375 cells of the top that it also resets. The
logic and the release timing at the ports are the same as in release 1.1.

Scan
----

Four chains, muxed-D scan flops (``SDFHx1``) with ``scan_en`` as the shift
enable. Shift runs at 100 MHz (10 ns) with ``scan_en`` and ``test_mode`` held
at 1 and both clocks from one tester clock in phase. Each chain ``k`` runs from
``scan_in[k]`` through the top's segment, ``u_remap``, ``u_slice0`` to
``u_slice3``, to ``scan_out[k]``. Chain 3's top segment holds the 120 ``pclk``
flops of the APB block and hands over to the ``clk`` flops through the DLLx1
lockup latch ``scan_lockup_3``; the other chains are all ``clk``. Lengths and
polarity are from the scan shift summary, which shifted a random pattern
through all four chains of the final netlists in the four-state simulator
(also with ``pclk`` 2 ns ahead of ``clk``).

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
     - 652
     - 268
     - 164
     - 1,576
     - not inverted
   * - 1
     - 652
     - 268
     - 164
     - 1,576
     - not inverted
   * - 2
     - 651
     - 268
     - 164
     - 1,575
     - inverted
   * - 3
     - 120 + latch
     - 265
     - 161
     - 1,029
     - inverted

``scan_out`` is defined in shift mode only. In functional use each output
follows the last flop of its chain and may be unknown after reset; tie
``scan_en``, ``test_mode`` and ``scan_in`` low and leave ``scan_out``
unobserved. Capture cycles and shift timing with delays were not simulated;
shift timing is signed off in the sign-off runs' shift mode (*Release
1.3*).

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
*Release 1.3*; the ECO changed no supply wire, and the figures are those of
release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - level
     - share
     - measured
   * - ``hzc_top``
     - 2.5%
     - 1.21% (VDD), 1.59% (VSS)
   * - ``hzc_slice``
     - 0.5%
     - 0.28%
   * - ``hzc_remap``
     - 0.5%
     - 0.47%
   * - top and remap together
     - 3%
     - 2.06% at most

Power on the sustained workload (bench ``+test=workload``), at the typical
corner in functional mode, with activity from a simulation without cell delays,
so glitches are left out. The figures are those of the sign-off runs (run:
*Release 1.3*; the totals are in the sign-off figures table). Each SRAM
counts with what its typical-only Liberty view states plus the specification's
estimate for it (5 mW a 256x128, 3 mW the 256x64, 1 mW a 64x28), so the SRAM
part, over nine tenths of the total, is an estimate.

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
     - 34.14 mW
     - 32.64 mW: 12.64 + 20 (4 x 5)
     - 136.55 mW
   * - ``hzc_remap``
     - 1
     - 24.67 mW
     - 22.73 mW: 15.73 + 7 (3 + 4 x 1)
     - 24.67 mW
   * - top's own logic
     - 1
     - 2.97 mW
     - none
     - 2.97 mW
   * - ``hzc_top``
     -
     -
     - 153.29 mW
     - 164.19 mW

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
     - 892 and 10,000 to the synchronizer
     - no check

For example, with the top's mean at 431.3 ps (SS), 317.3 ps (TT) and
251.9 ps (FF) after the ``clk`` port's edge (see Clocks), a ``prim_data`` bit
must reach its pin by 330 ps after that mean (761.3, 647.3 and 581.9 ps after
the port's edge), and must not change before the mean itself.

Slice (``hzc_slice``): one set of budgets for all four instances, counted from
the mean clock arrival of the slice's own registers. The first budgets gave
every port 535 ps outside and 0 ps as the minimum. Each port group was then set
once from the worst of the four instances' contexts in flat timing (late at SS
for the maximum, early at FF for the minimum), plus 45 ps, the port window in
which the top's tree keeps every partition, rounded outward to 5 ps. The table
is in the specification, section *Constraints and budgets*, and the record is
*Slice rebudget*. The slice's budgets bind the top's layout, not the GPU.
Nothing at the top's ports changes with them.

Remap (``hzc_remap``): 535 ps outside and 0 ps as the minimum on every port,
except the primitive inputs, which come from the chip pins through the west
buffers and get the top's 330 ps plus 70 ps, 400 ps.

Since release 1.2 the top's flow times the partitions by these budgets rather
than by their views, and flat timing of the release checks every port group
of the four slice instances and the remap. Each group keeps its budget by at
least 12 ps late and 2 ps early, the most by which flat timing came out worse
than the flow's own figures near a budget on the tops of release 1.2 (run:
*Partition budgets at the top*). The tightest groups in the release run:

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
     - 376.1
     - 400
     - 8.0
     - 0
   * - remap ``cfg_busy``
     - out
     - 517.6
     - 535
     - 107.6
     - 0
   * - remap ``req_*``
     - out
     - 502.3
     - 535
     - 59.1
     - 0
   * - slice ``res_*``
     - out
     - 646.4
     - 685
     - 86.8
     - 10
   * - slice ``scan_en``
     - in
     - 351.3
     - 480
     - 91.1
     - 45
   * - slice ``test_mode``
     - in
     - none
     - 455
     - 78.3
     - 45

The whole table is ``build/partition_budget.rst`` of the release run
(``make partition-budget``).

APB registers
-------------

The register map, its access rules and the crossing into the core are
specified in *Grebe-HZC interface*, section *APB registers*. An access to a
register of the core holds ``apb_pready`` low for 6 to 10 ``pclk`` cycles from
the setup phase. Index:

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 10

   * - address
     - name
     - access
     - domain
   * - 0x000
     - ``ID`` (0x485A_0101 from release 1.3)
     - R
     - pclk
   * - 0x004
     - ``CTRL`` (bit 1 the cull bypass from release 1.3)
     - W
     - core
   * - 0x008
     - ``STATUS`` (bit 4 the cull bypass from release 1.3)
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

Every level carries groups of spare cells for a fix in the metal and via
layers alone: 12 groups in each slice, 4 in the remap and 20 in the top's
channels, 72 in the whole design (runs: *Spare cells*, *Release 1.3*).
Release 1.3's ECO uses 27 spares of the top in groups 0, 1, 4, 5, 8, 11 and
14; ``runs/hzc_top_spares.rst`` lists them with their nets and what is left in
each group (group 1 keeps an ``HB1xp67``, an ``INVx2``, an ``XOR2x1`` and an
``XNOR2x1``). A group holds two
``NAND2x1`` and two ``NOR2x1``, an ``AOI21x1`` and an ``OAI21x1``, two
``INVx2``, a ``BUFx4``, an ``XOR2x1`` and an ``XNOR2x1`` (all LVT), an
``SDFHx1`` scan flop, a ``DFFASRHQNx1`` flop with asynchronous set and reset,
two ``HB1xp67`` delay cells, and its own ``TIELOx1`` and ``TIEHIx1`` (RVT). The
specification (spare cells) gives the reasons and the sizing.

No placed logic cell lies more than 35 um (slice) or 50 um (remap, top) from
the centre of a group, Manhattan distance. The spare cell report of each level
(``runs/hzc_slice_spares.rst``, ``runs/hzc_remap_spares.rst`` and
``runs/hzc_top_spares.rst``) lists the groups with their centres in the
level's own coordinates, and the pictures beside them show where they are.
All five partitions are placed R0, so in the top a partition's groups lie at
its origin plus those coordinates (``u_remap`` at 8.208, 10.8 um and
``u_slice0`` to ``u_slice3`` at x = 39.744, 141.264, 242.784 and 344.304 um,
y = 10.8 um).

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
detailed route, on the final database; ``flow/scripts/eco_patch.tcl`` does
exactly that from a patch table, and release 1.3 is made so. A new register
takes an ``SDFHx1`` or the ``DFFASRHQNx1``, with its clock from a nearby leaf
that runs whenever it must capture. Its hold then needs checking at FF, and
the group's ``HB1xp67`` cells serve for that. Release 1.3's three new
registers are on no scan chain. A spare in a partition is reached through the
partition's own layout, and the partition's views must be written again for
the top.

Changes in release 1.3
----------------------

Release 1.3 changes the top in its metal and via layers alone: the same
cells in the same places, the same pins, pin order and outline, and the same
supply wiring as release 1.2 (run: *Cull bypass as a metal-only ECO on the
release 1.2 top*). What a user of the block sees:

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
     - the same 544 arcs; the setup of ``apb_pwdata[1]`` at ``pclk`` rises by
       48.5 ps at the slow corner (111.5 to 160.0 ps), since that input now
       also loads ``core_wdata1``, and its hold falls by 22.2 ps (113.0 to
       90.8 ps); every other arc moves by 6.3 ps or less, and the ``pclk``
       tree's longest path by 2.9 ps (views of release 1.2 against those of
       release 1.3, slow, typical and fast)
   * - timing, power, IR drop
     - worst setup +31.9 ps and hold +6.7 ps (release 1.2: +32.1 and +2.1);
       power and IR drop unchanged

Known limits
------------

- Footprints over 2 x 2 windows are not tested: such a primitive gets the
  untested verdict, which the rasterizer treats as draw.
- The throughput of 750 primitives per 1,000 cycles (at least 750 asked) and
  the latency of 14 cycles (at most 16) hold for the stated pattern of the
  sustained workload: primitives of one window offered every cycle, one merge
  update every eighth cycle and ``verdict_ready`` always high (run: *Release
  1.3*, bench ``+test=workload``, with the bypass clear). Primitives of more windows, markers,
  clears, sweeps and verdict back-pressure lower it.
- The SRAMs have typical views only. Every figure that rests on them is an
  estimate: timing into and out of the SRAMs (10% derate each way), the hold
  cells on their inputs, their power and the IR drop that this power causes.
- Each level has one extraction for all corners; the corners differ by their
  libraries alone.
- Hold margins are small: the top's worst hold slack is +6.7 ps at sign-off
  and +7.3 ps in flat timing. Setup has +31.9 ps at the top and +18.5 ps
  flat, inside a slice (runs: *Release 1.3*, *Flat timing*).
- The remap's primitive inputs keep their budget with the least room: 23.9 ps
  late and 8.0 ps early. Their 400 ps budget leaves the top about 70 ps for
  its buffer and wire, and each input carries one delay cell for the early
  side.
- The top's nets over the partitions have no noise cures from the router, and
  no crosstalk is analysed.
- Release 1.3's three new registers (``core_wdata1``, ``cull_bypass`` and
  the combiner's copy) are on no scan chain, and stuck-at faults that only
  they would show are left to functional test.
- A verdict in flight while ``CTRL`` is written may take the old or the new
  bypass setting (interface, *Cull bypass*).
- DRC runs on sampled windows at each level. The release drew further windows
  until the draws added up to each die's window count, and found nothing, but
  draws may overlap (*DRC over the whole die*).

Runs
----

The runs cited here are the run records *Release 1.3*, *Cull bypass as a
metal-only ECO on the release 1.2 top*, *Release 1.2*, *Partition budgets at
the top*, *Spare cells*, *Slice rebudget*, *DRC over the whole die*, *Flat
timing* and *Clock insertion and skew* in
``runs/``, together with the sign-off figures table, the scan shift summary,
the reset simulation record and the layout figures, which ``make signoff``
writes there.
