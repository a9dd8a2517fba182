Top channels and the partitions' scan_en branch
===============================================

The first top floorplan rounded the partitions' origin up to the 2.16 um grid
of rows and M4 and M5 tracks, which made the south channel 12.96 um, over the
specification's 12 um for any channel. The origin now rounds down, the south
channel is 10.8 um, and the die shrinks to 443.826 x 147.420 um (3.01:1,
6.48 um north). The floorplan check now fails any channel over 12 um.

With the partitions 2.16 um lower, placement at the top read -145.6 ps on one
endpoint. The path was scan_en (150 ps outside) reaching the
u_remap/scan_en pin through five levels of the flop tree, hung from the
middle of the die::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_remap (rising edge-triggered flip-flop clocked by clk)
      ...  scan_en_tree_1_1/Y  scan_en_tree_0_21/Y  load_slew2056/Y
                                759.1   data arrival time
                               -145.6   slack (VIOLATED)

Each partition spends about 250 ps of the cycle on its own scan_en tree,
so its pin cannot sit deep in the top's tree. The stitch step now gives the
five partition pins a branch of their own from the root, and the flop tree
serves only the top's own flops.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - top, placed at SS, ideal clocks
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
   * - 12.96 um south channel, before
     - -16.5
     - -73.5
     - 19.5
   * - 10.8 um, partition pins in the flop tree
     - -145.6
     - -145.6
     - 19.9
   * - 10.8 um, partition branch (commit 91fd6d5)
     - 2.6
     - 0
     - 19.5

The slice (+29.4 ps) and the remap (-5.0 ps) are unchanged, since their own
placement is the same. Not run: clock tree, routing and every sign-off check
beyond the early runs.
