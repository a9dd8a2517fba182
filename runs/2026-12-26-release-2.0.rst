Release 2.0
===========

Release 2.0 of Grebe-HZC is commit ad6d7de: the 1.2 GHz speed grade, with
``clk`` at 833 ps at every level, release 1.3's cull bypass and ``ID`` in
``rtl/`` and the locked testbench (run record *Speed grade at 1.2 GHz*). It
rests on one ``make signoff`` from a fresh clone of that commit, with
``build/`` pointing at an empty folder. Later commits change only documents,
run records and the reports that this run wrote, none of which the run makes
from or reads.

The run
-------

``make signoff`` with the default four threads ran from 10:36 to 12:15 UTC
(98 minutes, with DRC draws, a CI run and the release-bar runs of the
partitions sharing the machine). It synthesized and laid out the three levels
to GDS,
wrote the partitions' views, checked the committed bump sites against the
top's grid, ran each level whole through the sign-off command in the order of
the hierarchy, wrote the hand-off views with ``make views`` and ran our own
checks. It exited with 0: every step passed.

The verdict lines::

   SIGNOFF PASS hzc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hzc_remap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hzc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Our own checks, in the order of the run: scan shift of all 12 chains on the
final netlists (pass, no flop off a chain), reset simulation on the RTL and
the final netlists (no control output unknown, and the cull bypass reads 0 in
``STATUS``), layout figures (all checks passed), flat timing at SS and FF in
both modes (passed, four sessions), the partition budget check (the top keeps
every budget of ``hzc_slice`` and ``hzc_remap`` with the stated margins of
12 ps late and 2 ps early), the clock report, the hold census, the spare
report of every level (passed) and the spare pictures. ``tb/pending`` is
empty.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - hzc_slice
     - hzc_remap
     - hzc_top
   * - setup slack, worst mode and corner
     - +26.6 ps
     - +25.6 ps
     - +23.8 ps
   * - hold slack, worst mode and corner
     - +10.6 ps
     - +8.8 ps
     - +4.1 ps
   * - static IR drop, VDD / VSS
     - 0.30 / 0.27%
     - 0.49 / 0.49%
     - 1.24 / 1.64%
   * - power on the workload, TT
     - 35.1 mW
     - 25.9 mW
     - 169.6 mW, partitions included
   * - coverage, lines / branches
     - 100 / 100%
     - 99.3 / 95.8%
     - 99.4 / 98.2%
   * - mutants caught, all / control
     - 90 / 100%
     - 96.7 / 100%
     - 96.7 / 95%
   * - cells at synthesis / placed, spares apart
     - 5,649 / 6,262
     - 4,232 / 5,589
     - 5,488 / 9,883
   * - SLVT share
     - 25.6%
     - 5.3%
     - 9.0%
   * - die area (goal)
     - 12,424.7 um2 (12,425)
     - 3,317.0 um2 (3,318)
     - 65,428.8 um2 (65,430)

Flat timing gave +26.4 ps setup at SS and +4.1 ps hold at FF (shift), +8.9 ps
in func, and the top keeps every partition budget, with the least room at the
remap's request outputs (16.2 ps late) and primitive inputs (21.6 ps late,
12.9 ps early). The runs' figures are recorded in ``runs/signoff.csv``; the
record check passed at every level against the rows written before the run
(run record *Speed grade at 1.2 GHz*).

Two of the slice's surviving mutants lie in the sweep's new one-step bounds
(``hzc_slice_merge``: a lane's pick stuck at 1, and one compare stuck at 1),
beside one on a merge clock gate's enable; the remap keeps one in the
sweep's acknowledge and the top one in the walker's window mask and one
control survivor in the APB read-data gate's reset term. With ``tb/`` locked
no test could be added for them.

``signoff run signoff/LEVEL.toml --release``, each with its own ``--out``, on
the same layouts: SIGNOFF PASS at all three levels (29, 29 and 30 passed), and
each report records ``release: true``.

DRC over the whole die
----------------------

Each whole run draws a sample of the die's 10 um windows: 36 of the slice's
140, 36 of the remap's 42 and 135 of the top's 675. Further draws with
``signoff run signoff/LEVEL.toml --only drc --seed N``, each with its own
``--out``, ran on the working build's layouts, whose final DEFs have the same
SHA-256 as the release run's and whose GDS files are the same apart from
their dates (``scripts/gds_dates.py``): seeds 1 to 3 of the slice, seed 1 of
the remap and seeds 1 to 4 of the top. With the release run's own draws they
add up to 144 of 140, 72 of 42 and 675 of 675 windows, and no draw found a
violation. Draws may overlap, so some windows may still be undrawn.

Views
-----

``make views`` wrote the GDS, LEF, Liberty at SS, TT and FF, the final
netlist, the SPEF of each corner and the SDC of each mode for every level into
``build/views/LEVEL``, with a manifest naming commit ad6d7de and each file's
SHA-256. The top's ports, pin sides and layers, port budgets and outline are
those of release 1.3. Its pins sit at new places along their edges (281 of the
297 moved, since the pin placer orders the pins of each region by the new
placement), and its Liberty arcs follow the new layout.
