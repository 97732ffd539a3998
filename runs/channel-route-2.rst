Channel to GDS, second pass (channel-route-2)
=============================================

The second pass carried the fixes of channel-route-1 (flow mode in the
constraints, port buffers at the chain ends, 15 ps setup margin) from
synthesis to GDS in 58 minutes on 8 threads. The flow is that of d63306c; the
partition's RTL is unchanged since the trial netlist.

================================ ================ ================
Figure                           channel-route-1  channel-route-2
================================ ================ ================
Cells placed (with fill: no)     78,396           78,876
Cell area                        9,795 um2        9,847 um2
Utilization                      56.1%            56.9%
Setup at global route            -2.4 ps          +15.1 ps
Hold buffers, tree + route       3,036 + 314      3,150 + 250
Detailed route violations        0                0
Setup, func, SS (sign-off)       -10.7 ps         +15.7 ps
Hold, worst mode and corner      -16.3 ps         +8.2 ps (func FF)
Slew on SE pins (SS)             309.7 ns         within limits
SLVT share                       20.4%            20.9%
Power (top's workload)           20.8 mW          21.1 mW
Static IR drop                   0.52%            0.46% (limit 1.0%)
DRC                              0                0
================================ ================ ================

The scan enable now reaches its 7,545 pins through a buffer tree that repair
builds in the flow, since the flow no longer holds it constant. Sign-off's
second whole run (with the configuration of 98ff292 plus the flow-mode
constraints) passed all 21 checks it judged; the six that failed did so only
because their pending rows were stale, and the rows are gone. Its figures are
in ``runs/signoff.csv``. From the report::

  PASS  slack        setup_slack_func_SS 0.0157 ns, hold_slack_func_FF 0.0082 ns
  PASS  clocks       clock_latency 0.1987 ns, clock_skew 0.0381 ns
  PASS  drc          0 violations (11,866 markers of the stock deck's classes)
  PASS  mutants      93.3% general, 95.0% control

The partition's mutants were drawn again with the bench of the same commit;
survivors 13, 94 and 103 of the first run are now caught by the bench, and
1, 24 and 99 are shown equivalent at every port of the top by the proofs in
``formal/mutants`` (``run_checks.sh``).

Own checks on this database: the scan shift passes every chain (1,117 +
1,606 + 1,606 + 1,606 + 1,605 flops, 7,540 of 7,540), and the SLVT share is
20.9% of 78,876 cells.

The picture of this run was ``layout_channel_route.png`` (M4 to M6), since replaced by that of signoff-clean-2.
