Configuration inputs of the partition model (views-cfg-1)
=========================================================

In views-shift-1 the partition's own func models missed flat timing of the
partition alone at the configuration and status ports, by 14.6 ps in setup and
12.4 ps in hold at ``cfg_stage1_threshold[7]`` (SS), and every other core-clock
group was off by 5.5 to 6.7 ps in the same direction. This run found two
causes, one in how the views check framed the comparison and one in the model,
and fixed both. It ran on the record's partition database (signoff-clean-3,
commit 31bb7f0) with the views that views-shift-1 wrote from it.

Clock drive
-----------

The partition's constraints drive ``coreclk`` and ``rxclk`` with a BUFx4 for
its own sign-off and give them transition budgets (65 and 25 ps) for the views,
which are written without driving cells. The check read the whole SDC on both
sides, so the model session put the BUFx4 in front of the model's clock pin as
well. The two sides then started the clock differently. In flat timing at SS
the BUFx4 drives the port's RC and OpenSTA takes the wire into the driver's
delay, while the model's clock arcs were measured from a 65 ps ramp at the
port, which counts the wire again (14 to 17 ps to the root buffer, 112 to 116
ps of slew there). The capture clock at ``stage1_threshold[7]`` shows it::

  flat, BUFx4 on coreclk         38.05 at the port + 136.16 tree = 174.21 ps
  flat, 65 ps at coreclk          0.00 at the port + 151.18 tree = 151.18 ps
  model session, BUFx4 on pin    29.71 at the pin  + 151.18 arc  = 180.89 ps

The model's clock was 6.7 ps late, which made every input optimistic in setup
and every output optimistic in hold. With the clock driving cells left out on
both sides, as the views are written, every group but cfg/stat came within
0.5 ps, and cfg/stat within 8.0 ps.

The check now writes the level's SDC once as its views are written (clock
ports at their budgets, or ideal where the SDC gives none, and the data inputs
behind the SDC's BUFx2 as the input constraints were measured) and reads that
copy on both sides. It fails if the SDC has no clock driving cell or not
exactly one for the data inputs.

Input wire
----------

The remaining 8.0 ps at ``cfg_stage1_threshold[7]`` is the input's own wire.
The pin drives 10.5 fF through 2.1 kOhm to its input buffer, most of it at
the far end. The input constraints were taken from the first pin after the
port under the BUFx2, so the driver's delay into that RC left the figure, and
the model session adds back the BUFx2's delay into the pin's lumped
capacitance. The two differ (setup, SS, rising)::

  flat, BUFx2 into the RC         45.40 ps, 89.6 ps slew at the port, 99.0 at input39/A
  flat, net lumped at 10.52 fF    37.46 ps, 79.6 ps slew
  model session, BUFx2 on pin     37.46 ps, 79.6 ps slew

The lumped figure was taken in a flat session with the net replaced by a pi
model of its total capacitance and no resistance, and it equals the model
session's. The 7.94 ps between them is the 8.0 ps that the check reported.
``cfg_stage1_threshold[3]`` has nearly the same wire and loses 7.3 ps.

``flow/model_timing.tcl`` now takes the derated input figures as before, then
lumps every input net at its total capacitance and moves each setup figure up
and each hold figure down by the difference of the two arrivals at the first
pin. The internal part of the path keeps the slew of the real wire. On this
database the figures move by 7.9 ps at most (SS) and 0.35 ps in the median;
outputs and clock arcs are unchanged. The SS and FF func models were written
again with ``derate_model.py`` from the new derated figures and the nominal
figures of views-shift-1.

Results
-------

``check_views.py --only timing --cases cfr_channel:func``, worst difference
of each group in ps, model minus flat (positive is optimistic):

========== ======= ============== ============== ==============
Group      Check   Before         Check framed   And model
                   (SS / FF)      (SS / FF)      (SS / FF)
========== ======= ============== ============== ==============
cfg/stat   setup   +14.6 / +13.7  +8.0 / +8.0    +0.1 / +0.1
cfg/stat   hold    -12.4 / -12.7  -6.1 / -7.0    -0.1 / +0.1
rx         setup   +1.9 / +2.3    +0.2 / +0.2    +0.1 / +0.1
rx         hold    -0.2 / -1.8    +0.5 / +0.2    -0.1 / -0.1
tx         setup   -6.3 / -5.8    +0.1 / -0.1    +0.1 / -0.1
tx         hold    +6.7 / +5.7    +0.1 / -0.1    +0.1 / -0.1
pm         setup   +6.7 / +5.6    +0.1 / +0.2    -0.1 / +0.1
pm         hold    +6.6 / +5.5    +0.5 / +0.2    +0.1 / -0.1
scan       setup   +6.7 / -5.8    +0.1 / +0.1    -0.1 / -0.0
scan       hold    +6.7 / +5.7    +0.4 / +0.2    +0.1 / -0.1
========== ======= ============== ============== ==============

The first column is the check as it was, on the views of views-shift-1, and
repeats that run's figures. The check ends ``check_views: PASS`` on the new
models. Flat worst slacks in the new frame are 147.9 ps (setup) and 40.0 ps
(hold) for cfg/stat at SS, against 144.6 and 36.8 ps with the BUFx4.

The block's func case was run once with the new framing on the views of
views-shift-1, whose block models were not written again. It passes at SS and
FF, within 8.7 ps at every group (``reg_req``, setup at SS), against 8.4 ps
with the old framing. The link groups come within 5.2 ps and the outputs
within 7.9 ps. The block's shift case on the same views passes within 8.7 ps
at every group but scan, which still misses at ``scan_in[3]`` by 83.3 ps in
setup and 73.6 ps in hold at SS and by 70.1 and 28.7 ps at FF (80.1, 68.7,
68.9 and 26.9 ps with the old framing). That miss and its cause stay as
views-shift-1 gives them.

Seen to fail
------------

With the partition's FF models in place of its SS ones (a copy of the views
folder, reusing the flat reports), every SS group fails and FF passes::

  slow    tx          66 setup     163.9     303.7      139.8  tx_data[45]
  FAIL cfr_channel func slow tx setup: model within 10 ps of flat at every port
  check_views: FAIL, 10 of the checks missed

Not checked
-----------

* Only the partition's SS and FF func models were written again. Its typical
  and shift models, and every model of the block, which is measured on the
  partition's, still need ``make views-only`` and ``make views-check`` with
  these scripts.
* The views of views-shift-1 predate the 150 ps input transition limit, which
  the rewritten models carry. The limit does not enter the timing comparison.
