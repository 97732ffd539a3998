First clean make signoff (signoff-clean-1)
==========================================

``make signoff NUM_CORES=8 TOP_THREADS=8`` ran in a fresh clone of commit
7469662, with an empty HOME and ``build/`` linked to an empty folder, pinned
to cores 0 to 7. It built the partition from synthesis (the clean checkout
has no routed partition, so the top's views now make it), its views, the top
from synthesis to GDS, the hand-off views, and then sign-off at both levels
with ``--record``. It took 2 h 54 min (10,410 s) and ended with
``make: *** [signoff] Error 2``: sign-off failed at both levels, and the
Makefile of that commit stopped there, so the own checks did not run in it.

Both dies meet the locked outline goals (``goals`` passes at both levels):

=========== ====================== ============== ========= ==============
Level       Die (um)               Area (um2)     Ratio     Utilization
=========== ====================== ============== ========= ==============
partition   92.016 x 189.54        17,440.7       1:2.06    57.86%
block       455.152 x 206.82       94,134.5       2.20:1    n/a
=========== ====================== ============== ========= ==============

Partition::

  FAIL  sdc          21 of 23 items passed, 604 s
          fail driver/func: coreclk, rxclk: no set_driving_cell for both edges, min and max
          fail driver/shift: coreclk, rxclk: no set_driving_cell for both edges, min and max
  SIGNOFF FAIL cfr_channel (not signed off): 25 passed; failed: sdc

Every other check passed: setup +10.0 ps (func, SS), +285.7 ps (shift),
hold +9.1 ps (FF), register clock slew 25.5 ps, skew 34.1 ps, IR drop 0.51%,
DRC 0, mutants 93.3% / 95.0%, coverage 100% / 100%, 78,893 placed cells. The
clock ports had lost their driving cell for the transition budget
(8972ff4); sign-off wants a driving cell on every input. They have it again
(8af1aae), and the views still see the budget because they are written
without driving cells.

Top::

  FAIL  electrical   11 of 13 items passed, 42 s
          fail slew/func/SS: 2 pins over; worst channel_split_64/A 0.3602 ns (at most 0.32), _07048_/Y 0.3451 ns (at most 0.32)
  FAIL  slack        35 of 36 items passed, 44 s
          fail setup/func/SS: -0.017227 ns (at least 0), u_reg_bridge.command_addr[3]$_DFFE_PP_/QN to u_core_regs.column_addr[13]$_DFFE_PP_/D; 26 of 4548 endpoints miss, by 0.1216 ns in all
  FAIL  ir           1 of 2 items passed, 483 s
          fail drop/VSS: 2.6674 % (at most 2), 18.7 mV at pulse_memory[0].u_pulse_ram.u_sram (101.305, 156.528)
  FAIL  levels       0 of 1 items passed, 0 s
          fail cfr_channel: .../signoff/cfr_channel/report.json says FAIL
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF FAIL cfr_top (not signed off): 24 passed; failed: ir, slack, electrical, levels

Passed at the top: hold +4.7 ps (FF), shift setup +193.2 ps, register clock
slew 33.9 ps, skew 49.0 ps, DRC 0, LVS, mutants 96.7% / 95.0%, the bench on
RTL and netlists, equivalence, crossings, power 128.9 mW. Cells: 7,820
synthesized and 12,201 placed at the top, 291,767 in the block.

Causes and what followed:

* Setup: the same miss as top-route-7, on the column copies of the command
  bus (here column 2). The address decode left the copies' load enable in
  adea459; top-route-8 carries that change through the flow.
* IR drop: the new outline moved the chip's M8 VSS feeds off the upper SRAMs,
  which had only one VSS strap over them. Every SRAM column now gets three
  straps of each supply (1569b70).
* Slew: an INVx1 in the strip that drives ``cfg_clip_limit[4]`` of u_ch0 over
  about 80 um, and the input of a channel split buffer on a net that spans
  150 um of the strip. Both appear after the ECO's last full route; the ECO's
  extraction before its last round showed two slews, and its repair did not
  hold them through the route. Not fixed yet.
* levels fails because the partition failed.

The own checks were run afterwards on these databases, in the same clone
updated to the scripts of 1569b70 (``make -k own-checks``, 8 threads):

=============================== ==========================================
Check                           Result
=============================== ==========================================
four-state reset                PASS
scan shift                      PASS, all 5 partition and 10 block chains
SLVT share                      21.2% partition, 9.1% top (PASS)
outline (measure_outline.py)    PASS, partition 57.86%, die areas, 2.20:1
partition flat timing           PASS: setup +10.0 ps SS, hold +9.0 ps FF,
                                shift +285.7 ps
partition clock report          PASS: coreclk 186.7 to 224.3 ps at SS (37.6
                                ps skew); inner pins at most 82.2 ps at TT
block flat timing               **FAIL**: func setup -17.2 ps at SS (the same
                                26 endpoints), func hold -9.7 ps at FF
Gray pointer buses              PASS: 129.2 ps, spread 23.3 ps at SS
=============================== ==========================================

The flat hold miss at FF runs from ``u_ch2/...generator[0].u_generator.pm_read``
into the SRAM of ``pulse_memory[4]``: -9.67 ps, 36.9 ps in all. Sign-off reads
the top on the partition views and found hold met (+4.7 ps), so the views
and flat timing differ on this partition-to-SRAM path; the SRAM's timing is
itself an estimate (typical-only view, derated). It is not fixed, and stands
in ``signoff/pending`` as ``flat_hold``. ``doc/gray_buses.rst`` was written by
this run (its header names commit 1569b70 as dirty, because the clone held
the recorded ``runs/signoff.csv``).
