Release 2.3
===========

Release 2.3 of Grebe-HZC is commit c4b07cf. It mends the sweep's turn against
updates and the core's handling of an APB command cut by ``presetn``, and lays
out both tops again around release 2.2's partitions (run record *Sweep under
load and presetn during a core action (release 2.3)*). It rests on one
``make signoff`` from a fresh clone of that commit, with ``build/`` pointing
at an empty folder and the lock beside the clone. Later commits change only
documents, run records, pictures, the reports that this run wrote,
``tb/pending``, CI's check list and the packages it installs, none of which
the run makes from or reads.

The run
-------

``make -j2 signoff`` with the default four threads ran from 11:36 to
13:31 UTC (114 minutes), with release-bar runs and DRC draws sharing the
machine for most of it. It synthesized and laid out the four levels to GDS,
wrote the partitions' views, checked both tops' committed bump sites against
their grids, ran the partitions' whole sign-off runs side by side and then
the two tops', wrote the hand-off views with ``make views`` (every manifest
names commit c4b07cf with a clean tree) and ran our own checks. It exited
with 0 and the line ``make signoff: every step ran to its end; each level's
verdict is the last line of its run``: every step passed, the spare report of
every level included. The lock stood beside the clone, so every whole run
compared the project with it and passed.

The verdict lines of ``make signoff``::

   SIGNOFF PASS hzc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hzc_remap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hzc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS hzc_top_2x2: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Two earlier starts were stopped in their tops' runs. The one at commit
567a959 was stopped by mistake together with the working build's runs. The
one at commit 7d242ec was stopped because the tops' record checks would have
failed, the committed sign-off figures being still release 2.2's. The
figures were recorded from the working build (commit 1d8b641), and the run
above started again from a fresh clone.

The layouts
-----------

Every final DEF of the clean build has the SHA-256 of the working build's,
on which the records, the DRC draws and the release-bar runs ran:
``hzc_slice`` ``627cac03...``, ``hzc_remap`` ``589b470b...``, ``hzc_top``
``6875d49f...`` and ``hzc_top_2x2`` ``1dc40ae8...``. The partitions' are
those of release 2.2, and a clone of release 2.2 rebuilt its tops with their
released SHA-256 (``ad653ed8...`` and ``589384fc...``), against which the pin
moves below were measured.

Release bars
------------

``signoff run signoff/LEVEL.toml --release``, each with its own ``--out``, on
the working build, with the lock beside the checkout::

   SIGNOFF PASS hzc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hzc_remap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hzc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS hzc_top_2x2: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each report gives ``release: true``.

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
     - +16.7 / +11.2
     - +35.1 / +10.2
   * - power (mW)
     - 23.75 (goal 25.5)
     - 25.88
     - 124.36 (goal 130)
     - 123.92 (goal 130)
   * - IR drop, VDD / VSS
     - 0.21 / 0.20%
     - 0.49 / 0.49%
     - 0.84 / 1.11%
     - 0.74 / 1.11%
   * - mutants, all / control
     - 30 / 30, 20 / 20
     - 30 / 30, 20 / 20
     - 30 / 30, 17 / 20
     - 30 / 30, 17 / 20
   * - coverage, lines / branches
     - 100 / 100%
     - 99.3 / 95.8%
     - 99.4 / 98.2%
     - 99.4 / 98.2%
   * - clock skew / latency (ps)
     - 13.3 / 245.5
     - 11.7 / 202.2
     - 21.0 / 419.1
     - 13.5 / 411.1

Against release 2.2 the product top's setup fell from +30.3 to +16.7 ps (now
``verdict_ready`` into the verdict FIFO's count) and its hold rose from +3.9
to +11.2 ps; its cell area rose from 1,376.2 to 1,432.1 um2 and its
exceptions fell from 16 to 15. The three control mutants that survive at each
top are in the new logic (README, *What is open*).

Our own checks
--------------

From the reports that ``make signoff`` wrote, committed under ``runs/``:

- Action tests: all twelve pass on the RTL, and each of the three broken
  copies fails its test with its own message.
- Gating checks: all twelve bench runs pass with the checks on the RTL and on
  the slice's final netlist, and the four gate-enable mutants fail.
- Flat timing: product top +16.7 / +9.8 ps, derivative +29.5 / +9.8 ps
  (setup at SS / hold at FF, func and shift), every port register inside the
  41.7 ps window.
- Partition budgets: every group kept at both tops. Least room: the
  product's primitive inputs 26.9 ps late and 12.3 ps early and its slices'
  ``scan_en`` 38.0 ps late; the derivative's slice ``scan_en`` 21.6 ps late
  and primitive inputs 27.8 ps late and 11.1 ps early.
- Clock report: skew over the hierarchy 34.9 ps (SS) and 25.4 ps (FF) at the
  product top, 36.0 and 22.8 ps at the derivative, against 39.7 / 34.0 and
  43.0 / 27.7 ps at release 2.2. The product's remap lies 3.2 ps before the
  top's mean at SS, outside R14's 0 to +13 ps, a listed miss; the
  derivative's is +6.1 ps, inside.
- Hold census: 1,908 cells at the product top (1,358 on scan inputs), over
  the 1,800 target, a listed miss, and 1,221 at the derivative (430).
- Scan shift: every chain of both tops shifts (1579, 1579, 1579 and 1030
  flops, against 1577, 1577, 1575 and 1030 at release 2.2). Reset
  simulation: no control output unknown on the RTL or either top's final
  netlist.
- Layout figures: all checks passed (SLVT 32.1%, 7.1%, 11.0% and 9.2%).
- Spare report: every level passes; the product top's furthest logic cell
  lies 48.3 um from a group (50 um), and release 2.2's miss is gone. The
  slice's share is 4.28%, over the 4% limit, which the report gives but does
  not judge, a listed miss.

DRC over the whole die
----------------------

Each whole run draws 36 of the slice's 140 windows, 36 of the remap's 42,
135 of the product top's 675 and 145 of the derivative's 725. The partitions'
layouts are release 2.2's, whose draws reached 144 of 140 windows at the
slice and 72 of 42 at the remap. ``signoff run signoff/LEVEL.toml --only drc
--seed N``, each with its own ``--out``, ran on the working build's tops:
seeds 1 and 2 at each top. With the whole runs' own draw they add up to 405
of the product top's 675 windows and 435 of the derivative's 725, so more
than a third of each top's windows were not drawn for this release. Draws may overlap, and no draw found a violation.

Open items
----------

The product top's 1,908 hold cells are over the plan's target of 1,800, and
three control mutants of the new top logic survive the locked sign-off bench
at both tops, one of which no test of ours catches. That one became the row
of ``tb/pending`` after the release-bar runs, which ran with the list empty.
The README lists these with the rest (*What is open*).
