Sign-off with the new scan input limits (signoff-clean-6)
=========================================================

signoff-clean-6 rebuilds the top on the partition views of 64f3a58, whose
coreclk budget is 30 ps and whose models limit ``scan_in`` and ``scan_en`` to
25 ps (views-scan-1). Its layout gained a last setup repair by Vt swap, the
stage that e407e0e adds to ``make top-final``. That commit is the build of
record.

How the run went
----------------

The partition's flow was not run again. Its inputs are those of 9d40261 but
for the coreclk budget line in its constraints, which its own flow and
sign-off ignore behind the BUFx4 driving cell (views-scan-1), so
``build/chflow`` was copied from signoff-clean-5. Everything else ran in a
fresh clone with an empty HOME and ``build/`` linked to an empty folder:

- 15:38, commit 64f3a58: ``make views-build`` wrote the partition's views for
  the top and built the top to GDS by 18:08. It was stopped in its views
  step at 18:35, when the top turned out to need the repair below.
- 15:40: ``signoff run signoff/cfr_channel.toml --record`` on the copied
  partition, whose folder the top's levels check reads.
- 18:09: the top's sign-off and the own checks on that top. Sign-off failed
  one item, setup at SS, and flat timing failed on the same path. Both were
  stopped.
- 18:38, commit e407e0e: the new stage of ``make top-final`` (the ORFS
  ``run`` of ``flow/cfr_top/setup_swap.tcl``, then ``finish``).
- 18:44: ``make views-only``, ``signoff run signoff/cfr_top.toml --record``
  and ``make -k -j2 own-checks link-skew`` side by side, then
  ``make views-check`` once the views were written.

The top's ECO
-------------

=========== ================================= ==========================================
Round       Found on the extracted top        Repair
=========== ================================= ==========================================
1           225 slews, 2 hold misses          274 buffers, 17 resized, 902 hold buffers
2           1 slew                            61 buffers, 4 resized, 72 hold buffers (within the margins)
3           1 setup miss, -57.0 ps            27 buffers, 4 resized (+39.2 ps), 56 hold buffers
=========== ================================= ==========================================

The slew step after the last route found no pin within 10% of a limit, and
swapped nothing. The last route then left the third round's path at
-27.3 ps in sign-off::

  fail setup/func/SS: -0.027272 ns (at least 0), u_reg_bridge.command_addr[4]$_DFFE_PP_/QN to u_core_regs.column_channel[1]$_DFF_P_/D; 1 of 4624 endpoints miss, by 0.02727 ns in all

The path carries a command address bit across the block to a channel
column's copy register, through 12 buffers along the south strip. Its net lengths
moved with each route: -57.0 ps after the second route, -27.3 ps after the
third. ``setup_swap.tcl`` extracted a copy of the filled top, read the same
-27.3 ps, and gave the 11 low- and regular-Vt cells on the path their SLVT
flavour. Its second pass found no path below 15 ps. No net was routed again;
the final report and the GDS were written again from the swapped database.

Verdicts, as printed::

  SIGNOFF PASS cfr_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS cfr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Partition
~~~~~~~~~

The partition's run gave every figure of signoff-clean-5 again, and
``runs/signoff.csv`` did not change for it: setup +10.1 ps at SS, hold
+6.4 ps at FF, shift setup +284.5 ps, IR drop 0.52%, coverage 100% of 390
lines and 122 branches. Mutants: 93.3% and 95.0%. Survivor 94 of
signoff-clean-5 (stage 1's detection clock gate held open) was proved
equivalent by sign-off itself this time; the project's own proof of it
(``m94_detect``) passes too.

Top
~~~

========================== ===================== =====================
Figure                     signoff-clean-5       signoff-clean-6
========================== ===================== =====================
Setup, SS (func)           +116.0 ps             +63.1 ps
Setup, SS (shift)          +141.7 ps             +197.9 ps
Hold, FF                   +5.8 ps               +7.1 ps
Worst slew against limit   28.4 of 50 ps         17.1 of 25 ps
                           (``u_ch2/scan_in[3]``) (``u_ch1/scan_in[4]``)
Clock slew at registers    37.5 ps               36.4 ps
Block skew, SS             70.5 ps               57.9 ps
IR drop                    1.08%                 1.08%
Power, workload            130.0 mW              130.2 mW
Cells                      12,727                12,996
SLVT share                 10.1%                 10.7%
========================== ===================== =====================

The worst setup path is now the register bridge's own write-data loop
(``command_wdata[18]``). Every partition clock pin is within its
new budget: 21.6 to 22.4 ps on coreclk against 30 ps, 23.8 to 23.9 ps on
rxclk against 25 ps.

Own checks
~~~~~~~~~~

=============================== ===============================================
Check                           Result
=============================== ===============================================
Four-state reset                PASS, 271,277 values, 0 unknown
Scan shift                      PASS, 5 partition chains and 10 top chains
SLVT share                      20.0% partition, 10.7% top, PASS
Flat timing, partition          func +10.1 ps setup (SS), +6.4 ps hold (FF); shift +284.5, +7.5 ps
Flat timing, block              func +10.1 ps setup (SS), +7.1 ps hold (FF); shift +197.9, +7.1 ps
Gray pointer buses              133.4 ps worst delay, 33.4 ps worst spread, PASS
Clock reports                   PASS: coreclk skew 35.5 ps in a partition and 57.9 ps across the block at SS, insertion 468.7 ps
Outline                         PASS at both levels
Link-skew record                PASS
Views check                     PASS, every group within 5.5 ps (below)
=============================== ===============================================

Before the setup stage, flat timing of the block failed on the same path as
sign-off, at -27.3 ps, which is the mended check doing its job on a real miss.

Views check
~~~~~~~~~~~

``make views-check`` ran with ``VIEWS_CHECK_THREADS=12``. To save time, the
partition's func case and the block's shift case at FF were run first beside
it, as ``check_views.py --only timing --cases ...``, into the same work
folder; the full run then reused their flat reports, as it does for any
report whose inputs are unchanged. Worst difference of model against flat
timing, by group:

=============================== ============== ==============
Case                            SS             FF
=============================== ============== ==============
Block func                      5.5 ps (rx)    3.6 ps (rx)
Block shift                     5.5 ps (scan)  3.8 ps (scan)
Partition func                  0.1 ps         0.1 ps
=============================== ============== ==============

The block's scan group, which failed in signoff-clean-5 at 11.3 ps in setup
(``scan_in[5]``) and 13.2 ps in hold (``scan_en``), is now at 5.3 and 5.5
ps. The func groups moved from 7.4 to 5.5 ps with the lower coreclk budget.

Not done
~~~~~~~~

``signoff run --release`` ran once at 7a91e78, on the same databases and
beside the top's release run and a CI trial. The partition's ended::

  ERROR routing      5 of 6 items passed, 552 s
          error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 78 STEP 2428 ;; see .../routing/tile17.log
  SIGNOFF FAIL cfr_channel (not signed off): 27 passed; failed: routing; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The kernel's log shows the out-of-memory kill of that OpenROAD process. The
same check passed in the partition's sign-off of this record. The top's
release run gave ``SIGNOFF PASS cfr_top: 30 passed; not applicable: frozen, antenna,
rebuilt, faults``. Neither was run again. The partition's flow was not run
again at e407e0e (see above). The setup stage checks no hold after its
swaps; sign-off's hold at FF is +7.1 ps. The generated reports
(``doc/gray_buses.rst``, ``doc/link_skew.rst``) name e407e0e as dirty,
because ``runs/signoff.csv`` and the other report had been rewritten in the
clone by then.
