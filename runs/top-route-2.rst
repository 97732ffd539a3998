Top to GDS on the routed partition (top-route-2, top-eco-1)
===========================================================

The top was built from its floorplan on the views of channel-route-2
(``VIEW_STAGE=routed``, one corner a session), with the read-path register of
328add1 and the tree settings of top-cts-1. On 8 threads: placement 3 min,
clock tree 1 min, global route 1 min, detailed route 9 min, final report and
GDS 3 min.

Global route and its repair
---------------------------

The first attempt stopped in global route. Repair found 105 setup misses
starting at -340.9 ps (SRAM ``addr_in`` and ``u_core_regs.memory_held``), and
the incremental route after it failed::

  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The first route had no overflow (8.3% of resources used). The top is routed
with ``SKIP_INCREMENTAL_REPAIR = 1`` since then; the routed nets are repaired
by the ECO below instead.

Detailed route went from 2,399 violations to 0 in 9 minutes. Cells 8,084
(1,068 um2), wire 161.6 mm, macro area 71,540 um2.

Whole sign-off run (top sign-off run 1)
---------------------------------------

``signoff run signoff/cfr_top.toml --record`` passed lock, size, design,
bench, coverage, mutants, equivalence, RTL match, gate-level simulation,
placement, macros, grid, routing, power (127.9 mW, of which 123.8 mW in the partitions and
SRAMs), DRC (0 violations), LVS,
corners, parasitics, constrained, exceptions, sdc, goals and levels (the
partition's run says PASS on the same GDS and RTL). Its misses:

========== ======================================================= ==========================================
Check      Sign-off's line                                         Cause
========== ======================================================= ==========================================
slack      setup/func/SS: -0.46076 ns, u_core_regs.decode_memory   register accesses to the pulse memories
           to u_core_regs.memory_held[12]; 139 of 3224 endpoints   cross up to 600 um around the partitions
slack      hold/func/FF: -0.10978 ns, u_ch0/pm_addr[11] to         SRAM clocks early against the
           pulse_memory[1] addr_in[5]; 229 endpoints               partitions' flops
slack      output_hold/func/FF: -0.035588 ns, u_ch2/tx_data[14]    top's tx path faster than the clock
           to tx2_data[14]; 264 of 297 endpoints                   arrival it is measured from
electrical slew/func/SS: 354 pins over, worst 0.8655 ns               no repair after global route
clocks     slew/func/TT: 63.975 ps (at most 60), 6 pins            the SRAM's load on its register leaf
structure  11 unread inputs, reg_wdata[21] to [31]                 no register field above bit 20; listed
crossings  scan_in to u_ch*.scan_in unlisted in func               scan data in func; listed
ir         power.sources ['M7', 457.056, 48.6] lies on no wire     stale feed points; generated again
========== ======================================================= ==========================================

The rows for every check that passed were removed from ``signoff/pending``.

Own checks on this database: the scan shift passes all ten chains (31,327
flops), SLVT is 8.8% of the top's 8,084 cells, and flat timing
(``scripts/flat_timing.sh``) gives the same func misses (-460.7 ps setup at SS,
-69.3 ps hold at FF), the Gray buses within limits (122.7 ps, spread 25.8 ps),
block coreclk skew 250.0 ps at SS and 213.9 ps at FF, and in shift 7 clock
gates' SE pins missing clock-gating setup by up to 1,297.9 ps at SS. Top
registers arrive at 256 to 501 ps and SRAM clocks at 269 to 506 ps, around the
partitions' flops at 320 to 389 ps.

ECO ahead of the fill (top-eco-1)
---------------------------------

``flow/cfr_top/eco.tcl`` runs as the fill step's pre-hook. It extracts the
routed top, repairs slew (267 violations, 168 buffers in 264 nets) and hold
(603 endpoints, 1,741 buffers), legalizes, and routes the signal nets again.
A first version destroyed only the wires of the touched nets (3,725) and
routed incrementally; the detailed router then stopped with 319 nets open::

  Error: checkConnectivity break, net reg_we

so every signal net is now routed again from a fresh global route (0
overflow, 8.4% used; detailed route 0 violations). The stage takes 10 minutes
on 8 threads.

================================== ============= =============
Sign-off figure                    top-route-2   top-eco-1
================================== ============= =============
Setup, func, SS                    -460.8 ps     -508.4 ps
Setup endpoints missing, SS        139           169
Hold, func, FF                     -109.8 ps     -21.5 ps
Hold endpoints missing, FF         229           36
Output hold on tx*, FF             -35.6 ps      -16.9 ps
Pins over the slew limit, SS       354           312
Clock slew                         64.0 ps (TT)  passes
Static IR drop, VDD / VSS          not run       4.19% / 3.29%
Cells (top's own)                  8,084         9,993
================================== ============= =============

Hold is much better and setup a little worse, as expected of 1,741 hold
buffers on the same paths that miss setup. The slews that remain are on long
nets that the new route made longer than the extraction the repair worked on;
a second round of the same ECO would be the next step. The IR drop check ran
for the first time with feed points on the die: the worst drop is at the SRAMs
in the channels.

With the pending rows brought up to date, ``signoff run signoff/cfr_top.toml
--only lock,clocks,ir,slack,electrical`` on the same database reads clocks
PASS and ir, slack and electrical OPEN, each under its row; the other 23
checks passed in run 2 unchanged, so the whole run stands at SIGNOFF OPEN.
