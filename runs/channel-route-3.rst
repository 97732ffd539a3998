Partition in its locked outline (channel-route-3)
=================================================

The outline joined the locked limits at RTL freeze: the partition's die at
most 17,600 um2, and the block at most 94,900 um2 and 2.1 to 2.3:1. The
partition was re-outlined to 92.016 x 189.54 um (core 90.936 x 188.46 um,
17,138 um2), sized from the routed cells and taps of channel-route-2 at 58%
(plan, Size and outline), and built again from floorplan to GDS with the flow
of 35f0217 on 8 threads. Synthesis repeated channel-route-2's netlist byte for
byte. This run still used the clock ports' driving cell; the clock-pin
budget came in with 8972ff4, after its clock tree.

============================== ================= =================
Figure                         channel-route-2   channel-route-3
============================== ================= =================
Die                            88.182 x 201.42   92.016 x 189.54
Die area                       17,761.6 um2      17,440.7 um2
Cells (fill, decap, taps out)  78,876            78,949
Cell and tap area              9,923 um2         9,918.5 um2
Utilization                    56.87%            57.88%
Setup at global route          +15.1 ps          +14.97 ps
Hold buffers, tree + route     3,150 + 250       3,359 + 309
Global route overflow          0                 0
Detailed route violations      0                 0
Flow run time                  58 min            53 min
============================== ================= =================

``scripts/measure_outline.py`` on the routed database::

  partition utilization               57.88 %  57.5 to 58.5 %     pass
  partition die area              17440.7 um2  at most 17,600     pass

The floorplan checks hold the new goals and fail on the old outline (run on
channel-route-2's placed database)::

  FAIL die area 17,761.6 um2, at most 17,600
  check_floorplan: FAIL, 1 of the targets missed

Sign-off's whole run on this database (``-D channel_work=build/chflow_o1``,
with the constraints of 8972ff4) was stopped during DRC to free memory for
the clean run beside it. Every check that it had finished passed: lock,
placement, size, structure, design, equiv, grid, crossings, lvs, parasitics,
electrical, corners, slack and coverage. DRC, mutants, power, IR drop and
the figures of record were not reached; the clean run (signoff-clean-1)
judges the partition in full.
