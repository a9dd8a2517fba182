Bench against the mutants of every level
========================================

The first mutation runs of the sign-off command, on the bench as first
written (commit c72803b), caught 18 of 30 mutants in the slice, 21 in the remap
and 23 at the top, against a bar of 26. The top's first try did not run at
all: with no mutant on, the workload failed on the RTL as the mutation tool
reads it::

    error run: with no mutant on, run test=workload of hzc_tb does not pass on
    the RTL as Yosys reads it: BENCH FAIL: draw for tag 0, expected cull

Swapping the read form of one top module at a time into the bench found the
update decode. Its lane mask was written through a variable part-select inside
a loop, which that reader took as no write, so every update there had an empty
mask. The mask is now formed by compare (commit e0d468f), and both
readers agree.

Most survivors were low-order bits of compares and of merged or widened
bounds, the bypass address compare, the sweep's per-region rates and the
off-identity warp. The bench gained directed cases for each, inside its
eleven runs, and the top gained assertions on the partitions' ports.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - level, draw
     - before
     - after (commit f83d004)
     - bar
     - kind of survivor left
   * - slice, all
     - 18 / 30
     - 29 / 30
     - 26
     - merge-register gate always on
   * - slice, control
     - 18 / 20
     - 20 / 20
     - 14
     -
   * - remap, all
     - 21 / 30
     - 29 / 30
     - 26
     - sweep valid falls later
   * - remap, control
     - 20 / 20
     - 20 / 20
     - 14
     -
   * - top, all
     - 23 / 30
     - 30 / 30
     - 26
     -
   * - top, control
     - 18 / 20
     - 19 / 20
     - 14
     - APB read data not held between transfers

The three survivors change nothing that the specification defines at a port:
the merge register reloading every cycle is read only at the edge after a real
load, the sweep handshake has no stated timing, and APB read data is only
defined in the last cycle of a read. The eleven runs take 1.5 to 2.1 s of
simulation together.
