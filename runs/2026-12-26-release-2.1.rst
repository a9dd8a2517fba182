Release 2.1
===========

Release 2.1 of Grebe-HZC is commit 989b515. It holds two tops of the same
RTL at 1.2 GHz around release 2.0's partitions: the 3:1 product top
``hzc_top`` and the derivative ``hzc_top_2x2`` for the second SoC's slot (run
record *Derivative top hzc_top_2x2*). It rests on one ``make signoff`` from a
fresh clone of that commit, with ``build/`` pointing at an empty folder. Later
commits change only documents, run records, the CI's placed-stage spare check
and the reports that this run wrote, none of which the run makes from or
reads.

The run
-------

``make -j2 signoff`` with the default four threads ran from 17:52 to 19:26
UTC (94 minutes), with a CI run, the release-bar runs and the
derivative's DRC draws sharing the machine. It synthesized and laid out the
four levels to GDS, wrote the partitions' views, checked both tops' committed
bump sites against their grids, ran the partitions' whole sign-off runs side
by side and then the two tops', wrote the hand-off views with ``make views``
and ran our own checks for both tops. It exited with 2 and the line ``make
signoff failed: partition-budget``: every other step passed, and the budget
check failed only at the derivative's primitive inputs (below).

The clone stood in a folder with no ``../shared/lock`` beside it, so the
whole runs of ``make signoff`` found nothing to compare in their lock check
(N/A). The release-bar runs below ran where the lock is found, and passed it.

The verdict lines of ``make signoff``::

   SIGNOFF PASS hzc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hzc_remap: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hzc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS hzc_top_2x2: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The layouts
-----------

Every final DEF has the SHA-256 of the layout that it should have: the slice
(``92d6b7a1...``), the remap (``98484f40...``) and the product top
(``27bae9e9...``) those of release 2.0, and the derivative (``18ecd53d...``)
that of the working build, on which its record, its DRC draws and the tops'
release-bar runs ran. The derivative's GDS files of the two builds are the
same apart from their dates (``scripts/gds_dates.py``).

Release bars
------------

``signoff run signoff/LEVEL.toml --release``, each with its own ``--out``:
SIGNOFF PASS at all four levels, each report with ``release: true``. The
partitions' runs ran on this build (29 passed each), the tops' on the working
build's identical layouts (30 passed each)::

   SIGNOFF PASS hzc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hzc_remap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hzc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS hzc_top_2x2: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - hzc_slice
     - hzc_remap
     - hzc_top
     - hzc_top_2x2
   * - setup / hold slack, worst mode and corner
     - +26.6 / +10.6 ps
     - +25.6 / +8.8 ps
     - +23.8 / +9.4 ps
     - +17.8 / +5.0 ps
   * - static IR drop, VDD / VSS
     - 0.30 / 0.27%
     - 0.49 / 0.49%
     - 1.24 / 1.64%
     - 1.10 / 1.64%
   * - power on the workload, TT
     - 35.1 mW
     - 25.9 mW
     - 169.6 mW
     - 169.4 mW
   * - wire length
     - own run
     - own run
     - 146,912 um
     - 107,325 um
   * - mutants caught, all / control
     - 29 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
   * - die area (goal)
     - 12,424.7 um2 (12,425)
     - 3,317.0 um2 (3,318)
     - 65,428.8 um2 (65,430)
     - 68,262.8 um2 (68,685)

The product top's hold is +9.4 ps where release 2.0 had +4.1 ps: the shift
constraints no longer check hold from ``pclk`` registers into the clock
gates' enables, which ``scan_en`` opens in shift (constraints notes). The
mutant figures follow the tests that the bench gained (README, open items).

Our own checks
--------------

In the order of the run, each for both tops where it has a top's part:

- Scan shift of every chain on the final netlists: pass at every level (each
  top 1577, 1577, 1575 and 1030 flops; ``runs/scan_shift.txt``,
  ``runs/hzc_top_2x2_scan_shift.txt``).
- Reset simulation on the RTL and the final netlists: no control output
  unknown (``runs/reset_sim.txt``, ``runs/hzc_top_2x2_reset_sim.txt``).
- Layout figures: all checks passed, the derivative's logic region listed
  apart and every channel at most 12 um (``runs/layout_figures.txt``,
  ``runs/hzc_top_2x2_layout_figures.txt``).
- Flat timing at SS and FF in both modes: passed, product +26.4 ps setup and
  +8.9 ps hold, derivative +18.0 and +6.1 ps.
- Partition budgets: the product top keeps every budget with its margins, as
  at release 2.0 (least room at the remap's request outputs, 16.2 ps late,
  and primitive inputs, 21.6 ps late and 12.9 ps early). The derivative keeps
  every budget with its margins but the remap's primitive inputs, 388.2 ps of
  400 ps late, 11.8 ps left against the 12 ps margin, and 5.2 ps early::

     BUDGET FAILED: hzc_remap prim: input late part 388.2 ps against 400 ps, 11.8 ps left

- Clock report: skew of the hierarchy 55.6 ps (product) and 41.7 ps
  (derivative) at SS; the derivative's remap +9.4 ps at SS and +11.3 ps at
  FF after the top's mean.
- Hold census: 2,660 hold cells at the product top (1,656 on scan inputs) and
  2,340 at the derivative (496).
- Spare report of every level and the spare pictures: passed.

DRC over the whole die
----------------------

Each whole run draws 36 of the slice's 140 windows, 36 of the remap's 42,
135 of the product top's 675 and 145 of the derivative's 725. The partitions
and the product top are release 2.0's layouts, whose draws with further seeds
added up to 144 of 140, 72 of 42 and 675 of 675 windows (record *Release
2.0*). For the derivative, ``signoff run signoff/hzc_top_2x2.toml --only drc
--seed N``, each with its own ``--out``, ran seeds 1 to 4 on the working
build's layout: with the run's own draw they add up to 725 of 725 windows, and
no draw found a violation. Draws may overlap, so some windows may still be
undrawn.

Views
-----

``make views`` wrote the GDS, LEF, Liberty at SS, TT and FF, the final
netlist, the SPEF of each corner and the SDC of each mode for every level into
``build/views/LEVEL``, with a manifest naming commit 989b515 (working tree
clean) and each file's SHA-256. The derivative's files are named after its
level and hold the module ``hzc_top``.

What is open
------------

The derivative keeps the remap's primitive inputs 0.2 ps under the budget
check's 12 ps late margin, so ``make partition-budget`` and with it ``make
signoff`` report that check as failed (README, open items). One slice mutant
stays in ``tb/pending``. The rest of the open items are release 2.0's, with
the changes that the README lists.
