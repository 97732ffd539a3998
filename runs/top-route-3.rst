Top with pipelined register accesses, channel spines, clock balance and split nets (top-route-3)
================================================================================================

top-trial-1
-----------

The first run took the RTL of 9b8997f, which put a register beside each
SRAM for the register accesses, together with the new clock-tree steps in
``cts_pre.tcl`` and ``cts_post.tcl`` and an ECO of two rounds. It was built in
a scratch folder on 8 threads, and its routed database was kept when a later
change to ``pdn.tcl`` started its floorplan again.

Eight channel spines of 30 buffers carried the registers in the channels.
Before the balance the 72 groups of sinks arrived between 303.1 and 375.8 ps
(placement estimate at SS), and after it between 370 and 385 ps, with 288
delay buffers. Repair after the tree found one setup endpoint and 1,033 hold
endpoints (1,166 hold buffers). Global route had no overflow.

The ECO found 368 slew, 2 capacitance and 3 hold violations on the routed
nets. Its first round inserted 257 buffers and 550 hold buffers, and after the
new route 296 slews were still over. The second round inserted 210 buffers
and 47 hold buffers and left 300 slews over, so a second round does not help
by itself.

Sign-off's timing and electrical checks on the routed database
(``--only slack,electrical,clocks``):

=================== ============================================================
Item                Result
=================== ============================================================
setup/func/SS       -474.05 ps, ``pulse_memory[5].u_pulse_ram.access_data_held[19]`` to
                    ``pulse_memory[6]`` SRAM ``wd_in[19]``; 165 endpoints
hold, every mode    pass, +7.7 ps at FF (output hold included)
slew/func/SS        300 pins over, worst 850.6 ps
clock slew, TT      67.6 ps against 60 ps, 2 pins, registers on an SRAM's leaf
=================== ============================================================

The database showed three causes, each of which is a wire from one channel to
the next. A partition owns M1 to M6 and M7 is vertical, so such a wire goes
down to the south strip and up again, two to three times as long as placement
and repair think, and buffers cannot stand on the partition between.

- Synthesis had merged the eight copies of each access register, which were
  loaded every cycle from the same bus, into one; the copy of memory 5 drove
  the SRAMs of memories 5 and 7 in two channels.
- The OR of the eight read words was placed in the channels at the SRAMs'
  height: an AND4 of memories 0, 1, 2 and 6 stood beside memory 2.
- Chain 8 was stitched in bands across the whole block, so that each band
  crossed every partition.

The fixes are in 2290d2f (each access register loads only on its own access,
and the read words are gathered per channel first), in ``scan_stitch.tcl``
(chain 8 along the strip and up each channel) and in ``cts_post.tcl`` (a clock
buffer of its own for each SRAM).

The ECO first stopped on a variable that a hook's procedure could not see,
then on nets named like the instances that drive them (the extracted SPEF
could not be read back), and then with a crash in OpenSTA's
``enqueueRefPinInputDelays`` when the constraints were read again after the
parasitics. The ECO no longer reads the constraints again; the reference pins
of the port budgets follow the extracted clock arrival by themselves.

top-trial-2
-----------

The second run took the RTL of 2290d2f, in which each access register loads
only on its own memory's access and the read words are gathered per channel,
with the new SRAM straps, the ``scan_en`` tree, chain 8 ordered by channel and
a clock buffer for each SRAM. It ran in ``build/topflow``, before the nets
between channels were split.

The eight spines carried 984 registers. The 108 groups arrived between 305.3
and 377.4 ps before the balance and between 367.8 and 382.1 ps after it (431
delay buffers). Repair after the tree found no setup endpoint and 1,946 hold
endpoints (1,653 hold buffers). Global route used 7.6% of the resources with
no overflow. The ECO started from 219 slew violations and one hold endpoint,
and ended with 181 slews over after two rounds (289 buffers, 850 hold
buffers).

Sign-off's whole run on this database:

=================== ============================================================
Check               Result
=================== ============================================================
setup/func/SS       -529.8 ps, ``u_reg_bridge.command_wdata[19]`` to
                    ``pulse_memory[7].u_pulse_ram.access_data_held[19]``; 167
                    endpoints
hold, every mode    pass, output hold included
slew/func/SS        181 pins over, worst 699 ps
clock slew, TT      80.1 ps against 60 ps, 5 pins on one leaf 102 um wide
ir                  pass: 1.14% VDD, 1.40% VSS (limit 2.0%)
routing             9,849 M2 min-area shapes and 851 corner spacings: the ECO
                    extracted the database after its last route, which drops
                    the router's patches
grid, lvs, power    pass
=================== ============================================================

The own clock report (``clock_report.tcl``) on this database passes for the
first time: coreclk across the block 309.9 to 381.7 ps at SS (71.8 ps of
skew, limit 100 ps) and 206.2 to 254.6 ps at FF (48.4 ps). The top's
registers arrive at 317.6 to 365.8 ps and the SRAM clocks at 326.5 to
357.2 ps at SS, among the partitions' flops at 309.9 to 381.7 ps.

The setup miss is the command bus. Placement buffered it as one chain that
climbed each channel in turn, so the bits for memory 7 passed every channel
before reaching the east one. The fixes for the third run take such buffer
trees apart before the split (``channel_split::flatten``), let timing repair
keep the split buffers, repair setup in the ECO as well, and never extract
after the ECO's last route.

top-trial-3
-----------

Three attempts from the placement of top-trial-2's flow, each stopped once it
had shown its point:

1. With the nets between channels split after the tree but not buffered
   again, repair after the tree started at -809.4 ps, because the split
   buffers drove whole channels unbuffered.
2. With repair after the split, it started at -524.6 ps and ended at
   -236.6 ps on 33 endpoints. The worst path ran from
   ``u_reg_bridge.command_wdata[5]`` through three split buffers, one at the
   foot of each channel, to memory 6: placement had strung the command bus
   as one chain of buffers from channel to channel, and the split kept the
   chain.
3. With placement's buffer trees on such nets taken apart first (425 buffers
   out of 160 nets, then 388 split buffers on 300 nets), repair after the
   tree went from -576.1 ps to +0.5 ps with no endpoint left. After the
   route the ECO found 641 slews, 210 setup endpoints and one hold endpoint.
   Its first split (414 nets that timing and hold repair had strung across
   channels again) left 47 slews, and it then stopped on a variable that the
   flow does not pass to the fill step.

top-trial-4
-----------

The run with wide leaves halved and the ECO's fixes (9380cb6) went through its
clock tree as top-trial-3 did, and its ECO showed the next fault: every
round split the split buffers' own nets again (414 nets in the first round,
438 in the second), so that each round added one more buffer in front of
every channel's loads. It was stopped in its second round.

top-route-3
-----------

The top of record: RTL of 2290d2f and flow of eb06a22, in which a split
buffer's own net is never split again, built from the placement of the
trials on 8 threads. Clock tree 72 s, global route 59 s, detailed route
11 min, ECO 23 min, final report and GDS 2 min.

=============================== ============================================
Step                            Result
=============================== ============================================
channel spines                  8 chains, 30 buffers, 984 registers
wide leaves                     2 split in two
clock balance                   110 groups, 305.3-377.4 ps before,
                                367.9-382.4 ps after, 440 delay buffers
split after the tree            425 buffers out of 160 trees, then 388 split
                                buffers on 300 nets
repair after the tree           setup -576.1 ps to +0.5 ps; 1,620 hold buffers
global route                    7.65% of resources, no overflow
ECO round 1 (extracted)         657 slews, 241 setup, 3 hold endpoints;
                                35 nets split; 47 buffers, 806 hold buffers
ECO round 2 (extracted)         61 slews, 110 setup, 4 hold endpoints;
                                3 nets split; 4 hold buffers
=============================== ============================================

Once a round has split a net, it repairs on placement estimates for every
net. In round 2 three split nets were enough for that, and the estimates
showed none of the 110 setup endpoints and 61 slews that extraction had
found, so round 2 repaired hold only. This is the main weakness left in the
ECO.

Sign-off's whole run (``signoff run signoff/cfr_top.toml --record``):

=================== ============================================================
Check               Result
=================== ============================================================
setup/func/SS       -124.6 ps, ``u_core_regs.decode_offset[6]`` to
                    ``u_core_regs.channel[0].u_channel_regs.read_word[12]``; 138
                    endpoints (69 from the decode registers, 68 from the
                    synchronized core reset into the pulse-memory registers,
                    one command-bus bit)
hold/func/FF        -5.2 ps, ``u_ch2/stat_event[1]`` to the channel
                    registers; 7 endpoints; output hold passes
slew/func/SS        47 pins over, worst 390.6 ps
clock slew, TT      84.1 ps on 5 pins of ``clknet_leaf_16_coreclk_regs``, a leaf
                    89 um wide after its split
ir                  1.14% VDD, 1.40% VSS (limit 2.0%)
drc                 0 violations (258 rules)
lvs, routing, grid  pass
mutants             96.7% general, 95.0% control
power               130.6 mW on the workload at TT
verdict             SIGNOFF FAIL: 25 checks pass; slack, electrical and
                    clocks miss; ir failed only on its stale pending row,
                    which is removed
=================== ============================================================

Own checks on this database (``make own-checks``): the scan shift passes all
ten chains (31,821 flops), SLVT is 13.0% of the top's 11,454 cells, the clock
report passes with coreclk across the block at 309.2 to 380.0 ps at SS (70.8 ps
of skew against 100 ps) and 49.3 ps of skew at FF, the top's registers at
322.0 to 374.1 ps and the SRAM clocks at 330.1 to 358.4 ps. Flat timing gives
the same setup miss as sign-off (-124.6 ps at SS, TNS -3,497.9 ps), and
passes hold (+5.8 ps at FF), shift (the clock gates' SE pins +860.5 ps at SS,
against -1,472.2 ps in top-eco-1) and the Gray buses (122.7 ps, spread
25.8 ps).

Left for the next round: a register stage, or a written multicycle exception
with its assertion, on the two setup paths above; repair on extracted
parasitics in the ECO's last round (estimate only the split nets, or split
before the extraction); a leaf split that repeats until every part is under
60 um.
