Speed grade at 1.2 GHz
======================

Release 2.0 runs ``clk`` at 833 ps instead of 892 ps, with the function of
release 1.3 in ``rtl/`` and the bench locked. We first laid every level out
again from the RTL as it stood, with nothing changed but the period (the first
full pass), read the worst paths by class, and then fixed the classes that
were short at their cause. The first full pass already met setup at every
level after repair, but it did so by making 46.7% of the slice's cells SLVT
(a count of the masters in its final netlist, taps, fillers and spares left
out), over the 35% that a level may hold, and the top missed hold by 0.1 ps at the
remap's primitive inputs. After the work every level signs off at 833 ps with
the slice at 25.6% SLVT.

Paths by class before the work
------------------------------

``make path-classes`` (``scripts/path_classes.tcl``) counts each endpoint's
worst setup path at placement under the first class that matches it, at SS
with wires estimated from placement and ideal clocks, the top's partitions by
their budget views. The 0.892 ns column is release 1.3's placement (release
build of commit ed7f563, the base top), the first-pass column the placement
of the folded RTL at 833 ps before any timing change (commit 3c6fc9a), and the
last column the released layouts.

.. list-table:: Worst setup slack (ps) and negative endpoints of each path class at placement, SS
   :header-rows: 1
   :widths: 12 20 17 17 17

   * - level
     - class
     - 0.892 ns, release 1.3
     - 0.833 ns, first pass
     - 0.833 ns, release 2.0
   * - hzc_slice
     - bank read
     - 28.7 (0 of 482)
     - -29.1 (1 of 482)
     - 12.5 (0 of 471)
   * - hzc_slice
     - command input
     - 226.7 (0 of 62)
     - 172.3 (0 of 62)
     - 301.2 (0 of 62)
   * - hzc_slice
     - result output
     - 30.8 (0 of 3)
     - -7.6 (2 of 3)
     - 7.1 (0 of 3)
   * - hzc_slice
     - register to register
     - 112.4 (0 of 1299)
     - 49.2 (0 of 1299)
     - 48.1 (0 of 1310)
   * - hzc_slice
     - other
     - 130.8 (0 of 680)
     - 44.8 (0 of 680)
     - 163.2 (0 of 680)
   * - hzc_remap
     - table read
     - 104.1 (0 of 123)
     - 82.2 (0 of 138)
     - 202.4 (0 of 131)
   * - hzc_remap
     - primitive input
     - 90.9 (0 of 177)
     - 47.7 (0 of 211)
     - 70.7 (0 of 180)
   * - hzc_remap
     - warp arithmetic
     - -1.5 (1 of 420)
     - -71.4 (4 of 415)
     - -12.6 (1 of 412)
   * - hzc_remap
     - request output
     - 155.9 (0 of 222)
     - 106.3 (0 of 222)
     - 91.9 (0 of 222)
   * - hzc_remap
     - register to register
     - 14.0 (0 of 1522)
     - -15.0 (2 of 1477)
     - -38.6 (1 of 1520)
   * - hzc_remap
     - other
     - 59.0 (0 of 1206)
     - 5.8 (0 of 1207)
     - 107.9 (0 of 1205)
   * - hzc_top
     - APB to core
     - 180.0 (0 of 107)
     - 140.9 (0 of 105)
     - 78.5 (0 of 106)
   * - hzc_top
     - spine hops
     - -26.5 (1 of 911)
     - -15.9 (1 of 899)
     - -80.4 (2 of 903)
   * - hzc_top
     - combiner
     - 110.2 (0 of 596)
     - 37.1 (0 of 603)
     - 41.9 (0 of 603)
   * - hzc_top
     - top ports
     - 65.7 (0 of 2363)
     - -15.7 (19 of 2368)
     - -64.3 (1 of 2365)
   * - hzc_top
     - register to register
     - 72.3 (0 of 2867)
     - 2.9 (0 of 2878)
     - 57.9 (0 of 2876)

At placement the slice's bank reads into its result and merge registers, its
result outputs and the remap's warp multiply were short, and at the top the
``scan_en`` and ``test_mode`` fan-outs. After routing, the first full pass's
sign-off runs gave the worst paths below (slack in ps; hold at FF):

.. list-table:: First full pass at 833 ps, sign-off
   :header-rows: 1
   :widths: 14 10 38 10 28

   * - level
     - setup
     - worst setup path
     - hold
     - worst hold path
   * - hzc_slice
     - +21.1
     - ``u_bank2.u_ram`` to ``merge_word[124]`` of column B
     - +10.4
     - ``cmd_zmin[5]`` to its register
   * - hzc_remap
     - +17.5
     - ``scan_en`` to the enable of ``u_warp.u_lookup_gate``
     - +8.7
     - ``cfg_data[40]`` to its register
   * - hzc_top
     - passed
     - (the run was stopped after its slack check)
     - -0.1
     - ``prim_data[85]`` to ``u_remap/prim_data[85]``

Flat timing of the first pass gave +21.2 ps setup at SS (bank read into a
merge register of ``u_slice2``) and +0.7 ps hold at FF (``prim_data[85]``
into the remap's skid register).

Fixes
-----

Sweep bounds in one step (slice, bank read into the merge registers). The
sweep took the smallest minimum and largest maximum of a word's four lanes in
two rounds of compare and select, both after the bank read and the bypass
select. ``hzc_slice_merge`` now compares every pair of lanes at once and picks
the winner in one step. With this change alone the slice's placement at 833 ps
took the worst bank read into a merge register from +6.7 to +45.0 ps and the
median from +25.6 to +57.9 ps. The register boundaries are unchanged.

SRAM clock tap at the port (slice, every bank read). The banks' clock chains
stopped on the root buffer's net, so the banks were clocked about 20 ps after
the merge registers behind their clock gates, while their inputs had 150 to
210 ps of setup to spare. The tap step may now move a chain onto the clock
port's own net, and all four banks went there. The step's estimate of the
read slack after the tree went from -34.6..-13.5 ps to +32.4..+50.0 ps, and
the earlier clock also covers most of the banks' input hold: the slice's hold
cells fell from 456 to 147.

SLVT price in synthesis (slice). Repair recovers Vt where slack allows. At
892 ps the slice's SLVT share went from 41% at placement to 12% after the
tree; in the first pass at 833 ps it rose to 46.7%. Synthesis had also used
44% SLVT once the estimate stopped relaxing the clock, which it had done while
the slice's ``rst_n`` budget left those paths far short. Pricing SLVT 10%
above its twins gave 12% SLVT at synthesis with the same estimated worst slack
(-48 ps), and with the two fixes above the slice ends at 25.6%.

Budgets set again (slice and remap, port paths). Each group takes its context
from flat timing of the first pass, plus a window of 42 ps (5% of the period)
for the maximum, rounded outward to 5 ps (``scripts/partition_budget.py
--rebudget 42``, report ``runs/partition_budget_first_pass_833.rst``). The
remap's ``scan_en``, whose 535 ps had left its clock gate enables 17.5 ps,
now has 385 ps. The first try also raised each minimum to the context less the
window; the top's flow then padded those pins with 565 more hold cells, which
put the slices' results 39 ps short of the combiner at SS, since the flow reads
a partition pin's early side up to 59 ps under flat timing. Minimums are now
only lowered. The remap's primitive inputs keep the top port's 330 ps plus
70 ps, and the slice's results keep 685 ps (the rule gives 690 ps, and their
part inside is a register and its output buffer).

The remap's warp multiply and the top's fan-outs needed no change of their
own. After the SLVT price, synthesis built the remap's multiply differently
and the class went from -71.4 to -12.6 ps at placement; repair closes the rest.
At the top, repair buffers ``scan_en`` and ``test_mode`` as before. The top's
flow still reads the remap's primitive inputs 28 ps over their budget view
(-13.6 ps at release 1.3), where flat timing leaves them 21.6 ps.

Results
-------

Sign-off figures of the release run (``make signoff`` at commit ad6d7de),
beside release 1.3's (its release run at commit ed7f563, the patched top for
the top). Slack in ps, worst over the mode's corners unless a corner is named.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - hzc_slice
     - hzc_remap
     - hzc_top
   * - setup, func SS
     - +26.6 (+18.5)
     - +25.6 (+35.7)
     - +23.8 (+31.9)
   * - setup, func TT / FF
     - +55.4 / +71.2
     - +128.5 / +164.6
     - +133.7 / +167.6
   * - hold, func SS / TT / FF
     - +33.3 / +20.7 / +10.6
     - +30.3 / +18.7 / +8.8
     - +42.8 / +26.6 / +9.4
   * - hold, shift FF (1.3: worst hold)
     - +10.6 (+10.2)
     - +8.8 (+9.7)
     - +4.1 (+6.7)
   * - setup, shift SS
     - +9,193.6
     - +9,192.6
     - +600.3
   * - SLVT share (1.3)
     - 25.6% (12.3%)
     - 5.3% (4.0%)
     - 9.0% (7.7%)
   * - cells placed, spares apart (1.3)
     - 6,262 (6,603)
     - 5,589 (5,511)
     - 9,883 (9,449)
   * - hold cells, flow count (1.3)
     - 147 (495)
     - 621 (520)
     - 2,468 (2,105)
   * - power on the workload, TT (1.3)
     - 35.1 mW (34.1)
     - 25.9 mW (24.7)
     - 169.6 mW (164.2), partitions included
   * - static IR drop, worse rail (1.3)
     - 0.30% (0.28%)
     - 0.49% (0.47%)
     - 1.64% (1.59%)

The top's worst setup is at the remap's primitive inputs (``prim_data[66]``
to ``u_remap/prim_data[66]``, timed by the remap's view) and its worst hold in
shift at FF into the configuration clock gate's enable. Over the hierarchy the
SLVT share is 18.8%. The partitions' power
rises with the clock in their Liberty part only; the SRAM estimates of the
requirements stay fixed in the sign-off runs (specification, *Power and IR
drop*, gives them scaled: 0.31%, 0.4998% and 1.70% IR drop for the slice,
the remap and the top, the remap's just under its 0.5%).

Flat timing of the whole design (``runs/flat_timing.rst``):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - session
     - first pass at 833 ps
     - release 2.0
     - release 1.3 at 892 ps
   * - SS func, setup / hold
     - +21.2 / +28.2
     - +26.4 / +30.4
     - +18.5 / +26.5
   * - FF func, hold
     - +0.7
     - +8.9
     - +7.3
   * - FF shift, hold
     - +0.7
     - +4.1
     - +7.3

The partitions' port registers lie within 30.5 ps of the top's mean at SS
(``u_slice3``) and 17.5 ps at FF, inside the 41.7 ps window.

Rebudget
--------

Budgets and the worst flat slack through each group, from the first pass's
flat timing with the old budgets (before) and the release's flat timing
(after). Hold is the worse of FF func and FF shift.

.. list-table:: Budgets (max / min, ps) and worst flat slack (ps) through each group
   :header-rows: 1
   :widths: 12 12 8 14 14 10 10 10 10

   * - level
     - group
     - dir
     - budget before
     - budget after
     - setup before
     - setup after
     - hold before
     - hold after
   * - hzc_slice
     - ``cmd``
     - input
     - 540 / -10
     - 410 / -10
     - 246.5
     - 276.3
     - 56.1
     - 55.7
   * - hzc_slice
     - ``res``
     - output
     - 685 / 10
     - 685 / 10
     - 74.2
     - 77.8
     - 124.2
     - 119.1
   * - hzc_slice
     - ``rst_n``
     - input
     - 570 / 25
     - 460 / 25
     - 179.6
     - 173.6
     - 97.7
     - 99.6
   * - hzc_slice
     - ``scan_en``
     - input
     - 480 / 45
     - 395 / 35
     - 151.5
     - 152.5
     - 84.6
     - 78.7
   * - hzc_slice
     - ``test_mode``
     - input
     - 455 / 45
     - 360 / 40
     - none
     - none
     - none
     - none
   * - hzc_slice
     - ``scan_in``
     - input
     - 455 / 20
     - 360 / 10
     - 309.7
     - 332.4
     - 56.5
     - 62.3
   * - hzc_slice
     - ``scan_out``
     - output
     - 425 / -15
     - 335 / -15
     - 309.7
     - 332.4
     - 59.7
     - 70.7
   * - hzc_remap
     - ``prim``
     - input
     - 400 / 0
     - 400 / 0
     - 27.0
     - 26.4
     - 0.7
     - 10.7
   * - hzc_remap
     - ``prim``
     - output
     - 535 / 0
     - 525 / 0
     - 191.6
     - 225.4
     - 142.2
     - 140.8
   * - hzc_remap
     - ``req``
     - input
     - 535 / 0
     - 380 / 0
     - 269.5
     - 359.8
     - 154.6
     - 130.5
   * - hzc_remap
     - ``req``
     - output
     - 535 / 0
     - 560 / 0
     - 133.6
     - 101.4
     - 105.7
     - 112.7
   * - hzc_remap
     - ``cfg``
     - input
     - 535 / 0
     - 205 / -10
     - 444.4
     - 383.6
     - 31.7
     - 51.7
   * - hzc_remap
     - ``cfg``
     - output
     - 535 / 0
     - 560 / 0
     - 165.7
     - 137.8
     - 146.7
     - 158.3
   * - hzc_remap
     - ``scan_en``
     - input
     - 535 / 0
     - 385 / 0
     - 199.6
     - 127.3
     - 108.3
     - 108.4
   * - hzc_remap
     - ``scan_in``
     - input
     - 535 / 0
     - 390 / 0
     - 252.3
     - 320.0
     - 103.9
     - 108.3
   * - hzc_remap
     - ``scan_out``
     - output
     - 535 / 0
     - 535 / 0
     - 370.4
     - 396.8
     - 56.5
     - 62.3
   * - hzc_remap
     - ``rst_n``
     - input
     - 535 / 0
     - 400 / 0
     - 203.3
     - 119.0
     - 99.6
     - 108.4
   * - hzc_remap
     - ``test_mode``
     - input
     - 535 / 0
     - 385 / 0
     - none
     - none
     - none
     - none

What went wrong
---------------

- The slice's placement first stopped in the spare step (FLW-761): a row cut
  by the banks clamped a candidate spot into the segment past them, 43 um
  away, which another group already held. Candidates now stay within three
  group widths of the cell they serve.
- The top's first flow at 833 ps still had the one-core-cycle bounds on the
  APB crossing and on ``rst_n`` at 892 ps; its sign-off run was stopped and
  the top laid out again.
- Raising the partitions' minimums cost the top 565 hold cells and 39 ps of
  setup (above).
- The remap's ``test_mode`` first took the tightest input budget (205 ps) as
  an unread input, which the top's flow missed by 43 ps; it now has
  ``scan_en``'s 385 ps.
- A lane compare written as a tree of 4-bit groups gave synthesis 900 more
  cells and 38% SLVT; it was not kept.
- The sign-off runs of the slice and the remap first failed only their
  record check (period, power, cells), and the top's levels and power
  followed them; the figures were recorded again from those layouts.

Not checked here: SRAM timing and power rest on typical views; the sign-off
runs keep the SRAM power estimates of 1.12 GHz (specification, *Power and IR
drop*, for the scaled figures).
