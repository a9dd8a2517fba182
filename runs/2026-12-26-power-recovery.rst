Power and area recovery (release 2.2)
=====================================

Each of the slice's four banks now has its own clock gate, so a bank's clock
pin toggles only in the cycles that read or write it. The remap keeps its RTL
and its memory clocks. Both tops were laid out again around the new slice,
and the hold repair of the tops was changed where the census showed cells
that served only margins. Figures below come from the working build's
layouts, which the release run rebuilt bit for bit (record *Release 2.2*),
unless a run is named.

Bank enables on the workload
----------------------------

The gating checks (``make gating-checks``) count each gate's clock edges in
the workload run of the bench (``+test=workload``, 4,413 cycles, four-state
simulator, RTL). The share of cycles in which each bank is clocked:

=========  ======  ======  ======  ======  =====
slice      bank 0  bank 1  bank 2  bank 3  mean
=========  ======  ======  ======  ======  =====
u_slice0   11.5%   13.7%   14.1%   14.5%   13.5%
u_slice1   13.3%   17.0%   17.6%   17.9%   16.4%
u_slice2   14.3%   17.9%   18.3%   18.2%   17.2%
u_slice3   14.4%   17.9%   18.9%   18.5%   17.4%
=========  ======  ======  ======  ======  =====

Over all 16 banks the mean is 16.1%. The memory view charges 3.23 mW a bank
for a clock in every cycle, so ``u_slice0``, whose activity the slice's own
power run uses, was predicted at 35.11 - 4 x 3.23 x (1 - 0.135) = 23.9 mW.

Power
-----

Sign-off power on the locked workload, in mW, before (release 2.1's
release-bar runs) and after (the sign-off runs of this layout):

=============  =====  ========  =========  =======  =====  ==========  =============  =====
level          total  internal  switching  leakage  clock  sequential  combinational  macro
=============  =====  ========  =========  =======  =====  ==========  =============  =====
slice, 2.1     35.11  13.70     0.88       0.53     0.25   0.31        1.07           33.48
slice, 2.2     23.75  2.48      0.73       0.54     0.18   0.30        1.02           22.26
remap, 2.1     25.89  17.45     0.79       0.65     0.57   0.93        0.61           23.78
remap, 2.2     25.88  17.44     0.79       0.65     0.57   0.93        0.60           23.78
=============  =====  ========  =========  =======  =====  ==========  =============  =====

The slice's macro group fell by 11.22 mW, 0.3 mW more than the prediction,
because the memory view's internal power of a bank also follows its clock.
The tops' figures are in record *Release 2.2*.

Bank branch and register tree
-----------------------------

Each gate's clock pin is on the slice's clock port net, where the banks were
tapped before. The gate stands at the register nearest its bank's clock pin,
and two ``BUFx8`` carry its output to the pin, the second 2 um from it. One
``BUFx12`` between the port net and the root of the register tree made the
registers later by about the branch's added delay: the flow adds delay
buffers there one at a time until the lead (mean register arrival less mean
bank arrival, late arrivals at SS on placement parasitics) reaches 44 ps less
3 ps, which release 2.0's slice read there. The first buffer gave 43.2 ps;
two gave 66.8 ps and cost 31 ps of setup after the tree, so the tolerance
stops at one.

From ``runs/hzc_slice_bank_clock_2.1.txt`` and ``runs/hzc_slice_bank_clock.txt``
(``make bank-clock`` on each release's slice sign-off run), in ps, each pin
at the midpoint of its early and late arrival:

===================================  ==========  ==========  ==========  ==========
figure                               2.1 SS      2.2 SS      2.1 FF      2.2 FF
===================================  ==========  ==========  ==========  ==========
register mean arrival                206.9       245.5       108.5       129.1
bank clock pins, mean                167.5       205.2       91.1        108.3
lead of the registers                39.3        40.3        17.4        20.8
gate clock pin                       -           66.6-67.6   -           33.5-34.6
gate to bank pin                     -           129.4-146.6 -           69.9-78.5
slew at the bank pins                37.2-37.5   37.3-40.6   20.3-20.6   20.4-23.8
===================================  ==========  ==========  ==========  ==========

Worst slack of the slice's internal classes, setup at SS and hold at FF, ps:

========================  =============  =============  ============  ============
class                     setup 2.1      setup 2.2      hold 2.1      hold 2.2
========================  =============  =============  ============  ============
bank read to registers    36.5           41.4           172.8         162.5
registers to bank inputs  123.6          120.8          21.5          23.8
clock gate enables        449.7          165.1          110.5         114.9
registers to registers    64.8           89.9           10.6          13.6
========================  =============  =============  ============  ============

The enables of the bank gates are decoded from the command register and
reach gates clocked about 178 ps ahead of the registers, so that class lost
most of its room and keeps 165 ps. The slice's whole sign-off run reads
setup +29.9 ps and hold +5.7 ps (release 2.1: +26.6 / +10.6 ps), and every
bank clock pin is far under the memory view's 227 ps slew limit.

Behind its clock pin the slice's registers now sit 181.8 ps (SS) and 94.0 ps
(FF) on average in its timing views, 27.4 and 14.9 ps later than in release
2.1. The tops' partition feeds were tapped higher up their trees, and the
tops' own registers got delay buffers ahead of them where the feeds could not
start early enough: four at the product top and seven at the derivative
(five each in release 2.1).

The gating checks
-----------------

``tb/hzc_gating_checks.sv`` binds a tap into every ``ICGx1_ASAP7_75t_R`` and a
checker into every ``hzc_slice``. From the slice's ports alone the checker
works out, cycle by cycle, which banks must be clocked (the cycle after a
TEST, MERGE, CLEAR, SWEEP, WRITE or FILL with a mask bit of that bank, out of
reset) and which merge registers must load (two cycles after a MERGE, CLEAR
or SWEEP of their bank), and fails on any edge too many or too few. It was
meant for the sign-off bench lists, but the sign-off command's design check
refuses a bench that reaches inside the design (``bench/inside``: both bind
lines), at every level. The checks therefore run as our own check:
``make gating-checks`` runs all twelve bench runs with the file on the RTL and
on the slice's final netlist, and ``make gating-checks-bad`` runs four
hand-made mutants, each of which fails with its own message:

=========================  ==============================================================  =====================
mutant                     first message                                                   bench alone
=========================  ==============================================================  =====================
bank 0 gate enable at 1    ``gen_bank_clock[0].u_bank_gate.u_icg gave 1 edges ... 0         passes
                           expected``
bank 0 gate enable at 0    ``... gave 0 edges at clk cycle 135, 1 expected``               fails
merge gate 0 enable at 1   ``u_column_a.gen_bank[0].u_merge_gate.u_icg gave 1 edges``      passes
merge gate 0 enable at 0   ``... gave 0 edges at clk cycle 480, 1 expected``               fails
=========================  ==============================================================  =====================

The third is release 2.1's slice survivor 3, which leaves ``tb/pending``. The
new RTL moved the sign-off command's draw, which no longer holds it; the
slice's mutant check catches 30 of 30 and 20 of 20 control mutants without the
gating checks.

The remap's output minimums and the hold trace
----------------------------------------------

Release 2.1's derivative carried 1,723 hold cells on register D pins. On its
layout, 1,187 hold cells had their endpoint's worst path starting at the
remap's request outputs, against 168 at the product top. The fast budget view
gave every remap output an early arc of 97.5 ps, (84.6 + 8 - 0) / 0.95, so the
top saw the outputs change 8 ps after the remap's registers. The remap's own
fast view put the request pins 44 to 61 ps later. All 228 remap outputs are a
flop's QN through an inverter and a buffer, and on release 2.0's layout they
reached their pins at least 48.2 ps after the mean register arrival at FF.

The credit went into the budgets: the minimum of ``prim_ready``, the request
and sweep outputs and ``cfg_busy`` became -40 ps, which the remap's SDC
carries as ``set_output_delay -min -40``. That left the remap 8.4 ps of output
hold, under its flow's 10 ps repair margin, and its flow put hold cells on
371 outputs (1,136 hold cells against 802). At -35 ps the remap keeps 13 ps
and its census reads 1,025 hold cells. The changed groups at each top, from
the partition budget check (parts in ps from the remap's mean register
arrival, the early part at FF against the minimum, the late part at SS
against the maximum) and the worst flat hold slack through the group:

===============================  ===========  ===========  ==========  ==========  ==========  ==========
group and top                    early 2.1    early 2.2    late 2.1    late 2.2    hold 2.1    hold 2.2
===============================  ===========  ===========  ==========  ==========  ==========  ==========
request outputs, product         57.4 (0)     3.7 (-35)    543.8       504.5       112.7       70.3
request outputs, derivative      54.7 (0)     -1.0 (-35)   502.6       405.8       98.9        53.5
``prim_ready``, product          86.8 (0)     47.4 (-35)   440.0       410.1       140.8       88.9
``prim_ready``, derivative       45.9 (0)     42.5 (-35)   437.5       388.1       104.4       100.7
===============================  ===========  ===========  ==========  ==========  ==========  ==========

Each group keeps its 2 ps early margin (38.7 ps left at the product's request
outputs, 34.0 ps at the derivative's) and its 12 ps late margin.

Hold at the tops
----------------

Hold cells by the census (``make hold-census``), beside release 2.1:

===========  =======  ====================  ==========  =======================  ===========
level        2.1      2.1 on scan inputs    2.2         2.2 on scan inputs       2.2 worst
===========  =======  ====================  ==========  =======================  ===========
hzc_slice    247      18                    332         24                       +5.7 ps
hzc_remap    802      95                    1,025       94                       +9.2 ps
hzc_top      2,660    1,656                 1,561       1,016                    +3.9 ps
hzc_top_2x2  2,340    496                   1,336       435                      +12.0 ps
===========  =======  ====================  ==========  =======================  ===========

Three attempts brought the product top there. With the derivative's 10 ps
repair margin, the mended budget views, the clock targets and the feed
sizing, it read 2,365 cells, 1,466 of them on scan inputs and 1,158 of those
needed only for the margin. The repair after global routing proved to read
hold on the wire estimates about 30 ps worse than the routed layout
(``u_head.write_mask[42]/SI``: 17.9 ps short of the margin there, 43.5 ps at
sign-off with one ``HB2xp67``), so it now repairs only paths that it reads
20 ps short, and a repair on the routed wires after detailed routing takes
the rest to 7 ps: 2,286 cells. Last, the repair after the clock tree aims at
0 ps and the routed repair at 4 ps, since at the endpoints that the routed
wires left under 20 ps the flow read scan inputs at most 3.9 ps and register
D pins at most 2.3 ps better than sign-off: 1,561 cells, with setup +30.3 ps
and hold +3.9 ps at sign-off.

The routed repair does not see the partition budgets. On its first layouts
it made the derivative's primitive input buffers into ``HB1xp67`` delay cells,
which took the inputs 10.4 ps over their 400 ps late budget. It now leaves
the partitions' input nets and their drivers, back to the first gate or port,
to the delay cells that the budget-aware step puts in front of them. That
step now uses a super-low-Vt ``BUFx2`` (10 ps at FF, 17 ps at SS) in both
tops, and keeps 12 ps of the flow's setup: one ``HB1xp67`` took the product's
primitive inputs 10.4 ps inside the budget, and two ``BUFx2`` 8.4 ps.

What else went wrong
--------------------

- The repair after the clock tree stopped at the partitions' ``scan_en``
  branches, which are kept as built and cannot meet in the flow's view
  (-149 ps at the derivative), and left the verdict FIFO's clock-gate enables
  35 ps short at sign-off. The tops' repair now closes every endpoint it can
  reach.
- Around the new slice, flat timing read the last slice's scan outputs 340.3
  ps (product) and 334.2 ps (derivative) into the 335 ps budget. Both tops'
  flows now raise those ports' output delay until the flow keeps 10 ps at a
  323 ps part (410 ps at the product, 395 ps at the derivative): 247.0 and
  303.4 ps.
- The slice's spare groups left a write-data gate 39 um and the banks'
  clock-pin buffers 50 um from any group, over its 35 um distance. The slice
  now plans 5 um inside its distance and covers its SRAM clock pins. That
  took it to 17 groups (release 2.1: 12), 4.28% of its logic area against the 4%
  limit, a listed miss: the planner holds the distance and not the share.
- Placement repair at the product top put a buffer in the channel between
  ``u_slice0`` and ``u_slice1`` after the spare groups were planned, 63.4 um
  from the nearest group against 50 um, a listed miss.
- The product top's remap landed 17.6 ps (SS) and 17.5 ps (FF) after the
  top's mean in flat timing, outside R14's 0 to +13 ps at SS, though the flow
  read it at +3.6 ps. Its budgets are kept. The derivative's remap lies at
  +1.4 and -1.2 ps.
