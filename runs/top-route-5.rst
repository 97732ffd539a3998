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
