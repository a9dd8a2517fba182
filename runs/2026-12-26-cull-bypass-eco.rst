Cull bypass as a metal-only ECO on the release 1.2 top
=====================================================

Release 1.3 adds the cull bypass (``CTRL`` bit 1, read back in ``STATUS`` bit
4) and the revision ``ID`` 0x485A_0101 to the routed top of release 1.2 by
rewiring 27 of its spare cells. The specification (*Cull bypass (release
1.3)*) gives the design; this record gives the start, the patch, what it cost
and what went wrong on the way. Figures after the change are those of the
release run (*Release 1.3*), on the same layout as the working build that the
patch was closed on: both give the final DEF
``86c232419f03fd61...`` from the same base.

Start
-----

``rtl/`` and the flow are release 1.2's, so ``make gds-hzc_top`` rebuilds the
base top from committed files. Its final DEF has release 1.2's SHA-256,

``b9798f08943bb49fa04d843581dd38f11363a41af31f67516c6cfc9c1ed2ccb8``

which ``make eco-base`` checks. The release run's rebuild from a fresh clone
gave that digest, and so did the working build. The patch stage reads that
top's ``6_final.odb``, the final database that the digest's DEF was written
from.

The patch
---------

``eco/hzc_top_patch.tsv`` holds 82 rows: 73 pins of 27 spare cells and 9
inputs of base cells moved to new nets. It was written by hand from the base
top's netlist, read with ``scripts/netlist_cones.py`` (the driver cone and
loads of each net that the change touches), and is proved by the sign-off
command's ``equiv`` against the patched RTL's synthesis. The spares used, their function in the
patched RTL, and the reach of their nets (Manhattan, from the spare's centre
to the furthest cell on the nets of its patched pins, from the spare report):

.. list-table::
   :header-rows: 1
   :widths: 14 30 42 14

   * - group
     - spare
     - function
     - reach (um)
   * - ``spare_g000``
     - ``nand2x1_1``, ``invx2_0``
     - ``ID`` bit 0 into the read data of ``apb_prdata[0]``
     - 21.9, 7.9
   * - ``spare_g001``
     - ``nand2x1_1``, ``oai21x1_0``, ``sdfhx1_0``
     - ``core_wdata1``: its load from ``apb_pwdata[1]`` under
       ``core_wdata``'s select, and the register
     - 86.8, 11.6, 11.1
   * - ``spare_g001``
     - ``nand2x1_0``, ``nor2x1_0``, ``invx2_0``, ``nor2x1_1``, ``aoi21x1_0``,
       ``dffasrhqnx1_0``
     - ``cull_bypass``: the ``CTRL`` write decode, the hold multiplexer and
       the register
     - 7.9, 9.6, 3.5, 2.4, 2.0, 14.8
   * - ``spare_g001``
     - ``bufx4_0``, ``hb1xp67_0``
     - repeater east; delay cell on the configuration clock gate's word-write
       input
     - 61.6, 16.1
   * - ``spare_g008``
     - ``invx2_1``, ``oai21x1_0``, ``invx2_0``, ``bufx4_0``
     - ``STATUS`` bit 4; repeater
     - 61.6, 20.6, 10.5, 84.3
   * - ``spare_g011``, ``spare_g014``, ``spare_g004``
     - ``bufx4_0`` each
     - repeaters along the south channel
     - 99.3, 99.3, 90.5
   * - ``spare_g005``
     - ``sdfhx1_0``, ``invx2_0``
     - the combiner's register of the bypass, and its inverse
     - 23.7, 3.6
   * - ``spare_g005``
     - ``nand2x1_0``, ``invx2_1``, ``nor2x1_0``, ``nor2x1_1``, ``nand2x1_1``
     - masks of the combiner's ``inc`` flag, ``dec`` flag, NEVER and ALWAYS
       inputs
     - 80.6, 6.9, 71.7, 7.3, 4.6

The reach of 80 to 99 um belongs to the repeaters, whose nets are the bypass's
run along the south channel, and to spares on nets that already spanned that
far: ``_02918_`` (``apb_pwdata[1]`` gated by the APB reset) comes down the west
edge, and ``net344`` and ``net2724``, the flags' buffered outputs, run west
along the channel. 273 spares are left besides the ties. Group 1 keeps 4
(``HB1xp67``, ``INVx2``, ``XOR2x1``, ``XNOR2x1``) and group 5 keeps 8; 19 of
the 20 groups still hold a ``DFFASRHQNx1`` and 18 an ``SDFHx1``.

Wiring
------

The patch stage took up the wires of the 53 nets whose pins changed (the new
``eco_*`` nets, the nets that lost or gained a pin and the tie nets of the
seven groups) and routed them again: incremental global routing, then detailed
routing, 32 violations after the router's first pass and none after its third.
The router moved 28 neighbouring nets too, so 81 nets are wired differently
(``runs/hzc_top_eco_layers.rst``; the sign-off run's frozen check counts the
same). Filler cells stay as placed, and ASAP7 has no metal density fill in this
flow. No supply wire changed.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - layers
     - pieces taken up
     - pieces added
   * - M1 to M7
     - 141, 478, 355, 182, 89, 23, 3
     - 169, 862, 688, 419, 426, 158, 29
   * - V1 to V6
     - 141, 214, 119, 62, 21, 6
     - 169, 457, 253, 158, 132, 56

Every signal layer and via layer changed: M1 only as via landings on pins.
M8 and M9 hold only the supply mesh, which did not change. The change could be
held to fewer masks, for instance M1 to M4 and V1 to V3, by routing the
changed nets with M4 as their top layer in a session where every other net is
held as special wiring, and splicing their wires back into the DEF. The
bypass's 350 um run along the south channel would then be on M2 to M4 at about
twice the resistance, which its register-to-register path could afford, and
the 28 neighbours would keep their wires. That was not tried.

Proof
-----

``signoff/hzc_top_eco.toml`` includes the top's locked limits and holds the
patched top against its start in ``[frozen]`` (base layers, pins, pin order,
ports, outline): 0 changes in each. ``equiv`` proves the patched netlist equal
to the synthesis of the patched RTL, register by register, and ``rtl`` equal
to the patched Verilog. The slice and the remap are not touched; their final
DEFs in the release run have release 1.2's SHA-256.

Timing, power and drop
----------------------

Worst slack by mode and corner in the whole sign-off runs, in ps: release
1.2's top, and the patched top of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - mode, corner
     - setup, 1.2
     - setup, 1.3
     - hold, 1.2
     - hold, 1.3
   * - func SS
     - 32.1
     - 31.9
     - 45.1
     - 45.0
   * - func TT
     - 184.0
     - 183.1
     - 20.4
     - 19.9
   * - func FF
     - 228.8
     - 228.7
     - 6.1
     - 6.7
   * - shift SS
     - 410.6
     - 409.1
     - 38.6
     - 45.0
   * - shift TT
     - 588.5
     - 587.6
     - 14.1
     - 19.9
   * - shift FF
     - 688.3
     - 687.7
     - 2.1
     - 6.7

The top's thinnest hold, the configuration clock gate's enable in shift mode
at FF, moved from 2.1 ps to past the next path, so the top's worst hold is
now 6.7 ps, a functional path at FF. Flat timing gives +18.5 ps setup and
+6.7 ps hold (release 1.2: +18.5 and +2.1), and every partition budget is kept
with its margins: the slices' ``res`` outputs with 38.6 ps left (37.1 before)
and the remap's ``cfg`` outputs with 17.4 ps (17.8 before).

IR drop is 1.21% (VDD) and 1.59% (VSS), power 164.19 mW, as before. No hold
cell was added: the flow's final report counts 2,105 in both tops, and the hold
cell census 2,298 delay and buffer cells that guard a hold endpoint in both.
The patch's own delay cell is a spare and counts as logic in the spare
report.

DRC over the whole die
----------------------

The release run's DRC drew 135 of the die's 675 windows on the patched top.
Seeds 1 to 4 drew the others on the working build's GDS, which is the release
run's apart from its dates (``scripts/gds_dates.py``: the same SHA-256 with
310 date records zeroed), each in a run of its own (``--only drc --seed N
-j 2``, output in ``build/signoff/drc13/hzc_top_eco.seedN``).

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - seed
     - windows drawn
     - violations
     - stock markers
   * - default (release run)
     - 135 of 675
     - 0
     - 55,274
   * - 1
     - 135
     - 0
     - 57,360
   * - 2
     - 135
     - 0
     - 55,264
   * - 3
     - 135
     - 0
     - 56,628
   * - 4
     - 135
     - 0
     - 54,933

Each seed took 2,321 to 2,502 s. The draws add up to the die's 675 windows, but draws may overlap, so some
windows may not have been drawn.

What went wrong on the way
--------------------------

- The first patch forgot the revision: ``equiv`` found ``apb_prdata[0]``'s
  next state different from the synthesis, and two gates on ``ID`` bit 0
  mended it.
- The bypass carried straight to the combiner through five repeaters missed
  setup by 92.8 ps (flow estimate), so the combiner registers it.
- The first complete patch passed sign-off but broke two partition budgets in
  flat timing: masking the combiner's cull term put two gates into the
  slices' results (``res`` 8.8 ps from its budget, under the 12 ps margin), and
  loading the bypass from ``act`` on a free-running clock put the remap's
  ``cfg_busy`` four gates from a new register (21.5 ps over). The final patch
  masks the early inputs and clocks the register behind the read-data gate.
  A hold delay cell first put on the configuration gate's enable cost the
  same ``cfg_busy`` group 39 ps; it moved to the gate's other input.
- ``core_wdata1`` first sat in group 0 on the nearest ``pclk`` leaf, which
  arrives 52 ps before ``pclk``'s mean; the top's views then showed a 48 ps
  shorter ``pclk`` tree and a 74 ps longer setup on ``apb_pwdata[1]``. It
  moved to group 1, on ``core_wdata``'s own leaf.
- A hand-made mutant that loads the bypass when the request is seen rather
  than when the core acts survived the first bypass run, since the bench then
  allowed either setting for the whole access. The bench now holds a verdict
  more than five ``pclk`` cycles before an access ends to the old setting
  (interface, *Cull bypass*), and all 19 mutants are caught
  (``runs/eco_mutants.rst``).
- The reset bench's ``STATUS`` read waited without a bound for ``apb_pready``,
  so the bad case whose ready register has no reset ran without end and wrote
  a 42 GB log that filled the disk; the four DRC seeds running then failed and
  were run again. The read now gives up after 64 ``pclk`` cycles.
- Editing the shift constraints' comment while a sign-off run was reading them
  made that run's exception check fail on shifted line numbers; the release
  run read the committed file.

Not done: the ECO flops are on no scan chain (specification), and the change
was not kept to fewer masks.
