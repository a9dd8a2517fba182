First full pass
===============

Every level was taken from RTL to GDS and run whole through the sign-off
command, one level at a time in the order of the hierarchy, with the RTL frozen
at f83d004. All three levels end in SIGNOFF PASS: the slice at 8b34c2f, the
remap on its unchanged GDS, and the top at 2157e4e. The top's first whole run
(8b34c2f) failed its static IR drop, which was listed as pending until the
grid and a hold fix after routing closed it. Flat timing across the hierarchy
meets setup and hold at both corners.

The runs are ``signoff run signoff/LEVEL.toml --record`` with ``-j 6`` or
``-j 8``. Their reports are ``build/signoff/LEVEL/report.json``, and the
figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - hzc_slice
     - hzc_remap
     - hzc_top, first run
     - hzc_top, last run
   * - verdict
     - PASS
     - PASS
     - FAIL (ir)
     - PASS
   * - setup slack, worst mode and corner
     - +27.4 ps
     - +29.9 ps
     - +12.9 ps
     - +0.2 ps
   * - hold slack, worst mode and corner
     - +5.0 ps
     - +10.2 ps
     - +1.3 ps
     - +3.7 ps
   * - register clock arrival, SS
     - 159 ps
     - 200 ps
     - 396 ps
     - 397 ps
   * - IR drop, VDD and VSS
     - 0.28%
     - 0.47%
     - 2.63%, 2.85%
     - 1.21%, 1.59%
   * - power on the workload
     - 34.1 mW
     - 24.6 mW
     - 164.6 mW in all
     - 164.5 mW in all
   * - lines and branches covered
     - 100% and 100%
     - 99.3% and 95.8%
     - 99.4% and 98.2%
     - 99.4% and 98.2%
   * - mutants caught, all and control
     - 96.7% and 100%
     - 96.7% and 100%
     - 100% and 95%
     - 100% and 95%
   * - hold cells
     - 523
     - 504
     - 3,044
     - 3,449

The last lines of the runs::

    SIGNOFF PASS hzc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

    FAIL  ir           0 of 2 items passed, 393 s
            fail drop/VDD: 2.6263 % (at most 2.5), 18.4 mV at u_slice3 (392.04, 74.877)
            fail drop/VSS: 2.854 % (at most 2.5), 20 mV at u_slice0 (87.48, 74.493)
    SIGNOFF FAIL hzc_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

    PASS  slack        42 of 42 items passed, 56 s
    PASS  ir           2 of 2 items passed, 399 s
    PASS  drc          3 of 3 items passed, 1077 s
    SIGNOFF PASS hzc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The layouts are ``runs/hzc_slice_routed.png``, ``runs/hzc_remap_routed.png``
and ``runs/hzc_top_routed.png``.

Flat timing (``make flat-timing``, ``runs/flat_timing.rst``) read the three
last runs' netlists and parasitics. Its worst setup is +6.1 ps at SS
(``prim_data[69]`` into a table of ``u_remap``) and its worst hold +3.6 ps at
FF (``prim_data[108]`` into the remap's skid buffer), with no miss in either
mode. The partitions' port registers lie at most 22.7 ps from the mean arrival
of the top's registers (``u_slice0`` at FF), inside the 44.6 ps window. On the
first top layout the same script gave +17.1 ps and +1.4 ps.

What changed on the way
-----------------------

The top first took its partitions from their placement abstracts. It now reads
the routed views, one Liberty file a corner, written in a session of their own
each, and a typical one besides, which sign-off asks for.

The top's clock port drove its tree through the BUFx2 of the constraints,
which took 110 ps and left a 300 ps edge, and the top's registers arrived at
574 ps (SS). A BUFx12 beside each clock port brought that to 330 ps. The
partitions' clock feeds first hung on long stubs from the trunk, which slowed
the trunk by 60 ps; each feed's first buffer now stands beside its tap. With
the feed tapped greedily the remap was once left 81 ps late, so every level of
the path to the root is now tried. Two delay buffers stand ahead of the top's
register tree, and every partition lies within 14 ps of the top's mean in the
flow's estimate (``build/hzc_top/partition_clocks.txt``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - top, flow estimate after routing
     - before the port buffers
     - now
   * - top registers' mean arrival, SS / FF
     - 574 / 264 ps
     - 421 / 216 ps
   * - partitions against that mean, SS
     - -100 to -5 ps
     - -12 to +14 ps

Sign-off first failed hold at FF by 11.4 ps on ``prim_data`` into the remap,
where the flow read +8.5 ps: the paths lose about 18 ps from global to detailed
routing and read about 12 ps worse at sign-off. The top now repairs to 40 ps of
hold margin (3,044 hold cells), and the slack is positive.

The first IR run gave 2.90% and 2.91% with 1.6 um M8 and M9 straps every
20 um a rail. The analysis draws a partition's whole current at one node, the
M9 strap over its centre, so the drop is set by the mesh and the via stack
there. The straps are now 2 um (the most that M8 and M9 allow) every 8 um. The
first DRC run then found M6 and M7 pads wider than 640 nm in the via stacks
(M6.W.2, M7.W.2). Pads of the minimum width kept one V7 cut a stack and raised
the drop to 3.63% and 4.13%. Stacks limited to six rows under M8 and two
columns under M9 give 2.63% and 2.85%. Two more stack variants were built and
not run through sign-off. Splitting the stacks into single cuts gave fewer cuts
still. A cut pitch of 80 nm under M9 gave seven columns of V7 and V8, but the
grid generator kept the V6 cuts 322 nm apart, and five of them made the M7
pads 1.32 um wide, over the 640 nm limit.

The DRC run at the top also found M4.S.2 at a slice bank's pin edge, which the
slice's own run had not sampled: a VSS strap stood 12 nm inside the edge, and
its via to the bank's supply pin came within 18 nm of the signal wires. The
slice's M5 offset now keeps every strap 0.87 um from the pin edges, and the
slice was routed and signed off again.

On the first top layout, ``make signoff THREADS=8`` ran at commit 49744ac with
every stage up to date: the bump file matched the top's grid, the three levels
ran whole in turn, and the four scripts passed::

    SIGNOFF PASS hzc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS hzc_remap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF OPEN hzc_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

On the last layouts it ran again at commit 6fd41c9, and every level passed
with the four scripts::

    SIGNOFF PASS hzc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS hzc_remap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS hzc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Neither run started from a clean checkout, which would take the flow of every
level from synthesis as well.

Closing the top
---------------

The drop still missed at 2.63% and 2.85% after the via stacks were limited, and
the bump sources fed only the one strap at the centre of each pad. The M8 and
M9 straps now stand every 6 um a rail, at the 1 um spacing that wide M8 and M9
need, so that each 16 um pad lies over three straps of its rail, and
``scripts/bump_sources.py`` feeds every strap wholly under a pad. The drop fell
to 1.21% and 1.59%. DRC stayed clean.

That layout's whole run failed hold at FF by 2.8 ps on three ``prim_data``
inputs of the remap, where the flow read over 20 ps. Global routing's hold
repair into the partition pins stops where its wire estimate makes setup look
short (RSZ-9488), and the remap's clock feed runs about 260 um from its tap near
the clock port, a wire whose delay the two extractions read differently. A hook
after detailed routing (``flow/scripts/hold_eco.tcl``) now reads the
constraints again, extracts the routed wires, and puts delay cells in front of
every partition input with less than 25 ps of hold at the fast corner (73
inputs), then routes again. The next whole run passed with +0.2 ps of setup
(an APB crossing into ``core_rdata``, against its 892 ps bound) and +3.7 ps of
hold.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - top
     - 8 um mesh, one strap a pad
     - 6 um mesh, three straps a pad
     - and the hold cells
   * - IR drop, VDD / VSS
     - 2.63% / 2.85%
     - 1.21% / 1.59%
     - 1.21% / 1.59%
   * - setup / hold slack
     - +12.9 / +1.3 ps
     - +9.3 / -2.8 ps
     - +0.2 / +3.7 ps

Our own checks
--------------

``make scan-shift``, ``reset-sim`` and ``layout-figures`` pass on the final
netlists and DEFs (``runs/scan_shift.txt``, ``runs/reset_sim.txt``,
``runs/layout_figures.txt``), and each ``-bad`` target was seen to fail as it
should, for example::

    SCAN FAIL hzc_top chain 3: expected 1029 stages, inverting, measured 1028 stages (1 short)
    bad: RESET FAIL: apb_pready is x at 58.218 ns (625 failed checks) (exit 1, 0.2 s)
    FAILED: hzc_top: channel south of u_slice0 is 14.040 um, over 12 um
    FAILED: hzc_slice: SLVT holds 39.3% of 6696 cells, over 35%
    FLAT FAILED: SS func: partition inputs not connected in the top: u_slice2/rst_n

Misses and what was not checked
-------------------------------

- Timing margins are thin at the top: +0.2 ps of setup and +3.7 ps of hold.
- The remap's clock feed runs about 260 um without a repeater from its tap.
- DRC at the top is clean after the via stacks were limited; it found 58,423
  markers in rules that stock blocks break too, which the command does not judge.
- DRC runs on a sample of windows at every level (36 of 140 in the slice, 135
  of 675 at the top), so an unsampled window may still hold a marker.
- The top's crossing entries for ``test_mode`` (static) and the scan path
  through ``scan_lockup_3`` (other) are taken on their reasons and are not
  verified by the command.
- ``scan_out`` is unknown after reset in functional use, as the interface now
  states, since each output follows the last flop of its chain.
- Cells came out at 31,909 after synthesis with the four slices (45,825 placed
  and routed), against the plan's 118,000; the specification carries the
  measured sizes.
