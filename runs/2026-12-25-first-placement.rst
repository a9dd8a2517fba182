First placement of all levels
=============================

This run takes the first RTL of every level from synthesis through detailed
placement, on the sizes that the first synthesis gave. All three levels pass
the floorplan and scan check, and timing at the slow corner, with ideal clocks
and no repair yet, misses the 892 ps clock by at most 17 ps.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 16 14 12 10 10

   * - level
     - cells after synthesis
     - planned cells
     - die (um)
     - utilization placed
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
   * - slice
     - 5,558
     - 22,000
     - 95.472 x 130.140
     - 54.0%
     - 29.4
     - 0
     - 18.4
   * - remap
     - 4,203
     - 18,000
     - 25.488 x 130.140
     - 61.1%
     - -5.0
     - -5.6
     - -5.7
   * - top
     - 5,458
     - 12,000
     - 443.826 x 149.580
     - 11.6% of the channels
     - -16.5
     - -73.5
     - 19.5

From the RTL, ``make -j2 place`` took 54 s for all three levels at four
threads each, and ``make ci-flow`` 29 s.

Every level synthesized to a quarter to a half of its planned cells, so the
partitions came out well below the plan's 105 x 148 um slices and 40 x 148 um
remap. The remap's size comes from its very first synthesis (3,934 cells,
570.9 um2). Its RTL has grown since to 4,203 cells, which start at 55.4%
in the same die. The top is 2.967:1, as the partition origins snap outward to the track
grid. SLVT holds 27.9% of the slice's cells after synthesis and 31.9% after
placement, under the 35% limit. The remap (6.9%) and the top (1.9%) hardly
use it.

The remap misses by 5 ps in its warp multiply, which the repair after the
clock tree is expected to take::

    Startpoint: u_warp.lookup_fraction[8]$_DFF_P_
    Endpoint: u_warp.scaled_product[26]$_DFF_P_
                                  -5.0   slack (VIOLATED)

At the top the worst setup ends are on the APB crossing, under its 892 ps
delay bound, and on long wires between the partitions' timing views. The
top's views come from the partitions' placement with ideal clocks.

One fix was needed on the way. The first stitched slice missed by 124 ps,
because the placer had already buffered ``scan_en`` for 653 loads and a first
tree of BUFx4 was hung below those buffers. The stitch step now removes them
and builds its own tree, split by place, and the slice went to +29.4 ps:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - slice, scan_en
     - WNS (ps)
     - TNS (ps)
   * - buffering left to the placer's repair
     - -13.5
     - -313
   * - BUFx4 tree below the placer's buffers
     - -123.3
     - -50,672
   * - own tree of BUFx8, split by place
     - 29.4
     - 0

Not checked yet: hold with a real clock tree, routing and its congestion at
the SRAM pins and in the remap's 6.6 um strip beside its rate map, the top's grid
vias against the DRC deck, IR drop, the early sign-off run on the DEFs, and a
shift simulation along the chain files. The top's chain 3 is its 120 APB
flops, which pass into ``u_remap`` through a lockup latch.
