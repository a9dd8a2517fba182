Partitions signed off
=====================

With the unread ``test_mode`` input of each partition listed under
``[[allow]]`` (the partitions' clock gates take ``scan_en`` alone), the whole
sign-off of ``hzc_slice`` and of ``hzc_remap`` on their routed DEF and GDS
ended in SIGNOFF PASS: 28 checks passed at each, and frozen, antenna, rebuilt,
levels, goals and faults had nothing to judge. The runs are
``signoff run signoff/LEVEL.toml -j 4`` at commit d675322 and after, on the
layouts that the partitions-routed record describes, one run at a time. Their
reports are ``build/signoff/hzc_slice.full2/report.json`` and
``build/signoff/hzc_remap.full2/report.json``.

Slice:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - value
     - limit
   * - setup slack, func, SS / FF
     - +18.0 / +180.4 ps
     - not negative
   * - hold slack, func, SS / FF
     - +18.6 / +1.6 ps
     - not negative
   * - hold slack, shift, FF
     - +1.6 ps
     - not negative
   * - mean clock arrival, SS / FF
     - 171 / 94 ps
     -
   * - IR drop
     - 0.28% (1.9 mV)
     - 0.5%
   * - power on the workload
     - 34.2 mW, 32.6 of it the banks' 5 mW estimates
     -
   * - utilization
     - 54.6%
     -
   * - lines and branches covered
     - 100% and 100%
     - 90%
   * - mutants caught, all and control
     - 96.7% and 100%
     - 85% and 70%
   * - router and DRC markers
     - 0 and 0 (10,022 markers of rules that stock blocks break)
     - 0

Remap:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - value
     - limit
   * - setup slack, func, SS / FF
     - +29.9 / +175.3 ps
     - not negative
   * - hold slack, func, SS / FF
     - +27.7 / +10.2 ps
     - not negative
   * - hold slack, shift, FF
     - +10.2 ps
     - not negative
   * - mean clock arrival, SS / FF
     - 200 / 110 ps
     -
   * - IR drop
     - 0.47% (3.3 mV)
     - 0.5%
   * - power on the workload
     - 24.6 mW, 22.7 of it the SRAMs' estimates
     -
   * - utilization
     - 62.6%
     -
   * - lines and branches covered
     - 99.3% and 95.8%
     - 90%
   * - mutants caught, all and control
     - 96.7% and 100%
     - 85% and 70%
   * - router and DRC markers
     - 0 and 0 (14,192 markers of rules that stock blocks break)
     - 0

The remap's IR drop leaves little margin under its 0.5% share. The thin
fast-corner hold of the slice (+1.6 ps) is on port paths timed with a zero
minimum input delay (``scan_in[3]``, ``cmd_zmin``, ``cmd_zmax``). What they
keep at the top depends on the clock arrival of the taps against the slice's
171 ps insertion (R12), which only flat timing will show. Figures that touch
the banks rest on their typical-only views and are estimates. The deck ran on
36 of the die's 140 windows.
