Spare cells
===========

Release 1.0 had no spare cell at any level, so a fix after the masks would have
needed every layer again. This run put groups of spare cells into the slice,
the remap and the top, closed each level again on the release 1.0 outline,
budgets and floorplan, and signed off all three.

Plan
----

A group is 17 cells, 7.78 um of row and 2.10 um2: two ``NAND2x1``, two
``NOR2x1``, ``AOI21x1``, ``OAI21x1``, two ``INVx2``, ``BUFx4``, ``XOR2x1`` and
``XNOR2x1`` in LVT, and ``SDFHx1``, ``DFFASRHQNx1``, two ``HB1xp67``,
``TIELOx1`` and ``TIEHIx1`` in RVT. The distance from any logic cell to its
nearest group comes from the median setup slack of the register data pins at
SS on the routed release 1.0 levels (``make path-slack``):

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 12 14 22

   * - level
     - median slack (ps)
     - distance (um)
     - groups
     - spare area
     - furthest logic cell
   * - ``hzc_slice``
     - 87.0
     - 35
     - 12
     - 25.2 um2, 3.0%
     - 33.2 um
   * - ``hzc_remap``
     - 341.7
     - 50
     - 4
     - 8.4 um2, 1.1%
     - 35.8 um
   * - ``hzc_top``
     - 520.7
     - 50
     - 21
     - 44.1 um2, 2.6%
     - 47.6 um

The share is the spare area over the level's logic cell area. The figures of
the last two columns are those of the spare cell reports of the release run.

Before and after
----------------

Whole sign-off runs, release 1.0 against the layouts with spares. Cell area is
sign-off's, spares included; hold cells are the flow's final count.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 12 16 12 14

   * - level
     - setup (ps)
     - hold (ps)
     - IR drop
     - cell area (um2)
     - hold cells
     - power (mW)
   * - slice
     - +23.6 / +18.5
     - +7.9 / +10.2
     - 0.28% / 0.28%
     - 877.8 / 868.6
     - 495 / 495
     - 34.15 / 34.14
   * - remap
     - +31.9 / +35.7
     - +10.1 / +9.7
     - 0.47% / 0.47%
     - 788.7 / 798.9
     - 481 / 520
     - 24.64 / 24.67
   * - top
     - +49.1 / +22.3
     - +7.4 / +12.3
     - 1.21%, 1.59% / 1.21%, 1.59%
     - 1,661.1 / 1,725.4
     - 2,491 / 2,511
     - 164.6 / 164.8

The slice's worst setup path is still the bank read into the merge column
(``u_bank2.u_ram`` to ``merge_word[20]``), 5 ps shorter after a different
placement, and no spare lies on it. Its SLVT share rose from 7.1% to 12.3%,
still far under 35%. The top lost setup at the remap's primitive inputs, as
told below.

What went wrong on the way
--------------------------

- The tie cells were read from the platform's tie variables, which the flow
  clears before placement. The spare settings now carry their own.
- One remap group fell into the column beside the tables, where the pin strip
  and the logic leave no room, and legalisation spread it over 21 um. The
  placement now looks for room under all three rows of a group, in rows up to
  four away and up to three group widths to either side. Every other group
  spans at most 7 um (width plus height of its cells' box), but that one
  (``spare_g002``) still spans 29 um, since the column has no room anywhere
  near. It is left there because the logic in the column needs a group within
  50 um.
- The group list was first written with a wrong group name (a missing space in
  a match), which the spare report rejected as an unparsed line. The first
  check for moves compared group centres only, and a bad copy with one cell
  moved inside its group passed it. The report now holds every spare cell to
  the master and place that detailed placement left.
- With spares in its channels the first top missed setup by 17.2 ps in the
  flow. The hold step after routing had put two delay cells on the remap's
  ``prim_data[110]``, whose window is about 50 ps wide (45 ps of setup, 1 ps of
  hold). That step now gives an input only as many cells as bring it to the
  margin at 17 ps each, and no more than its setup slack pays for at 36 ps
  each while 5 ps is kept. Sign-off then gave +21.5 ps of setup and -0.6 ps of
  hold at ``prim_data[110]``, which had got no cell.
- The hold census of that top gave the flow's hold slack over sign-off's as
  +0.9 ps on average, +5.8 ps at the 99th percentile and +13.9 ps at most
  (``u_remap/req_hold``); release 1.0 had +17.0 ps at ``u_remap/scan_in[2]``.
  The margin after routing is now 18 ps, the larger with 1 ps over, and
  ``prim_data[110]`` got its cell. Sign-off: setup +13.9 ps, hold +7.6 ps.
- The slice budgets then failed on the top as built. ``scan_en`` took 497.3 ps
  of its 480 ps budget at ``u_slice0``: placement repair had rebuffered the
  whole ``scan_en`` network as one, and the branch that scan stitching builds
  for the partition pins had dissolved into the registers' tree, 13 buffers
  deep. The branch is now kept out of repair (406.7 ps, and top setup rose to
  +22.3 ps). A generic branch for every widely shared partition input was
  tried and dropped: by the time of the hook the reset is already buffered,
  the branch caught one net with one pin, and the flow's setup fell to
  -53.9 ps.
- The hold census of the released top gives the flow's hold slack over
  sign-off's as +1.4 ps on average, +6.7 ps at the 99th percentile and
  +13.7 ps at most (``u_slice0/cmd_zmin[3]``), inside the 18 ps margin.
- Two budget misses remain and stand in ``signoff/pending``. The top takes
  579.0 ps of the 570 ps ``rst_n`` budget at ``u_slice2``, because repair
  rebuffers the synchronized reset with its register loads and leaves that
  pin 16 buffers deep (flat setup through ``rst_n`` +80.6 ps). After
  ``res_nearer`` of ``u_slice2`` the top gives 6.4 ps early against a 10 ps
  minimum (flat hold +50.5 ps), so the 45 ps margin that release 1.0 added to
  the measured budgets was too small for that group.
- The first top sign-off after the partitions were rebuilt failed its levels
  check, and its power read 3.3 mW. It had started while the partitions' own
  runs were being replaced, so it found none of their verdicts or power. The
  top was run again once the partition runs had ended.

Not checked
-----------

The spare flops' clock pins are tied low, so flat timing lists them apart
(146 pins over the hierarchy) and sign-off times nothing through them. No ECO was
made with the spares, so the way the integration notes describe has not been
tried on these layouts.
