DRC over the whole die
======================

Sign-off's DRC runs the kit's deck on a sample of windows of each die: 36 of
the slice's 140, 36 of the remap's 42 and 135 of the top's 675. In the first
full pass the slice's own sample missed an M4.S.2 marker at a bank pin edge
that only the top's sample found. For the release we drew further windows with
``--seed``, each run with its own output folder, until the windows drawn at
each level added up to at least the die's count.

The runs are ``signoff run signoff/LEVEL.toml --only drc --seed N --out
build/signoff/drc/LEVEL.seedN`` on the final layouts of commit 2dd29b7
(``-j 2``), together with the default draw of each level's whole run. The
release's clean full run rebuilt the same DEFs at all three levels (checked
line for line, dates aside), so these draws hold for its GDS.

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 14 18 24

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
     - 10,658
     - 550 s
   * - ``hzc_slice``
     - 1
     - 36
     - 0
     - 10,276
     - 377 s
   * - ``hzc_slice``
     - 2
     - 36
     - 0
     - 10,741
     - 410 s
   * - ``hzc_slice``
     - 3
     - 36
     - 0
     - 10,628
     - 406 s
   * - ``hzc_remap``
     - default
     - 36 of 42
     - 0
     - 14,363
     - 566 s
   * - ``hzc_remap``
     - 1
     - 36
     - 0
     - 14,336
     - 305 s
   * - ``hzc_top``
     - default
     - 135 of 675
     - 0
     - 57,173
     - 1,058 s
   * - ``hzc_top``
     - 1
     - 135
     - 0
     - 59,099
     - 2,489 s
   * - ``hzc_top``
     - 2
     - 135
     - 0
     - 56,826
     - 2,357 s
   * - ``hzc_top``
     - 3
     - 135
     - 0
     - 57,830
     - 2,426 s
   * - ``hzc_top``
     - 4
     - 135
     - 0
     - 56,370
     - 2,327 s

In all, 144 windows were drawn of the slice's 140, 72 of the remap's 42 and
675 of the top's 675, and no draw found a violation. Stock markers lie in
rules that stock blocks break too (10 or 11 rules), and sign-off does not
judge them. The top's draws ran four at a time beside other runs, which is
why they took twice as long as the whole run's.

Not checked
-----------

The draws may overlap, and sign-off does not say which windows it drew, so
the number of distinct windows covered is not known. Some windows may still
be undrawn at every level. No marker needed a fix in the layout scripts.
