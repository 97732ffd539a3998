Top placement (top-place-1, top-floorplan-2, top-place-2)
=========================================================

The top is derived from the partition by query: the partitions stand in a row
at a pitch of the partition width plus the channel, rounded down to 0.432 um,
above a 14 um south strip, and a 40 um column east of ch3 holds the keep-out,
[-40, 0] x [0, 40] um from the south-east corner, as a hard placement blockage
and obstructions on M1 to M9, with no rows or supply metal in it. Each SRAM is
found by tracing its output register to a ``pm_data`` pin of a partition, and is
placed R0 at that generator's height, flush with the east side of the channel,
pins facing west.

top-place-1, on the views of a placed partition of 93.15 x 212.76 um, gave a
block of 460.3 x 230.0 um and, at SS::

  wns +61.9 ps, tns 0
  pulse_memory[6].u_pulse_ram.read_data -> u_core_regs.response_data   +61.9
  rx ports  +345.7 ps, tx ports +201.8 ps (from a corrected view, below)

The top adds 25 ps on ``rx`` and 37 to 41 ps on ``tx`` inside the block, against
the 45 ps allowance of the design review. SLVT is 23.5% of the top's cells. A
trial global route gave no overflow, and no cut of ch3's channel carries more
than 59 vertical nets against 328, 246 and 184 tracks on M3, M5 and M7.

The partition's views from a database without a clock tree carry a
``max_clock_tree_path`` of 1,389 ps through its unbuffered clock gates, which
makes every partition output read 1.25 ns early at the top. The ``tx`` figure
above comes from a scratch copy of the view without it. The views must come
from the partition's clock-tree database.

top-floorplan-2 is the CI chain on the current partition outline (88.182 x
201.42 um, views from its global placement): a block of 439.6 x 218.7 um,
2.01:1, channels 11.61 um, and every floorplan check passed (partitions,
SRAMs, keep-out, pin sides, M7 supply pins, no supply wire above M7), with
``signoff run --early`` PARTIAL at both levels and all its checks passed.

top-place-2 places the top on the views of channel-place-2, on the same
439.6 x 218.7 um outline. From ``make top-timing``::

  worst slack max 53.0
  worst slack min -4.1
  tns max 0.0
  u_core_regs.response_data[2] (SRAM read-back across the strip)   53.00 (MET)
  u_reg_bridge.read_data[16]   (held bus, 600 ps bound)           259.64 (MET)
  u_ch0/rx_valid               (rx port to partition)             347.35 (MET)

The partition-facing figures still rest on views without a clock tree, as
above, and the top's own flops are DFFHQx4, which has no scan twin; the top's
scan swap is not in its flow yet.
