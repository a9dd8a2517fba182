Grebe-HZC specification
=======================

Grebe-HZC is the hierarchical-Z culler of the headset GPU. For each primitive
from the setup unit it warps the screen box into the lens-warped eye target,
reads the shading rate of every 32 x 32-pixel region that the box touches, and
tests the covered cells against stored depth bounds. A primitive whose depth
range lies behind everything drawn in its footprint is culled. The depth unit
sends new bounds back, and software loads the warp tables and the rate map over
APB. It is built in ASAP7 at 1.2 GHz (833 ps) as three levels: one remap
partition, four instances of one cull slice partition, and the top that joins
them. What is seen at the ports and registers is specified in the interface
document (Grebe-HZC interface); this document explains how the design does it.

Releases 1.0 to 1.3 ran at 1.12 GHz (892 ps). Release 2.0 is the faster speed
grade: the function of release 1.3, cycle for cycle, with every level laid out
again for the shorter period. Release 2.3 changes the function in two places,
the turn of a sweep step against updates (*Slots and booking*) and the core's
copy of an APB command (*Clocks, resets and modes*). Where this document gives
a figure of an earlier release, it says so, and that figure was measured at
892 ps.

Levels and units
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 44 18 10 10

   * - level
     - units
     - macros
     - planned cells
     - first synthesis
   * - ``hzc_remap`` (``u_remap``)
     - input skid buffer, edge warp (interpolate, outward round, clamp),
       window walker, rate lookup, cell expansion, address map, sweep
       sequencer, table write port, reset fill of tables and rate map
     - 4 x ``fakeram7_64x28`` (one per box edge), 1 x ``fakeram_256x64``
       (rate map)
     - 4,200
     - 4,203
   * - ``hzc_slice`` (``u_slice0`` to ``u_slice3``, west to east)
     - command register, bank access, compare lanes, lane reduce,
       read-modify-write merge with one-cycle bypass, sweep widening
     - 4 x ``fakeram_256x128``
     - 5,600 each
     - 5,558
   * - ``hzc_top``
     - port buffers, reset synchronizers, APB registers and clock crossing,
       update decode, spine head with slot booking and fill, spine taps,
       result gather, hazard flags, verdict combiner and FIFO, credit return,
       counters
     - none of its own
     - 5,500
     - 5,458

The first plan estimated 18,000, 22,000 and 12,000 cells, about 118,000 in
all. The first synthesis of every level came out at a quarter to a half of
that, about 32,000 cells with the four slices, and the planned figures above
are the measured ones (synthesis run of the first placement record). Nothing
was added or cut to move them. Hold repair into the SRAM inputs and the clock
trees will add cells that are not counted yet.

Every SRAM sits behind a wrapper (``hzc_sram_256x128``, ``hzc_sram_256x64``,
``hzc_sram_64x28``) with a behavioural model of our own, because the kit's
fakeram models OR their writes and ``fakeram7_64x28`` ships no model. In our
models a write replaces the word, and read data is undefined after a cycle with
``ce_in`` low. Clock gates (``hzc_clock_gate`` around ICGx1 with its test
enable) and synchronizers (``hzc_sync2``, ``hzc_reset_sync``) also sit behind
wrappers. The address map ``hzc_addr_map`` is one module used by the remap and
the top.

``COMPARE_LANES`` of ``hzc_slice`` is 16: a slice tests the 16 cells of its
share of a window in one cycle. Eight lanes would take two cycles a window and
halve throughput, so that variant is not built.

Storage and address map
-----------------------

An eye target has 45 x 45 regions of 32 x 32 pixels, 4,050 for both eyes. A
bank word holds one region as four 16 x 16-pixel cells (lanes), 128 bits. Lane
``L = 2 * (cell_y mod 2) + (cell_x mod 2)`` sits at bits ``32L+31 : 32L`` as
``{min[14:0], max[14:0], tag[1:0]}``. The 16 banks (4 slices x 4 banks) of 256
words hold 4,096 regions.

A window is an aligned 128 x 128-pixel square of 4 x 4 regions. Each eye has
11 x 11 full windows, 11 right-edge windows of one region column (``rx = 44``),
11 bottom-edge windows of one region row (``ry = 44``) and one corner window.
The map gives every region of a window a different (slice, bank), so a window
is read in one cycle at one address:

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - window
     - region ``(rx, ry)`` goes to
     - address
   * - full (``wx, wy < 11``)
     - slice ``ry mod 4``, bank ``rx mod 4``
     - ``121 * eye + 11 * wy + wx`` (0 to 241)
   * - right edge (``wx = 11``)
     - slice ``ry mod 4``, bank ``wy mod 4``
     - ``242 + 3 * eye + wy div 4``
   * - bottom edge (``wy = 11``)
     - slice ``wx mod 4``, bank ``rx mod 4``
     - ``248 + 3 * eye + wx div 4``
   * - corner
     - slice 0, bank 0
     - ``254 + eye``

A request or command carries a 64-bit lane mask in (slice, bank, lane) order:
bit ``16 * slice + 4 * bank + lane``. Each slice gets its own 16 bits, and a
bank takes part in a command when any of its four mask bits is set.

A 32-pixel cell is stored in all four lanes of its word, and a 64-pixel cell in
all lanes of its (up to) four words, which always share one address.

Edge warp and footprint
-----------------------

The four edge tables are addressed by ``{eye, segment}`` (32 words an eye), so
the two mirrored lens curves have their own words. The coordinate is saturated
to 0..1,439 before the lookup, which keeps guard-band values from aliasing into
other segments. Segments are 64 pixels, 23 of them an eye. Interpolation is an
8 x 6 multiply of slope and fraction; minimum edges round down and maximum
edges round up, so the warped box always contains the true one.

The window walker visits the windows of the warped box in row order, one per
cycle. A box that spans more than two window columns or rows is not walked: it
gets one untested command, which keeps every primitive inside the latency bound.
For each window the rate word ``{eye, ry[5:2], rx[5:3]}`` is read once (a
window never spans two rate words), and the footprint is expanded to the cell
grid of each region's rate.

Data flow and pipeline
----------------------

The top's spine head merges window requests from the remap with updates,
markers, sweep steps and the fill into one command stream, one command a slot,
and broadcasts it east along the spine to a tap register under each slice. All
four slices act on the same command in the same cycle. Each slice returns a
``farther`` and a ``nearer`` bit, which travel east to the combiner beside the
verdict port. The combiner ANDs them over slices and over the windows of a
primitive, maps them through ``z_func`` and the hazard flags, and emits
verdicts in order. Primitive details (tag, ``z_func``, last window, untested,
malformed) and markers travel east in the top beside the spine, in step with
their commands.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - edge
     - level
     - work
   * - 0
     - remap
     - primitive registered in the skid buffer; the four edge tables capture
       their addresses from the skid buffer's input mux
   * - 1
     - remap
     - table words registered
   * - 2
     - remap
     - slope times fraction registered
   * - 3
     - remap
     - base added, outward rounding, clamp, window range and first window
   * - 4
     - remap
     - rate word address captured by the rate map
   * - 5
     - remap
     - cell expansion and address map, request register
   * - 6
     - top
     - spine head and broadcast, tap register under each slice
   * - 7
     - slice
     - command register
   * - 8
     - slice
     - bank address captured by all four banks
   * - 9
     - slice
     - 16 compare lanes and reduce, result register
   * - 10
     - top
     - gather at the east end, combine, ``z_func`` map, verdict register
       (the FIFO is bypassed when empty)

Latency from the primitive handshake to the verdict handshake with
``verdict_ready`` high is 11 cycles for one window, and each extra window adds
one, so a 2 x 2-window footprint takes 14. The bound of 16 holds without
contention: a primitive of at most 2 x 2 windows, with no window of an earlier
primitive still waiting and at most one update booked ahead of it. Each further
update or sweep step booked ahead of it adds two cycles, each marker one, and
each waiting window of an earlier primitive one. Back-to-back 2 x 2-window
primitives therefore take up to 26 cycles, since the remap holds up to three of
them, and a burst of updates holds primitives for as long as it lasts.

Slots and booking
~~~~~~~~~~~~~~~~~

Slot ``n`` is the command that the taps load at edge ``n``. The head forms it in
the cycle before, from the remap's request register and its own booking
calendar. An update, sweep step or marker is booked in the calendar at least
three slots ahead: an update or sweep step takes a read slot ``n`` and a write
slot ``n + 2``, a marker one slot. The head raises its registered hold output at
edge ``n - 2`` for each booked slot ``n``; the remap registers it at edge
``n - 1`` and then keeps its request register and everything upstream unchanged
at edge ``n``. The request shown in a booked slot is therefore not taken, and is
shown again in the next slot. The head also holds the remap while the verdict
FIFO has fewer than three free credits. There is no queue at the head.

Because every partition port is registered, a hold costs the remap exactly the
booked slot. With an update every eighth cycle six of eight slots test windows,
which is three primitives every four cycles.

Updates are decoded in the top. The update port register takes an update,
and the next edge registers its decoded command (address, 64-bit mask, depth
codes, rate, op). In each cycle at most one item is booked. The decoded
update or marker is always booked in the cycle after its decode. Otherwise a
sweep step is booked, but only while the port and decode registers are empty
and nothing is booked beyond the next slot. An item takes the first free of the
three slots that follow the last booked read, at least three slots ahead, and
an update or sweep step also needs the slot two later free for its WRITE, so
booked reads stay in order. Booked commands wait in a four-entry queue.

``upd_ready`` is high for the next cycle only when the fill has ended, the
last booked read lies at most five slots ahead, no second update waits in the
port register, and no sweep step is offered and still unbooked. Outside a
sweep this takes two updates every four cycles in a burst. The read slot of an
update or marker taken at edge ``u`` is at most ``u + 7``, which the message
model checks, and an assertion in the head holds it to ``u + 9``.

The last condition gives a sweep step its turn: the updates already taken
drain, and the step books at most six cycles after the head first sees it,
which the message model also checks. A sweep under load therefore ends within 3,459 cycles, six more a step
than the 1,731 of an idle sweep, and updates are taken between its steps.
Because sweep steps go through the same booking, a sweep write can never meet
a booked update read.

The head takes a request exactly when its own copy of the registered hold is
low, so a hold for low credits acts like a booked slot three ahead.

Slice commands
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - op
     - name
     - action of a slice
   * - 0
     - IDLE
     - no bank access; ``res_valid`` 0, result bits 1 and 1 (as for every
       command other than TEST)
   * - 1
     - TEST
     - read the enabled banks, compare each masked lane; ``farther`` and
       ``nearer`` are ANDs over masked lanes (1 and 1 when none)
   * - 2
     - MERGE
     - read the enabled banks; for each masked lane replace the bounds if the
       lane's tag equals ``rate`` (``cmd_rate[1:0]``), else widen them; the
       tag becomes ``rate``; result into the merge register
   * - 3
     - CLEAR
     - as MERGE, but masked lanes are always replaced
   * - 4
     - SWEEP
     - read the enabled banks; in bank ``b`` with rate ``cmd_rate[2b+1:2b]``,
       if any lane's tag differs, every lane takes the four lanes' widest
       bounds and the new tag; result into the merge register
   * - 5
     - WRITE
     - write the merge register to the enabled banks at ``cmd_addr``
   * - 6
     - FILL
     - write min 0, max 0x7FFF, tag 0 to every lane of the enabled banks
   * - 7
     - reserved
     - as IDLE

MERGE, CLEAR and SWEEP are read-modify-writes: the head always sends their
WRITE, with the same address and mask, exactly two slots later. A bank read
whose previous slot was a read-modify-write of the same address and bank takes
the merge register instead of the bank's data. This one-cycle bypass makes the
head's order the effective order, both for two updates on consecutive slots and
for a test in the slot after an update's read.

The reset fill writes all 256 addresses with FILL, one a slot, before
``prim_ready`` and ``upd_ready`` rise. The remap fills its tables and rate map
with the identity warp and rate 16 at the same time.

Hazard flags and markers
~~~~~~~~~~~~~~~~~~~~~~~~

Stored bounds lag drawing, so a primitive that can move depth against a later
primitive's test makes that test's cull or accept unsafe until its updates have
arrived. The combiner keeps the ``inc`` and ``dec`` flags of the interface
document in verdict order, and a marker from the depth unit takes a slot of its
own so that it clears them exactly in stream order. With the usual LESS
rendering, cull stays and accept turns into draw.

Partition interfaces
--------------------

Every partition port is driven by a register and captured by a register, apart
from ``clk``, ``rst_n`` (already synchronous, active low), ``scan_en`` and
``test_mode``. Both partitions have four scan chains (``scan_in[3:0]``,
``scan_out[3:0]``); in the RTL ``scan_out`` is tied low, and the chains are
stitched in the layout.

``hzc_remap``:

.. list-table::
   :header-rows: 1
   :widths: 28 6 8 58

   * - port
     - dir
     - width
     - function
   * - ``prim_valid``, ``prim_data``
     - in
     - 1, 112
     - primitive port, through the top's west buffers
   * - ``prim_ready``
     - out
     - 1
     - registered ready; the top ANDs it with its synchronized reset
   * - ``req_valid``
     - out
     - 1
     - a window request (or one untested command) is shown
   * - ``req_addr``
     - out
     - 8
     - bank address
   * - ``req_mask``
     - out
     - 64
     - lane mask, zero for an untested command
   * - ``req_zmin``, ``req_zmax``
     - out
     - 15 each
     - primitive depth codes ``z_min[23:9]``, ``z_max[23:9]``
   * - ``req_tag``, ``req_zfunc``
     - out
     - 8, 3
     - primitive tag and depth function
   * - ``req_last``
     - out
     - 1
     - last window of the primitive
   * - ``req_untested``, ``req_malformed``
     - out
     - 1 each
     - untested command, and whether it is for a malformed primitive
   * - ``req_hold``
     - in
     - 1
     - booked slot two edges ahead: freeze at the edge after this is registered
   * - ``req_enable``
     - in
     - 1
     - level, high once the bank fill has ended
   * - ``req_sweep_valid``
     - out
     - 1
     - a sweep step is offered; held until acknowledged
   * - ``req_sweep_addr``, ``req_sweep_mask``, ``req_sweep_rate``
     - out
     - 8, 64, 32
     - step address, lane mask (all lanes of the window's regions), and the
       new rate of each (slice, bank) at bits ``8 * slice + 2 * bank``
   * - ``req_sweep_ack``
     - in
     - 1
     - held high from the booking of the step until ``req_sweep_valid`` is
       seen low
   * - ``cfg_write``
     - in
     - 1
     - one-cycle pulse: write ``cfg_data`` to ``cfg_sel`` at ``cfg_addr``
   * - ``cfg_sel``, ``cfg_addr``, ``cfg_data``
     - in
     - 3, 8, 64
     - target (0 to 3 edge tables, 4 rate map), word address, data
   * - ``cfg_sweep``
     - in
     - 1
     - one-cycle pulse: start a sweep
   * - ``cfg_busy``
     - out
     - 1
     - the local fill or a sweep is running

``prim_ready`` rises only once ``req_enable`` has been seen high and the local
fill has ended. An untested request carries address 0 and an empty mask. A
table write or sweep read that takes an SRAM's read slot freezes the stages up
to the window register for one cycle, and the request register then shows a
bubble. ``cfg_busy`` is high through the fill and from a ``cfg_sweep`` pulse
until the last step's acknowledge; one further pulse during a sweep is
remembered. A tested window request carries at least one lane, and only lanes
of its window's (slice, bank) pairs. A sweep step's address, mask and rates
stay unchanged while ``req_sweep_valid`` is high and the step is not yet
acknowledged, and its rates never carry code 3 (a code 3 in the rate map is
sent as 0). A request shown in a cycle where the remap's registered hold is
low is taken by the head at the next edge.

``hzc_slice``:

.. list-table::
   :header-rows: 1
   :widths: 28 6 8 58

   * - port
     - dir
     - width
     - function
   * - ``cmd_op``
     - in
     - 3
     - slice command, from the slice's tap register
   * - ``cmd_addr``
     - in
     - 8
     - bank address
   * - ``cmd_mask``
     - in
     - 16
     - this slice's lane mask, bit ``4 * bank + lane``
   * - ``cmd_zmin``, ``cmd_zmax``
     - in
     - 15 each
     - depth codes of a test or update
   * - ``cmd_rate``
     - in
     - 8
     - update rate in bits 1:0, or the sweep rate of bank ``b`` at bits
       ``2b+1 : 2b``
   * - ``res_valid``, ``res_farther``, ``res_nearer``
     - out
     - 1 each
     - result of a TEST, registered

A command registered by the slice at edge ``E`` accesses the banks at ``E + 1``;
its result is in the result register from ``E + 2``, and a read-modify-write's
merged word is in the merge register from ``E + 2``, where the WRITE registered
at ``E + 2`` takes it.

Clocks, resets and modes
------------------------

``clk`` is the core clock at 833 ps and ``pclk`` the APB clock at 10 ns,
asynchronous to it. Core register accesses cross from ``pclk`` to ``clk``
through a four-phase request and acknowledge handshake; each direction is
qualified by a two-flop synchronizer. The ``pclk`` side loads the command with
the request and changes it, or clears it under ``presetn``, one ``pclk`` period
later at the earliest. Within three ``clk`` edges of the request the core
copies the command and the staging words ``CFG_ADDR`` and ``CFG_DATA`` into
``clk`` registers and acts from that copy alone, so a ``presetn`` in any cycle
can neither change nor lose a requested action. Read data and status are
captured in the ``clk`` domain and held until the request falls. When a
request falls before the core has acted, the core acts anyway and holds the
acknowledge high until it has, and the ``pclk`` side's acknowledge
synchronizer, which ``presetn`` leaves running, then keeps the next request
back until the acknowledge falls. ``rst_n`` and ``presetn`` each go through a reset
synchronizer of two ``DFFASRHQNx1`` that asserts asynchronously, releases on its
own clock, is kept out of the scan chains and is held released in test mode.
The rest of the logic uses the synchronized reset synchronously, so every other
register can be a scan flop (ASAP7's scan flops have no asynchronous reset).
Each ready output is its register ANDed with the synchronized reset. The core
reset is also synchronized into the ``pclk`` domain, so that a pending access
can end with PSLVERR.

At the top, the synchronized core reset reaches 374 cells of the top in
release 2.0 (run: *Release 2.0*) and the ``rst_n`` pins of the five
partitions. The partitions' pins hang on a copy of the reset's last gate with
a buffer tree of their own, which the layout keeps as built, so that repair
cannot hang them deep in the top's own reset tree. This is a layout measure:
the logic, and so the reset release latency, stay as above and as the
interface states them.

The modes are ``func`` and ``shift``. In shift, ``clk`` and ``pclk`` run at
10 ns, ``scan_en`` and ``test_mode`` are held at 1, the clock gates are
transparent, and every chain shifts through muxed-D scan flops (``SDFHx1``,
whose QN output inverts each stage). Each level has its own chains, stitched by
placement, and the top joins each partition chain ``k`` in series: top segment,
``u_remap``, ``u_slice0`` to ``u_slice3``, then ``scan_out[k]``. The layout
flow's constraints leave ``scan_en`` and ``test_mode`` free, so that shift paths
get hold repair and gated registers stay timed; sign-off's shift mode holds them
by case analysis.

Each level has its own clock tree. In a partition the SRAM clock pins are taken
off the clock before the tree is built, since the tree builder would otherwise
give them a macro tree of their own, and each goes back on the leaf of the
nearest register through two buffers. It is then moved up the tree, one level
at a time, while setup into the SRAM keeps 40 ps. From release 2.2 the
slice's banks have clock gates of their own and are clocked as *Bank clock
gating* describes. The partitions' insertion delay at the slow corner, as
their timing views give it, is about 182 ps in the slice (154 ps before the
bank gates) and 169 ps in the remap, against about 160 ps and 185 ps at
892 ps.

At the top each clock port drives one ``BUFx12`` beside its pin, and the tree
is built for the top's own registers. The partition clock pins are sinks with
their insertion delay: each hangs on a feed of two buffers, and the feed is
tapped from the level of the top's tree that brings the partition's registers
nearest the mean arrival of the top's registers at both corners. A feed gets a
repeater every 90 um, so that a long one scales with the corner as the tree's
buffers do. The remap's runs 274 um from the port with three repeaters. Left
unrepeated, it put the remap 9 ps early at SS and 18 ps late at FF in the
layouts at 892 ps, which cost its primitive inputs both setup and hold. Since
the top's own tree is shallower than a partition's, delay buffers stand between
the port buffer and the register tree, as many as bring the latest partition
level with the top's registers (three in release 1.0), and an early partition
gets buffers in its own feed. The port window is 5% of the period, 41.7 ps at
833 ps. Timed flat, the top's registers arrive at 422.1 ps (SS) and 248.4 ps
(FF) on average in release 2.0, and every partition's port registers lie
within 30.5 ps of that mean at both corners (run: *Flat timing*). In release
1.2 these were 431 ps, 252 ps and 30 ps, against the window of 44.6 ps at
892 ps.

Floorplan
---------

The top is a 3:1 rectangle. The remap sits at the west end and the four slices
follow in a row at one pitch, so ``u_slice3`` lies three slice widths past
``u_slice0``. The partitions fill the height between a 12 um south channel and a
6 um north channel, with 6 um channels between partitions, 8 um at the west edge
for the primitive port buffers and 4 um at the east edge.

In each slice the banks stand along the north edge in two facing pairs: bank 0
(MY), a compare and merge column, bank 1 (R0), bank 2 (MY), a second column,
bank 3 (R0). The fakeram pins are all on one vertical edge on M4, so every bank
faces a column, and each column takes the 256 read bits of its two banks. The
command, update and reduce logic lies in the band below the banks, next to the
slice ports on the south edge. In the remap the rate map and the four tables
stand along the east edge with their pins facing west into the datapath. The
primitive pins are on the west edge, and the request and configuration pins on
the south edge at the east end.

The spine runs in the south channel on M4 and M6. The partitions own M1 to M6
beneath themselves and M7 is vertical, so every east-west top wire stays in the
channel. The spine head sits at the south-east corner of the remap, a tap
register bank under each slice, and the combiner at the east end. The APB block
sits in the north channel over the remap and ``u_slice0``.

Partitions route signals and their grid on M1 to M6, with pins on M4 and M5.
The top routes signals on M2 to M7 and its grid on M8 and M9. Partition grids
use M1 rails, M2 followpins and M5 and M6 straps crossing the SRAMs' M4 supply
pins. The top's M8 and M9 mesh (2 um straps, each rail every 6 um) is fed at bump
sites on a 40 um pitch for each rail, in rows 20 um apart that take VDD and VSS
in turn, with rows over the slices' bank band. Each bump is taken as its 16 um
pad, which lies over three M9 straps of its rail.

Derivative top
--------------

A second SoC places the culler in a slot of at most 241.0 x 285.0 um, with
the setup unit to the west, the rasterizer to the east, the depth unit to the
south and the APB bridge to the north. The derivative top ``hzc_top_2x2`` is
the RTL module ``hzc_top`` with the same netlist and constraints at 833 ps,
laid out around release 2.0's hardened ``hzc_remap`` and ``hzc_slice``. The
partitions are not laid out again, so their layouts, views and budgets are
those of release 2.0. The figures below are those of the released layout,
which the flow of commit 9f859c8 makes and release 2.1 (commit 989b515) signs
off. They come from its release-bar sign-off run (``signoff run
signoff/hzc_top_2x2.toml --release``, SIGNOFF PASS) and our own checks of the
same layout, and the run record *Derivative top hzc_top_2x2* gives the runs.

Outline
~~~~~~~

The partitions stand in two rows of two. The north row holds ``u_remap``,
``u_slice0`` and ``u_slice1`` in R0, with their pins on their south edges.
The south row holds ``u_slice2`` under ``u_slice0`` and ``u_slice3`` under
``u_slice1``, mirrored about the x axis (MX), so that their pins lie on their
north edges. Every partition pin then faces the channel between the rows,
which carries the spine. The mirror also keeps each slice's banks on the
outer edge of its row.

Origins stand on the release grids: 0.432 um in x, where the sites and the M5
tracks repeat, and 2.16 um in y, where the rows and the M4 tracks repeat. The
channels were asked at 8 um west, 6 um between partitions, 4 um east, 6 um
south and 10 um for the spine, and each origin rounds up to its grid:

.. list-table:: Outline of the derivative top (um)
   :header-rows: 1
   :widths: 40 20 40

   * - across (x)
     - width
     - note
   * - west channel
     - 8.208
     - primitive port buffers, 8 um rounded up to 19 x 0.432
   * - ``u_remap``
     - 25.488
     - north row
   * - channel
     - 6.048
     - 6 um rounded up to 14 x 0.432
   * - ``u_slice0``, ``u_slice2``
     - 95.472
     -
   * - channel
     - 6.048
     -
   * - ``u_slice1``, ``u_slice3``
     - 95.472
     -
   * - east channel
     - 4.050
     - what the die width leaves
   * - die width
     - 240.786
     - slot 241.0

In the south row the first three columns, 39.744 um, are the top's own logic
region (below).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - up (y)
     - height
     - note
   * - south channel
     - 6.480
     - 6 um rounded up to 3 x 2.16
   * - south row
     - 130.140
     - partition height
   * - spine channel
     - 10.260
     - the north row's origin, 146.62 um, rounded up to 146.88 um
   * - north row
     - 130.140
     -
   * - north channel
     - 6.480
     - what the die height leaves
   * - die height
     - 283.500
     - slot 285.0

The die is 240.786 x 283.5 um, 68,262.8 um2, against the slot's 68,685 um2.
The spine is 10.26 um because the north row's origin must stand on the
2.16 um grid. 10 um asked puts it at 146.62 um, which rounds up to 146.88 um.
The next step of the grid would give a 12.42 um spine, over the 12 um that a
channel may take, and a die 285.66 um tall, over the slot. The product top's
south channel is 10.8 um for the same spine, and 10.26 um is the only step
between 10 and 12 um.

The remap is 70 um narrower than a slice, so the area under it, west of
``u_slice2``, is 39.744 x 146.880 um. That area is the top's own logic region.
It holds what the product top spreads along its south channel. In the
released layout's final DEF most cells of the head, the four taps, the
combiner, the counters, the update decode, the APB and core registers and the
reset synchronizers lie there, each block's median x between 5 and 24 um. Every
other gap is a channel of at most 12 um. The spine runs from the remap's
south-east corner (x 33.696 um, y 146.88 um) to the east edge, 207.1 um,
where the product top's runs 410.1 um. The verdict pins stand at its east
end, so the verdict port's wires cross the whole spine from the combiner.
The scan chains end in ``u_slice3``, at the spine's east end too, some 290 um
of wire from the ``scan_out`` pins under the logic region. The layout flow
buffers that wire to the slice's ``scan_out`` budget by an output delay of its
own (flow notes, *The derivative top*). Pins at the south edge's east end
would shorten that wire, but repair buffers there would stand in the 4 um east
channel, which holds no spare group.

Pins
~~~~

Pin sides follow the data flow of the slot. Layers are those of the product
top: M4 on the west and east edges, M5 on the north and south edges. The pin
placer orders the pins within each region.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - ports
     - edge
     - region
   * - ``prim_*``
     - west
     - along the remap's west edge, y 147.88 to 276.02 um
   * - ``apb_*``, ``pclk``, ``presetn``
     - north
     - over the remap, x 9.208 to 32.696 um
   * - ``verdict_*``
     - east
     - at the spine, y 136.62 to 146.88 um
   * - ``upd_*``, ``scan_in``, ``scan_out``, ``scan_en``, ``clk``,
       ``rst_n``, ``test_mode``
     - south
     - under the logic region, x 2 to 37.744 um

Clocking
~~~~~~~~

The clock is built as in the product top (*Clocks, resets and modes*), with
three additions. A feed's repeaters are placed along x first and then y, as
the router runs the wire, unless one would then stand over a partition, as on
a feed from the logic region to a pin on the spine. That feed runs y first.
Each partition has a target after the top's mean arrival at each corner, set
from the room that its budgets leave. The remap's request outputs and
primitive inputs keep their margins with its registers 0 to +13 ps after the
top's mean at SS and at most +20 ps at FF. The flow aims it 5 ps after at SS
and 2 ps after at FF, since the sign-off clock report read the remap 3.4 ps
later than the flow at SS and 0.7 ps earlier at FF. The slices' target is the
mean. The buffer that drives each partition's clock pin is then sized to its
target, from ``BUFx4`` to ``BUFx16f``. In a mirrored slice the feed and hold
cells stand on the channel (north) side of its pins.

In release 2.3's layout the top's own registers arrive at 411.1 ps (SS) and
241.0 ps (FF) on average. The remap lies +6.1 ps (SS) and +3.8 ps (FF) from
that mean, inside the 0 to +13 ps and the +20 ps that its budgets allow at SS
and FF. The slices lie between -16.5 and +1.9 ps at SS and between -5.3 and
+8.1 ps at FF. The skew over the hierarchy is 36.0 ps at SS and 22.8 ps at FF
(clock report on the netlist and parasitics of the release's sign-off run);
release 2.2's layout read 43.0 and 27.7 ps.

Power
~~~~~

The supply is the product top's: M1 rails and M2 followpins and M5 straps in
the channels and the logic region, and an M8 and M9 mesh of 2 um straps, each
rail every 6 um, over the whole die. The stacks from M5 to M8 take at most six
rows of V7 cuts, because M6 and M7 may be at most 640 nm wide, and M9 joins
the partitions' M6 supply pins. The M9 straps run the full height, VDD at
x = 9.08 + 6k um and VSS at x = 6.08 + 6k um.

The derivative has a bump map of its own, generated from its layout as the
product top's is (``signoff/hzc_top_2x2.bumps.toml``). It holds 42 VDD and
33 VSS bumps in rows 20 um apart over the whole height, VDD and VSS in turn.
Each bump is a 16 um pad over the straps of its rail that lie wholly under
it, three, or two at the west and east ends.

.. list-table::
   :header-rows: 1
   :widths: 8 28 8 56

   * - rail
     - row centre y (um)
     - bumps
     - pad centres x (um)
   * - VDD
     - 16.071, 96.071, 176.071, 256.071
     - 6 each
     - 9.08, 51.08, 87.08, 129.08, 171.08, 207.08
   * - VDD
     - 56.071, 136.071, 216.071
     - 6 each
     - 27.08, 69.08, 111.08, 147.08, 189.08, 231.08
   * - VSS
     - 36.071, 116.071, 196.071
     - 6 each
     - 12.08, 54.08, 90.08, 132.08, 174.08, 210.08
   * - VSS
     - 76.071, 156.071, 236.071
     - 5 each
     - 30.08, 72.08, 114.08, 150.08, 192.08

The rows cover both rows' bank bands, y 9.4 to 93.4 um in the south row and
190.1 to 274.1 um in the north row, the last row standing at y 256.071 um.
The IR drop of the derivative is given with the product's in *Power and IR
drop*.

Power and IR drop
-----------------

The static IR drop limit of 3% is shared as 2.5% for the top and 0.5% for each
partition. The requirements give a power estimate for each SRAM, which the
sign-off limits hold and the power analysis adds to what the SRAM's typical
view states: 5 mW for each 256x128, 3 mW for the 256x64 and 1 mW for each
64x28. These estimates were given for 1.12 GHz. The part that the views state
follows the clock in the analysis, but the estimates are fixed numbers, so we
scale them to 1.2 GHz by the ratio of the periods, 0.892 / 0.833 = 1.0708. We
treat each estimate as all dynamic power, which overstates the scaled figure,
because leakage does not grow with the clock.

.. list-table::
   :header-rows: 1
   :widths: 24 10 18 18 15 15

   * - macro
     - count
     - each at 1.12 GHz (mW)
     - each at 1.2 GHz (mW)
     - all at 1.12 GHz (mW)
     - all at 1.2 GHz (mW)
   * - ``fakeram_256x128``
     - 16
     - 5.0
     - 5.35
     - 80.0
     - 85.7
   * - ``fakeram_256x64``
     - 1
     - 3.0
     - 3.21
     - 3.0
     - 3.2
   * - ``fakeram7_64x28``
     - 4
     - 1.0
     - 1.07
     - 4.0
     - 4.3
   * - all SRAMs
     - 21
     -
     -
     - 87.0
     - 93.2

A slice's four banks then take 21.4 mW instead of 20 mW, and the remap's five
SRAMs 7.5 mW instead of 7 mW, 6.2 mW more over the design. The sign-off runs
still use the requirements' figures. We estimate the IR drop with the scaled
SRAM power for each level as its sign-off IR drop (the worse rail) times the
ratio of the level's total power with the scaled SRAM power to the total power
that its sign-off run used. The sign-off figures are those of the release run
of release 2.0 (``make signoff`` at commit ad6d7de). The top's total holds the
partitions' power, each slice instance and the remap with the power of its own
run, so it grows by 4 x 1.417 + 0.496 = 6.16 mW.

.. list-table::
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - level
     - sign-off IR drop
     - sign-off power (mW)
     - power with scaled SRAMs (mW)
     - IR drop with scaled SRAMs
     - limit
   * - ``hzc_slice``
     - 0.30% (VDD)
     - 35.11
     - 36.53
     - 0.31%
     - 0.5%
   * - ``hzc_remap``
     - 0.49% (VDD and VSS)
     - 25.89
     - 26.39
     - 0.50%
     - 0.5%
   * - ``hzc_top``
     - 1.64% (VSS)
     - 169.58
     - 175.74
     - 1.70%
     - 2.5%

Every level stays under its limit. The remap does so only just, at 0.4998%
before rounding.

The derivative top holds the same partitions, so its total with the scaled
SRAM power grows by the same 6.16 mW. The release-bar sign-off run of its
released layout (``signoff run signoff/hzc_top_2x2.toml --release``) gives
169.35 mW on the workload at TT, of which its own logic takes 3.01 mW, so the
total becomes 175.51 mW, a ratio of 1.0364. The same run gives a static IR
drop of 1.10% on VDD and 1.64% on VSS. Scaled by that ratio, they become
1.14% and 1.70%.

.. list-table::
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - level
     - sign-off IR drop
     - sign-off power (mW)
     - power with scaled SRAMs (mW)
     - IR drop with scaled SRAMs
     - limit
   * - ``hzc_top_2x2``
     - 1.64% (VSS)
     - 169.35
     - 175.51
     - 1.70%
     - 2.5%

The derivative stays under its limit on both rails.

With the bank clock gates of release 2.2 the same estimate, from the
release-bar runs of release 2.3, gives the figures below. The requirements'
SRAM estimates are unchanged, so the scaled power grows by the same 1.42 mW a
slice, 0.50 mW at the remap and 6.16 mW at each top.

.. list-table::
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - level
     - sign-off IR drop
     - sign-off power (mW)
     - power with scaled SRAMs (mW)
     - IR drop with scaled SRAMs
     - limit
   * - ``hzc_slice``
     - 0.21% (VDD)
     - 23.75
     - 25.17
     - 0.22%
     - 0.5%
   * - ``hzc_remap``
     - 0.49% (VDD and VSS)
     - 25.88
     - 26.38
     - 0.50%
     - 0.5%
   * - ``hzc_top``
     - 1.11% (VSS)
     - 124.36
     - 130.52
     - 1.17%
     - 2.5%
   * - ``hzc_top_2x2``
     - 1.11% (VSS)
     - 123.92
     - 130.08
     - 1.16%
     - 2.5%

The remap's scaled figure is 0.4999%, at its limit, as at release 2.0, since
its power did not change.

Constraints and budgets
-----------------------

Constraints are written per level and mode, arranged by clock and interface, in
ps and fF, with 27 ps setup and 8 ps hold uncertainty and 5% derates on cells
and nets. The fakeram views are typical only, so those instances carry a 10%
derate, and every figure that rests on them is an estimate. Port delays count
from the mean clock arrival at the registers. The slice has one SDC and one set
of port budgets for all four instances.

The fakeram views ask 50 ps of hold on every input. The SRAM clock pins are
taken off the clock before the tree is built and hung on the register tree
after it, each through two buffers, and each SRAM's pair is moved up the tree
while setup into that SRAM keeps 40 ps. An early SRAM clock covers most of the
input hold and also gives its read data more of the cycle; delay cells take
the rest, and they are counted in the run records (495 in the slice and 481
in the remap after routing in release 1.0 at 892 ps, an estimate on
typical-only views).

The primitive port's budgets outside the block, 330 ps at the input and
250 ps at the output, add up to 580 ps, 69.6% of the period. That leaves
253 ps for a path from ``prim_valid`` to ``prim_ready`` (226 ps once the setup
uncertainty is taken off), so ``prim_ready`` comes from a register and no such
path exists.
The 512 bits of bank read fan into two columns of 256, each next to its banks.

Every partition port is registered on both sides, so one cycle less the setup
uncertainty (806 ps) is shared by the two registers and the top's wire between
them. At SS a registered output reaches its pin about 125 ps after the edge,
and a registered input needs about 60 ps. The wire is the long part: repeated,
it costs 50 ps per 100 um on M6 and up to 100 ps on M4, and the longest one
carries the results of ``u_slice0`` about 350 um east to the combiner. The
first budgets, set at 892 ps, therefore gave every partition input and output
60% of the period outside (535 ps), which left 330 ps inside and at least
535 ps for the top's wire, enough for 450 um on M4. At 833 ps the same 535 ps
are 64.2% of the period and leave 271 ps inside. The slice uses one set for all
four instances. The remap's primitive inputs are the exception: they come from
the chip pins through the west buffers, so they get the top's 330 ps plus 70 ps
for a buffer and the 8 um channel, 400 ps. The timing constraints notes give
the tables for every port.

Slice port budgets
~~~~~~~~~~~~~~~~~~

The slice started with 535 ps outside on every port and 0 ps as the minimum.
Once the whole design was routed at 892 ps, the budgets were set from its four
contexts. For each slice pin, flat timing with extracted parasitics gives the
top's part of the worst path across it, counted from the mean clock arrival of
that instance's own registers, as the slice's SDC counts its port delays. We
used flat timing of the first full pass's layouts. The
late arrival at SS sets the maximum and the early arrival at FF (func and
shift) the minimum. Each port group takes the worst of ``u_slice0`` to
``u_slice3``.

The margin was 45 ps on both sides, the port window of 5% of the period
(44.6 ps at 892 ps) rounded up. The top's clock tree keeps every partition's
port registers within that window of the top's own, and a later rebuild of the
top may move an instance anywhere inside it, so a budget with less margin could
be broken by the top's tree alone. Budgets are rounded outward to 5 ps. Most
groups get more room inside the slice than before. The results were tightened
by 150 ps, because ``u_slice0`` sends them about 350 um east to the combiner,
and the minimum delay of the command inputs and scan outputs goes below zero.

At 833 ps the budgets were set again in the same way, from flat timing of the
first full pass at the new period, with a window of 42 ps (5% of 833 ps). Two
things differ from the first setting. The top's flow now times the partitions
by budget views (below) and pads a minimum with hold cells wherever it reads the
early side under it, which it does by up to 59 ps against flat timing, and
those cells slow the same paths at SS. A minimum is therefore only lowered, and
only where the context less the window asks for it: raising them all to the
context less 42 ps cost the top 565 more hold cells and put the results 39 ps
short of the combiner at SS. The results keep 685 ps, 0.3 ps short of the rule's
window, because their part inside the slice is a register and its output
buffer. The top's parts below are those of the first full pass.

.. list-table:: Cull slice (``hzc_slice``) at 833 ps, delays from the slice's mean register arrival
   :header-rows: 1
   :widths: 40 8 13 13 13 13

   * - ports
     - dir
     - max (ps)
     - min (ps)
     - top's part, SS late
     - top's part, FF early
   * - ``cmd_op``, ``cmd_addr``, ``cmd_mask``, ``cmd_zmin``, ``cmd_zmax``,
       ``cmd_rate``
     - in
     - 410
     - -10
     - 363.2 (``u_slice3``)
     - 37.9 (``u_slice2``)
   * - ``res_valid``, ``res_farther``, ``res_nearer``
     - out
     - 685
     - 10
     - 643.3 (``u_slice0``)
     - 90.8 (``u_slice2``)
   * - ``rst_n``
     - in
     - 460
     - 25
     - 415.5 (``u_slice3``)
     - 98.3 (``u_slice0``)
   * - ``scan_en``
     - in
     - 395
     - 35
     - 351.0 (``u_slice0``)
     - 80.4 (``u_slice2``)
   * - ``scan_in``
     - in
     - 360
     - 10
     - 313.4 (``u_slice3``)
     - 54.4 (``u_slice2``)
   * - ``scan_out``
     - out
     - 335
     - -15
     - 291.8 (``u_slice3``)
     - 34.3 (``u_slice3``)
   * - ``test_mode``
     - in
     - 360
     - 40
     - none (no path)
     - 82.2 (``u_slice0``)

Most groups give the slice more of the cycle than at 892 ps: the command
inputs 130 ps more, ``rst_n`` 110 ps and the scan inputs 95 ps. The two scan
budgets now add up to less than the cycle (335 + 360 ps). The first setting's
table, at 892 ps, was:

.. list-table:: Cull slice (``hzc_slice``) at 892 ps, releases 1.0 to 1.3
   :header-rows: 1
   :widths: 40 8 13 13 13 13

   * - ports
     - dir
     - max (ps)
     - min (ps)
     - top's part, SS late
     - top's part, FF early
   * - ``cmd_*``
     - in
     - 540
     - -10
     - 494.1 (``u_slice0``)
     - 35.5 (``u_slice3``)
   * - ``res_*``
     - out
     - 685
     - 10
     - 639.4 (``u_slice0``)
     - 59.9 (``u_slice2``)
   * - ``rst_n``
     - in
     - 570
     - 25
     - 523.5 (``u_slice0``)
     - 73.6 (``u_slice1``)
   * - ``scan_en``
     - in
     - 480
     - 45
     - 434.0 (``u_slice0``)
     - 93.0 (``u_slice1``)
   * - ``scan_in``
     - in
     - 455
     - 20
     - 407.1 (``u_slice1``)
     - 68.5 (``u_slice0``)
   * - ``scan_out``
     - out
     - 425
     - -15
     - 377.9 (``u_slice0``)
     - 31.9 (``u_slice2``)
   * - ``test_mode``
     - in
     - 455
     - 45
     - none (no path)
     - 45.6 (``u_slice0``)

A chain's scan output feeds the next slice's scan input, so the top's part of
``scan_in`` holds the previous slice's own path to its ``scan_out``. These
paths shift at 100 MHz, and in functional mode flat timing of release 2.0
gives them at least 332.4 ps of setup slack.

``test_mode`` is connected but read by nothing in the slice, so it has no path
and takes the loosest of the other input budgets. For an output, the top's part
is the cycle less the setup uncertainty less the time that the path needs
after the pin (late), or the hold uncertainty less the time that it needs
before the pin (early). The run record of the 1.2 GHz grade gives the flat
slack of each group before and after the setting at 833 ps, and that of the
slice rebudget the same for 892 ps. The remap's budgets were set at 833 ps in
the same way; the timing constraints notes give them.

The top of release 1.1, laid out again with its spare cells, kept these
budgets but two: it took 579.0 ps of the 570 ps ``rst_n`` budget and gave
6.4 ps early after ``res_nearer`` against the 10 ps minimum. The 45 ps margin
was not enough for a top laid out again, so since release 1.2 the top's own
flow holds every partition budget (below).

How the top keeps the budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's flow times each partition by a budget view: the partition's timing
view with every port arc set from its budgets, the late side at SS and the
early side at FF. A pin then has zero slack at its budget's edge, so placement,
the tree's repair, global routing and the hold step after routing all work to
the budgets rather than to the partition as built. The partitions' scan
outputs keep their own arcs, because at 892 ps a scan output's budget and the
next slice's scan input budget added up to more than the cycle, and flat timing
judges those paths at the receiving input. The last slice's path to the top's
``scan_out`` ports is judged at the output. The flow reports the top's part of
every port group after placement and after routing, as estimates.

Each arc counts from the mean clock arrival at the partition's registers, as the
budgets do. The view session measures that arrival behind an ideal clock edge,
while at the top's clock pin the registers come later with the pin's slew
(7.8 ps at ``u_remap/clk``, whose slew is 25 ps at SS). Release 2.0's views
count both sides from that ideal edge. In the mended views the late side
follows the slew of the clock pin by the clock tree path arc of the
partition's own view, as the top's clock step does when it aligns the
partitions. The derivative top is laid out with the mended views (section
*Derivative top*), and the product top keeps release 2.0's until its next
release.

The top's setup check at a partition input also takes the clock at the
partition's pin on its early side, while the budget counts from its late side.
On release 2.0's routed top the two sides lie 31.0 ps apart at ``u_remap/clk``
at SS (280.7 and 249.7 ps) and 31.4 to 36.5 ps at the slices. A path from a
register of the top gets back the part of that spread on the tree that it
shares with the feed, 7.5 ps at the remap and 12.9 to 26.9 ps at the slices,
but a path from an input port of the top gets nothing back, because the timer
gives an input delay no common-path credit. The mended late view therefore
gives the inputs that the top drives from its own ports (``prim_*``,
``scan_en``, ``test_mode``, and ``rst_n``, whose latest path starts at
``test_mode``) an allowance for the feed's spread. Register-fed inputs get no
allowance, and the early view is left as it was. The derivative's feeds spread
less than the product top's. With the whole 31 ps its layout left the remap's
primitive inputs 2.9 ps and the slices' ``scan_en`` 4.0 ps over their budgets
in flat timing, and it allows 15 ps. The product top, laid out with the
mended views and 31 ps, had its remap feed land 11 ps early, and flat timing
kept its primitive inputs by only 1.8 ps, under the 12 ps margin. That is why
it keeps release 2.0's views.

Flat timing with the partitions' own netlists then checks each group, at the
slice's four instances and the remap's one. Paths launched or captured by
another clock do not count, and a path from one partition into another is
judged at the receiving input. A group must keep its budget by 12 ps late and
2 ps early. These margins are the most by which flat timing came out worse
than the flow's own estimate near a budget's edge on the tops that led to
release 1.2 (11.9 ps, at the remap's ``prim_ready``, late; never, early).

On release 2.0's routed top the flow read the primitive inputs 49.8 ps over
flat timing with the views of release 2.0, and 11.6 ps over it with the
mended ones. Of these 11.6 ps, 8.7 ps come from the reference register of the
top's port delays, which the flow picks on estimated wires and which lies
8.7 ps after the top's mean arrival once the routed wires are extracted. The
other port-fed inputs read within 6 ps of flat timing, and register-fed inputs
14 to 25 ps over it. The early side reads as before, from 17 ps under to 9 ps
over flat timing, and the primitive inputs 6.5 ps under it. The run record
*Budget view gap at the remap's primitive inputs* gives the terms.

The remap's primitive inputs were the closest up to release 1.3. Their 400 ps
budget leaves the top about 70 ps for its buffer and wire after the 330 ps
input delay, and the 0 ps minimum has to hold at FF as well. The top's clock
step aligns each partition by its registers' mean arrival, as the budgets
count, and the hold step after routing puts one ``HB1xp67`` on each primitive
input, as long as the flow's setup slack there stays above a floor. The floor
is -25 ps in the product top, whose views read these inputs 33 to 41 ps later
than flat timing, and 0 ps in the derivative, whose hold step reads the
constraints again on the routed wires and whose views read them about 12 ps
late. The release run's figures are in the README and the release record.

Spare cells
-----------

Every level carries spare cells, so that a fix found after the masks are made
can be done in the metal and via layers alone. The spares sit in groups spread
over the standard-cell area. Each group is sized for the changes that a late
fix here usually needs: a gate or two in a decode or verdict path, an inverted
or qualified enable, a new register bit with reset, or a hold fix.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - cell
     - count
     - use
   * - ``NAND2x1``, ``NOR2x1`` (LVT)
     - 2 each
     - a term added to or taken out of a decode, a qualified enable
   * - ``AOI21x1``, ``OAI21x1`` (LVT)
     - 1 each
     - an and-or term in one stage, an enable with an override
   * - ``INVx2`` (LVT)
     - 2
     - an inverted enable or polarity fix
   * - ``BUFx4`` (LVT)
     - 1
     - a repeater on a moved net, or a stronger driver
   * - ``XOR2x1``, ``XNOR2x1`` (LVT)
     - 1 each
     - a compare or parity bit, a conditional inversion
   * - ``SDFHx1`` (RVT)
     - 1
     - a new register bit, stitched into a scan chain by metal; a
       synchronous reset goes through a NOR2 in front of it, as in the
       design's own registers
   * - ``DFFASRHQNx1`` (RVT)
     - 1
     - a register bit with an asynchronous reset, like the reset synchronizers
   * - ``HB1xp67`` (RVT)
     - 2
     - hold fixes, about 17 ps each at FF and 36 ps at SS
   * - ``TIELOx1``, ``TIEHIx1`` (RVT)
     - 1 each
     - the group's tie cells

A group is 17 cells, 7.78 um of row and 2.10 um2. The gates are LVT, because
a fix usually lands on a path that was already short of time. The flops are RVT
like the design's registers, and the delay cells RVT because they are wanted
slow. Every type is one that the flow places. ``SDFHx1`` and ``HB1xp67`` match
the don't-use patterns, which keep them out of synthesis and timing repair,
but the scan swap places the first for every register and hold repair the
second, so both are in the routed design.

Every input is tied to the group's ``TIELOx1``, except the ``SETN`` pin of
``DFFASRHQNx1``, which goes to ``TIEHIx1``. That flop is then held in reset,
and every spare has a known output. Outputs are left open. The gates, the ties
and the two tie nets are marked don't-touch, so no repair step removes, resizes
or buffers them. The two flops are not marked, because the clock tree builder
can stop on a don't-touch flop (not tried here). Their clock pins are tied low,
so the tree builder finds no sink there, and no timing path starts or ends at
them, which leaves repair nothing to change. The spare flops are not on the
scan chains, because the chains are stitched before the spares are placed.

Distance
~~~~~~~~

An ECO reaches a spare by adding wire to and from its group. With the nearest
group at Manhattan distance d, a spare gate put into a net adds its own delay
and about 2d of wire, d driven by the old driver and d by the spare. With a
driver of resistance R, wire of r and c per um and the gate's intrinsic delay
t0, the added delay is about

   t0 + 2 R c d + r c d^2

At SS a ``NAND2x1`` drives with about R = 5.07 kOhm (the slope of its delay
table between 23 and 46 fF) and has t0 = 14.8 ps at its own input load. The
flow's signal wire is r = 32.3 Ohm/um and c = 0.173 fF/um, so the added delay
is 14.8 + 1.754 d + 0.00559 d^2 ps, with 5% more for the late derate.

A typical register-to-register path of each level is taken as the median setup
slack of the register data pins at SS on the routed layouts (``make
path-slack``, flow parasitics). That path should keep its slack after the ECO,
so the distance is where the added delay with its 5% derate uses up the median.
The distance is capped at 50 um.

At 833 ps we derived the distances again on the routed layouts of release 2.0
(the path slack commands on the build of ``make signoff`` at commit ad6d7de,
four threads). The spare cell reports of the same run give the furthest logic
cell from its nearest group:

.. list-table:: Spare distance at 833 ps, release 2.0
   :header-rows: 1
   :widths: 16 14 16 18 16 20

   * - level
     - endpoints
     - median slack (ps)
     - distance from slack (um)
     - distance used (um)
     - furthest logic cell (um)
   * - ``hzc_slice``
     - 588
     - 87.9
     - 35.3
     - 35
     - 32.2
   * - ``hzc_remap``
     - 787
     - 273.5
     - 105
     - 50
     - 32.9
   * - ``hzc_top``
     - 1,962
     - 466.7
     - 162
     - 50
     - 46.9

The slice was laid out and closed again at 833 ps, and its median moved from
87.0 to 87.9 ps, so its groups still stand at 35 um. The medians of the remap
and the top fell by 68 and 54 ps, which leaves both far beyond the cap. Every
level keeps its distance, and the spare groups of every released level meet
it. A top laid out at 833 ps takes 50 um. The derivative top's logic lies
thinly along the channels of a nearly square die, and at 50 um it took 28
groups, 4.4% of its logic area, and still left repair buffers in its 4 um east
channel 93 um from any group. It takes 70 um, well within the 162 um that the
top's median slack allows, on 40 um tiles.

The distances were first derived at 892 ps on the routed levels of release 1.0:

.. list-table:: Spare distance at 892 ps, release 1.0
   :header-rows: 1
   :widths: 20 25 25 30

   * - level
     - median slack (ps)
     - distance from slack (um)
     - distance used (um)
   * - ``hzc_slice``
     - 87.0
     - 34.9
     - 35
   * - ``hzc_remap``
     - 341.7
     - 126
     - 50
   * - ``hzc_top``
     - 520.7
     - 208
     - 50

The formula gives 176 um for the top's 520.7 ps, not 208 um. Both lie far
beyond the cap, so the distance used is the same.

Spreading
~~~~~~~~~

The groups are placed after global placement and scan stitching. The core is
cut into 30 um tiles, and each tile that holds at least 20 um2 of logic gets a
group at the area-weighted centre of that logic. The group goes to the spot
with the least placed cell width under it, among rows up to four rows away and
starts up to three group widths to either side. After that, wherever a logic
cell still lies further than the level's distance from every group, the
furthest such cell gets a group of its own, until none is left. A group takes
three rows of at most 3 um each, so it fits the 6 um channels of the top.
Detailed placement then legalises the groups with the rest, and every spare is
fixed there, so that no later step moves it. Release 1.2 laid the groups out
as follows:

.. list-table::
   :header-rows: 1
   :widths: 20 12 14 18 18 18

   * - level
     - groups
     - spare cells
     - spare area (um2)
     - logic area (um2)
     - share
   * - ``hzc_slice``
     - 12
     - 204
     - 25.2
     - 843.4
     - 3.0%
   * - ``hzc_remap``
     - 4
     - 68
     - 8.4
     - 790.4
     - 1.1%
   * - ``hzc_top``
     - 20
     - 340
     - 42.0
     - 1,394.1
     - 3.0%

With four slices the whole design held 72 groups (1,224 spare cells) in release
1.2. The top had 21 groups at release 1.1, when its logic took 1,680.8 um2. The
remap needed only four groups to keep its logic within 50 um, which comes to
the low end of the usual 1% to 4%. The top's logic lies in narrow channels
around the partitions, so it needs more groups for its area, and the slice's
shorter distance does the same there. The spare cell report gives each level's
groups and the furthest logic cell from them, and the spares are counted apart
from the function's cells in every cell figure of this document. The spare
cell reports of the release run of release 2.0 (``make signoff`` at commit
ad6d7de) give these groups:

.. list-table::
   :header-rows: 1
   :widths: 20 12 14 18 18 18

   * - level
     - groups
     - spare cells
     - spare area (um2)
     - logic area (um2)
     - share
   * - ``hzc_slice``
     - 12
     - 204
     - 25.19
     - 815.63
     - 3.09%
   * - ``hzc_remap``
     - 4
     - 68
     - 8.40
     - 802.35
     - 1.05%
   * - ``hzc_top``
     - 18
     - 306
     - 37.79
     - 1,428.11
     - 2.65%

With four slices the whole design holds 70 groups (1,190 spare cells) in
release 2.0.

Cull bypass
-----------

The cull bypass of the interface document is written as bit 1 of ``CTRL`` and
read back as bit 4 of ``STATUS``. Release 1.3 brought it, with the ``ID``
0x485A_0101, as a change in the metal and via layers of release 1.2's routed
top (below). From release 2.0 it is part of the RTL, so the top is synthesized
and laid out with it like any other logic and its base layers carry it. The
slices and the remap take no part in it.

.. list-table::
   :header-rows: 1
   :widths: 28 10 22 40

   * - register
     - clock
     - reset
     - loaded
   * - ``u_apb_regs.core_wdata1``
     - ``pclk``
     - APB reset, synchronous
     - from ``apb_pwdata[1]`` with the request, beside ``core_wdata``
   * - ``u_core_regs.cull_bypass``
     - ``clk``
     - core reset, synchronous
     - from ``core_wdata1`` in the cycle in which the core acts on a ``CTRL``
       write
   * - ``u_combiner.bypass``
     - ``clk``
     - none
     - from ``cull_bypass`` in every cycle

All three are plain registers on free-running clocks, so synthesis maps them
to scan flops and the stitch puts them on the chains like every other
register. The core reset clears the bypass, and ``presetn`` alone leaves it as
it is. ``STATUS`` bit 4 reads ``u_core_regs.cull_bypass``.

``core_wdata1`` is a ``pclk`` to ``clk`` data bit. Like ``core_wdata`` it is
loaded with the request and copied by the core when it sees the request, so it
crosses under the four-phase handshake. It falls under the same 833 ps bound
from ``pclk`` to ``clk`` as the other command bits, and sign-off lists it as a
qualified crossing into the core's copy.

The core registers and the combiner stand at opposite ends of the south
channel, about 350 um apart. The combiner therefore registers the bypass once
more, and a ``CTRL`` write acts on verdicts one cycle after the core acts on
it, well before the access ends. There the bypass turns the cull and accept
terms off, so a verdict that would be cull or accept leaves as draw, and the
hazard flags follow the verdict that leaves.

The load of the bypass depends on the core's ``act``, which the remap's
``cfg_busy`` reaches, and the slices' results (``res_farther``,
``res_nearer``) pass the masked terms on their way to the verdict register.
Both are port groups with a budget. Release 1.3 had to keep the bypass off
those paths by hand (below). In release 2.0 synthesis and the layout place
these gates, and the top's flow and flat timing hold the two groups to their
budgets like every other group.

How release 1.3 was made
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 changed only the metal and via layers of release 1.2's routed top,
at 892 ps. ``rtl/`` stayed that of release 1.2, so that the flow rebuilt the
base top exactly, and the change was a patch that the Makefile applied to a
copy of ``rtl/`` and ``tb/``. The slices and the remap did not change. The
rebuilt release 1.2 top, the patch, its table and the patch stage have left
the flow with release 2.0, and they stay buildable from release 1.3's commit
ed7f563.

The bit and its registers were chosen for the smallest patch that the spares
could reach.

* The core registers' read-data clock gate (``u_core_regs.u_rdata_gate``)
  opens exactly in the cycle in which the core acts on a request. Clocked
  behind it, the bypass register needed only the ``CTRL`` write decode, which
  two gates made from nets of the sweep-start decode and the index register,
  and a two-gate multiplexer. The gate stays closed in reset, so the patched
  RTL reset the bypass asynchronously, from the same synchronized core reset
  as every other core register. Release 2.0 moves it to the free-running
  clock with a synchronous clear instead, so that it is a scan flop.
* Only bit 0 of the write data crossed into the core, so bit 1 needed a new
  ``pclk`` register, ``core_wdata1``, beside ``core_wdata``. It shared that
  register's load-or-reset select and its reset-gated data net, so it cost
  two gates and a flop.
* ``STATUS`` is read through a select that was already decoded for bits 0 to
  3, so bit 4 cost two gates. ``CTRL`` reads 0 and has no read select, and a
  read-back there would have taken four more.
* A core register at the unlisted address 0x00C would have moved that address
  from the ``pclk`` side's local decode to the core, where synthesis had
  spread the core-access decode over the quick-access and read-data logic, and
  would still have needed the core's own index decode for the read.

Carried directly to the combiner through five spare repeaters, the bypass took
484 ps to arrive, and the flow read the path into ``dec_flag`` 92.8 ps short
at SS. That is why the combiner registers it.

The patch kept the bypass off the budgeted paths. In the combiner it masked
the early inputs of the terms: the ``inc`` and ``dec`` flag inputs, and
``z_func`` bit 2 in the NEVER and ALWAYS decodes. A set bypass turned every
cull and accept term off, while the results passed the same gates as in
release 1.2. A first patch that masked the cull term's output and loaded the
bypass from ``act`` on a free-running clock, as the release 2.0 RTL does, left
the slices' ``res`` group 8.8 ps from its 685 ps budget and took the remap's
``cfg`` outputs 21.5 ps over their 535 ps.

The patch table listed every pin that the patch connected: the spare, its
pin, the net and what the connection did. Nets named ``eco_*`` were new. No
cell was added, removed, moved or resized, and only nine inputs of base cells
moved to new nets.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - group
     - spares used
     - function
   * - ``spare_g000``
     - ``NAND2x1``, ``INVx2``
     - ``ID`` bit 0
   * - ``spare_g001``
     - ``NAND2x1`` x2, ``NOR2x1`` x2, ``OAI21x1``, ``AOI21x1``, ``INVx2``,
       ``SDFHx1``, ``DFFASRHQNx1``, ``BUFx4``, ``HB1xp67``
     - ``core_wdata1`` and its load; the ``CTRL`` write decode,
       ``cull_bypass`` with its asynchronous reset, the first repeater east;
       a delay cell for the configuration clock gate's hold
   * - ``spare_g008``
     - ``OAI21x1``, ``INVx2`` x2, ``BUFx4``
     - ``STATUS`` bit 4, a repeater
   * - ``spare_g011``, ``spare_g014``, ``spare_g004``
     - ``BUFx4`` each
     - repeaters along the south channel
   * - ``spare_g005``
     - ``SDFHx1``, ``NAND2x1`` x2, ``NOR2x1`` x2, ``INVx2`` x2
     - the combiner's register of the bypass, and the masks of the cull and
       accept terms' early inputs

Each spare flop took its clock from a nearby leaf that ran in every cycle in
which the flop had to capture:

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - flop
     - clock leaf
     - why it served
   * - ``spare_g001_sdfhx1_0`` (``core_wdata1``)
     - ``clknet_leaf_4_pclk``
     - the ungated ``pclk`` leaf of ``core_wdata`` itself, 7 um from the
       group; a nearer leaf of group 0 arrived 52 ps before ``pclk``'s mean
       and would have moved the top's ``pclk`` tree and its ``apb_pwdata[1]``
       setup arc
   * - ``spare_g001_dffasrhqnx1_0`` (``cull_bypass``)
     - ``clknet_leaf_1__02333_``
     - a leaf of the read-data clock gate 4 um from the group, whose enable
       is ``act``: it ran in exactly the cycles in which the core acted on a
       request, the ``CTRL`` write among them, and in shift mode, where the
       gate's test enable opened it; it was closed in reset, when the
       asynchronous reset cleared the register
   * - ``spare_g005_sdfhx1_0`` (the combiner's copy)
     - ``clknet_leaf_18_clk``
     - the ungated leaf of the combiner and detail tap beside the group

None of the three joined a scan chain. The two ``SDFHx1`` kept their scan
enable and scan input on their group's tie-low, so they captured their
functional input in shift mode too, and the ``DFFASRHQNx1`` has no scan input.
Stitching one in would have moved the scan input of a base flop and changed a
chain's length and order, which the scan order files and our scan shift check
follow as they were stitched at placement. They were listed as unscanned
flops, 3 of the 2,084 registers of the patched top, and stuck-at faults that
only their data or outputs would show were left to functional test. Release
2.0 has all three on the chains.

The enable of ``u_core_regs.u_cfg_gate`` held the top's thinnest hold, 2.1 ps
at FF in shift mode, on its path from the ``pclk`` side's index register. A
spare delay cell on that input of the enable's gate, which is off the
enable's path from ``act``, gave it margin without touching the remap's
``cfg_busy`` budget. Its setup side is a ``pclk`` to ``clk`` crossing, which
had most of its 892 ps bound to spare.

The patch stage routed the touched nets again on the base's final database:
incremental global routing, the touched nets' wires taken up, detailed
routing. The filler cells stayed where they were, and the platform has no
metal density fill. The base's supply wiring did not change.

Bank clock gating
-----------------

From release 2.2 each of the slice's four banks has its own clock gate
(``gen_bank_clock[b].u_bank_gate``, an ``hzc_clock_gate`` with ``scan_en`` as
its test enable), and every other part of the slice is as before. The gate's
enable is the bank enable that the command register decodes, ``bank_ce[b]``,
high when the registered command is a TEST, MERGE, CLEAR, SWEEP, WRITE or FILL
with a mask bit of bank ``b``. A command taken at edge ``E`` therefore clocks
exactly the banks that it reads or writes at ``E + 1``, as the banks' chip
enables already did, and no enable lies on a path from a port. The banks'
chip enables are kept. The edge tables and the rate map of the remap are not
gated: they are read at the primitive handshake, and an enable that covers
every read is high in about 93% of cycles.

On the workload the banks are clocked in 11.5% to 18.9% of cycles, 13.5% on
average in ``u_slice0`` and 16.1% over all 16 banks, where the memory view
charged every bank 1.345 pJ on every edge. The slice draws 23.75 mW on the
workload instead of 35.11 mW; the figures for both tops are in the README.
The requirements' fixed SRAM estimates (5, 3 and 1 mW a macro) stay.

Each gate's clock pin is on the clock port's net, where the ungated banks
were tapped, and the gate stands at the register nearest its bank's clock
pin. Two ``BUFx8`` carry its output to the pin, the second 2 um from it,
because an ``ICGx1`` alone would drive the pin's 25 fF with an edge of about
360 ps at SS against the view's 227 ps. The gated banks come later than the
ungated ones did, so one ``BUFx12`` stands between the port net and the root
of the register tree. It keeps the registers' lead over the banks, on which
the bank reads into the compare lanes and merge columns rely. The flow adds
such buffers one at a time until the lead, read on the placement's wire
estimates at SS, reaches 44 ps less 3 ps.

.. list-table:: Slice clock, midpoint of early and late arrival, ps
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - 2.1, SS
     - 2.2, SS
     - 2.1, FF
     - 2.2, FF
   * - mean register arrival
     - 206.9
     - 245.5
     - 108.5
     - 129.1
   * - mean bank clock arrival
     - 167.5
     - 205.2
     - 91.1
     - 108.3
   * - lead of the registers over the banks
     - 39.3
     - 40.3
     - 17.4
     - 20.8
   * - gate clock pin to bank clock pin
     - -
     - 129.4 to 146.6
     - -
     - 69.9 to 78.5
   * - slew at the bank clock pins
     - 37.5
     - 40.6
     - 20.6
     - 23.8

The slice's port budgets count from its registers' mean arrival, so they are
unchanged in ps, and its pins and outline stay release 2.0's. Behind its clock
pin the slice's registers now arrive 27.4 ps later at SS and 14.9 ps later at
FF in its timing views, and the tops feed each slice pin that much earlier
with their per-partition clock targets.

The gating is checked by ``tb/hzc_gating_checks.sv``, which works out from
the slice's ports alone which banks must be clocked in each cycle and which
merge registers must load (two cycles after a read-modify-write of their
bank), and fails on any edge too many or too few. The sign-off bench may not
reach inside the design, so these checks run as our own (``make
gating-checks``) on the RTL and on the slice's final netlist.

