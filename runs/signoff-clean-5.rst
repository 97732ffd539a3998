Clean make signoff of the mended design (signoff-clean-4, signoff-clean-5)
=========================================================================

Both runs were ``make signoff NUM_CORES=8 TOP_THREADS=8`` in a fresh clone,
with an empty HOME and ``build/`` linked to an empty folder.

signoff-clean-4: masks behind the stage outputs, stopped
-------------------------------------------------------

Commit 5a302ae had the first form of the mend for samples before the stream
(a6ebfa3): each stage's output was ANDed with its word's valid bit between
the stage's output register and the next unit. Those next units start with
the partition's longest logic, stage 2's partial squares and the predictor's
chords, so the gate landed on the limiting paths. The partition's repair
showed it:

======================= ============ ========================================================
Step                    WNS (ps)     Worst endpoint
======================= ============ ========================================================
clock tree, start       -79.2        ``u_stage2.u_peak_detect.lane_square[1].q_cross[11]``
clock tree, end         -16.4        ``u_predict.g_bound[0].chord_qi_2[11]`` (454 endpoints)
global route, start     -49.7        ``u_predict.g_bound[0].chord_qi_2[11]``
global route, iter 3200 -32.8        ``u_stage2.u_peak_detect.lane_square[1]...`` (871 endpoints)
======================= ============ ========================================================

The repair had stood near -33 ps for over 2,000 iterations, so the run was
stopped 32 minutes in.

signoff-clean-5: stages clear their output register
---------------------------------------------------

Commit 9d40261 moves the mend into the stages. Each stage takes the valid
bit of the word in its last cycle (``valid_pipe`` bits 17 and 36) and clears
its overlap-add register, whose sum of two or three terms is short. The words
that leave each stage are the same, the bench passes with the new cases, and
the latency stays 53.

======================= ============ ========================================================
Step                    WNS (ps)     Worst endpoint
======================= ============ ========================================================
clock tree, start       -70.0        ``u_stage1.u_overlap_add.component_sum[0].result[3]``
clock tree, end         +15.0        (the repair's 15 ps margin met)
global route, start     -30.6        ``u_clip.g_component[1].part_low_11[18]``
global route, end       +6.1         ``u_predict.g_bound[1].chord_qi_2[11]``
======================= ============ ========================================================

How the run went
----------------

The run started at 09:18 in a clone of 9d40261, first on seven cores beside
signoff-clean-4 and then on all fifteen. The partition reached GDS at 11:07
and the top at 13:35. The make target was stopped at 14:19, when its views
step had ended and it had begun the sign-off runs, and the remaining steps
ran side by side from the same clone and build folder, with the same
commands, to save the hour that they take in a row:

- ``signoff run signoff/cfr_channel.toml`` ran from 11:08 on the routed
  partition, and its folder stood as ``build/signoff/cfr_channel`` for the
  top's levels check. ``--record`` was run again on the same database for
  ``runs/signoff.csv``.
- ``signoff run signoff/cfr_top.toml --record`` ran from 13:36, beside the
  make's views step.
- The own checks ran as ``make own-checks`` runs them, the partition's from
  12:13 and the top's from 13:36, then ``make link-skew`` and
  ``make views-check``.

Verdicts, as printed::

  SIGNOFF PASS cfr_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS cfr_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS cfr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The first line is the partition's run without ``--record``, whose folder the
top's levels check read; the second is the run with ``--record``; both judge
the same database. The record check compares with the figures committed
before, those of release 1.0, and passed in the first.

Partition
~~~~~~~~~

Sign-off passes 28 checks: setup +10.1 ps at SS (``u_stage2.u_peak_scale``
square root, c2 to c3), hold +6.4 ps at FF (``cfg_stage2_threshold[4]``),
shift setup +284.5 ps, worst signal slew 281.4 ps, clock slew 27.3 ps at TT,
IR drop 0.43% on VDD and 0.52% on VSS, coverage 100% of 390 lines and 122
branches, mutants 93.3% and 90.0%. The record check passes against the
figures of release 1.0. The mends cost 12.2 ps of setup at SS (+22.3 ps
before) and 2.6 ps of hold at FF (+9.0 ps), 43 cells at synthesis (73,959
before) and 262 routed cells (78,948).

Top
~~~

Sign-off passes 29 checks, the levels check on the partition's run among
them: setup +116.0 ps at SS (``u_core_regs.decode_valid`` to
``u_sysref_align.cycle_count[6]``), hold +5.8 ps at FF (a column copy to a
channel's ``stage1_threshold[4]``), shift setup +141.7 ps, clock slew 37.5 ps
at TT, IR drop 1.02% on VDD and 1.08% on VSS, 130 mW on the workload,
coverage 100% of 686 lines and 244 branches, mutants 96.7% and 95.0%. No pin
is over its slew limit; the nearest is ``u_ch2/scan_in[3]`` at 28.4 ps
against the models' new 50 ps. The top has 12,727 cells (12,788 in release
1.0).

Slews after the last route
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's first round repaired 243 slews and one hold miss, and the later
two rounds found nothing. The new step after the last route did not run as
meant: its check session stopped on a port in the violator list
(``STA-0100 unsupported object type Port``), so ``slew_swap.tcl`` warned and
swapped nothing. Sign-off's electrical check passes on the top all the
same, with no pin over 320 ps. Commit da684b1 finds a port's driver through
its net, and was tried on the stock gcd design (see its message). The build
of record has none of that step's swaps.

Own checks
~~~~~~~~~~

=============================== ===============================================
Check                           Result
=============================== ===============================================
Four-state reset                PASS, 271,277 values, 0 unknown
Scan shift                      PASS, 5 partition chains and 10 top chains
SLVT share                      20.0% partition, 10.1% top, PASS
Flat timing, partition          func +10.1 ps setup (SS), +6.4 ps hold (FF); shift +284.5, +7.5 ps
Flat timing, block              func +10.1 ps setup (SS), +5.8 ps hold (FF); shift +141.7, +5.8 ps
Gray pointer buses              133.4 ps worst delay, 33.3 ps worst spread, PASS
Clock reports                   PASS: coreclk skew 35.5 ps in a partition and 70.5 ps across the block at SS, insertion 467.5 ps, partition pins 21.5 to 23.9 ps
Outline                         PASS at both levels
Link-skew record                PASS, 273 alignments, latency 53
Views check                     FAIL at the block's shift scan group only (below)
=============================== ===============================================

The views check fails one port group, and passes the others that it had
reached when this record was written: every func group of the block at SS
and FF, and its other shift groups at SS. Its shift groups at FF, the
partition's section, the abstracts and the layouts were still running, and
their results are not in this record::

  slow    scan        21 setup    1041.2    1049.1       11.3  scan_in[5]
  FAIL cfr_top shift slow scan setup: model within 10 ps of flat at every port
  slow    scan        21 hold       64.0      64.0      -13.2  scan_en
  FAIL cfr_top shift slow scan hold: model within 10 ps of flat at every port

The models' 50 ps limit at the partitions' scan inputs (5a302ae) took the
setup miss from 22.8 ps to 11.3 ps, and the hold miss from 18.8 ps at
``scan_in[5]`` to 13.2 ps, now at ``scan_en``, which kept the 150 ps limit.
The row stays in ``signoff/pending`` with these figures.

Flat timing now fails on any negative slack (4810f8c, flat-check-1), and every
group and partition boundary passes in both modes at SS, TT and FF.

Not done
~~~~~~~~

``signoff run --release`` was not run on this build. The equivalence proofs
of the mutant survivors were not run again (the two files that they read are
unchanged), and the partition's survivor 94 has no proof.

