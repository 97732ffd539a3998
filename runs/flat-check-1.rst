Flat timing on a negative slack (flat-check-1)
==============================================

``flow/flat_timing.tcl`` wrote the worst setup and hold slack of every path
group and every partition boundary to its summary, but failed only on a
missing path, pin, bus or clock. No line compared a slack with zero, so a
block whose boundary hold ended at -0.5 ps at FF passed ``make own-checks``
and ``make signoff``. Commit 4810f8c adds one failure for each group and each
boundary whose worst setup or hold slack is below zero, in every mode and
corner that a run covers. The session then exits 1 and
``scripts/flat_timing.sh`` fails.

The check was run at commit b495d39 on a database with a known miss: the
partition after global placement (``3_3_place_gp.odb``), before any timing
repair, from the CI flow of that commit. Its estimated parasitics and ideal
clocks make it no sign-off database, but its misses are real at that stage::

  CHANNEL_RESULTS=.../build/chflow/results/asap7/cfr_channel/base \
    scripts/flat_timing.sh --level channel --estimate 3_3_place_gp \
    --modes func --corners "slow fast" --threads 4 --jobs 2

The run exits 1 with::

  flat_timing.tcl: group coreclk hold slack -0.2 ps below zero at u_stage2.generator[0].u_generator.word[20]$_DFF_P_/D
  flat_timing.tcl: boundary pm hold slack -0.2 ps below zero at u_stage2.generator[0].u_generator.word[20]$_DFF_P_/D
  flat channel func fast: setup 169.0 ps (rxclk) TNS 0.0 ps, hold -0.2 ps (coreclk) TNS -0.7 ps, boundary setup 169.0 ps (scan), Gray 64.8 ps, FAIL
  flat_timing.tcl: group coreclk setup slack -63.8 ps below zero at u_predict.g_gain[0].table_7[3]$_SDFF_PN0_/D
  flat channel func slow: setup -63.8 ps (coreclk) TNS -5117.7 ps, hold 11.3 ps (coreclk) TNS 0.0 ps, boundary setup 11.1 ps (scan), Gray 127.4 ps, FAIL

Both kinds of miss fail it: setup at SS on a group, and hold at FF on a group
and on the pm boundary. The Gray bus report of the same run passes, as it
should. The shift mode and the top level were not run on this database. They
go through the same two comparisons.
