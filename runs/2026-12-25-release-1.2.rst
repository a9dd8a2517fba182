Release 1.2
===========

Release 1.2 of Grebe-HZC is commit fdb87a0: release 1.1 with a top whose flow
holds every port budget of the partitions (run record *Partition budgets at
the top*). The slice and the remap are unchanged. It rests on one ``make
signoff`` from a fresh clone of that commit, with ``build/`` pointing at an
empty folder. Later commits change only documents, run records and the
reports that this run wrote.

The run
-------

``make signoff`` with the default four threads ran from 00:30 to 01:23 UTC
(52 minutes). It synthesized and laid out the three levels to GDS, checked the
committed bump sites against the top's grid, ran each level whole through the
sign-off command in the order of the hierarchy, wrote the hand-off views with
``make views``, and ran our own checks. It exited with 0: every step passed.

The verdict lines::

   SIGNOFF PASS hzc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hzc_remap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hzc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Our own checks, in the order of the run: scan shift of all 12 chains (pass),
reset simulation on the RTL and the final netlists (no control output
unknown), layout figures (all checks passed), flat timing at SS and FF in both
modes (passed, four sessions), the partition budget check (the top keeps every
budget of ``hzc_slice`` and ``hzc_remap`` with the stated margins of 12 ps
late and 2 ps early), the clock report, the hold census and the spare report
of every level (passed), and the spare pictures. ``signoff/pending`` is empty.

The final DEFs equal those of the working build line for line (top SHA-256
``b9798f08943b...``), and a top laid out on the working build at eight threads
and again at four gave the same DEF, so the extra DRC draws below, made on the
working build, hold for this GDS.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - hzc_slice
     - hzc_remap
     - hzc_top
   * - setup slack, worst mode and corner
     - +18.5 ps
     - +35.7 ps
     - +32.1 ps (+22.3 at 1.1)
   * - hold slack, worst mode and corner
     - +10.2 ps
     - +9.7 ps
     - +2.1 ps (+12.3 at 1.1)
   * - static IR drop, VDD and VSS
     - 0.28%, 0.26%
     - 0.47%, 0.47%
     - 1.21%, 1.59% (the same at 1.1)
   * - power on the workload
     - 34.14 mW
     - 24.67 mW
     - 164.19 mW in all (164.81 at 1.1)
   * - die area against its goal
     - 12,424.7 of 12,425 um2
     - 3,317.0 of 3,318 um2
     - 65,428.8 of 65,430 um2
   * - lines and branches covered
     - 100% and 100%
     - 99.3% and 95.8%
     - 99.4% and 98.2%
   * - mutants caught, all and control
     - 96.7% and 100%
     - 96.7% and 100%
     - 100% and 95%
   * - logic cells of the top's own, hold cells
     -
     -
     - 7,344 and 2,105 (10,152 and 2,511 at 1.1)

The top's worst hold, +2.1 ps, is at the clock-gate enable of ``u_core_regs``
in shift mode, from ``u_apb_regs.core_index[1]``, a top path. Flat timing of
the whole hierarchy gives +18.5 ps of setup (inside ``u_slice0``, as at 1.1)
and +2.1 ps of hold at the same enable (+6.8 ps in functional mode; +10.2 ps at
1.1). Every partition's port registers lie within 29.8 ps of the top's mean,
inside the 44.6 ps window. Clock insertion is 431.8, 317.6 and 252.0 ps at SS,
TT and FF with 58.9, 45.4 and 41.7 ps of skew over all 5,640 registers
(``runs/clock_report.rst``).

The partitions
--------------

The slice and the remap were laid out again from synthesis by this run and
came out as at release 1.1: their final DEFs have the same SHA-256
(``d6f2af76e633...`` and ``7952c97023f2...``). Their GDS files do not, since
the GDS writer stamps the library and every structure with the time of
writing. ``scripts/gds_dates.py`` hashes a GDS with those dates set to zero,
and gives the same hash for each partition's GDS of both releases (205 date
records in the slice's, 194 in the remap's). The same script fails on the
slice's GDS against the remap's and on a GDS cut short. Their sign-off figures
are those of release 1.1 to the last digit.

Budgets before and after
------------------------

The check's table at release 1.1 (the release 1.1 top, read by the new check)
and at this release. The slice's four instances count as one group, and the
top's part is that of the worst pin and instance. The remap's scan outputs
feed ``u_slice0`` directly and are judged at its scan inputs, and
``test_mode`` has no late side at either level.

.. list-table:: Top's part in ps, flat timing (late at SS func, early at FF func and shift)
   :header-rows: 1
   :widths: 22 8 10 13 13 10 13 13

   * - group
     - dir
     - max
     - late 1.1
     - late 1.2
     - min
     - early 1.1
     - early 1.2
   * - slice ``cmd``
     - in
     - 540
     - 479.1
     - 368.5
     - -10
     - 43.6
     - 36.9
   * - slice ``res``
     - out
     - 685
     - 635.7
     - 647.9
     - 10
     - 9.2
     - 86.7
   * - slice ``rst_n``
     - in
     - 570
     - 579.0
     - 396.3
     - 25
     - 152.9
     - 90.6
   * - slice ``scan_en``
     - in
     - 480
     - 406.7
     - 351.2
     - 45
     - 108.0
     - 90.5
   * - slice ``test_mode``
     - in
     - 455
     - none
     - none
     - 45
     - 48.3
     - 77.8
   * - slice ``scan_in``
     - in
     - 455
     - 451.2
     - 350.7
     - 20
     - 57.0
     - 74.2
   * - slice ``scan_out``
     - out
     - 425
     - 229.3
     - 304.6
     - -15
     - 27.3
     - 31.2
   * - remap ``prim``
     - in
     - 400
     - 420.3
     - 375.9
     - 0
     - 11.4
     - 7.4
   * - remap ``prim``
     - out
     - 535
     - 525.2
     - 464.5
     - 0
     - 137.4
     - 87.8
   * - remap ``req``
     - in
     - 535
     - 548.1
     - 378.6
     - 0
     - 209.5
     - 124.8
   * - remap ``req``
     - out
     - 535
     - 643.5
     - 502.3
     - 0
     - 35.7
     - 59.2
   * - remap ``cfg``
     - in
     - 535
     - 193.6
     - 162.2
     - 0
     - 37.5
     - 33.2
   * - remap ``cfg``
     - out
     - 535
     - 404.7
     - 517.2
     - 0
     - 18.5
     - 108.0
   * - remap ``scan_en``
     - in
     - 535
     - 395.3
     - 349.0
     - 0
     - 116.0
     - 95.9
   * - remap ``scan_in``
     - in
     - 535
     - 465.1
     - 331.6
     - 0
     - 117.0
     - 91.2
   * - remap ``rst_n``
     - in
     - 535
     - 483.3
     - 340.8
     - 0
     - 150.2
     - 87.5
   * - remap ``test_mode``
     - in
     - 535
     - none
     - none
     - 0
     - 141.4
     - 76.8

The whole table, with the pin that sets each figure and the flat slack of
every group, is ``runs/partition_budget.rst``. ``make partition-budget-bad``
on this run failed, as it should, on a slice budget 100 ps tighter on ``res``
(``hzc_slice res: output late part 647.9 ps over 585 ps``), a remap budget
tighter on ``cfg`` outputs (``hzc_remap cfg: output late part 517.2 ps over
335 ps``) and a cut line in a copy of the SS context.

The flow's own estimates of the same groups are in
``runs/hzc_top_budget_placed.txt`` (after placement, ideal clocks) and
``runs/hzc_top_budget_routed.txt`` (after routing). After routing they put
every group inside its budget but the remap's primitive inputs, 13.6 ps over
late and 4.3 ps under early, which the flow reads about 35 ps later and 11 ps
earlier than flat timing. After routing, 113 partition inputs stood under the
hold step's 18 ps target, all of them primitive inputs of the remap. Each
wanted two delay cells and took the one that its setup paid for, an HB1xp67
(``build/hzc_top/hold_eco.txt``).

Hold margin
-----------

The hold census of this run (``runs/hold_census.rst``) gives the top's flow
over sign-off hold slack as +1.9 ps on average, +12.3 ps at the 99th
percentile and +24.2 ps at most, at ``g_slice[1].u_tap.cmd_zmin[11]``, which
sign-off still holds. The top's margins stay at 20 ps for the repair after the
tree and 18 ps for the partition inputs after routing, and their reasons in
the top's flow settings now give these figures.

DRC over the whole die
----------------------

The slice's and the remap's layouts are those of release 1.1, so its draws
hold for them (144 of the slice's 140 windows and 72 of the remap's 42, no
violation). For the new top, further seeds ran on the working build, each with
its own output folder (``build/signoff/drc12/hzc_top.seedN``, ``--only drc
-j 2``), until the draws added up to its count. No draw found a violation.

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 16 18 14

   * - level
     - seed
     - windows drawn
     - violations
     - stock markers
     - time
   * - ``hzc_top``
     - default (release run)
     - 135 of 675
     - 0
     - 55,105
     - 1,604 s
   * - ``hzc_top``
     - 1
     - 135
     - 0
     - 57,191
     - 2,446 s
   * - ``hzc_top``
     - 2
     - 135
     - 0
     - 55,095
     - 2,284 s
   * - ``hzc_top``
     - 3
     - 135
     - 0
     - 56,459
     - 2,481 s
   * - ``hzc_top``
     - 4
     - 135
     - 0
     - 54,764
     - 2,352 s

Stock markers are those of the 16 or 17 rules that stock blocks break too,
which sign-off does not judge. The draws may overlap, so the number of
distinct windows covered is not known.

Release runs
------------

``signoff run signoff/LEVEL.toml --release`` ran at each level on the release
run's layouts, each with its own output folder (``build/signoff/LEVEL.release``,
``-j 4``)::

   SIGNOFF PASS hzc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hzc_remap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hzc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make views`` ran inside ``make signoff`` and wrote the hand-off views of
every level to ``build/views/LEVEL/``, each with a manifest that names commit
fdb87a0 and every file's SHA-256.

CI (``.ci/run``, the README's test command) passed on a clean clone of the
release's report commit with an empty ``HOME`` in 781 s.

Not checked
-----------

The kit has no antenna rules, so no level has an antenna check. Crosstalk is
not analysed, and the router's noise cures are off for the top's nets over
the partitions. Scan capture cycles and shift with cell delays were not
simulated. The SRAM figures rest on typical-only views and are estimates.
