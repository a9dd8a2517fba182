Budget view gap at the remap's primitive inputs
===============================================

The top's flow times its partitions by budget views, whose arcs put zero slack
at each port budget's edge. On the routed top of release 2.0 (``make signoff``
at commit ad6d7de) the flow read the remap's primitive inputs at 428.2 ps, 28.2
ps over their 400 ps budget, while flat timing gave 378.4 ps, 21.6 ps inside.
We took one input, ``u_remap/prim_valid``, and timed it both ways on that
build: in laypnr on the top's routed database as its final report reads it
(``6_final.sdc``, the flow's ``6_final.spef`` for each corner, the budget
views), and in flat timing's own SS func session with the full path reported.
``prim_data[12]`` showed the same gap, 49.9 ps.

The flow's path ends like this::

     458.11 ^ u_counters.g_count[5].high[12]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     788.11 v input external delay
     847.01 v u_remap/prim_valid (hzc_remap)
    1082.66 ^ u_remap/clk (hzc_remap)
       0.00   clock reconvergence pessimism
    -236.81   library setup time
     -28.16   slack (VIOLATED)

The setup arc is exactly the view's rule, 833 less the 169.19 ps mean register
arrival of the remap's view session, the 400 ps budget and 27 ps of
uncertainty. So the view holds the budget as written, and the flow's late part
is the arrival at the pin less the capture clock at ``u_remap/clk`` (249.66 ps)
less 169.19 ps. Flat timing launches from ``u_head.step_mask[38]`` at 450.04
ps, reaches the first cell inside the remap at 838.81 ps and counts from the
remap's registers' mean late arrival, 460.40 ps.

Cause
-----

Most of the gap is the clock reference that the view assumes. The budget counts
from the late side of the clock at the partition's registers. The setup check
at the partition's pin captures on the early side of the top's feed, and an
input delay gets no common-path credit, so the whole spread of the feed counts
against the flow. The view session also measures its mean behind an ideal
clock edge, while the top drives ``u_remap/clk`` with a 25 ps slew. The rest is
the flow's own constraints and wires. The reference register of the top's port
delays is picked on estimated wires at the clock tree step and kept to the end,
and on the routed wires it lies 8.7 ps after the top's mean arrival.

.. list-table:: Late part of ``u_remap/prim_valid`` at SS, flow against flat timing
   :header-rows: 1
   :widths: 52 12 36

   * - term
     - ps
     - measured
   * - flow's late part
     - 428.2
     - 847.01 - 249.66 - 169.19
   * - capture on the feed's early side, no common-path credit
     - 31.0
     - ``u_remap/clk`` 280.70 late, 249.66 early
   * - view's mean behind an ideal edge
     - 7.8
     - 169.19 in the view session, 177.01 with the pin's 24.6 ps slew
   * - reference register picked on estimated wires
     - 8.7
     - 458.11 ps; the SDC read again after routing picks
       ``u_head.booked_tag[6]`` at 449.43 ps
   * - parasitics, the flow's extraction against sign-off's
     - 2.2
     - the remainder
   * - flat timing's late part
     - 378.4
     - 838.81 - 460.40

With sign-off's SPEF in the flow's session the feed comes 6.1 ps later at
``u_remap/clk`` and the reference register 2.0 ps later. On the long ``rst_n``
and ``scan_en`` nets of the remap the two extractions part by 9 to 13 ps.

The early side at FF shows the same terms the other way round. The flow read
``prim_data[12]`` at 6.65 ps and flat timing at 13.2 ps. The hold check takes
the feed on its late side, 18.2 ps after its early side (167.25 and 149.10 ps),
but the flow's wires put the feed 8.3 ps earlier than flat timing's, and the
reference register launches 5.7 ps later than a fresh pick, which leaves the
flow 6.6 ps under flat timing.

Fix
---

The view generator now gives the late view the slew of the clock pin. Each
budget arc is a table over that slew, moved by the rise of the view's own clock
tree path arc, as the top's clock step already does. It also allows 31 ps for
the feed at the inputs that the top drives from its own ports (``prim_*``,
``rst_n``, ``scan_en`` and ``test_mode``). 31 ps is the smallest spread of
release 2.0's feeds at SS, 31.0 ps at the remap and 31.4 to 36.5 ps at the
slices. Register-fed inputs get nothing, because a register of the top gets
back the part of the tree that it shares with the feed (7.5 ps at the remap,
12.9 to 26.9 ps at the slices), which no single allowance fits. The early
views stay exactly as they were. At FF the flow's wires put the feeds about
8 ps early, which takes back part of the spread, and flat timing keeps only
2 ps of early margin, so an allowance there could read hold better than it
is.

With the new views the hold step would let delay cells take the primitive
inputs' setup slack to -25 ps in a reading that is now 38 ps nearer flat
timing, which would break the budget. Its limit moves to +12 ps, the late
margin of flat timing. With the release's pre-ECO figures (``hold_eco.txt``:
setup 16.9 to 21.3 ps and two cells wanted on every primitive input), the
hold step's rule then still gives one cell to each primitive input and the
same 2, 3, 3 and 1 cells to the slices' ``test_mode``.

We regenerated the views in a work folder with the same commands as the
Makefile and timed the routed top of release 2.0 again, with no new layout.
The release's own generator gave its views back byte for byte first. The fast
views of the mended generator equal the release's.

.. list-table:: Late part in ps on release 2.0's routed top
   :header-rows: 1
   :widths: 22 10 12 12 15 15 14

   * - group
     - flat
     - release views
     - new views
     - new views, SDC read after extraction
     - and sign-off SPEF
     - budget
   * - remap ``prim`` in
     - 378.4
     - 428.2
     - 390.0
     - 381.3
     - 376.1
     - 400
   * - remap ``rst_n`` in
     - 351.3
     - 383.9
     - 345.8
     - 337.1
     - 349.0
     - 400
   * - remap ``scan_en`` in
     - 341.5
     - 376.7
     - 338.5
     - 329.9
     - 339.1
     - 385
   * - remap ``cfg`` in
     - 136.4
     - 168.0
     - 160.8
     - 160.8
     - 156.8
     - 205
   * - remap ``req`` in
     - 251.4
     - 283.4
     - 276.3
     - 276.3
     - 272.0
     - 380
   * - remap ``scan_in`` in
     - 286.0
     - 307.2
     - 300.1
     - 300.1
     - 306.8
     - 390
   * - remap ``prim`` out
     - 440.0
     - 476.0
     - 483.3
     - 489.6
     - 491.5
     - 525
   * - remap ``req`` out
     - 543.8
     - 520.8
     - 528.1
     - 528.1
     - 540.0
     - 560
   * - remap ``cfg`` out
     - 541.6
     - 540.3
     - 547.6
     - 547.6
     - 543.6
     - 560
   * - slice ``cmd`` in
     - 299.7
     - 331.6
     - 323.3
     - 323.3
     - 315.2
     - 410
   * - slice ``rst_n`` in
     - 379.4
     - 420.6
     - 381.3
     - 372.6
     - 374.7
     - 460
   * - slice ``scan_en`` in
     - 358.3
     - 400.8
     - 361.5
     - 352.9
     - 353.8
     - 395
   * - slice ``scan_in`` in
     - 304.9
     - 334.0
     - 325.7
     - 325.7
     - 324.6
     - 360
   * - slice ``res`` out
     - 634.2
     - 625.4
     - 634.1
     - 634.1
     - 642.6
     - 685

``prim_data[12]`` went from 421.2 to 383.1 ps against flat timing's 371.3 ps.
The outputs now read 7 to 9 ps later than before. That brings ``req`` and
``res`` nearer flat timing and takes ``cfg_busy`` and ``prim_ready`` further
over it, on the safe side. The early parts are those of
the release, from 17 ps under to 9 ps over flat timing.

What is left and what was not checked
-------------------------------------

The new views leave the flow 11.6 ps over flat timing at the primitive inputs.
8.7 ps of that is the reference register, which the flow's scripts would pick
again if the hold step read the constraints after it extracts the routed
wires, and if the final report read them after its SPEF. The column with the
SDC read after extraction shows the effect, from our own session only. Neither
script was changed. With that change the remap's ``rst_n`` and ``scan_en``
would read 12 to 14 ps under flat timing on the flow's wires, within 3 ps on
sign-off's.

No top was built with the new views or the new limit of the hold step, so
flat timing and sign-off of such a top were not run. The 31 ps come from this
top alone. A top with another clock tree, the 2 x 2 derivative included, needs
its feeds measured. The hold step's outcome was worked from its rule and the
release's figures, not run.

First top built with the new views (26 December, later)
-------------------------------------------------------

The derivative top ``hzc_top_2x2`` is the first top laid out with the new
views, and its hold step reads the constraints on the routed wires (run
record *Derivative top hzc_top_2x2*). The +12 ps limit above was not kept.
The new views read the primitive inputs about 12 ps over flat timing, as much
as the late margin, so the derivative's hold step may take their setup down
to 0 ps. Its feeds spread less between their early and late sides than the
product top's, and with the whole 31 ps its layout of 15:52 left the remap's
primitive inputs 2.9 ps and the slices' ``scan_en`` 4.0 ps over their budgets
in flat timing. It allows 15 ps, and on the working build at ac74a76 every
budget is kept, the primitive inputs with 14.2 ps late and 13.5 ps early.

The product top laid out with the new views kept its primitive inputs by only
1.8 ps, because its remap feed landed 11 ps early. It keeps release 2.0's
views and hold step (a limit of -25 ps) until its next release.
