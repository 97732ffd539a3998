Clock leaf buffers beside their registers (top-route-5, top-route-6)
===================================================================

Sign-off of top-route-4 left three register clock pins at 61.4 ps of slew at
TT against 60 ps, all on ``clknet_leaf_17_coreclk_regs``. Its seven registers
lie 52 to 74 um west of the leaf buffer, because the leaf was split along the
strip and the buffer stayed in the middle of the whole leaf. Three other leaf
buffers stood more than 60 um from one of their registers (up to 76.0 um,
slews up to 57.7 ps). Each such buffer now moves to the centre of its
registers. Two places for that move were tried.

top-route-5 (at the clock tree, discarded)
------------------------------------------

The move was added to the clock-tree hook after the leaf splits, and the top
was built again from the placed database of top-route-4 (8 threads). The same
four leaves moved (64.8 to 76.0 um). Clock slew passed, but the ECO's three
rounds then ended differently, and sign-off (checks up to the mutants; the
run was stopped before DRC) found new misses:

::

  OPEN  slack        fail setup/func/SS: -0.040155 ns (at least 0), u_reg_bridge.command_wdata[8]$_DFFE_PP_/QN to pulse_memory[2].u_pulse_ram.access_data_held[8]$_DFFE_PP_/D; 3 of 4292 endpoints miss, by 0.06187 ns in all
  OPEN  electrical   fail slew/func/SS: 2 pins over; worst _06619_/Y 0.3467 ns (at most 0.32), wire2706/A 0.3422 ns (at most 0.32)
  FAIL  clocks       fail pending/*: nothing fails under the pending row cfr_top:clocks: remove the row

The ECO's own extraction before its third round showed 4 slews and no setup
endpoint, as in top-route-4; the misses came with the last full route. A
change ahead of the ECO reshuffles every route, so the move went to the end
of the ECO instead, where it touches only the moved buffers' nets.

top-route-6 (after the ECO)
---------------------------

``flow/cfr_top/clock_leaves.tcl`` runs at the end of the ECO stage, after the
last full route. It holds every placed cell (LOCKED), moves the far leaf
buffers, legalizes them, and routes only their input and output nets again
(incremental global route, then detailed route). The top was built again from
the routed database of top-route-4, so the ECO's three rounds repeat those of
top-route-4 exactly, and then the leaf step follows.

A trial of the same step on top-route-4's final database (fillers taken out
and put back) moved the four buffers, routed 8 nets with no violation, and
gave these figures on the flow's own extraction:

========================================= ============= =============
Figure                                    top-route-4   trial
========================================= ============= =============
worst register clock slew, TT             61.4 ps       52.4 ps
setup, func, SS                           +0.9 ps       +1.0 ps
hold, func, FF                            +11.3 ps      +12.3 ps
========================================= ============= =============

The moved buffers' own input pins now see 68 to 71 ps at TT, since their
input nets take the distance. Sign-off judges clock slew at the 1701 register
clock pins; the tree's inner pins are not judged, and three of them stood at
62 to 67 ps before this change too.

The build (``make top-final``, 8 threads, from top-route-4's routed database
with the flow of d010709) repeated top-route-4's ECO rounds exactly (332 slews,
5 setup and 6 hold endpoints before round 1; 5, 6 and 0 before round 2; 3, 0
and 0 before round 3), then moved the same four leaf buffers and routed their
8 nets again in three passes of the detailed router, ending with 0 violations.

Sign-off's whole run (``signoff run signoff/cfr_top.toml --record``, with the
partition's report of signoff-channel-5 beside it):

::

  PASS  electrical   13 of 13 items passed, 112 s
  PASS  slack        36 of 36 items passed, 113 s
  PASS  clocks       16 of 16 items passed, 392 s
  PASS  ir           2 of 2 items passed, 597 s
  PASS  lvs          7 of 7 items passed, 604 s
  PASS  mutants      2 of 2 items passed, 1743 s
  PASS  drc          3 of 3 items passed, 2336 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS cfr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

======================================== ============== ==============
Figure                                   top-route-4    top-route-6
======================================== ============== ==============
setup, func, SS                          +0.9 ps        +1.6 ps
setup, shift, SS                         +182.9 ps      +183.0 ps
hold, FF                                 +11.3 ps       +12.2 ps
worst register clock slew, TT            61.4 ps        52.4 ps
IR drop, VDD / VSS                       1.14% / 1.40%  1.14% / 1.40%
power, top's workload                    131.3 mW       131.3 mW
placed cells (top's own)                 12,403         12,403
DRC violations                           0              0
======================================== ============== ==============

The worst setup path is the synchronized core reset into the register map's
alignment delays (``u_core_reset_sync.second`` to
``u_core_regs.release_delay[1]``), met by 1.6 ps.

The own checks (``make own-checks``) pass on this database: flat func setup
+1.6 ps at SS and hold +8.6 ps at FF, shift setup +183.0 ps; block coreclk
skew 59.6 ps at SS (342.8 to 402.4 ps) and 40.3 ps at FF; Gray buses
122.7 ps with 25.8 ps spread; scan shift through all 10 chains (31,861
flops); SLVT 11.6% top, 20.9% partition; channels 11.61 um, block 439.6 x
218.7 um.
