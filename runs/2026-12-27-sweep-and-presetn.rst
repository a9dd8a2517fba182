Sweep under load and presetn during a core action (release 2.3)
================================================================

Two faults of the top's RTL came to light after release 2.2. A steady stream
of updates could hold a sweep off for as long as it lasted, and a ``presetn``
while a sweep start or ``CFG_WRITE`` waited for the core lost the action or
changed it under the core. Both are mended in the top's RTL, and both tops
were laid out again. The partitions are release 2.2's, rebuilt bit for bit.
Figures come from the action bench in the four-state simulator on the RTL
(``make action-tests``) and from the message model (``make model``), unless a
run is named.

Sweep steps and updates
-----------------------

The head books a sweep step only while the update port and decode registers
are empty and nothing is booked beyond the next slot, and it never lowered
``upd_ready`` for a waiting step. An update taken every third edge is in the
port register when the previous one's read is still two slots ahead, so no
cycle qualifies and the step waits as long as the updates come. The message
model had not seen it because its liveness property only asks that the
stream can still settle, which it can once the depth unit stops.

We now hold ``upd_ready`` low while a step is offered and not yet booked. The
updates already taken drain and the step books. The message model has the
same rule under both booking policies and counts a step's wait: with a limit
of six cycles it passes, with five it fails, and without the rule both
policies fail with "sweep step starved by updates". The latest read slot of
an update or marker stays at ``u + 7`` (a limit of ``u + 6`` fails). A sweep
under load therefore ends within 1,731 + 6 x 288 = 3,459 cycles, which the
action bench checks.

==================================  ===========================  ===============
update traffic during the sweep     release 2.2 (STATUS bit 1)    release 2.3
==================================  ===========================  ===============
every cycle (full port rate)        still set after 12,081        2,812 to 3,016
every 2 cycles                      still set after 12,081        2,237 to 2,440
every 3 cycles                      still set after 12,081        1,949 to 2,153
every 4 cycles                      2,237 to 2,440                2,237 to 2,440
1 to 4 cycles apart, seed 1         7,632 to 7,836                2,452 to 2,656
==================================  ===========================  ===============

The ranges are as wide as one ``STATUS`` read, since the bench polls the bit.
During the loaded sweeps the longest gap between update handshakes was 7
cycles and the longest wait of an offered update 6 cycles. A ``CFG_WRITE``
and a second sweep start behind a loaded sweep ended 2,081 and 2,944 cycles
after the first ``CTRL`` write. The workload run of the top's bench still
gives 750 primitives per 1,000 cycles and a latency of 14 cycles, since no
sweep runs in it.

presetn and a waiting core action
---------------------------------

The APB side cleared the command bits and the staging words ``CFG_ADDR`` and
``CFG_DATA`` in its reset, and the core decoded its action from them until it
acted. A ``presetn`` while a sweep start or ``CFG_WRITE`` waited behind a
sweep or the fill therefore turned the action into a plain read, and the core
sampled bits that changed asynchronously to ``clk``. The crossing entry had
waived these sources as held stable until the acknowledge, which a reset
during the access breaks.

The core now copies the command and both staging words through its clock gate
when the synchronized request first shows high, within three ``clk`` edges of
the request, and acts from the copy. The ``pclk`` side changes or clears those
bits one ``pclk`` period after the request at the earliest, so the copy never
sees them change. A request that falls before the core has acted is still
acted on, and the core holds the acknowledge high until then. The ``pclk``
side's acknowledge synchronizer no longer takes the APB reset, so an access
right after ``presetn`` waits for that acknowledge to fall rather than take
it as its own. The crossing entry now names the copy registers as its
endpoints, and the hold exception from ``pclk`` through the clock gates'
enables went from the shift constraints, since sign-off's exceptions check
found it matching no path.

==========================================  ===================  ==============
action bench test                           release 2.2 RTL      release 2.3
==========================================  ===================  ==============
``presetn_ctrl`` (6 cut points)             all fail             all pass
``presetn_cfg`` (6 cut points)              all fail             all pass
``presetn_fill`` (4 cut points)             all fail             all pass
``presetn_next_access`` (16 cases)          all fail             all pass
``presetn_before_access`` (8 cases)         pass (cancelled)     pass
==========================================  ===================  ==============

On release 2.2's RTL ``presetn_ctrl`` reads ``STATUS 00000001 once the first
sweep has ended, a second sweep with the bypass set expected``, and
``presetn_cfg`` finds ``rate map word 135 holds 0000000000000000 after the
sweep, the cut CFG_WRITE held b8445bd0dc98f1a9``. With the mended RTL the
second sweep runs with the bypass set, the word is written with the data of
the cut access, and a ``STATUS`` read started at once after ``presetn``
returns 0x13 after 1,400 to 1,600 cycles, when the cut action has been taken.

Broken copies
-------------

``make action-tests-bad`` patches one file of the mended RTL at a time and
requires the named test to fail with its own message:

===============================================  ==========================
broken copy                                      failure
===============================================  ==========================
step's turn removed from ``upd_ready``           ``sweep_load_3``: STATUS
                                                 bit 1 still set after
                                                 12,081 cycles
acknowledge synchronizer reset by ``presetn``    ``presetn_next_access``:
                                                 the read returns the
                                                 ``COUNT_UPDATE`` word
command copy loaded in every cycle               ``presetn_cfg``: rate map
                                                 word 135 not written
===============================================  ==========================

The second case passed every other action test, and
``presetn_next_access`` was added for it. It only fails while the next access
starts in the first two ``pclk`` cycles after the release.

Not checked
-----------

The action tests run on the RTL only. They read the rate map and the sweep
handshake through hierarchical names that the netlists do not keep, so they
are not run on the final netlists, where the reset simulation and the scan
shift are the only runs. The sign-off bench (``tb/hzc_tb.sv``) is locked and
has none of these tests, so its mutants do not include the three broken
copies. Pulse width and metastability at the request synchronizer are not
simulated.
