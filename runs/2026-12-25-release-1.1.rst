Release 1.1
===========

Release 1.1 of Grebe-HZC is commit cfefd2d: release 1.0 with spare cells at
every level (*Spare cells*), the hold step after routing sized by need and by
setup, and the partitions' ``scan_en`` branch kept out of placement repair. It
rests on one ``make signoff`` from a fresh clone of that commit, with
``build/`` pointing at an empty folder. Later commits change only documents,
run records and the reports that this run wrote.

The run
-------

``make signoff`` with the default four threads ran from 19:52 to 20:38 UTC
(46 minutes). It synthesized and laid out the three levels to GDS, checked the
committed bump sites against the top's grid, ran each level whole through the
sign-off command in the order of the hierarchy, wrote the hand-off views, and
ran our own checks. It exited with 2, because the slice budget check failed
(below); every other step passed. The final DEFs equal those of the working
build line for line (SHA-256 of the top's ``cd95b5916aff...``), so the extra
DRC draws below, made on the working build, hold for this GDS.

The verdict lines::

   SIGNOFF PASS hzc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hzc_remap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hzc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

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
     - +22.3 ps
   * - hold slack, worst mode and corner
     - +10.2 ps
     - +9.7 ps
     - +12.3 ps
   * - static IR drop, VDD and VSS
     - 0.28%, 0.26%
     - 0.47%, 0.47%
     - 1.21%, 1.59%
   * - power on the workload
     - 34.14 mW
     - 24.67 mW
     - 164.81 mW in all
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
   * - cells at synthesis
     - 5,537
     - 4,203
     - 5,497 (31,825 over all levels)
   * - spare cells
     - 204 in 12 groups
     - 68 in 4 groups
     - 357 in 21 groups (1,241 over all levels)

The top's goals also hold the workload to 750 primitives per 1,000 cycles (at
least 750) and a latency of 14 cycles (at most 16).

Our own checks, in the same run:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - check
     - result
   * - scan shift
     - every chain of every level shifted on the final netlists: top chains of
       1,576, 1,576, 1,575 and 1,029 flops, no spare flop on any
       (``runs/scan_shift.txt``)
   * - reset simulation
     - RESET PASS on the RTL and on the final netlists (``runs/reset_sim.txt``)
   * - utilization and channels
     - starting utilization 52.8% (slice) and 55.4% (remap) against 53% and
       55%, top channels 10.8 um at most (``runs/layout_figures.txt``)
   * - SLVT share, spares apart
     - slice 12.3%, remap 4.0%, top 11.5%, 11.1% over the hierarchy
   * - flat timing
     - setup +18.5 ps at SS and hold +10.2 ps at FF, no miss in func or shift;
       partition port registers within 27.3 ps of the top's mean (the remap;
       window 44.6 ps); the 146 clock pins of the spare flops counted apart
       (``runs/flat_timing.rst``)
   * - slice budgets
     - failed on two groups: the top takes 579.0 ps of the 570 ps ``rst_n``
       budget at ``u_slice2`` and gives 6.4 ps early after ``res_nearer`` of
       ``u_slice2`` against 10 ps; flat slack through them +80.6 ps (setup)
       and +50.5 ps (hold). Both stand in ``signoff/pending``
       (``runs/slice_budget.rst``)
   * - clock insertion and skew
     - ``clk`` 402.2 / 296.1 / 235.3 ps mean at SS / TT / FF, skew 44.6 / 37.2
       / 34.3 ps, level spread 26.3 / 22.3 / 19.9 ps (``runs/clock_report.rst``)
   * - hold census
     - 569, 738 and 2,729 hold cells by the census's count; the flow's hold
       slack over sign-off's +13.7 ps at most on the top (``u_slice0/cmd_zmin[3]``),
       +6.7 ps at the 99th percentile, within the 18 ps margin
       (``runs/hold_census.rst``)
   * - spare cells
     - every check passed at all three levels; furthest logic cell 33.2 um
       (slice, limit 35), 35.8 um (remap, 50) and 47.6 um (top, 50); spare area
       3.0%, 1.1% and 2.6% of the logic area (``runs/LEVEL_spares.rst``,
       pictures ``runs/LEVEL_spares.png``)

``make spare-report-bad`` on the working build failed as it should on each of
its eight bad copies (a group deleted, a loaded output, an untied input, a tie
net reaching a real pin, a wrong master, a moved cell, a 5 um limit and a
garbled group list), each with its own message.

DRC over the whole die
----------------------

Each whole run draws a sample of windows. Further seeds, each with its own
output folder (``build/signoff/drc11/LEVEL.seedN``, ``--only drc -j 2``), ran
on the working build until the draws added up to each die's count. No draw
found a violation.

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 16 18 14

   * - level
     - seed
     - windows drawn
     - violations
     - stock markers
     - time
   * - ``hzc_slice``
     - default
     - 36 of 140
     - 0
     - 10,666
     - 552 s
   * - ``hzc_slice``
     - 1, 2, 3
     - 36 each
     - 0
     - 10,400, 10,606, 10,728
     - 394 to 426 s
   * - ``hzc_remap``
     - default
     - 36 of 42
     - 0
     - 14,399
     - 483 s
   * - ``hzc_remap``
     - 1
     - 36
     - 0
     - 14,348
     - 314 s
   * - ``hzc_top``
     - default
     - 135 of 675
     - 0
     - 58,747
     - 824 s
   * - ``hzc_top``
     - 1, 2, 3, 4
     - 135 each
     - 0
     - 61,115, 58,403, 59,682, 58,216
     - 2,293 to 2,437 s

That is 144 windows drawn for the slice's 140, 72 for the remap's 42 and 675
for the top's 675. Draws may overlap, so the number of distinct windows
covered is not known. The stock markers are those of the rules that stock
blocks break too, which sign-off does not judge.

Hand-off views
--------------

``make views`` in the same run wrote ``build/views/LEVEL/`` for the three
levels: the GDS, the LEF, Liberty models at the slow, typical and fast
corners, the final netlist, the sign-off SPEF under each corner's name, the
SDC of each mode and a ``MANIFEST.rst``. Each manifest names commit cfefd2d
with a clean working tree and the level's PASS verdict. SHA-256 of the main
files:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - level
     - GDS
     - netlist
   * - ``hzc_slice``
     - ``84bf908cdc7c...``
     - ``d0e715e3003b...``
   * - ``hzc_remap``
     - ``bd92d05ebd76...``
     - ``8581b02932b8...``
   * - ``hzc_top``
     - ``b6ea413f83df...``
     - ``a09ffa6b3839...``

Release bars
------------

``signoff run signoff/LEVEL.toml --release`` ran at each level on the same
layouts, each with its own output folder (``build/signoff/LEVEL.release``)::

   SIGNOFF PASS hzc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hzc_remap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hzc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release bars left nothing of the sign-off command open at any level. The
sign-off command does not read the two rows of our own in ``signoff/pending``.

Open items
----------

``signoff/pending`` holds the two slice budget misses above, with their
figures and causes. The other known limits are in the README and the
integration notes: small hold margins, DRC on sampled windows whose draws may
overlap, estimates on the typical-only SRAM views, the scan hop budgets
between slices, which add up to more than the cycle, one remap spare group
spread over 29 um, and no ECO made with the spares yet.
