Channel to GDS, first pass (channel-route-1)
============================================

The partition went from synthesis to GDS in one pass on 8 threads: synthesis
2 min, placement 13 min, clock tree 2 min, global route 19 min, detailed route
61 min (35 min for the first route, the rest in a second route after the
antenna pass), final report and GDS 5 min. Scan chains were stitched after
global placement (1,117 flops on rxclk, four coreclk chains of 1,606, 1,606,
1,606 and 1,605).

After the clock tree, repair took setup to +0.1 ps and added 3,036 hold
buffers (2.3% of area), most of them on the short QN-to-SI links of the chains.
Global route had no overflow; repair there left -2.4 ps on 2 endpoints.
Detailed route ended with 0 violations and check_antennas found none::

  [INFO DRT-0199]   Number of violations = 14299.   (iteration 0)
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.
  Design area 9870 um^2 57% utilization.

The flow was that of 224a021. The whole ``signoff run signoff/cfr_channel.toml``
with the configuration of 98ff292 passed bench,
coverage, mutants, size, design, gatesim, equivalence, RTL match, structure,
placement, grid, routing, antenna, power (20.8 mW), IR, DRC, LVS, corners,
parasitics, clocks, sdc and constrained. The misses were:

=============== ========================================================== =====================================
Check           Sign-off's line                                            Cause
=============== ========================================================== =====================================
electrical      slew/func/SS: 7547 pins over; worst ...word[8]/SE 309.7 ns scan_en held constant by case analysis
                                                                           in the flow, so repair never buffered
                                                                           its 7,545 loads
electrical      port_buffers: scan_out[1] to scan_out[4] meet logic        chain ends joined to a QN net directly
slack           hold/shift/SS: -13.0 ps, rx_data[7] to u_capture.data[7],  func's 40 ps minimum input delay on
                64 endpoints                                               rx_* covered hold in the flow, shift
                                                                           has 0
slack           setup/func/SS: -10.7 ps, 3 endpoints,                      repaired at global route to -2.4 ps
                lane_root[1].shift_c2 to root_c3                           with no margin
exceptions      3 of 18 exceptions have no reason                          see below
crossings       other/rx_rst_n matches no crossing                         sign-off searches func only; the
                                                                           shift entry took nothing
=============== ========================================================== =====================================

Fixes, all in the next pass (channel-route-2):

- The constraints gain a third mode, ``flow``, taken whenever ``SDC_MODE`` is
  unset, that is inside ORFS. It uses func's periods and budgets, shift's
  minimum input delays, and leaves ``scan_en`` and ``scan_mode`` free, with
  only their setup false (shift times it at 10 ns). The flow then buffers the
  scan enable, passes the clock through every clock gate and repairs the shift
  hold paths. Sign-off's modes set ``SDC_MODE`` and are unchanged.
- ``scan_stitch.tcl`` puts a BUFx2 between any chain end and its port when
  neither has one.
- ``SETUP_SLACK_MARGIN`` is 15 ps in the partition.
- The crossing entry for rx_rst_n in shift is removed.

The exceptions miss was read while the constraints file was being edited for
the fix above, so its line numbers (48, 50, 129) point into neither version;
every exception in both versions has a comment of its own directly above it.
It is checked again in the next run.

Run times: the detailed route took 19 GB at its peak. Sign-off took 12 min.
