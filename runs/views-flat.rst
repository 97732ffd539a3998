Partition views against flat timing (views-flat-1)
==================================================

The top signs off on the partition's timing views, and the README of
top-route-6 said that these give the partition's flops about 120 ps of clock
latency where flat timing gives about 200. The measurements below were made
on the databases of record of that time (channel-route-2 and top-route-6),
with the views in ``build/topflow/channel_views``.

Cause
-----

``flow/views.tcl`` extracted the routed partition and then wrote the timing
model, but OpenSTA uses an extraction only once it is read back as SPEF. The
view session reported ``Found 79050 unannotated drivers``, and
``report_net coreclk`` gave a wire capacitance of 0.00 fF (11.07 fF once read
back). So every arc of the views was timed with ideal wires, and the coreclk
pin had 4.68 fF at SS (the input capacitance of its two root buffers) against
15.74 fF. The 120 ps of the README was the mean of the view's
``min_clock_tree_path`` and ``max_clock_tree_path`` (103.6 and 139.8 ps).

The candidate named first, the ideal edge at the clock pin once
``set_driving_cell`` is dropped, is real but small: in flat timing the
partition's root buffers see 110 ps of slew at SS, and a transition of 0 to
60 ps at the pin moves the flops' mean latency by 4.5 ps.

Internal coreclk latency of u_ch0 from its clock pin, without derates, in ps
(min / mean / max; u_ch1 to u_ch3 agree within 0.1 ps):

=============================================== ===================== =====================
Session                                         SS                    FF
=============================================== ===================== =====================
view of record                                  109.3 / 121.3 / 139.8 70.5 / 76.9 / 87.4
views.tcl with the pin budget only              119.5 / 131.4 / 149.8 76.6 / 83.0 / 93.5
SPEF read back, ideal edge                      152.4 / 175.8 / 193.6 104.0 / 120.9 / 133.4
SPEF read back, with the pin budget             157.3 / 180.6 / 198.4 106.4 / 123.2 / 135.7
flat timing, from the pin                       157.1 / 180.5 / 198.3 105.5 / 122.4 / 134.9
=============================================== ===================== =====================

Flat timing cannot report a hierarchical pin, so "from the pin" is the root
buffers' input arrival less the 14.9 ps of pin-to-root wire that the view
session shows. For rxclk the view of record gave 62.3 ps (SS) and 39.9 ps
(FF) mean, flat timing 83.4 and 54.0, and the corrected view 83.7 and 55.5.

The same error reached every data arc. From the view of record to the
corrected view, clock-to-output grew by 62 to 132 ps at SS and 47 to 82 ps at
FF, and input hold requirements by 16 ps (median) to 51 ps at FF
(``cfg_clip_limit[14]``). So sign-off of the top read the partitions'
outputs early: optimistic for setup and pessimistic for hold on paths out of
the partitions, optimistic for hold on paths into them.

Fix
---

* ``views.tcl`` writes the extraction of each corner and reads it back before
  ``write_timing_model`` (8972ff4).
* The partition's constraints give its clock pins a transition budget instead
  of a driving cell: 65 ps on coreclk and 25 ps on rxclk, the SS slew that the
  top's tree delivered at the pins in flat timing, rounded up. A driving cell
  on the same port overrode ``set_input_transition`` in a small OpenSTA test,
  so the clock ports lost their driving cell. The partition alone timed the
  same before and after (setup +15.7 ps, hold at FF +8.2 and +8.6 ps).
* The top's own clock report checks the slew at every partition clock pin
  against the budget, on the views at SS (69073df). On top-route-6 with the
  corrected views it fails: 86.0 to 86.2 ps on the four coreclk pins, because
  the last clock balance buffer ahead of each pin was a BUFx2 that now drives
  the pin's whole capacitance. That buffer is a BUFx12f from 80b073a on.

Boundary slack by port group
----------------------------

``scripts/boundary_timing.tcl`` gives, for each group of the partition's
ports, the worst setup slack at SS and the worst hold slack at FF from the
top on the views (top netlist and SPEF with the partition's Liberty, as
sign-off reads it) and from flat timing. Differences are views minus flat,
in ps:

======= ====== ============================ ============================ ================= =================
Group   Mode   Views of record SS / flat    Views of record FF / flat    Corrected SS      Corrected FF
======= ====== ============================ ============================ ================= =================
rx      func   325.7 / 216.2 (+109.5)       59.9 / 91.9 (-32.0)          324.2 (+108.0)    42.5 (-49.4)
tx      func   286.3 / 162.4 (+123.9)       19.8 / 61.0 (-41.2)          152.1 (-10.3)     78.3 (+17.3)
pm      func   391.4 / 280.5 (+110.9)       12.4 / 27.5 (-15.1)          277.4 (-3.1)      28.4 (+0.9)
align   func   322.4 / 280.1 (+42.3)        111.6 / 93.5 (+18.1)         367.2 (+87.1)     80.3 (-13.2)
cfg     func   268.2 / 265.2 (+3.0)         72.2 / 39.4 (+32.8)          350.8 (+85.6)     38.9 (-0.5)
stat    func   496.8 / 361.0 (+135.8)       12.1 / 72.1 (-60.0)          356.0 (-5.0)      76.7 (+4.6)
scan    shift  3403.5 / 717.8 (+2685.7)     39.4 / 38.8 (+0.6)           3267.3 (+2549.5)  34.9 (-3.9)
======= ====== ============================ ============================ ================= =================

With the corrected views, pm and stat agree within 5 ps and tx within
17.3 ps. Four groups do not agree within 10 ps:

* rx. The top has no register on rxclk0 to rxclk3, so on the views the top's
  link budget (``at_mean_arrival``) has no register to count from and counts
  from the ideal edge, while flat timing counts it from the partition flops'
  mean arrival, about 96 ps at SS. This accounts for most of the difference;
  it is a property of the top's constraints on an abstract, not of the views.
* align and cfg. Setup on the views is about 86 ps better than flat. The
  corrected view's setup arc on ``cfg_clip_limit[0]`` is -23.2 ps, less
  negative than a 196 ps capture latency suggests. The cause is not found;
  write_timing_model's handling of the input delays that the partition's SDC
  gives against its mean clock arrival is suspected and not confirmed.
* scan. Flat timing's worst shift path runs from ``scan_en`` to a clock gate's
  SE pin inside the partition, and the views have no arc on ``scan_en`` or
  ``scan_mode`` (they are written in func), so the setup figures do not
  compare. Shift hold agrees within 3.9 ps.
* tx hold at FF differs by 17.3 ps (views pessimistic).

So sign-off of the top on the corrected views is close to flat timing on the
partitions' data outputs, and optimistic on align and cfg setup; flat timing
(``scripts/flat_timing.sh``) stays the check of those paths.

The top's cell growth
---------------------

``scripts/cell_growth.tcl`` sorts every placed standard cell of top-route-6
(fill, decap, end caps, taps and the 12 macros left out) by its cause:

======================================================= =======
Cause                                                   Cells
======================================================= =======
synthesized (1_2_yosys.v, macros left out)              7,387
removed after synthesis (749 buffers, 1 tie cell)       -750
clock tree buffers (clkbuf, delaybuf)                   140
clock tree dummy loads                                  59
leaf split buffers                                      21
channel spines                                          31
SRAM clock buffers                                      8
clock balance delay buffers (clock_delay)               676
channel split buffers                                   405
port buffers (input, output, scan ports)                615
scan enable tree                                        101
design repair (slew, capacitance, wire length)          822
setup repair                                            3
hold buffers                                            2,885
placed                                                  12,403
======================================================= =======

Of the hold buffers, about 46 sit on nets to or from partition pins (rx 28,
scan 8, stat 6, tx 6), and about 950 chains end on scan SI pins. So the
views' pessimistic hold cost few buffers; the larger costs are shift-mode
hold on the scan chains and the 676 delay buffers that balance the top's
tree against the partitions by hand.

Not run: the typical corner of the views against flat timing, and the
boundary table on a top built on the corrected views (that is top-route-7).
