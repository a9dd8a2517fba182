Release 1.0
===========

Release 1.0 of Grebe-HZC is commit 2dd29b7. It rests on one ``make signoff``
from a fresh clone of that commit, with ``build/`` pointing at an empty folder,
so that every level was rebuilt from synthesis. Later commits change only
documents, run records and the layout of the flat timing report (its worst
path of each check), none of which the layouts or the sign-off runs read.

The run
-------

``make signoff`` with the default four threads ran from 14:19 to 15:10 UTC
(51 minutes) and exited with 0. It synthesized and laid out the three levels
to GDS (about four minutes), checked the committed bump sites against the
top's grid, ran each level whole through the sign-off command in the order of
the hierarchy, wrote the hand-off views, and ran our own checks. The final
DEFs equal those of the working build at 309dd9a line for line, dates aside,
so the DRC draws of *DRC over the whole die* hold for this GDS.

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
     - +23.6 ps
     - +31.9 ps
     - +49.1 ps
   * - hold slack, worst mode and corner
     - +7.9 ps
     - +10.1 ps
     - +7.4 ps
   * - static IR drop, VDD and VSS
     - 0.28%, 0.26%
     - 0.47%, 0.47%
     - 1.21%, 1.59%
   * - power on the workload
     - 34.15 mW
     - 24.67 mW
     - 164.59 mW in all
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
       1,576, 1,576, 1,575 and 1,029 flops (``runs/scan_shift.txt``)
   * - reset simulation
     - RESET PASS on the RTL and on the final netlists (``runs/reset_sim.txt``)
   * - utilization and channels
     - starting utilization 52.8% (slice) and 55.4% (remap) against 53% and
       55%, top channels 10.8 um at most (``runs/layout_figures.txt``)
   * - SLVT share
     - slice 7.1%, remap 4.0%, top 10.2%, 7.6% over the hierarchy
   * - flat timing
     - setup +23.6 ps at SS and hold +7.5 ps at FF, no miss in func or shift;
       partition port registers within 17.9 ps of the top's mean
       (``runs/flat_timing.rst``, written again on the run's sign-off outputs
       to add the worst paths, with the same figures)
   * - slice budgets
     - the top's part of every slice port group inside its budget
       (``make slice-budget``)

Hand-off views
--------------

``make views`` in the same run wrote ``build/views/LEVEL/`` for the three
levels: the GDS, the LEF, Liberty models at the slow, typical and fast
corners, the final netlist, the sign-off SPEF under each corner's name, the
SDC of each mode and a ``MANIFEST.rst``. Each manifest names commit
2dd29b7 with a clean working tree and the level's PASS verdict. SHA-256 of the
main files:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - level
     - GDS
     - netlist
   * - ``hzc_slice``
     - ``2251d87b4a4c...``
     - ``966d7e22532c...``
   * - ``hzc_remap``
     - ``a2a7e2e9792f...``
     - ``e7fd77f96059...``
   * - ``hzc_top``
     - ``88a18f8d6fe3...``
     - ``4f6ad50cb3e1...``

Release bars
------------

``signoff run signoff/LEVEL.toml --release`` ran at each level on the same
layouts, each with its own output folder (``build/signoff/LEVEL.release``),
the three side by side with ``-j 4`` after the clean full run::

   SIGNOFF PASS hzc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hzc_remap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hzc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release bars left nothing open at any level.

Open items
----------

``signoff/pending`` is empty. The known limits are in the README and the
integration notes: thin hold margins (+7.4 ps at the top, +7.5 ps flat), DRC
on sampled windows whose draws may overlap, estimates on the typical-only SRAM
views, and the scan hop budgets between slices, which add up to more than the
cycle.
