First full pass
===============

Every level was taken from RTL to GDS and run whole through the sign-off
command, one level at a time in the order of the hierarchy, at commit
8b34c2f with the RTL frozen at f83d004. The slice and the remap end in
SIGNOFF PASS. The top passes everything but the static IR drop, which is listed in
``signoff/pending``, so its run ends in SIGNOFF OPEN with that row.
Flat timing across the hierarchy meets setup and hold at both corners.

The runs are ``signoff run signoff/LEVEL.toml -j 6 --record`` for the slice
and ``-j 8 --record`` for the top, and the remap's run of the same day on its
unchanged GDS. Their reports are ``build/signoff/LEVEL/report.json``, and the
figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - hzc_slice
     - hzc_remap
     - hzc_top
   * - verdict
     - PASS
     - PASS
     - FAIL (ir), OPEN with the pending row
   * - setup slack, worst mode and corner
     - +27.4 ps
     - +29.9 ps
     - +12.9 ps
   * - hold slack, worst mode and corner
     - +5.0 ps
     - +10.2 ps
     - +1.3 ps
   * - register clock arrival, SS
     - 159 ps
     - 200 ps
     - 396 ps
   * - IR drop
     - 0.28%
     - 0.47%
     - 2.63% VDD, 2.85% VSS
   * - power on the workload
     - 34.1 mW
     - 24.6 mW
     - 164.6 mW in all
   * - lines and branches covered
     - 100% and 100%
     - 99.3% and 95.8%
     - 99.4% and 98.2%
   * - mutants caught, all and control
     - 96.7% and 100%
     - 96.7% and 100%
     - 100% and 95%
   * - hold cells
     - 523
     - 504
     - 3,044

The last lines of the two runs of this pass::

    SIGNOFF PASS hzc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

    PASS  slack        42 of 42 items passed, 47 s
    FAIL  ir           0 of 2 items passed, 393 s
            fail drop/VDD: 2.6263 % (at most 2.5), 18.4 mV at u_slice3 (392.04, 74.877)
            fail drop/VSS: 2.854 % (at most 2.5), 20 mV at u_slice0 (87.48, 74.493)
    PASS  drc          3 of 3 items passed, 1015 s
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF FAIL hzc_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

The top's run came before its pending row; with the row, ``ir`` is open. The
layouts are ``runs/hzc_slice_routed.png``, ``runs/hzc_remap_routed.png`` and
``runs/hzc_top_routed.png``.

Flat timing (``make flat-timing``, ``runs/flat_timing.rst``) read the three
runs' netlists and parasitics. Its worst setup is +17.1 ps at SS (``rst_n``
into ``u_slice1``) and its worst hold +1.4 ps at FF, with no miss in either
mode. The partitions' port registers lie at most 31.6 ps from the mean arrival
of the top's registers (``u_slice0`` at SS), inside the 44.6 ps window.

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

``make signoff THREADS=8`` then ran on these layouts at commit 49744ac, with
every stage up to date: the bump file matched the top's grid, the three
levels ran whole in turn, and the four scripts passed::

    SIGNOFF PASS hzc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS hzc_remap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF OPEN hzc_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

It was not run from a clean checkout, which would take the flow of every level
from synthesis as well.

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

- The top's IR drop misses 2.5% (2.63% VDD, 2.85% VSS). It is listed in
  ``signoff/pending``.
- DRC at the top is clean after the via stacks were limited; it found 56,682
  markers in rules that stock blocks break too, which the command does not judge.
- DRC runs on a sample of windows at every level (36 of 140 in the slice, 135
  of 675 at the top), so an unsampled window may still hold a marker.
- The top's crossing entries for ``test_mode`` (static) and the scan path
  through ``scan_lockup_3`` (other) are taken on their reasons and are not
  verified by the command.
- ``scan_out`` is unknown after reset in functional use, as the interface now
  states, since each output follows the last flop of its chain.
- Cells came out at 31,909 after synthesis with the four slices (45,644 placed
  and routed),
  against the plan's 118,000; the specification carries the measured sizes.
