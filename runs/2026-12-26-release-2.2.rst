Release 2.2
===========

Release 2.2 of Grebe-HZC is commit 4a1fb8e. It gates the clock of each of the
16 memory banks by its accesses and lays out the slice, the remap and both
tops again (run record *Power and area recovery (release 2.2)*). It rests on
one ``make signoff`` from a fresh clone of that commit, with ``build/``
pointing at an empty folder and the lock beside the clone. Later commits
change only documents, run records, pictures and the reports that this run
wrote, none of which the run makes from or reads.

The run
-------

``make -j2 signoff`` with the default four threads ran from 23:57 to 01:41
UTC (104 minutes), with a CI run, the release-bar runs and DRC draws sharing
the machine for most of it. It synthesized and laid out the four levels to
GDS, wrote the partitions' views, checked both tops' committed bump sites
against their grids, ran the partitions' whole sign-off runs side by side and
then the two tops', wrote the hand-off views with ``make views`` (every
manifest names commit 4a1fb8e with a clean tree) and ran our own checks. It
exited with 2 and the line ``make signoff failed: spare-report``: every other
step passed, and the spare report failed only at the product top (below).
The lock stood beside the clone, so every whole run compared the project
with it and passed.

The verdict lines of ``make signoff``::

   SIGNOFF PASS hzc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hzc_remap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hzc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS hzc_top_2x2: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The layouts
-----------

Every final DEF of the clean build has the SHA-256 of the working build's,
on which the records, the DRC draws and the release-bar runs ran:
``hzc_slice`` ``627cac03...``, ``hzc_remap`` ``589b470b...``, ``hzc_top``
``ad653ed8...`` and ``hzc_top_2x2`` ``589384fc...``.

Release bars
------------

``signoff run signoff/LEVEL.toml --release``, each with its own ``--out``, on
the working build: SIGNOFF PASS at all four levels, each report with
``release: true``. The working build's final DEFs are those of the clean
build (above), and the lock was beside the checkout::

   SIGNOFF PASS hzc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hzc_remap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hzc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS hzc_top_2x2: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - figure
     - ``hzc_slice``
     - ``hzc_remap``
     - ``hzc_top``
     - ``hzc_top_2x2``
   * - setup / hold (ps)
     - +29.9 / +5.7
     - +25.7 / +9.2
     - +30.3 / +3.9
     - +26.5 / +12.0
   * - power (mW)
     - 23.75 (goal 25.5)
     - 25.88
     - 124.05 (goal 130)
     - 123.91 (goal 130)
   * - IR drop, VDD / VSS
     - 0.21 / 0.20%
     - 0.49 / 0.49%
     - 0.84 / 1.11%
     - 0.74 / 1.11%
   * - mutants, all / control
     - 30 / 30, 20 / 20
     - 30 / 30, 20 / 20
     - 30 / 30, 20 / 20
     - 30 / 30, 20 / 20
   * - coverage, lines / branches
     - 100 / 100%
     - 99.3 / 95.8%
     - 99.4 / 98.2%
     - 99.4 / 98.2%
   * - clock skew / latency (ps)
     - 13.3 / 245.5
     - 11.7 / 202.2
     - 27.9 / 403.3
     - 14.7 / 421.6

Our own checks
--------------

From the reports that ``make signoff`` wrote, committed under ``runs/``:

- Gating checks: all twelve bench runs pass with the checks on the RTL and on
  the slice's final netlist, and the four gate-enable mutants fail.
- Bank clock (``runs/hzc_slice_bank_clock.txt``): the same file as the
  working build's, byte for byte.
- Flat timing: product top +29.5 / +3.0 ps, derivative +29.5 / +9.8 ps
  (setup at SS / hold at FF, func and shift), every port register inside the
  41.7 ps window.
- Partition budgets: every group kept at both tops. Least room: the
  product's primitive inputs 30.5 ps late and 4.6 ps early and its request
  outputs 38.7 ps early; the derivative's slice ``scan_en`` 12.9 ps late and
  primitive inputs 20.5 ps late and 15.5 ps early.
- Clock report: skew over the hierarchy 39.7 ps (SS) and 34.0 ps (FF) at the
  product top, 43.0 and 27.7 ps at the derivative, against 55.6 / 38.5 and
  41.7 / 25.4 ps at release 2.1. The product's remap lies 17.6 ps after the
  top's mean at SS, outside R14's 0 to +13 ps, a listed miss.
- Hold census: 1,561 cells at the product top (1,016 on scan inputs) and
  1,336 at the derivative (435), both under 1,800.
- Scan shift: every chain of both tops shifts (1577, 1577, 1575 and 1030
  flops). Reset simulation: no control output unknown on the RTL or either
  top's final netlist.
- Layout figures: all checks passed (SLVT 32.1%, 7.1%, 11.0% and 8.9%).
- Spare report: the slice, the remap and the derivative pass; the product
  top fails with one repair buffer 63.5 um from the nearest group against
  50 um. The slice's share is 4.28%, over the 4% limit, which the report
  gives but does not judge. Both are listed misses.

DRC over the whole die
----------------------

Each whole run draws 36 of the slice's 140 windows, 36 of the remap's 42,
135 of the product top's 675 and 145 of the derivative's 725.
``signoff run signoff/LEVEL.toml --only drc --seed N``, each with its own
``--out``, ran on the working build's layouts: seeds 1 to 3 at the slice,
seed 1 at the remap and seed 1 at each top. With the release-bar runs' own
draws they add up to 144 of 140 windows at the slice, 72 of 42 at the remap,
270 of 675 at the product top and 290 of 725 at the derivative, and no draw
found a violation. Seed 2 at the tops was stopped to leave the machine to the
release run, so more than half of each top's windows were not drawn for this
release, and draws may overlap.
