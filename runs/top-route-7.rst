Top in the locked outline, on corrected views (top-route-7)
===========================================================

The top was built from synthesis to GDS (``make top-final``, 6 threads) with
the RTL of ed611b1 (core reset copies, command bus copied per column), on the
views of the re-outlined partition (channel-route-3) written with the
extraction read back and the clock-pin budget (8972ff4), with the leaf
buffers centred at the clock tree and a BUFx12f ahead of every partition
clock pin (3671d59). Sign-off ran its timing, electrical and clock checks
(``--only lock,slack,electrical,clocks``); the rest was not run.

The block came out 455.152 x 206.82 um (94,134.5 um2, 2.20:1) with channels
of 11.664 um, as derived in the plan.

======================================== ============== ==============
Figure                                   top-route-6    top-route-7
======================================== ============== ==============
Setup, func, SS                          +1.6 ps        -34.8 ps (29 endpoints, -633 ps in all)
Setup, shift, SS                         +183.0 ps      +196.0 ps
Hold, FF                                 +12.2 ps       +10.4 ps
Register clock slew, TT                  52.4 ps        31.4 ps
Clock skew (sign-off)                    see record     33.2 ps
Signal slew over the limit               0              2 pins (375.2 and 348.7 ps)
TritonCTS delay buffers                  20             45
Clock balance delay buffers              676            352
Hold buffers                             2,885          2,475
Cells synthesized / placed               7,387 / 12,403 7,820 / 12,356
ECO violations before rounds 1, 2, 3     see record     175/79/200, 1/44/0, 1/11/0 (slew/setup/hold)
======================================== ============== ==============

The corrected views carry the partition's real clock latency (198 ps at SS
against 140), so the tree builder balanced the register tree with 45 delay
buffers at its root and the hand balance needed half as many BUFx2 delay
buffers. The centred leaf buffers and the strong drivers at the partition
pins brought the register clock slew from 52.4 to 31.4 ps at TT, and the
move after the ECO found no leaf buffer farther than 60 um from its
registers.

Worst func setup paths at SS
----------------------------

Before (top-route-6), the coreclk group::

  0.0016 u_core_reset_sync.second      u_core_regs.release_delay[1]
  0.0019 u_core_reset_sync.second      u_core_regs.release_delay[2]
  0.0020 u_core_reset_sync.second      u_core_regs.release_delay[4]
  0.0034 u_core_reset_sync.second      u_core_regs.open_delay[0]
  0.0036 u_core_reset_sync.second      u_core_regs.release_delay[6]

After (top-route-7)::

  -0.0348 u_reg_bridge.command_addr[4] u_core_regs.column_addr[20]
  -0.0343 u_reg_bridge.command_addr[4] u_core_regs.column_data[71]
  -0.0341 u_reg_bridge.command_addr[4] u_core_regs.column_write[3]
  -0.0337 u_reg_bridge.command_addr[4] u_core_regs.column_addr[19]
  -0.0322 u_reg_bridge.command_addr[4] u_core_regs.column_data[72]

The reset paths left the list: every load now takes the core reset from a
copy register near it. The 29 failing endpoints are all the column copies of
channel 3. The bridge's command registers were placed in the channel east of
u_ch0 (their clock comes from that channel's spine), and the path runs down
to the strip, east to the fourth channel and up it: 626 ps of data path, of
which the address decode in the copies' load enable (an OR4, a NAND2 and
their buffers) is about 100 ps. The copies are loaded only for a command to
their own column, and that decode is the cause. Since the bridge serves one
command at a time, the copies can load on every command with no decode in
their enable, which is the change that follows this run.

The two slew misses are INVx1 cells in the strip that drive
``cfg_clip_limit[2]`` and ``cfg_clip_limit[9]`` of u_ch0 over about 90 um.
The ECO's extraction before its third round showed one slew, and its repair
did not clear it; not yet diagnosed.

The own clock report (``clock_report.tcl -top_work build/topflow_o1``)
passes. The partition clock pins see 22.2 to 23.1 ps on coreclk (budget
65 ps) and 23.8 to 23.9 ps on rxclk (budget 25 ps, driven straight from the
top's ports) at SS. Block coreclk skew is 58.6 ps at SS and 44.6 ps at FF,
insertion 448.5 ps; rxclk insertion 97.0 ps. The tree's inner pins see at
most 87.4 ps at TT, at the input of a BUFx2 clock balance buffer
(``clock_delay_314/A``); these pins are reported, not judged.

Not run on this database: DRC, LVS, IR drop, power, the mutants and the
bench's netlist runs. It was built at 6 threads, so it is not the clean
run's twin.
