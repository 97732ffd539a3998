The top on the partition's derated models (top-models-1 to top-models-3)
=========================================================================

Release 1.0's top was built and signed off on the partition's models as
``write_timing_model`` writes them: one clock-to-output delay for both
analyses, the latest, and no derate in any arc. Against flat timing that read
hold out of a partition too kindly (pm +11.4 ps, tx +12.2 ps at FF in
signoff-clean-2), and the flow carried 25 ps of extra hold uncertainty at the
pulse SRAMs to cover the pm paths. These three builds give the top's flow and
sign-off the derated models of the hand-off instead, and show whether the
SRAM margin is still needed.

Changes
-------

- The top's views folder gets the partition's late and early models, made
  by ``flow/model_timing.tcl`` and ``scripts/derate_model.py`` from the
  routed partition as for the hand-off (``flow/top.mk``). The flow reads the
  late model at SS and the early one at FF; sign-off reads the late one at
  SS and TT and the early one at FF.
- The top's constraints set a derate of 1.0 on the ``cfr_channel`` cells, so
  the partition's own 5% derates, already in the arcs, are not applied twice.
  Sign-off's sdc check wants a reason for instance derates under 5%, which
  stands under ``[timing]`` in ``signoff/cfr_top.toml``. Without it, the
  check fails (``derate/func: cfr_channel -early, cfr_channel -late: under
  5%``), and with it, it passes (probe on signoff-clean-3's databases).
- top-models-2 and top-models-3 leave out the 25 ps of hold uncertainty at
  the SRAM clock pins.
- top-models-3 also has the models' 150 ps transition limit at their inputs.

All three start from synthesis on the routed partition of record
(signoff-clean-3) at 4 to 8 threads, each in its own work folder.

=============== ================= ============== =============== ===============
Build           Partition models  SRAM margin    Partition LEF   Input limit
=============== ================= ============== =============== ===============
top-models-1    derated           25 ps          release 1.0     none
top-models-2    derated           none           abstract-1      none
top-models-3    derated           none           abstract-1      150 ps
=============== ================= ============== =============== ===============

Results
-------

Boundary table of top-models-2 (``scripts/boundary_timing.tcl``: the top on
the models, as sign-off reads it, against flat timing of both netlists),
slack in ps, setup at SS and hold at FF:

======= ====== ====== ======= ======= ====== ======= ======= ======
Group   Mode   Pins   Views   Flat    Diff   Views   Flat    Diff
                      SS      SS             FF      FF
======= ====== ====== ======= ======= ====== ======= ======= ======
rx      func   268    282.3   183.9   +98.4  55.4    109.2   -53.8
tx      func   264    171.5   168.8   +2.7   49.8    48.1    +1.7
pm      func   224    388.8   393.5   -4.7   21.2    17.3    +3.9
align   func   12     281.6   221.3   +60.3  92.2    115.2   -23.0
cfg     func   208    313.5   276.7   +36.8  21.8    26.4    -4.6
stat    func   56     395.4   399.3   -3.9   23.8    19.8    +4.0
scan    shift  48     3367.1  1016.5  +2351  39.7    41.7    -2.0
======= ====== ====== ======= ======= ====== ======= ======= ======

With the SRAM margin (top-models-1, release 1.0's partition abstract), the
same table reads pm -4.8 ps at SS and -4.9 ps at FF (views +30.3, flat +35.2),
tx -2.5 and +5.0, stat -3.4 and +3.4, and rx, align, cfg and scan as above
within 7 ps. The margin bought 18 ps of pm hold and cost 660 repair buffers:

=============== ================= ================ ==============
Build           pm hold, flat FF  Repair buffers   Top cells
=============== ================= ================ ==============
top-models-1    +35.2 ps          5,011            13,144
top-models-2    +17.3 ps          4,351            12,422
=============== ================= ================ ==============

Hold out of a partition now agrees with flat timing within 4 ps (tx, pm,
stat), against 9 to 12 ps on the nominal models of signoff-clean-2. The pm
paths hold at +17.3 ps in flat timing at FF without the SRAM margin, and
sign-off's reading (+21.2 ps) is 3.9 ps kinder than that, so the margin is
not needed and is gone from the constraints.

top-models-3
------------

.. image:: layout_top_models_3.png

The routed top of top-models-3 on M2 to M4, drawn from its final database by
``scripts/layout_picture.py`` with the partitions as their abstracts.

With the 150 ps limit at the partitions' inputs, the ECO's first round found
155 slews to repair (against 199 in top-models-2) and 14 hold misses, and the
later rounds none. The top has 12,548 cells, 4,496 of them repair buffers
(4,351 in top-models-2). The boundary table on its databases:

======= ====== ====== ======= ======= ====== ======= ======= ======
Group   Mode   Pins   Views   Flat    Diff   Views   Flat    Diff
                      SS      SS             FF      FF
======= ====== ====== ======= ======= ====== ======= ======= ======
rx      func   268    282.2   183.9   +98.3  55.4    109.2   -53.8
tx      func   264    171.2   180.5   -9.3   64.4    52.5    +11.9
pm      func   224    404.9   411.9   -7.0   23.7    19.9    +3.8
align   func   12     186.1   173.3   +12.8  80.2    88.6    -8.4
cfg     func   208    333.0   313.2   +19.8  26.6    31.0    -4.4
stat    func   56     377.9   384.1   -6.2   20.9    16.8    +4.1
scan    shift  48     3331.8  960.4   +2371  26.6    36.8    -10.2
======= ====== ====== ======= ======= ====== ======= ======= ======

The limit took the slews at the partitions' configuration and alignment pins
below 150 ps, and setup into a partition moved toward flat timing: align from
+60.3 to +12.8 ps and cfg from +36.8 to +19.8 ps. The groups still over 10 ps,
and their causes:

- rx: the top has no register on the link clocks, so on the models a link
  budget counts from the ideal edge, and in flat timing from the mean arrival
  at the partition's link flops (about 96 ps at SS). The same frame gives the
  hold difference. This belongs to the top's constraints on an abstract.
- align and cfg setup: the model puts every partition flop at one clock
  latency (``max_clock_tree_path``, 208.7 ps at SS), while the flops that
  capture these inputs sit from 169.7 ps up in flat timing. The models of
  this build also lack the input wire's RC in their constraints, 7.9 ps at
  the worst configuration input (views-cfg-1 adds it).
- tx hold at FF (``tx3_data[37]``): a clock-to-output table is exact at the
  constraints' 5 fF load, and elsewhere keeps the slope of
  ``write_timing_model``, which lumps the partition's own output wire into
  the pin. The top loads this pin with more than 5 fF.
- scan: sign-off reads one Liberty per corner, the func model, in shift too,
  and that model has no arcs from ``scan_en``. Shift hold agrees within
  10.2 ps.

Flat timing of the block is the check of these paths.

Sign-off of top-models-3
~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/cfr_top.toml`` on its databases, with the partition's
own run of signoff-clean-3 beside it for the levels check, fails on one
electrical item and passes the other 29 checks, the macros check with the
new partition abstract and the record check against release 1.0's figures
among them::

  FAIL  electrical   11 of 13 items passed, 38 s
          fail slew/func/SS: 1 pins over; worst channel_split_466/A 0.3333 ns (at most 0.32)
          fail slew/shift/SS: 1 pins over; worst channel_split_466/A 0.3333 ns (at most 0.32)
  SIGNOFF FAIL cfr_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults

The net is ``net5960``, 38.7 fF from a BUFx2 in LVT (``wire5961``) to two
channel-foot buffers 143 um and 35 um away. The ECO's last round found no
slew, and the route after it made this net longer than the round had
extracted it. This is the weakness that the README lists for every ECO round,
met here for the second time (signoff-clean-1 had two such slews). It is left
open for release 1.1, which needs a step after the last route that repairs
what that route broke without routing everything again.

=================================== =============== =============== ===============
Figure                              signoff-clean-2 top-models-2    top-models-3
=================================== =============== =============== ===============
Top setup, SS (ps)                  +130.1          +46.0           +129.8
Top hold, FF (ps)                   +9.9            +14.4           +12.8
Flat setup and hold, func (ps)      +22.3, +9.0     +22.3, +9.0     +22.3, +9.0
Top cells                           12,788          12,422          12,548
Worst slew, SS (ps)                 under 320       under 320       333.3
=================================== =============== =============== ===============

top-models-2's sign-off ran without the partition's own run beside it, so
its levels and power figures are not comparable, and its record check failed
on those. Its worst setup path lies inside the top, from
``u_reg_bridge.command_addr[4]`` to ``u_core_regs.column_channel[1]``, and
had 84 ps less slack than in the other builds.

Hand-off views of top-models-3 (views-models-3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views-only TOP_THREADS=8`` (20 min 44 s) and ``make views-check
VIEWS_CHECK_THREADS=7`` (20 min) ran at commit e94080e, which has every
script of the present views and their check, on the routed partition of
signoff-clean-3 and the routed top of top-models-3. The check ends::

  FAIL cfr_top shift slow scan setup: model within 10 ps of flat at every port
  FAIL cfr_top shift slow scan hold: model within 10 ps of flat at every port
  FAIL cfr_top shift fast scan setup: model within 10 ps of flat at every port
  FAIL cfr_top shift fast scan hold: model within 10 ps of flat at every port
  check_views: FAIL, 4 of the checks missed

Worst difference, model minus flat timing, in ps:

=============================== ============== ===================================
Case                            Worst          Port
=============================== ============== ===================================
block, func, every group        +7.9           ``tx3_data[56]`` hold, SS
block, shift, all but scan      +7.8           ``tx0_data[56]`` hold, SS
block, shift, scan              +22.8, -18.8   ``scan_in[5]`` setup and hold, SS
                                +11.0, -10.4   ``scan_in[5]`` setup and hold, FF
partition alone, func           0.1            every group, SS and FF
=============================== ============== ===================================

The abstract, pin, Liberty and layout sections pass. The scan group's miss
fell from 80.1 ps (views-shift-1, on release 1.0's top) to 22.8 ps, because
the models' 150 ps input limit made the top buffer the long scan wires. The
rest of the miss is the scalar input constraint of the partition at up to
150 ps of transition against the BUFx2's at which it was taken.
