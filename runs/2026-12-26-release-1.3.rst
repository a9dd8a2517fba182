Release 1.3
===========

Release 1.3 of Grebe-HZC is commit ed7f563: release 1.2 with the cull bypass
and the revision ``ID`` as a metal-only ECO on its top (run record *Cull bypass
as a metal-only ECO on the release 1.2 top*). The slice and the remap are
unchanged. It rests on one ``make signoff`` from a fresh clone of that commit,
with ``build/`` pointing at an empty folder. Later commits change only
documents, run records, the reports that this run wrote, the next spin's
budget step and the netlist cone script that the patch table was read from,
none of which the release run makes or reads.

The run
-------

``make signoff`` with the default four threads ran from 05:25 to 06:31
UTC (65 minutes). It synthesized and laid out the three levels to GDS,
rebuilt release 1.2's top byte for byte, applied the ECO (the patched RTL's
synthesis, the patch stage, the final report and GDS of the patched top),
checked the committed bump sites against both tops' grids, ran each level
whole through the sign-off command, the base top and the patched top side by
side, wrote the hand-off views with ``make views`` (the top's from the patched
top), and ran our own checks. It exited with 0: every step passed.

The verdict lines::

   SIGNOFF PASS hzc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hzc_remap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hzc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS hzc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Our own checks, in the order of the run: the base top's DEF against release
1.2's SHA-256 (``eco-base``, OK), the wiring that the ECO changed
(``eco-layers``: 81 nets, M1 to M7 and V1 to V6, supply wiring unchanged), scan
shift of all 12 chains on the patched top's netlist (pass), reset simulation
on the patched RTL and the final netlists (no control output unknown, and the
cull bypass reads 0 in ``STATUS``), layout figures (all checks passed), flat
timing at SS and FF in both modes (passed, four sessions), the partition budget
check (the top keeps every budget of ``hzc_slice`` and ``hzc_remap`` with the
stated margins of 12 ps late and 2 ps early), the clock report, the hold census
and the spare report of every level (passed; the top's against the patch
table), and the spare pictures. ``signoff/pending`` is empty.

A first release run, at commit 369e7ec, gave the same four PASS verdicts and
passed every own check, but failed its bump step: the rule's prerequisite
named the ECO's folder by a variable that the Makefile sets further down, so
make found no rule for ``/final.def``. Commit ed7f563 mends that and compares
the ECO's generated bump file without its header line, which names the DEF.
The layouts of both runs are the same: the same final DEFs.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - hzc_slice
     - hzc_remap
     - hzc_top (base)
     - hzc_top_eco (released)
   * - setup slack, worst mode and corner
     - +18.5 ps
     - +35.7 ps
     - +32.1 ps
     - +31.9 ps
   * - hold slack, worst mode and corner
     - +10.2 ps
     - +9.7 ps
     - +2.1 ps
     - +6.7 ps
   * - static IR drop, VDD and VSS
     - 0.28%, 0.26%
     - 0.47%, 0.47%
     - 1.21%, 1.59%
     - 1.21%, 1.59%
   * - power on the workload
     - 34.14 mW
     - 24.67 mW
     - 164.19 mW in all
     - 164.19 mW in all
   * - lines and branches covered
     - 100% and 100%
     - 99.3% and 95.8%
     - 99.4% and 98.2%
     - 99.4% and 98.2%
   * - mutants caught, all and control
     - 96.7% and 100%
     - 96.7% and 100%
     - 100% and 95%
     - 100% and 95%
   * - frozen against the base
     -
     -
     -
     - 0 changes in base layers, pins, pin order, ports and outline; 81
       nets rerouted

The base top's figures are those of release 1.2 to the last digit; its final
DEF has release 1.2's SHA-256 (``b9798f08943b...``). The slice's and the
remap's final DEFs have release 1.1's and 1.2's (``d6f2af76e633...`` and
``7952c97023f2...``). The patched top's final DEF is ``86c232419f03...``.

Flat timing of the hierarchy with the patched top gives +18.5 ps of setup
(inside ``u_slice0``, as at 1.2) and +7.3 ps of hold (1.2: +2.1). Every
partition's port registers lie within 30.4 ps of the top's mean, inside the
44.6 ps window. Clock insertion is 432.0, 317.8 and 252.1 ps at SS, TT and FF
with 59.4, 45.5 and 41.5 ps of skew over all 5,642 registers
(``runs/clock_report.rst``).

The release bars
----------------

``signoff run signoff/LEVEL.toml --release`` for each of the four
configurations, each with its own ``--out`` (``build/signoff/LEVEL.release``),
on this run's layouts::

   SIGNOFF PASS hzc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hzc_remap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hzc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS hzc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Each report records the release mode (``release: true``). The ECO's
configuration's figures were then recorded from this build with ``--record``
on the checks that give them (``runs/signoff.csv``); the first rows had come
from the first complete ECO run, within the 2% that the record check allows.

DRC over the whole die
----------------------

The slice's and the remap's layouts are those of release 1.1, so the draws
made then hold for them. For the patched top, the release run's DRC drew 135
of the die's 675 windows, and seeds 1 to 4 drew 135 each on the same layout
(record *Cull bypass as a metal-only ECO on the release 1.2 top*); no draw
found a violation.

The next spin
-------------

``make spin`` laid the patched RTL out again through the normal flow, from
synthesis, on this run's partitions (``build/spin/hzc_top``, 1 minute at four
threads), and ``make spin-signoff`` and ``make spin-flat-timing`` judged it.
It is the start of the next base-layer release and is not released.

Its sign-off run (``build/signoff/hzc_top_spin``) passed 29 checks and failed
one: ``record``, since ``runs/signoff.csv`` has no row for ``hzc_top_spin``
and this first run was not made with ``--record``. Figures beside the
released patched top, from the sign-off runs and flat timing
(``runs/flat_timing_spin.rst``; budgets from ``make spin-flat-timing``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - patched top (released)
     - next spin
   * - setup, worst mode and corner
     - +31.9 ps
     - +23.5 ps (func SS)
   * - hold, worst mode and corner
     - +6.7 ps
     - +8.1 ps (shift FF)
   * - flat timing, setup and hold
     - +18.5 ps, +7.3 ps
     - +18.5 ps, +8.1 ps
   * - port registers from the top's mean, worst
     - 30.4 ps
     - 24.5 ps
   * - least budget room (late, remap primitive inputs)
     - 23.9 ps
     - 12.3 ps, inside the 12 ps margin's edge
   * - slices' ``res`` outputs, late room
     - 38.6 ps
     - 75.2 ps
   * - IR drop, VDD and VSS
     - 1.21%, 1.59%
     - 1.21%, 1.59%
   * - power on the workload
     - 164.19 mW
     - 164.22 mW
   * - cell area of the top (placed, no spares)
     - 1,436.7 um2
     - 1,445.3 um2
   * - top's own logic cells and hold cells (flow)
     - 7,344 and 2,105
     - 7,470 and 2,208
   * - spare groups of the top
     - 20, 27 spares used
     - 18, none used
   * - DRC on the default draw
     - no violation
     - no violation

The spin keeps every partition budget, but the remap's primitive inputs only
just (12.3 ps of late room against the 12 ps margin), and its spare groups
follow its own placement (18 groups). Its registers carry the patched RTL's
names, and the bypass register there is a plain flop with an asynchronous
reset and its load in front, on the free-running clock. The scan swap put
``core_wdata1`` and the combiner's copy on the chains (2,077 chain flops
against 2,075); ``cull_bypass`` has no scan twin, since no scan flop of the kit
has an asynchronous reset, and stays off them as in the patched top.
