Design review
=============

The plan was reviewed before any design work by reviewers who had not written
it and were given only the requirements and the plan. Each finding below came
with a failing case, and the plan was changed before the RTL was written. A
second round of cases, also found by reading the plan, is in the second table.
Bench runs are named by their plusargs (``+test=...``). A run listed as open has
not been run yet, and says at which stage it runs.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Each partition captured the first start of multiblock after the arm, but
       the release counted from the next SYSREF edge. For most arm phases the
       buffers took different multiblocks: some were empty at release, others
       overflowed.
     - high
     - Capture and release both follow one SYSREF edge (open at OPEN_DELAY,
       release at RELEASE_DELAY, through equal register stages). SYSREF comes at
       a multiple of the multiblock period, and the specification gives both
       windows.
     - ``+test=align_sweep``: the arm at each of the 64 core-cycle phases of a
       SYSREF period, link skews 0 to 6, latency and spread checked, no error.
   * - 2
     - Clearing both buffer sides at the arm let the writer see the read
       pointer jump to 0 while it still wrote, so a false overflow latched after
       the arm had cleared the error.
     - high
     - Hold handshake: the read side asks, the writer stops, clears and
       acknowledges, and only then does the read side clear. Overflow and
       underflow are never flagged while held, and the arm clears them.
     - ``+test=arm_phase``: arm and each single-domain reset at every pointer
       phase in traffic, status read in the first access after.
   * - 3
     - A disabled stage was clock gated although it carries the signal, so a
       pulse memory load froze one channel for thousands of cycles, and a
       disable in mid-pulse froze a busy bit so that every access was refused.
     - high
     - A disabled stage passes the signal at unchanged latency. Only detection,
       scale and allocation are gated, and only once every generator is idle. A
       generator's gate follows its allocation, busy bit and products in flight.
       An access waits for a busy generator, at most 24 cycles.
     - ``+test=reload``: stage disabled two cycles after a peak, reloaded and
       enabled in traffic, compared word for word, spread 0.
   * - 4
     - With 300 ps of coreclk tree in the partition and 250 ps at the top, the
       top's registers and SRAMs were clocked 150 ps before the partitions'
       flops, against a 100 ps skew limit.
     - high
     - Clock arrivals are budgeted by time: partition pins at 100 to 150 ps,
       the top's registers and SRAMs at the partitions' flop arrival (400 to
       450 ps), all under 595 ps.
     - Flat timing after the top's clock tree (``clock_report.tcl``). On
       top-route-2 the spread was 250.0 ps at SS (SRAM clocks 269 to 506 ps,
       the top's registers 256 to 501 ps). With channel spines and a balance
       of every sink group after the tree, top-route-6 has every coreclk
       register of the block at 342.8 to 402.4 ps at SS (59.6 ps) and within
       40.3 ps at FF, and top-route-7, in the locked outline on the corrected
       partition views, at 389.9 to 448.5 ps (58.6 ps) and within 44.6 ps at
       FF. The build of record (signoff-clean-2) has them at 386.8 to
       449.4 ps (62.6 ps) at SS and within 46.3 ps at FF. Passes.
   * - 5
     - The prediction looked only at the mid-sample inside each pair, so a peak
       across the pair boundary went unflagged, and the plan's own stage count
       gave 54 to 56 cycles of latency.
     - high
     - Both mid-samples of every pair are bounded, each sample takes the
       smallest gain of every window it is in, and one gain multiply serves
       prediction and clip. Every unit's stages are counted in the reference
       model: 53 cycles.
     - ``+test=boundary`` (peak across the pair boundary, against the model),
       ``FIGURE release_latency_cycles`` in every aligning run, and
       ``cfr_model.py --latency``.
   * - 6
     - The top's power grid went up to M8 and M9, which belong to the chip.
     - high
     - The top's grid ends at M7 and its supply pins are the M7 straps.
     - Sign-off grid and ir at the top, and the CI floorplan check of layers.
       Grid passes on every routed top. ir passes on top-route-6 (1.14% VDD,
       1.40% VSS against 2.0%) with extra M7 straps over the SRAM columns;
       top-eco-1 dropped 4.19% on the regular pattern alone. In the locked
       outline (signoff-clean-1) VSS dropped 2.67% at an SRAM with one VSS
       strap over it; every SRAM column now gets three of each supply
       (1569b70), and the build of record (signoff-clean-2) drops 1.08%.
       Passes.
   * - 7
     - With the keep-out beside a 42 um column, every wire to ch3's SRAMs had
       to pass a 2 um slot.
     - medium
     - Every partition has its own 12 um channel for its SRAMs, and the
       keep-out takes a 40 um column east of ch3's channel.
     - Global route of the top at NGEN 4, congestion read over ch3's channel
       (``make review-ngen4``): no overflow on any layer, 43.5% used in ch3's
       channel and 45.3% beside the keep-out, 31 free M3 tracks at the
       keep-out's north edge.
   * - 8
     - A port buffer and 14 um of strip into 5 fF take about 38 ps at SS,
       against a 25 ps allowance for ``tx`` and ``rx`` at the top.
     - medium
     - 45 ps allowance, so the partition's budgets are 370 ps on ``rx_*`` and
       455 ps on ``tx_*``.
     - Top timing at SS on ``tx*`` and ``rx*`` after routing (flat,
       top-route-2): worst setup +181.0 ps on ``tx*`` and +234.7 ps on ``rx*``,
       against +172.9 ps and +267.9 ps inside the partition. In the build of
       record (signoff-clean-2, flat): +168.7 ps on ``tx*`` and +184.2 ps on
       ``rx*``.
   * - 9
     - Scan ports were timed on regclk, so in shift the paths to the coreclk
       and rxclk chains crossed asynchronous clocks and went untimed.
     - medium
     - In shift every scan port is timed on its own chain's clock.
     - Shift-mode timing on the scanned netlists with no unconstrained
       endpoint: sign-off's constrained check passes in shift at both levels
       (signoff-channel-5, top-route-6, signoff-clean-1, signoff-clean-2).
   * - 10
     - Reported: ``tx`` output, ``rx`` hold and ``sysref`` hold could not be met
       against 300 to 550 ps of clock insertion.
     - none
     - Not a fault. Port budgets count from the mean clock arrival at the
       block's registers, because the link receiver, the partitions and the
       interpolators are clocked from balanced trees of the same clocks.
     - Func timing at SS and FF on ``tx*``, ``rx*`` and ``sysref`` at both
       levels: the partition passes (signoff-channel-5), and at the top setup
       and output hold pass on top-route-6 (flat: ``tx*`` setup +162.4 ps at
       SS). Output hold on ``tx*`` had missed
       by 35.6 ps at FF before the top's tree was balanced (top-route-2). In
       the build of record (signoff-clean-2) func timing passes at both levels
       in sign-off and in flat timing, ``tx*`` hold +49.2 ps at FF (flat).

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Disabling a stage gated scale and allocation while a started pulse
       still needed its scale (allocated at c5, scale ready at c8), which could
       leave a busy bit frozen. On enable, magnitudes frozen in the detector
       could allocate a generator for a sample that left long ago.
     - high
     - Disable blocks allocation at once. The detection and scale clock stops
       only when every generator of the stage is idle, and allocation stays
       blocked for 9 cycles after an enable while the detector refills.
     - ``+test=reload`` (disable two cycles after a peak), followed in the
       same run by the re-enable case (``+test=reenable`` runs it alone). In
       each channel one stage (stage 1 in two channels, stage 2 in the
       others) is disabled with a peak in its detector, in two of them while a
       pulse is still running, and is enabled again in traffic. Every output
       word matches the model, the peak in the refill window is refused and
       the next one allocated, and the counters and STATUS agree. Passes.
   * - 2
     - With one link down, waiting for all four buffer clears never released
       the good links; not waiting let an open reach a write side that was
       still clearing.
     - high
     - After an arm the top waits 64 core cycles, which covers a working
       clear, and then takes the next SYSREF edge. A channel that has not
       acknowledged the hold by the release stays stopped with STATUS bit 4,
       and the others run.
     - ``+test=errors`` (a link in reset across the arm), ``+test=reset_all``.
   * - 3
     - One scale pipeline, its lane chosen early from a magnitude estimate,
       could pick the other lane than the exact peak flag (T 16000, lane 0
       14142 + j14142, lane 1 20400), leaving about 17800 after cancellation.
     - high
     - The scale of both lanes is computed every cycle and the exact peak flag
       selects it. No latency is added.
     - ``+test=boundary`` (the case above, against the model).
   * - 4
     - A gain of limit over mid-sample magnitude left interpolated peaks above
       the limit (0, 0, -1, 1, 1, -1, 0, 0 gave 1.025).
     - high
     - Each mid-sample is bounded by magnitudes alone, whatever the phases, and
       each sample takes the smallest gain of every window it is in, so no
       interpolated sample can exceed the limit.
     - ``+test=boundary`` (the case above), and the interpolation check of the
       output in every run that compares data.
