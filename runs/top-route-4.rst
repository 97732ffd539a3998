Top with channel-local decode and resets (top-route-4)
======================================================

top-route-4 trial
-----------------

RTL of 2518658 (each channel's registers decode their own commands, and each
pulse memory takes the core reset through a register beside its SRAM) and
flow of cfaf1bc (clock leaves split until every part is 60 um or less; the
ECO keeps extracted parasitics in every round, three rounds, 10 ps setup
margin). Built from synthesis in a scratch folder on 8 threads.

=============================== ============================================
Step                            Result
=============================== ============================================
wide leaves                     10 splits
split after the tree            316 buffers out of 125 trees, then 358 split
                                buffers on 277 nets
ECO round 1 (extracted)         335 slews, 179 setup endpoints, no hold;
                                21 nets split; 55 buffers, 848 hold buffers
ECO round 2 (extracted)         3 slews, 149 setup endpoints; 1 net split;
                                11 buffers, 51 hold buffers
ECO round 3 (extracted)         2 slews, 93 setup endpoints; 1 net split;
                                5 buffers, 20 hold buffers
ECO                             38 min for three rounds
=============================== ============================================

Keeping the extracted parasitics in the rounds that split a net took the
slews from 47 (top-route-3) to 2 at the last extraction. Laying placement
estimates over the extracted parasitics, so that only the split nets would be
estimated, stopped the first repair with EST-0104 in a trial on
top-route-3's database; the nets that a round adds or splits therefore carry
only their pins' load until the next round extracts them.

Flat timing of the routed trial at SS, func, every miss listed by
``scripts/violations.sh`` (``build/violations/top-route-4-trial``): 80 setup
endpoints, none on hold. The decode paths of top-route-3 are gone.

================================================== ========= ==========
Startpoint to endpoints                            Endpoints Worst, ps
================================================== ========= ==========
``u_core_reset_sync.second`` to the channel        55        -63.1
registers (drop counts, enable, drop pulses)
``u_core_reset_sync.second`` to the clip counts    17        -37.6
``u_core_reset_sync.second`` to                    1         -61.0
``u_core_regs.generator_busy``
``u_core_reset_sync.second`` to the bridge         5         -34.9
(``settle_count``, ``serving``)
``u_core_reset_sync.second`` to                    1         -6.4
``pulse_memory[0].u_pulse_ram.reset_n``
``u_reg_bridge.command_write`` to                  1         -12.4
``pulse_memory[2].u_pulse_ram.access_write_held``
================================================== ========= ==========

The reset path shows the cause: from its one synchronizer the reset ran
through an AND (the scan bypass) and a chain of nine buffers along the strip
(fanouts 8 to 39) before the first split buffer, 460 ps of its 814 ps cycle.
So each channel's registers in the top (channel registers, clip count,
generator busy bits) now take the reset through a register of their own
(19c4bf0), so that the synchronizer drives only the register map, the
bridge, the alignment, the eight pulse-memory reset registers, the partitions' reset register and these four. The access register
was repaired to +16.9 ps on the round's parasitics, in which its new nets had
no wire yet, and came out at -12.4 ps after the route; the ECO's setup margin
goes to 25 ps.

top-route-4
-----------

RTL of 19c4bf0 (a reset register for each channel's registers in the top)
and the ECO's setup margin of 25 ps, built from synthesis in a scratch folder
on 8 threads (62 min in all, ECO 42 min). 21 leaf splits; 329 buffers out of
125 trees, then 359 split buffers on 280 nets.

=============================== ============================================
ECO round (extracted)           Found
=============================== ============================================
1                               332 slews, 5 setup, 6 hold endpoints;
                                46 nets split
2                               5 slews, 6 setup, no hold endpoint; none split
3                               3 slews, no setup or hold endpoint; none split
=============================== ============================================

These are the ECO's own counts on its extraction before each round's repair
and route; the database after the third round's route has not been extracted
or run through sign-off yet. Sign-off's whole run on this database is the
next step, and until it has run the top's figures of record stay those of
top-route-3.

Sign-off of top-route-4
-----------------------

``signoff run signoff/cfr_top.toml --record`` on this database, with the
partition's report of signoff-channel-4 beside it (build of ebdd1e3):

::

  FAIL  electrical   fail pending/*: nothing fails under the pending row cfr_top:electrical: remove the row
  FAIL  slack        fail pending/*: nothing fails under the pending row cfr_top:slack: remove the row
  OPEN  clocks       fail slew/func/TT: 61.397 ps (at most 60), u_clip_counters.channel[2].count[6]$_SDFF_PP0_/CLK; 3 of 1701 pins over
  PASS  drc          3 of 3 items passed, 2353 s
  FAIL  levels       fail cfr_channel: .../cfr_channel/report.json says PASS, but changed since: rtl/cfr_clip_counters.v, rtl/cfr_core_regs.v, rtl/cfr_top.v
  SIGNOFF FAIL cfr_top (not signed off): 25 passed; failed: slack, electrical, levels; open: clocks

Slack and electrical failed only on their stale pending rows: setup is
+0.9 ps at SS (func), hold +11.3 ps at FF, and no pin breaks a slew,
capacitance or fanout limit. Levels failed because the partition's report
was older than the top's RTL commit 19c4bf0, whose files the partition's
configuration reads as well; the partition's run was repeated at this RTL
(signoff-channel-5). Every other check passed, with IR drop 1.40%, power
131.3 mW, 0 DRC violations and mutants 96.7% / 95.0%.

======================= ================== ==================
Figure                  top-route-3        top-route-4
======================= ================== ==================
setup, SS               -124.6 ps (138)    +0.9 ps
hold, FF                -5.2 ps (7)        +11.3 ps
slew pins over 320 ps   47                 0
clock slew, TT          84.1 ps (5 pins)   61.4 ps (3 pins)
placed cells            11,454             12,403
======================= ================== ==================

The three pins over the clock slew limit hang on ``clkbuf_leaf_17_coreclk_regs``,
whose seven registers lie 52 to 74 um west of it. The leaf was split along
the strip, and its buffer stayed where the tree builder had put it, in the
middle of the whole leaf. Three other leaf buffers stood more than 60 um from
a register of their own, with slews up to 57.7 ps. So the flow now moves such
a buffer to the centre of its registers after the splits (top-route-5).

The own checks (``make own-checks``) passed on this database: flat func setup
+0.9 ps at SS and hold +8.6 ps at FF, shift setup +182.9 ps; block coreclk
skew 57.8 ps at SS and 40.2 ps at FF, insertion 399.5 ps; Gray buses 122.7 ps
with 25.8 ps spread; scan shift through all 10 chains (31,861 flops); SLVT
11.6% top, 20.9% partition; outline as before.
