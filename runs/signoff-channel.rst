Partition sign-off (signoff-channel-3)
======================================

``signoff run signoff/cfr_channel.toml`` on the database of channel-route-2,
with the configuration of the commit that records this run, ended in
SIGNOFF PASS after 10 minutes. It times both modes (func, shift) at SS, TT
and FF with extracted parasitics and 5% derates. The run before it
(signoff-channel-2, the same database) failed only on six pending rows that
no longer had a miss under them; they were removed. ``runs/signoff.csv`` holds
its figures.

The verdicts, as printed::

  signoff 1.6d: cfr_channel (block, asap7); logs in /var/cache/spindletree/build/signoff/cfr_channel
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  N/A   macros       the layout holds no macro
  PASS  placement    4 of 4 items passed, 33 s
  PASS  size         2 of 2 items passed, 39 s
  PASS  structure    6 of 6 items passed, 44 s
  PASS  grid         7 of 7 items passed, 72 s
  PASS  design       14 of 14 items passed, 79 s
  PASS  crossings    10 of 10 items passed, 84 s
  PASS  equiv        5 of 5 items passed, 95 s
  PASS  coverage     3 of 3 items passed, 100 s
  PASS  bench        16 of 16 items passed, 102 s
  PASS  electrical   13 of 13 items passed, 129 s
  PASS  parasitics   3 of 3 items passed, 131 s
  PASS  slack        30 of 30 items passed, 132 s
  PASS  corners      11 of 11 items passed, 132 s
  PASS  lvs          7 of 7 items passed, 282 s
  PASS  constrained  19 of 19 items passed, 299 s
  PASS  clocks       16 of 16 items passed, 299 s
  PASS  sdc          23 of 23 items passed, 300 s
  PASS  exceptions   3 of 3 items passed, 300 s
  PASS  rtl          5 of 5 items passed, 421 s
  PASS  drc          3 of 3 items passed, 423 s
  PASS  routing      6 of 6 items passed, 477 s
  PASS  power        4 of 4 items passed, 492 s
  PASS  gatesim      24 of 24 items passed, 546 s
  PASS  mutants      2 of 2 items passed, 553 s
  PASS  ir           2 of 2 items passed, 575 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        the design's goal.claimed (2.0) is not judged; this run gives 2; no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS cfr_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Main figures:

=============================== =====================
Figure                          Value
=============================== =====================
Setup, func, SS                 +15.7 ps
Hold, func, FF                  +8.2 ps
Setup, shift, SS                +269.1 ps
Clock latency, coreclk, SS      198.7 ps
Clock skew (sign-off's measure) 38.1 ps
Power, top's workload           21.1 mW (7.1 mW clock)
Static IR drop                  0.46% (limit 1.0%)
Cells placed                    78,876
Utilization                     56.9%
Mutants caught                  93.3% general, 95.0% control
Coverage                        100% lines, 100% branches
=============================== =====================

Not judged by this run: flat timing with the top, the skew and insertion
targets across the block, and the scan shift simulation; those are the
project's own scripts (README).

signoff-channel-4
-----------------

The RTL of the register accesses to the pulse memories changed after this
run (2290d2f), in ``cfr_pulse_ram.v`` and ``cfr_core_regs.v``, which the
partition's bench and design list but its netlist does not hold. The top's
level check then refused the partition's report, so the whole run was
repeated on the same database with the RTL of 2290d2f: SIGNOFF PASS, 26
checks, with the figures above (setup +15.7 ps, hold +8.2 ps, 21.07 mW).

signoff-channel-5
-----------------

The same again for the top's RTL of 19c4bf0 (reset registers per channel in
``cfr_top.v``, ``cfr_core_regs.v`` and ``cfr_clip_counters.v``): the top's
level check refused the report of signoff-channel-4, and the whole run on the
same database gave SIGNOFF PASS, 26 checks, with the figures above.
