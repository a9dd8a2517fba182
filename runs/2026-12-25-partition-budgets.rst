Partition budgets at the top
============================

Release 1.1 signed off at every level, but its top broke two of the slice's
port budgets: ``rst_n`` reached ``u_slice2`` 579.0 ps after the slice's mean
clock arrival against 570 ps, and the path after ``res_nearer`` gave 6.4 ps
early against 10 ps. The remap's budgets had never been held against its
context. This record covers the runs that made the top keep every partition
budget, on the working build with the partitions of release 1.1 unchanged
(their final DEFs are the same byte for byte). The release itself is in
*Release 1.2*.

Each top below went through the flow to GDS, then through the sign-off command
with ``--only parasitics,slack`` and through flat timing at SS and FF in both
modes, and the new budget check read that flat timing. Figures are in ps. The
flow's own figures are its estimates against the budget views, which read
partition inputs later than flat timing does (see *What the flow sees* below).

The check
---------

``make partition-budget`` (``scripts/partition_budget.py``) now holds both
partitions: the four slice instances and the remap's one context. Flat timing
counts only clk paths at a partition pin, so the remap's ``scan_in[3]``, which
a pclk lockup latch drives, no longer reads 5,328 ps, and a path from one
partition into another is judged at the receiving input. On the release 1.1
top it found eight groups short of a 10 ps margin:

.. list-table:: Release 1.1 top, flat timing (late part at SS, early at FF)
   :header-rows: 1
   :widths: 22 10 14 14 14 14

   * - group
     - dir
     - late
     - max
     - early
     - min
   * - slice ``rst_n``
     - in
     - 579.0
     - 570
     - 152.9
     - 25
   * - slice ``res``
     - out
     - 635.7
     - 685
     - 9.2
     - 10
   * - slice ``scan_in``
     - in
     - 451.2
     - 455
     - 57.0
     - 20
   * - slice ``test_mode``
     - in
     - none
     - 455
     - 48.3
     - 45
   * - remap ``prim``
     - in
     - 420.3
     - 400
     - 11.4
     - 0
   * - remap ``prim``
     - out
     - 525.2
     - 535
     - 137.4
     - 0
   * - remap ``req``
     - in
     - 548.1
     - 535
     - 209.5
     - 0
   * - remap ``req``
     - out
     - 643.5
     - 535
     - 35.7
     - 0

The slice's ``res`` early part reads 9.2 ps here (``res_farther``) where the
old check read 6.4 ps (``res_nearer``), since the new one follows each path
instead of taking a pin's worst required time over all endpoints.

Budget views
------------

The top's flow now times each partition by a budget view, whose port arcs are
the partition's budgets (*Tools and flow notes*, section on partition budgets).
The first top so timed (flow WNS -54.4 ps at SS) brought ``rst_n`` to 437 ps
and ``res`` early to 80 ps, but stopped in the hold step after routing, which
tried to put delay cells on the partitions' don't-touch ``scan_en`` branch
(RSZ-3017). The hold step now lists such inputs and leaves them.

Two faults of the views came out on the way. With the budget on both sides at
both corners, the hold repair padded short inputs at SS against the partition's
SS insertion, which no budget asks for, and cost 167 ps of setup on
``u_remap/scan_in[2]``; the slow view now carries the late side and the fast
view the early side. And a scan output's budget (425 ps) with the next slice's
scan input budget (455 ps) exceeds the cycle, so the chained scan paths missed
by 114 ps at placement; scan outputs keep their own arcs.

Long wires
----------

The remap's outputs then missed by up to 54 ps on their way to the far
slices' taps. laypnr's ``report_failing_paths`` put that path at 1,314 ps/mm
against 335 ps/mm for the best wires: it ran through 16 small buffers. Letting
repair choose among all buffers and give long late nets wider wires took the
flow from -54.4 to +16.4 ps (signoff setup +43.8 ps, hold -3.0 ps on the
remap's primitive inputs).

The cause of the small buffers was found later: laypnr gives every net into or
over a hardened block sharper edges as a noise cure (RSZ-9972), which at the
top cut 2,945 nets into buffers about 30 um apart at global routing. With the
cures off from the clock tree on, the top came out at +31.6 ps in the flow and
+78.0 ps setup at sign-off, with 7,404 logic cells against 10,152 at release
1.1. Set before placement instead, the timed placement's own repair put an
inverter into ``scan_en`` and the scan stitch stopped (FLW-0741). The sign-off
command has no crosstalk check, so nothing stands in for the cures (a listed
weakness).

The remap's clock and its primitive inputs
------------------------------------------

The primitive inputs come from the chip pins with a 330 ps input delay and a
400 ps budget, so the top has about 70 ps for its buffer and wire and must
still give 0 ps early at FF. The clock step aligned each partition by its
view's clock tree path, which is the latest register at SS and the earliest at
FF, and so put the remap early at SS and late at FF; the flow read the
primitive inputs 17 ps late and 10 ps early. The step now aligns the
partitions by their registers' mean arrival, measured in the view sessions.

After routing, the remap's long feed still came out about 16 ps (SS) and 11 ps
(FF) later against the top's registers than the tree step estimated. Two
further tries to move the remap's clock failed: an offset of -20 ps made the
clock step add delay buffers ahead of all the top's registers (flow -61.3 ps),
and the same offset on the tap alone moved the remap a whole level of the
tree (flow -104.0 ps). Neither was kept.

With the remap as built, the primitive inputs keep 24 to 29 ps late and 7 ps
early with one HB1xp67 each, placed by the hold step after routing. Without
it they kept 65 ps late and missed by 5 ps early, so that cell costs them
about 40 ps of their late budget in flat timing. No other partition input took
a cell in that step; the repair after the tree put 103 hold cells on 40 of the
remap's request outputs' paths and a few on other groups
(``runs/hzc_top_budget_routed.txt``), all of them inside their late budgets. An
HB2xp67 gave 6 ps late and 14 ps early, since its 7 ps more at FF cost 22 ps at
SS. The hold step may now take the flow's setup slack at a partition input to
-25 ps, because the flow reads these inputs 33 to 41 ps later than flat
timing.

The reset branch
----------------

The partitions' ``rst_n`` pins hang on a copy of the reset's last gate and a
BUFx8 tree of their own, both don't-touch. We chose this over a retiming stage
for each partition's reset because it changes neither the RTL nor the reset
release latency, so the model, the bench and the reset simulation stand as
they are. The branch step finds the nets that reach both partition inputs and
cells of the top from the partition pins up through buffers; in the release
run they were the synchronized reset (375 top loads, five ``rst_n`` pins), the
scan inputs of the remap from three top flops, ``cfg_sweep``, ``req_hold``,
``req_sweep_ack``, ``prim_valid`` and ``test_mode``
(``build/hzc_top/partition_branches.tsv``). Only the reset showed a need in
the budget check, so only it has a branch. A planned tree for the top's own
375 reset loads was tried too, because with the noise cures still on repair
had built them into a chain of 20 BUFx12f to a clock-gate enable (-2.8 ps at
sign-off); each version moved the remap's outputs 25 to 160 ps later in the flow,
and with the cures off the chain no longer formed, so it was dropped. On one
rebuild repair then turned the net into the copy into 13 inverters along the
top's reset tree, and ``rst_n`` came 622 ps late at ``u_slice2``; the nets into
the copy are now kept as built too.

What the flow sees
------------------

The flow's budget report (``build/hzc_top/budget_routed.txt``) and flat timing
disagree in a known way. At partition inputs the flow's setup and hold checks
take the OCV of the partition's clock feed, which flat timing's mean arrivals
leave out, so the flow read late parts 20 to 57 ps higher and early parts 2 to
59 ps lower. Within 50 ps of a budget's edge, flat timing came out worse than
the flow only at outputs late, by up to 11.9 ps (``prim_ready`` of the remap).
Further from the edges it was up to 17.6 ps worse late (``res``, 144 ps inside)
and 16.0 ps early (``req`` inputs, 121 ps inside). The views therefore keep
12 ps inside each output's late budget, and the check keeps 12 ps late and
2 ps early in flat timing.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 40 13 13 13 21

   * - top
     - flow WNS
     - sign-off setup
     - sign-off hold
     - budgets in flat timing
   * - release 1.1 (no budget views)
     - +29.6
     - +22.3
     - +12.3
     - 8 groups short
   * - first budget views
     - -54.4
     - -25.8
     - +5.8
     - not run
   * - all buffers, wide late nets
     - +16.4
     - +43.8
     - -3.0
     - 3 groups short
   * - clocks aligned by mean
     - -17.0
     - -2.8
     - +12.6
     - all kept
   * - planned tree for the top's reset loads
     - -16.5
     - +15.1
     - -1.0
     - 4 groups short
   * - noise cures off from the tree on
     - +31.6
     - +78.0
     - -6.6
     - prim early -5.3
   * - one HB1xp67 a primitive input
     - -4.8
     - +39.8
     - +8.1
     - prim early 7.2
   * - one HB2xp67 a primitive input
     - -27.3
     - +15.8
     - +15.4
     - prim late 6.0
   * - output margin 12 ps, before the reset fix
     - -52.6
     - +19.4
     - +4.3
     - not run
   * - release candidate (commit c5010f9)
     - -13.6
     - +32.1
     - +2.1
     - all kept, 12 ps late and 2 ps early

The flow's WNS on the last rows is set by the remap's primitive inputs, which
the flow reads about 35 ps later than flat timing. The release candidate's
hold of +2.1 ps at sign-off is a top path in shift mode
(``u_apb_regs.core_index[1]`` to the clock-gate enable of ``u_core_regs``).

Not done
--------

- No ECO with the spare cells, and none from flat timing's figures: the hold
  step decides by the flow's own timing.
- The noise cures are off at the top and nothing checks crosstalk.
