Grebe-HZC design review
=======================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A second
review of the plan added S1 to S3. Every row below was fixed in the plan, and
the specification and interface documents carry the fix. The last column names
the bench run (``+test=NAME`` of the top-level testbench), assertion or layout
run that covers the case; "open" marks a check that does not exist yet.

R14 to R17 are cases of the derivative top ``hzc_top_2x2`` (specification,
*Derivative top*). Their fixes are in its flow, and the last column names the
check and its result on the released layout of release 2.1, from its
release-bar sign-off run and our own checks.

R18 to R21 are cases of the power and area recovery of release 2.2
(specification, *Bank clock gating*). The last column gives the result on
release 2.2's layouts.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A clear of cell (36, 26) in eye 0 reads at slot t and writes at t+2.
       A LESS primitive at codes 0x3000 to 0x3100 tested at t+1 reads the
       old max 0x2000 and is culled, though it draws against 0x7FFF.
     - high
     - A bank read in the slot after a read-modify-write of the same address
       and bank takes the merge register (one-cycle bypass), so the head's
       order is the effective order.
     - ``review`` and ``backpressure`` runs (update then test of the same
       cell and of another bank at the same address); slice assertions on
       the bypass and on the WRITE two slots after each read-modify-write
   * - R2
     - A verdict registered at edge 12 hands over at 13, and a 3 x 2-window
       box took 18 cycles, a whole-eye box about 156.
     - high
     - Combine folded into the gather cycle, FIFO bypassed when empty (11
       cycles for one window), and boxes over 2 x 2 windows get one untested
       command.
     - ``workload`` (FIGURE latency_max_cycles) and ``footprints`` (1, 2, 4
       and 5 windows and a whole eye, latency asserted)
   * - R3
     - The head's decision at slot t reaches the remap at t+2 at the
       earliest; a ready only on an empty head gives 625 primitives per
       kcycle, a one-entry queue 17-cycle latency.
     - high
     - The head books update slots three or more cycles ahead and sends a
       registered hold for exactly those slots; the remap freezes and lowers
       ``prim_ready``.
     - ``workload`` (FIGURE prims_per_kcycle at least 750); top assertions
       that no request is taken or changed in a booked slot
   * - R4
     - ceil(0xFFFFFF / 512) is 0x8000, which wraps to 0 in 15 bits: a cleared
       cell then culls every LESS primitive over it.
     - high
     - Codes are z[23:9] for both bounds, a max code standing for the top of
       its bin; both compares are strict.
     - ``review`` (z = 0, 0x1FF, 0x200, 0xFFFE00, 0xFFFFFF on both bounds and
       compares); the model's conservativeness check in every run
   * - R5
     - A HUD quad with ALWAYS at 0xFFFFFF is culled, and GREATER culls near
       objects, because the request carried no z_func.
     - high
     - Slices return farther and nearer bits, ``z_func`` travels with the
       tag, and the combiner maps them.
     - ``review`` (each z_func against farther, nearer and overlapping
       cells) and every value in the ``random`` runs
   * - R6
     - An update taken in the first cycle after reset merges with
       uninitialized data in a word that the fill writes between its read and
       write.
     - high
     - ``upd_ready`` stays low and sweep starts wait until the fill ends, as
       ``prim_ready`` does.
     - ``resets`` and ``review`` (update and primitive offered from the first
       cycle after each reset); runs start from random SRAM contents
   * - R7
     - With a synchronizer of scan flops, ``prim_ready`` and ``upd_ready``
       still accept for three edges after ``rst_n`` falls, and those
       primitives never get a verdict.
     - high
     - Reset synchronizers assert asynchronously (``DFFASRHQNx1``, outside the
       chains) and each ready output is its register ANDed with the
       synchronized reset.
     - ``resets`` (no handshake at or after the assertion edge on the
       primitive, update and APB ports)
   * - R8
     - With ``test_mode`` and ``scan_en`` held at 1 in the flow's SDC, ICGx1
       passes no edge in the timer, so gated registers go untimed and a
       short QN to SI hop misses hold only at sign-off.
     - medium
     - The flow's SDC leaves both free; only sign-off's shift mode holds them.
     - ``signoff run --early`` on each level's placed database in CI (shift
       mode at the fast corner); after the tree, the whole sign-off runs of
       release 1.0 in shift mode at SS, TT and FF (worst hold +7.9 ps slice,
       +10.1 ps remap, +7.4 ps top)
   * - R9
     - Under an APB reset alone the action has already been taken; a core
       reset of 8 ns clears the acknowledge before ``pclk`` sees it and the
       action is taken twice.
     - medium
     - Minimum core reset 40 ns (45 cycles); a pending access ends with
       PSLVERR; the core waits to see the request low after its reset; under
       an APB reset the action is taken and its completion lost.
     - ``resets`` (each reset alone and both at minimum length, in each cycle
       of an APB write and read crossing)
   * - R10
     - The table read and an 8 x 7 multiply in one cycle are about 110 ps
       short at SS.
     - medium
     - Tables capture their address at edge 0 from the skid buffer's input
       mux, the word is registered at edge 1, and the multiply starts from
       flops.
     - placed timing of ``hzc_remap`` at SS (runs record)
   * - R11
     - The fakeram views ask 50 ps of hold on 2,426 inputs, and an adjacent
       flop gives about 37 ps; at three to five buffers an input that is
       7,000 to 12,000 cells.
     - medium
     - SRAM clock pins on the register tree, moved up it while setup into
       the SRAM keeps 40 ps (an early SRAM clock helps hold and the read
       path), delay cells elsewhere, counted as an estimate.
     - fast-corner hold after the tree and after routing in the partitions'
       runs records; the hold cell census of release 1.0 counts 387 of the
       slice's 567 hold cells on SRAM inputs (sign-off hold at FF +7.9 ps
       slice, +10.1 ps remap, release record)
   * - R12
     - With partition flops clocked 85 ps after the top's, every ``cmd`` bit
       misses hold by about 55 ps, and the one slice budget cannot be mended
       per instance.
     - medium
     - Partition registers lie within the port window of the top's mean
       arrival at both corners; the top's tree takes each partition clock pin
       as a sink with its insertion delay.
     - top clock step (partition feeds tapped where their registers meet
       the top's mean, delay buffers ahead of the top's tree) and flat timing
       at SS and FF with the arrival of every level (release 1.0: port
       registers within 17.9 ps of the top's mean)
   * - R13
     - Four 5 mW banks in an 84 x 105 um band give 2.3 W/mm2; with point
       sources at a 40 um bump pitch the top's drop is about 2.4%, over a 2%
       share.
     - medium
     - Bumps taken as 16 um pads over three 2 um M9 straps of their rail (M8
       and M9 every 6 um a rail), bump rows over the bank band, and the split
       moved to 2.5% for the top and 0.5% for each partition.
     - sign-off IR drop at each level, the top with the bump sites as
       sources: slice 0.28%, remap 0.47%, top 1.59% with 2 um M8 and M9
       straps every 6 um a rail (first full pass record)
   * - R14
     - The remap's feed is tapped as in the product top, at the level that
       brings it nearest the top's mean. On the first derivative layout the
       remap came 2.0 ps early at SS, and its primitive inputs, which keep
       their 400 ps budget with little room either way, took 408.5 ps.
     - medium
     - Each partition gets clock targets from the room its budgets leave:
       the remap 0 to +13 ps after the top's mean at SS and at most +20 ps
       at FF, aimed at +5 and +2 ps. The buffer that drives each partition's
       clock pin is sized to its target, and feeds run y first where x first
       would stand a repeater over a partition.
     - clock report of ``hzc_top_2x2`` and the partition budget check.
       Released layout: remap +9.4 ps at SS and +11.3 ps at FF, inside both
       bounds; primitive inputs 388.2 of 400 ps late, 0.2 ps under the 12 ps
       margin (a listed miss), and 5.2 ps early; every other budget kept.
       Release 2.3: remap +6.1 ps at SS and +3.8 ps at FF, primitive inputs
       27.8 ps late and 11.1 ps early inside, every budget kept
   * - R15
     - The remap is 70 um narrower than a slice, so two rows of two leave a
       39.7 x 146.9 um gap under it. Held to the 12 um channel rule, every
       layout fails. Left out of the rule with the channels, a spine widened
       past 12 um would pass.
     - medium
     - The gap is the top's own logic region, and every other gap is a
       channel of at most 12 um.
     - layout figures of ``hzc_top_2x2``, which list the region apart and
       fail on a wider channel; ``make layout-figures-bad`` widens the spine
       to 13.5 um and fails. Released layout: region 39.744 x 146.880 um,
       channels 4.05 to 10.26 um, check passed
   * - R16
     - The derivative's die and straps differ from the product top's, so the
       product's bump sites do not fall on its M9 straps, and its IR drop
       with them means nothing. The SRAM power estimates were given for
       1.12 GHz.
     - medium
     - The product top's mesh (2 um M8 and M9 straps, each rail every 6 um,
       stacks of at most six rows of V7 cuts) with a bump map of its own from
       the same generator: 42 VDD and 33 VSS pads in rows 20 um apart over
       the whole height, VDD and VSS in turn.
     - ``make bumps`` (the committed map against the layout), sign-off IR
       drop at the derivative's bump map, and the drop with the SRAM power
       scaled to 1.2 GHz (specification, *Power and IR drop*). Release-bar
       run: 1.10% (VDD) and 1.64% (VSS) against 2.5%; scaled, 1.0364 times
       that, 1.14% and 1.70%
   * - R17
     - The slot is 241.0 x 285.0 um, and the release grids round every
       channel up. A spine on the next step of the 2.16 um grid (12.42 um)
       breaks the 12 um rule and makes the die 285.66 um tall, over the slot.
     - low
     - Channels asked at 8 um west, 6 um between partitions and to the
       south, 4 um east and 10 um for the spine, rounded up to the 0.432 um
       and 2.16 um grids: die 240.786 x 283.5 um, spine 10.26 um.
     - layout figures of ``hzc_top_2x2`` and the sign-off goal of at most
       68,685 um2 of die. Released layout: 68,262.8 um2, goal and channels
       passed
   * - R18
     - One ICGx1 at each bank's 25 fF clock pin gives about 180 ps and a
       360 ps slew at SS, over the memory view's 227 ps, and the bank read
       into the compare and merge registers (+26.6 ps at SS) cannot absorb
       the delay, since the banks already hang on the port net.
     - high
     - The gate's clock pin stays on the port net, the gate stands at the
       nearest register and two ``BUFx8`` drive the pin. One ``BUFx12`` at
       the register root makes the registers later by about the branch's
       added delay, the budgets count from the registers' mean, and the tops
       feed each slice pin earlier.
     - slice sign-off and ``make bank-clock``: bank pin slew at most 40.6 ps
       at SS, lead 40.3 ps (SS) and 20.8 ps (FF) against 39.3 and 17.4 ps,
       bank read class +41.4 ps setup, bank inputs +23.8 ps hold, slice
       +29.9 / +5.7 ps; flat timing and the partition budgets of both tops
       passed (run record *Power and area recovery*)
   * - R19
     - Gating the edge tables needs an enable that covers every read at the
       primitive handshake: high in about 93% of cycles, under 1 mW saved,
       and the plan's registered enable misses the read when the head moves
       onto the skid buffer's spare entry after a booked hold.
     - medium
     - The remap keeps its RTL and memory clocks; only the 16 banks are
       gated.
     - the locked bench on the new RTL (every run passes) and the sign-off
       power: slice 23.75 mW (goal 25.5), remap 25.88 mW (25.89 before)
   * - R20
     - The request outputs' 0 ps minimum gives their clock-to-output delay no
       credit in the fast budget views (they change 8 ps after the clock
       there, 44 to 61 ps later in the real views). Crediting the views alone
       lets the hold repair take out cells that the budget check still needs.
     - medium
     - The traced cause (1,187 of the derivative's hold cells behind the
       request outputs) went into the budgets: the remap's registered
       outputs have a -35 ps minimum, which its own sign-off holds with 13 ps
       to spare (-40 ps left 8.4 ps and made its flow pad 371 outputs).
     - remap sign-off (hold +9.2 ps) and the partition budget check at both
       tops: request outputs 38.7 ps (product) and 34.0 ps (derivative)
       inside the new minimum
   * - R21
     - The plan's 1,000 hold cells a top read the census's margin column as
       a total and judged margin against 0 ps while the repair aims at
       10 ps.
     - low
     - The target is at most 1,800 cells a top by the census. The levers
       that reached it were the repair's own margins: 0 ps after the clock
       tree, hold at global routing only 20 ps short, and 4 ps on the routed
       wires, where the flow reads register endpoints within 3.9 ps of
       sign-off.
     - hold census of both tops beside release 2.1's: product 2,660 to
       1,561 cells, derivative 2,340 to 1,336, every hold slack positive at FF
       in both modes. Release 2.3's new tops: derivative 1,221, product 1,908,
       over the target (1,358 on scan inputs, 1,278 judged margin), a listed
       miss
   * - S1
     - Bounds lag drawing. Stored 800-900: LESS A at 300 is accepted, then
       LESS B at 500 is accepted too and overwrites A if accept skips the
       depth test. Stored 100-200: ALWAYS A at 900 is in flight, and LESS B
       at 500 is culled though it lies in front of A.
     - high
     - ``inc`` and ``dec`` hazard flags in the combiner, set in verdict order
       by primitives that can move depth, cleared by a marker (update op 2)
       that carries the tag of the last primitive whose updates were sent.
       Culls and accepts that a flag makes unsafe become draw.
     - ``hazards`` run (both cases, marker clearing, tag wrap)
   * - S2
     - A sweep step sent by the remap in an unbooked slot writes two slots
       later, into a read slot that the head had already booked for an
       update; the update merges a wrong word or one access is lost.
     - high
     - Sweep steps are offered to the head by handshake and booked like
       updates (read and write slot), with updates first.
     - ``sweep`` run (rate-map change and sweep during traffic with
       updates); top assertion that every read-modify-write is followed by
       its WRITE
   * - S3
     - One 64-word table an edge, shared by two mirrored lens curves, sends
       right-eye boxes tens of pixels off; guard-band coordinates alias into
       other segments because the clamp comes after the lookup.
     - high
     - Tables are addressed by ``{eye, segment}``, 32 words an eye of 64-pixel
       segments, and coordinates are saturated to the screen before the
       lookup; the table layout is specified for software.
     - ``hazards`` run (mirrored tables for the two eyes, guard-band
       coordinates)
