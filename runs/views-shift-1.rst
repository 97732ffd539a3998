Shift models and the partition's own models against flat timing (views-shift-1)
===============================================================================

Release 1.0 handed off func models only, and the partition's models were
checked only through the block. This run adds late and early shift models at
SS, TT and FF for both levels, and holds the block's shift models and the
partition's func models to flat timing of their own level. It ran on the
databases of record of signoff-clean-3 (commit 31bb7f0).

What changed
------------

``flow/views.tcl`` takes a mode. In shift it reads the SDC with
``SDC_MODE=shift``, reads the SPEF that the corner's func session extracted,
and writes ``LEVEL_shift_CORNER.lib``. ``flow/model_timing.tcl`` measures the
shift figures in the same way, and ``derate_views`` folds them into
``LEVEL_shift_CORNER.lib`` and ``LEVEL_shift_CORNER_early.lib``. The block's
shift models are written and measured on the partition's shift models.

With ``scan_en`` held at 1, OpenSTA passes no rising edge through an ICGx1,
so the gated flops would lose their clock and every arc through them. Both
scripts therefore hold the scan flops' SE pins at 1 and leave ``scan_en``
free (``flow/shift_scan_enable.tcl``), as flat timing does.

``scripts/check_views.py`` compares three cases at SS and FF within 10 ps:
the block in func (as before), the block in shift, and the partition in func
against flat timing of the partition alone under ``cfr_channel.sdc``. The
partition's ports are grouped by edge: rx, tx, pm, cfg/stat (which holds the
registered ``core_rst_n``), scan and the raw ``rx_rst_n``.

The ``model_timing`` macro and ``derate_views`` take the mode as their last
argument, func when it is left out, so the top flow's own partition views are
written as before.

Run
---

``build/chflow`` was linked to the record's partition build. For the top, a
folder of our own linked the record's results and held a copy of its
``channel_views``. The top flow now also wants the partition's early models
there, and the record's top was built on the nominal partition models, so the
early files were made as copies of the nominal ones.

``make views-only TOP_THREADS=4`` took 30 min 7 s on four CPUs, and ``make
views-check VIEWS_CHECK_THREADS=4`` 34 min 32 s, mostly in the four flat
sessions of the block (450 to 495 s each, with other jobs on the machine).
Every model arc was replaced at every corner. The shift libraries have 342
setup and 340 hold constraints in the partition, and 634 and 622 in the
block, against 340, 338, 612 and 600 in func, because the scan inputs and
``scan_en`` now have arcs. The func models came out as in views-derate-1.

The check ends::

  check_views: FAIL, 8 of the checks missed

Worst difference of each port group, model minus flat timing, in ps (a
positive figure is optimistic):

=============== =========== =========== =========== ===========
Group           Setup SS    Hold SS     Setup FF    Hold FF
=============== =========== =========== =========== ===========
Block, shift
reg             +5.6        +4.7        +8.4        -7.1
rx0 to rx3      +1.9 to     +0.4 to     +2.3 to     -1.6
                +2.1        +0.5        +2.4
sysref          -4.4        +7.6        -1.1        +2.4
tx0 to tx3      -0.8 to     +3.2 to     -1.9 to     +2.8 to
                -1.6        +4.2        -2.6        +3.5
scan            **+80.1**   **-68.7**   **+68.9**   **-26.9**
resets          flat only   flat only   flat only   flat only
Partition, func
rx              +1.9        -0.2        +2.3        -1.8
tx              -6.3        +6.7        -5.8        +5.7
pm              +6.7        +6.6        +5.6        +5.5
cfg/stat        **+14.6**   **-12.4**   **+13.7**   **-12.7**
scan            +6.7        +6.7        -5.8        +5.7
resets          flat only   flat only   flat only   flat only
=============== =========== =========== =========== ===========

The block's func case is unchanged from views-derate-1 (8.4 ps at most).

Scan inputs of the block in shift
---------------------------------

The failing port is ``scan_in[3]``, and the error grows with the distance
from the west edge: 18.6, 25.1, 61.6 and 80.1 ps at SS for ``scan_in[0]`` to
``scan_in[3]``, the inputs of the four link chains. Flat timing of that path
at SS shows why (setup, rxclk3)::

  Fanout    Cap   Slew  Delay   Time   Description
       1    2.9   22.4   10.1 6106.8 v scan_in[3] (in)
       1   71.4   24.3   37.8 6144.6 v wire1007/Y (BUFx12f_ASAP7_75t_R)
                 634.4  209.7 6354.3 v u_ch3/scan_in_0__buffer/A (BUFx2_ASAP7_75t_L)
       1    7.7   61.1  115.3 6469.6 v u_ch3/scan_in_0__buffer/Y (BUFx2_ASAP7_75t_L)

The top reaches each partition's ``scan_in[0]`` over the south strip on one
wire, 71 fF long for ``u_ch3``, so the partition's first buffer sees 634 ps of
slew and takes 115 ps. At ``u_ch0`` the slew is 110 ps. The partition's input
constraints are scalars, taken at the BUFx2 transition of its own
constraints, so its model can't follow the slew, and the block's model, which
is measured on it, inherits the error. Setup is optimistic and hold
pessimistic by about the same amount, as a missing delay gives. In func the
scan inputs are false-pathed, which is why release 1.0 did not show it.

Either a repeater on the top's four link-chain scan wires, so that every
partition pin sees a transition near the BUFx2's, or constraint tables indexed
by input transition in the partition model would close it. Neither is done
here. The group stays failing.

Configuration inputs of the partition
-------------------------------------

Every core-clock group of the partition alone is off by 5.5 to 6.7 ps, in
the direction that a model clock arriving late would give (inputs optimistic
in setup, outputs in hold). The partition's constraints drive ``coreclk`` with
a BUFx4 for its own sign-off (99 ps of slew at the root buffer at SS in flat
timing), while its views are written with the 65 ps transition budget that
the top's tree delivers, so the two sessions don't start the clock alike. We
take that as the cause of the common 6 ps, but did not confirm it with the
same clock drive on both sides. ``cfg_stage1_threshold[7]`` misses by another
8 ps, which is not explained yet. Its pin drives 10.5 fF of wire to its input
buffer, 99 ps of slew at SS. The group stays failing.

Seen to fail
------------

The two new comparisons were run with a model of the wrong mode or corner in
a copy of the views folder (``check_views.py --only timing --cases``), reusing
the flat reports above.

With the func models in place of the block's shift models, the scan group
fails at both corners, because the func model has no path from the scan
inputs::

  FAIL cfr_top shift slow scan setup: every timed port has a path in both: scan_en (flat only), scan_in[0] (flat only), scan_in[1] (flat only), scan_in[2] (flat only)

Every other group of the block passes that way, within the same figures as
the shift models, so outside scan the two modes' models agree. With the FF
shift models in place of the SS ones, every group fails at SS, for example::

  slow    tx0         66 setup    3771.2    4000.0      228.8  tx0_data[45]
  FAIL cfr_top shift slow tx0 setup: model within 10 ps of flat at every port
  check_views: FAIL, 22 of the checks missed

With the partition's FF models in place of its SS ones, every partition group
fails at SS (rx by 44.9 ps in setup, tx by 131.7, pm by 132.7, cfg/stat by
155.6, scan by 144.3), and FF is unchanged::

  slow    tx          66 setup     163.7     295.4      131.7  tx_data[45]
  FAIL cfr_channel func slow tx setup: model within 10 ps of flat at every port

Not checked
-----------

* The partition's shift models are compared with flat timing only through
  the block, and the typical corner of every model only for its arcs.
* The views were written from the record's databases. The top that will be
  built on the derated partition models needs ``make views-only`` and ``make
  views-check`` again.
* The figures above were taken before this branch was rebased onto the
  abstract work. After the rebase, ``make views-only TOP_THREADS=4`` (27 min
  41 s) gave the same constraint counts and table moves, and the liberty,
  pins, abstract and layout sections of the check pass (83 checks, 23 s). The
  timing section was started again with the new cases first; the partition's
  figures came out exactly as above, and the block's reports are in
  ``build/views_check``.
