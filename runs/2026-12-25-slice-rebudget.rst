Slice rebudget
==============

The slice carried its first budgets through the first full pass: 535 ps outside
on every port and 0 ps as the minimum. We set them once from the four
contexts that the routed top gives the slice, reclosed the slice, rebuilt the
top on its new views and timed the whole design flat again.

Method
------

``scripts/flat_timing.tcl`` now writes, for every partition pin, the latest
arrival at a load inside, the earliest arrival at the driver outside and the
setup and hold requirements on the other side, with the mean late and early
clock arrival of the instance's own registers. ``scripts/slice_budget.py``
turns these into the top's part of each port group, late at SS in func and
early at FF in func and shift, takes the worst of ``u_slice0`` to ``u_slice3``
and adds 45 ps, the port window. The derivation and the budget table are in
the specification, section on constraints and budgets. The one slice SDC of
each mode and the ``[[timing.port]]`` entries of ``signoff/hzc_slice.toml``
carry the result.

The contexts came from the flat timing of the first full pass's layouts
(sessions of ``make flat-timing`` at commit d0747ed, with the new context
table). The after figures come from flat timing of the layouts that commit
309dd9a builds, with the sign-off parasitics of each level; the clean full run
of the release rebuilt the same layouts.

Results
-------

The generated table (``runs/slice_budget.rst``, from
``scripts/slice_budget.py``) gives each group's context, the instance that set
it, and flat slack before and after. In short:

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 26 26

   * - group
     - budget before (max / min)
     - budget after
     - flat SS setup, before / after
     - flat FF hold, before / after
   * - ``cmd``
     - 535 / 0
     - 540 / -10
     - 195.9 / 183.7 ps
     - 42.1 / 61.8 ps
   * - ``res``
     - 535 / 0
     - 685 / 10
     - 83.4 / 132.9 ps
     - 93.0 / 78.0 ps
   * - ``rst_n``
     - 535 / 0
     - 570 / 25
     - 109.3 / 160.0 ps
     - 74.0 / 85.9 ps
   * - ``scan_en``
     - 535 / 0
     - 480 / 45
     - 137.6 / 110.6 ps
     - 102.6 / 89.3 ps
   * - ``scan_in``
     - 535 / 0
     - 455 / 20
     - 303.9 / 285.0 ps
     - 55.3 / 35.1 ps
   * - ``scan_out``
     - 535 / 0
     - 425 / -15
     - 303.9 / 285.0 ps
     - 95.1 / 80.3 ps
   * - ``test_mode``
     - 535 / 0
     - 455 / 45
     - no path
     - no path

The results needed the only real tightening: ``u_slice0`` sends them about
350 um east to the combiner, and the top's part was 639.4 ps against the old
535 ps. Under the new budget the slice closes with the results' registers
placed for it, and the flat setup slack through ``res`` rose from 83.4 to
132.9 ps. Every other group kept or gained room inside the slice.

The reclosed slice, whole sign-off run (``--record``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - first full pass
     - after the rebudget
   * - verdict
     - PASS
     - PASS
   * - setup slack, worst
     - +27.4 ps
     - +23.6 ps
   * - hold slack, worst
     - +5.0 ps
     - +7.9 ps
   * - cell area
     - 851.9 um2
     - 877.8 um2
   * - hold cells (flow's count)
     - 523
     - 495
   * - die area (goal at most 12,425 um2)
     - 12,424.7 um2
     - 12,424.7 um2

Flat timing of the whole design on the new layouts: setup +23.6 ps at SS (was
+6.1 ps) and hold +7.5 ps at FF (was +3.6 ps), with no miss in either mode.
The partitions' port registers lie within 17.9 ps of the top's mean (window
44.6 ps). ``make slice-budget`` finds the top's part of every group inside
its new budget.

What went wrong on the way
--------------------------

The first whole run of the reclosed slice failed sign-off's port buffer check
on ``scan_in[1]`` to ``scan_in[3]``. The RTL leaves the slice's scan inputs
unread, so the flow gave them no port buffer, and until now hold cells under
the 0 ps minimum had stood in for one. With a 20 ps minimum no hold cell was
needed. Scan stitching now puts a buffer on a scan input that has no load, and
the next run passed. The same run's record check failed too, because the cell
area moved 3%, and the figures were recorded again.

The scan hop from one slice's ``scan_out`` to the next slice's ``scan_in`` is
budgeted on both sides against the slices as built, and the two budgets add up
to more than the cycle. A slice that used its whole allowance on both would
break them. This is listed in the specification.

Not checked
-----------

The margin of 45 ps is the port window, an assumption about how far a rebuilt
top can move a partition, not a measurement. The contexts are those of one
top layout.
