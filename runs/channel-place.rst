Channel placement (channel-place-1, channel-place-2, channel-cts-0)
===================================================================

The partition core is 87.102 x 200.34 um (1,613 sites by 742 rows), 1:2.28.
Synthesis gives 8,780 um2; scan flops and placement repair add about 7%, so the
placed 9,430 um2 fill 54.0% and leave 4 points for the clock tree and hold
repair up to 58%. Stage 1's generator pins are in a 10.8 um band at
y = 145.6 um and stage 2's at y = 44.9 um, where the top's SRAMs stand.

Placed timing at SS, func::

  wns -17.2 ps, tns -27.4 ps, 14 failing endpoints
  u_predict.zeros_0[*] -> u_predict.g_gain[*].table_7[*]     worst
  u_stage2.u_peak_scale.lane_root[*].shift_c2 -> root_c3      +10
  u_stage1.generator[*].u_generator.lane_c10 -> component_sum  +12
  rxclk                                                       +106

WNS is within the 41 ps allowed at placement. SLVT is 14,894 of 73,925 cells
(20.1%).

Two flow faults were found on the way. The scan swap makes each SDFH anew,
because ``swapMaster`` refuses it, and the timer then dropped the new pins from
every ``-to`` of the Gray bus bounds. The SDC that the flow writes back then held
600 ps bounds from the whole of coreclk and rxclk. ``restore_sdc.tcl`` now copies
the project's SDC over the flow's copy after the floorplan. Every run before the
fix was timed against those bounds, among them channel-cts-0, whose coreclk
insertion of 375 to 406 ps (against the partition's 300 ps) and hold figures
are discarded. Second, the flow connects supplies only at its final report, so
port and repair buffers had none; ``global_connect`` now runs after each step
that adds cells.

Not run yet: the clock tree with the fixed SDC, and hold at FF.

channel-place-2 is the same flow from the flow's default variant
(``make channel-place``, 13 minutes on 8 threads), and gives the same figures.
From ``make channel-timing``::

  worst slack max -17.2
  worst slack min -0.4
  tns max -27.4
  u_predict.zeros_0[0] -> u_predict.g_gain[0].table_7[1]   -17.2 (VIOLATED)
    21 levels, 58 ps clock-to-output, 778 ps arrival, 761 ps required

The worst path is the reciprocal table look-up of the final gain after the
leading-zero count, one stage of the inter-sample prediction. It is left for
the clock-tree pass, where repair after the tree normally recovers this much.
