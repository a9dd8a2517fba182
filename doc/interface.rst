Grebe-HZC interface
===================

Grebe-HZC sits between the setup unit, the rasterizer and the depth unit of the
headset GPU. The setup unit offers one primitive at a time on the primitive port,
the culler answers each with one verdict on the verdict port in the same order,
and the depth unit returns new depth bounds on the update port. Software loads
the warp tables and the rate map over APB. This page gives everything that can
be seen at the ports and registers, and is the reference for the testbench and
the reference model.

Ports
-----

All ports except the APB group are in the ``clk`` domain. Transfers on the
primitive, verdict and update ports follow the usual valid/ready rule: a
transfer happens at a rising edge of ``clk`` where valid and ready are both high,
and the sender must hold valid and data until then.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 8 56

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - south
     - core clock, 833 ps (1.2 GHz)
   * - ``rst_n``
     - in
     - 1
     - south
     - core reset, active low, asynchronous assertion
   * - ``prim_valid``
     - in
     - 1
     - west
     - primitive offered
   * - ``prim_data``
     - in
     - 112
     - west
     - primitive fields, see below
   * - ``prim_ready``
     - out
     - 1
     - west
     - culler takes a primitive at this edge if ``prim_valid`` is high
   * - ``verdict_valid``
     - out
     - 1
     - east
     - verdict offered
   * - ``verdict_data``
     - out
     - 10
     - east
     - result and tag, see below
   * - ``verdict_ready``
     - in
     - 1
     - east
     - rasterizer takes the verdict
   * - ``upd_valid``
     - in
     - 1
     - south
     - update offered
   * - ``upd_data``
     - in
     - 72
     - south
     - update fields, see below
   * - ``upd_ready``
     - out
     - 1
     - south
     - culler takes an update
   * - ``pclk``
     - in
     - 1
     - north
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - north
     - APB reset, active low, asynchronous assertion
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - north
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - north
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - north
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - north
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - north
     - access end and error
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - south
     - scan shift enable and test mode, both 0 in functional use
   * - ``scan_in``
     - in
     - 4
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - south
     - scan chain outputs, defined only in shift mode; in functional use they
       follow the last flop of each chain and may be unknown after reset

Primitive fields
----------------

Coordinates are signed 13-bit pixel indices in the primitive's eye target
(1,440 x 1,440 pixels, 0 to 1,439 on screen), with a guard band down to -4,096
and up to 4,095. The box is inclusive: it covers pixels ``x_min`` to ``x_max``
and ``y_min`` to ``y_max``. Depths are unsigned 24-bit values, 0 nearest.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - 111
     - ``eye``
     - 0 left, 1 right
   * - 110:98
     - ``x_min``
     - left edge, signed
   * - 97:85
     - ``x_max``
     - right edge, signed
   * - 84:72
     - ``y_min``
     - top edge, signed
   * - 71:59
     - ``y_max``
     - bottom edge, signed
   * - 58:35
     - ``z_min``
     - nearest depth of the primitive
   * - 34:11
     - ``z_max``
     - farthest depth of the primitive
   * - 10:8
     - ``z_func``
     - depth compare: 0 NEVER, 1 LESS, 2 EQUAL, 3 LEQUAL, 4 GREATER,
       5 NOTEQUAL, 6 GEQUAL, 7 ALWAYS
   * - 7:0
     - ``tag``
     - returned with the verdict; the setup unit numbers primitives in order,
       modulo 256

A primitive is malformed when ``x_min > x_max``, ``y_min > y_max`` or
``z_min > z_max``. It then gets the untested result and counts in
``BAD_PRIM``.

Verdict fields
--------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - 9:8
     - ``result``
     - 0 draw, 1 cull, 2 accept, 3 untested
   * - 7:0
     - ``tag``
     - the primitive's tag

Verdicts leave in the order in which the primitives were taken. Draw means
that the primitive must be rasterized and depth-tested. Cull means that no
fragment of it can pass the depth test. Accept means that every fragment
passes the depth test; the rasterizer may skip the depth read but must still
write depth. Untested means that the culler did not test the primitive
(malformed, or a warped footprint larger than 2 x 2 windows); the rasterizer
treats it as draw.

Update fields
-------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - 71:70
     - ``op``
     - 0 merge, 1 clear, 2 marker, 3 reserved
   * - 69
     - ``eye``
     - eye target
   * - 68:67
     - ``rate``
     - cell size: 0 is 16, 1 is 32, 2 is 64 pixels, 3 reserved
   * - 66:60
     - ``cell_y``
     - row of the cell's top-left 16 x 16 cell, 0 to 89
   * - 59:53
     - ``cell_x``
     - column of the cell's top-left 16 x 16 cell, 0 to 89
   * - 52:29
     - ``z_min``
     - new nearest depth of the cell
   * - 28:5
     - ``z_max``
     - new farthest depth of the cell; for a marker, bits 12:5 carry the tag
   * - 4:0
     - reserved
     - must be zero

A merge or clear covers one cell of the given rate: a 16-pixel cell, a 32-pixel
cell (``cell_x`` and ``cell_y`` even) or a 64-pixel cell (both multiples of 4).
A 64-pixel cell at the right or bottom edge of the target is clipped to the
pixels that exist. An update is malformed, and is dropped and counted in
``BAD_UPDATE``, when ``op`` or ``rate`` is 3, a reserved bit is set,
``cell_x`` or ``cell_y`` is over 89 or not aligned to its rate, or, for merge
and clear, ``z_min > z_max``. A marker looks only at ``op``, the reserved bits
and its tag.

Stored bounds and results
-------------------------

Depths are stored as 15-bit codes, ``z[23:9]`` for both bounds. A min code
stands for the bottom of its 512-value bin and a max code for the top, so a
code pair always contains the depths that it was made from. Every 16 x 16-pixel
cell holds a min code, a max code and the rate tag of the update that wrote it.
After reset every cell holds min 0, max 0x7FFF and tag 0.

Merge writes each covered 16-pixel cell. Where the cell's tag equals the
update's rate the bounds are replaced. Where they differ the bounds are widened
(the smaller min and the larger max are kept) and the tag takes the update's
rate. Clear replaces the bounds and the tag unconditionally.

For a tested primitive the culler forms two bits over every 16-pixel cell of
its expanded footprint (see below): ``farther`` when every such cell has
primitive min code above stored max code, ``nearer`` when every such cell has
primitive max code below stored min code. Both comparisons are strict.

Bounds in the culler lag the depth buffer, because an update only arrives after
the depth unit has drawn. Two hazard flags make the results safe anyway. After
every verdict other than cull, ``dec`` is set (with the primitive's tag) if its
``z_func`` can lower a stored depth (LESS, LEQUAL, NOTEQUAL, ALWAYS), and
``inc`` is set if it can raise one (GREATER, GEQUAL, NOTEQUAL, ALWAYS). This
holds for untested primitives too. A marker with tag T clears a flag whose
recorded tag H satisfies ``(T - H) mod 256 < 128``. The depth unit sends a
marker with tag T once every update caused by primitives up to and including
T has been sent ahead of it, and it must send that marker before the primitive
with tag T + 128 is taken. A marker taken at edge ``u`` takes its slot by
``u + 7``, and the first window of a primitive taken after T + 128 comes at
``u + 8`` or later, so no flag of a primitive with a later tag is cleared by
mistake. Both flags are clear after reset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``z_func``
     - result of a tested primitive
   * - NEVER
     - cull
   * - ALWAYS
     - accept
   * - EQUAL, NOTEQUAL
     - draw
   * - LESS, LEQUAL
     - cull if ``farther`` and ``inc`` clear, else accept if ``nearer`` and
       ``dec`` clear, else draw
   * - GREATER, GEQUAL
     - cull if ``nearer`` and ``dec`` clear, else accept if ``farther`` and
       ``inc`` clear, else draw

The flags used for a primitive are those left by every earlier verdict and by
every marker that the primitive sees (see the ordering rules).

Footprint
---------

Each eye has a warp table for each box edge (``x_min``, ``x_max``, ``y_min``,
``y_max``). A coordinate is first saturated to 0..1,439. Its bits 10:6 select a
64-pixel segment and bits 5:0 are the fraction ``f``. The table word at
``{eye, segment}`` holds a 14-bit ``base`` (the warped coordinate at the segment
start, in 1/8 pixel) and an 8-bit ``slope`` (in 1/32 pixel per pixel). The
warped position in 1/32 pixel is ``4 * base + slope * f``. Minimum edges are
rounded down and maximum edges up to whole pixels, and both are clamped to
1,439. Where a warped minimum lies above its warped maximum, the primitive is
untested.

The warped box touches aligned 128 x 128-pixel windows. A box whose windows span
more than two columns or more than two rows is untested. Otherwise each window
is tested, and the footprint in a window is expanded by rate: a 16-pixel cell
of the window is in the footprint when the box touches the cell of its region's
rate that contains it (the 16-pixel cell itself, its 32 x 32 region, or the
aligned 64 x 64 square of regions). Rate code 3 in the rate map reads as 16.

Rate map and warp tables
------------------------

The rate map holds a 2-bit rate code for every 32 x 32-pixel region. Word
``{eye, ry[5:2], rx[5:3]}`` holds the 32 regions of an 8 x 4 block, region
``(rx, ry)`` at bits ``2*(8*(ry mod 4) + (rx mod 8)) + 1 : ...``. A warp table
word is 28 bits: bits 27:22 are zero, 21:8 are ``base`` and 7:0 are ``slope``.
Table word ``{eye, segment}`` is at table address ``32 * eye + segment``;
segments 23 to 31 of each eye are never read.

After reset every rate is 16 and every table is the identity (segment ``s`` has
base ``512 * s`` and slope 32).

After software changes the rate map it starts a sweep. The sweep visits every
window of both eyes. In each 128-bit word whose lanes' tags differ from the
region's new rate, every lane is set to the widest bounds of the four lanes,
with the new rate as tag.

A sweep has 288 steps, one for each window of both eyes, and each step takes a
read slot and a write slot. With no primitive or update in flight, ``STATUS``
bit 1 is set for 1,731 ``clk`` cycles, from the edge at which the sweep starts
during the ``CTRL`` write to the edge at which the bit clears. The start takes
two cycles to reach the remap and the end two cycles to reach ``STATUS``. The
first step takes five cycles and every later one six (rate map read, offer,
booking, and the acknowledge falling before the next offer). A sweep under load
takes longer, because a step is booked only after the updates and markers
already taken. While a step waits, ``upd_ready`` stays low, so each step waits
at most six cycles, and bit 1 stays set for at most 3,459 cycles
(1,731 + 6 x 288) under any update traffic. Between steps updates are taken as
usual.

APB registers
-------------

Registers are 32 bits at word addresses. Unlisted addresses read 0, ignore
writes and end OKAY, as do writes to read-only registers and reads of
write-only ones. Every access to a register marked core, read or write, takes a
handshake into the ``clk`` domain: the access holds ``apb_pready`` low until the
core has acted, which takes 6 to 10 ``pclk`` cycles, counted as APB counts a
transfer, the setup cycle included. A sweep start or ``CFG_WRITE`` waits until
the fill has ended and no sweep runs, and the first core access after a
``presetn`` waits for an action that the reset cut (Resets).

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 8 58

   * - address
     - name
     - access
     - domain
     - function
   * - 0x000
     - ``ID``
     - R
     - pclk
     - 0x485A_0101 (releases 1.3 and 2.0; 0x485A_0100 in releases 1.0 to
       1.2)
   * - 0x004
     - ``CTRL``
     - W
     - core
     - bit 0 written 1 starts a sweep; the access ends when the sweep has
       started. Bit 1 is the cull bypass: every write sets it to bit 1 of the
       data, a sweep start when the sweep starts. Reads 0.
   * - 0x008
     - ``STATUS``
     - R
     - core
     - bit 0 fill done, bit 1 sweep running, bit 2 ``dec`` flag, bit 3 ``inc``
       flag, bit 4 cull bypass; bits 31:5 read 0
   * - 0x010
     - ``CFG_ADDR``
     - RW
     - pclk
     - bits 7:0 word address, bits 10:8 target (0 to 3 the ``x_min``,
       ``x_max``, ``y_min``, ``y_max`` tables, 4 the rate map); bits 31:11 read
       0 and are ignored on write
   * - 0x014
     - ``CFG_DATA_LO``
     - RW
     - pclk
     - word bits 31:0
   * - 0x018
     - ``CFG_DATA_HI``
     - RW
     - pclk
     - word bits 63:32 (the rate map only)
   * - 0x01C
     - ``CFG_WRITE``
     - W
     - core
     - any write stores ``CFG_DATA`` at ``CFG_ADDR``; the access ends when the
       word is written. Target codes 5 to 7 are ignored.
   * - 0x020
     - ``COUNT_PRIM``
     - R
     - core
     - primitives taken
   * - 0x024
     - ``COUNT_DRAW``
     - R
     - core
     - verdicts draw
   * - 0x028
     - ``COUNT_CULL``
     - R
     - core
     - verdicts cull
   * - 0x02C
     - ``COUNT_ACCEPT``
     - R
     - core
     - verdicts accept
   * - 0x030
     - ``COUNT_UNTESTED``
     - R
     - core
     - verdicts untested
   * - 0x034
     - ``COUNT_UPDATE``
     - R
     - core
     - updates taken, markers and malformed ones included
   * - 0x038
     - ``BAD_PRIM``
     - R
     - core
     - malformed primitives
   * - 0x03C
     - ``BAD_UPDATE``
     - R
     - core
     - malformed updates

Counters are 32 bits, wrap, and clear only on a core reset. ``COUNT_PRIM``,
``COUNT_UPDATE`` and the verdict counters count at the port handshake.
``BAD_UPDATE`` counts one cycle after ``COUNT_UPDATE``, when the update is
decoded. ``BAD_PRIM`` counts when the verdict is formed, which is ahead of its
handshake, and the verdict can wait in the FIFO for as long as
``verdict_ready`` is low.

Cull bypass
~~~~~~~~~~~

The cull bypass lets software turn the culler off without stopping the
stream, for instance to rule it out while a rendering fault is chased. While
it is set, every verdict that would be cull or accept leaves as draw, and
untested stays untested. The hazard flags, the verdict counters and
``BAD_PRIM`` follow the verdict that leaves, so a primitive that would have
been culled sets ``dec`` or ``inc`` as any draw does. Verdict order, latency
and rate are the same with the bypass set or clear. A core reset clears it;
``presetn`` alone leaves it as it is.

A write to ``CTRL`` changes the bypass when the core acts on it, which is
after the write's setup phase and at most five ``pclk`` cycles before its
access ends (the rising ``pclk`` edge with ``apb_penable`` and ``apb_pready``
high). For a sweep start that waits behind a running sweep, that can be long
after the setup phase. Primitives taken at the primitive port after the access
has ended get the new setting. Verdicts handed over before the setup phase, or
more than five ``pclk`` cycles before the access ends, got the old one. Any
other primitive gets one or the other, and in verdict order every one with the
old setting comes before every one with the new. Software that needs an exact
boundary writes ``CTRL`` while no primitive is in flight.

Resets
------

``rst_n`` resets the whole ``clk`` domain and ``presetn`` the APB side. Each
asserts asynchronously and is released on the next edges of its own clock.
``prim_ready``, ``upd_ready`` and ``apb_pready`` are low from the edge at which
their reset asserts, so no transfer is taken while the logic behind a port is in
reset.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - event
     - outcome
   * - ``rst_n`` low
     - every primitive, update and verdict in flight is lost; counters,
       flags and stored bounds are reset. ``verdict_valid`` falls by the
       second ``clk`` edge after the assertion, and a verdict shown while
       ``rst_n`` is low is not a transfer. Minimum length 45 ``clk`` cycles and
       40 ns with ``pclk`` running.
   * - after ``rst_n`` rises
     - the fill writes every word (256 cycles); ``prim_ready`` and
       ``upd_ready`` rise no earlier than 260 ``clk`` cycles after release,
       and a sweep request waits for the fill.
   * - ``presetn`` low
     - APB registers clear. An access to a core register counts as requested
       from the first rising ``pclk`` edge of its access phase; a ``presetn``
       that falls before that edge cancels it. An action requested before
       ``presetn`` falls is still taken once, with the command and
       configuration word that its access held, and its completion is lost.
       The next access to a core register waits until that action has been
       taken.
       Minimum length 4 ``pclk`` cycles with ``clk`` running.
   * - ``rst_n`` low during an APB access to a core register
     - the access ends with ``apb_pslverr`` by the fourth rising ``pclk``
       edge after ``rst_n`` falls; the action is taken once or not at all. Accesses to core registers started while the core is in reset,
       or within 3 ``pclk`` cycles after ``rst_n`` rises, may end at once
       with ``apb_pslverr``.
   * - both low together
     - both sides start clean; no action is pending.

After its reset the core ignores a request from the APB side until it has seen
the request low, so an action is never taken twice.

Ordering rules
--------------

Every test, update, marker, sweep step and fill write meets every other one in
a single ordered command stream. The effective order on a word is the order of
that stream, and the slices honour it through a bypass of the merged word. At
the ports it shows as follows, where an update or marker is taken at edge
``u``, a primitive at edge ``p`` and a primitive's verdict at edge ``v``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - ``p >= u + 10``
     - the primitive sees the update or marker
   * - ``v <= u``
     - the primitive does not see it
   * - otherwise
     - order is free; a primitive of several windows sees, for each window,
       a prefix of the updates in port order, and a later window never sees
       fewer
   * - two updates
     - applied in port order, also to the same word on consecutive slots
   * - update and sweep
     - a sweep step and an update on one word are applied in stream order;
       each word is swept exactly once per sweep
   * - primitive and sweep
     - a window sees each word either before or after its sweep step
   * - depth clear
     - a primitive drawn after a clear must be taken 10 or more cycles after
       the last clear update of its footprint, so that it is not tested
       against the bounds from before the clear
   * - fill and anything
     - nothing is taken until the fill has ended
   * - ``CFG_WRITE`` and primitives
     - a primitive taken 16 or more ``clk`` cycles after the write's access
       ended uses the new word; software must not write tables or the rate map
       while primitives are in flight
