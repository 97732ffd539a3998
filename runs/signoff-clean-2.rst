Second clean make signoff (signoff-clean-2)
===========================================

``make signoff NUM_CORES=8 TOP_THREADS=8`` ran in a fresh clone of commit
aa759b8, with an empty HOME and ``build/`` linked to an empty folder, pinned
to cores 6 to 13. It built the partition from synthesis, its views, the top
from synthesis to GDS, the hand-off views, then sign-off at both levels with
``--record``, the own checks, the views check and the link-skew record. It
started at 01:47 and its log ends at 04:57 (3 h 10 min). Commit aa759b8
carries the fixes of every miss of signoff-clean-1 (below).

Verdicts, as printed::

  SIGNOFF PASS cfr_channel: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS cfr_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` and ``record`` are not applicable in the clone, which has no lock
folder beside it and records its figures in this run (``--record``). The
``--release`` runs below judge both on the same databases.

The make target ended with ``Error 2``: the views check stopped with a
Python exception on the top's constraints, which the new flow-mode hold
margin at the SRAMs (see below) had given a ``get_pins`` outside a one-line
exception. ``scripts/check_views.py`` now also leaves out a clock
uncertainty on internal pins, as it leaves out exceptions there, and the
views check was run again in the same clone with that script (below). Every
other step passed.

What changed since signoff-clean-1
----------------------------------

============================= ============================================ ============================
Miss in signoff-clean-1       Fix                                          Here
============================= ============================================ ============================
partition sdc: no driving     clock ports keep ``set_driving_cell``, the   sdc PASS (23 of 23)
cell on the clock ports       views keep the transition budget (8af1aae)
top setup -17.2 ps on the     command stage loaded every cycle ahead of    setup +130.1 ps (SS)
command bus column copies     any decode (aa759b8)
top VSS drop 2.67%            three VSS straps over every SRAM column      ir PASS, 1.08%
                              (1569b70)
two slews after the ECO's     ECO slew and capacitance margin 40%          electrical PASS
last route (360.2, 345.1 ps)  (aa759b8)
flat hold -9.7 ps at FF into  25 ps more hold uncertainty at the SRAM      flat hold +9.0 ps, pm group
a pulse SRAM                  clock pins, in the flow mode (aa759b8)       +24.2 ps (FF)
levels                        follows the partition                        levels PASS
============================= ============================================ ============================

Partition
---------

============================== ============================================
Figure                         Value
============================== ============================================
setup, func, SS                +22.3 ps (TT +199.4, FF +234.4)
setup, shift, SS               +287.7 ps
hold, FF                       +9.0 ps (TT +18.1, SS +33.9)
clock slew at registers, TT    25.6 ps; skew 34.0 ps
IR drop                        0.51% (3.6 mV)
power, workload                20.6 mW
utilization                    57.87% (9,847.2 um2 of 17,137.8 um2 core)
cells                          73,959 synthesized, 78,948 placed
DRC, LVS                       0 violations; LVS PASS
mutants                        93.3% / 95.0% (control)
coverage                       100% lines, 100% branches
============================== ============================================

Top
---

============================== ============================================
Figure                         Value
============================== ============================================
setup, func, SS                +130.1 ps (TT +228.7, FF +260.4)
setup, shift, SS               +148.4 ps
hold, FF                       +9.9 ps (TT +17.3, SS +31.2)
clock slew at registers, TT    32.5 ps; skew 49.3 ps
IR drop                        1.08% (7.5 mV)
power, workload                129.2 mW, of which the SRAMs' model 121.7 mW
die                            455.152 x 206.82 um, 94,134.5 um2, 2.20:1
cells                          7,671 synthesized, 12,788 placed; 291,631 in
                               the whole block
DRC, LVS                       0 violations; LVS PASS
mutants                        96.7% / 95.0% (control)
coverage                       100% lines, 100% branches
============================== ============================================

Before and after: the top's worst func setup path at SS was
``u_reg_bridge.command_addr[3]`` into ``u_core_regs.column_addr[13]``,
-17.2 ps on 26 endpoints (signoff-clean-1), and
``u_reg_bridge.command_valid`` into the column copies and channel
registers, -44.0 ps on 42 endpoints (top-route-8). With the command stage,
sign-off's worst func setup path at SS is +130.1 ps; the own flat timing of
the whole block puts the worst func setup inside a partition (+22.3 ps,
``u_ch0`` peak scale), the same path as the partition alone.

The flow's ECO (three rounds on the flow's extraction) saw 207 slews, no
setup and one hold endpoint in round 1, one hold endpoint in round 2 and
nothing in round 3; the leaf move after it found no leaf buffer farther than
60 um from its registers.

Own checks
----------

=============================== ==========================================
Check                           Result
=============================== ==========================================
four-state reset                PASS
scan shift                      PASS, 5 partition and 10 block chains, 32,027
                                of 32,027 flops
SLVT share                      21.0% partition, 12.3% top (at most 25%)
outline (measure_outline.py)    PASS: partition 57.87%, 17,440.7 um2; block
                                94,134.5 um2, 2.201:1; channels 11.664 um
partition flat timing           PASS: func setup +22.3 ps SS, hold +9.0 ps
                                FF; shift setup +287.7 ps
partition clock report          PASS: coreclk 187.2 to 224.2 ps at SS (37.0
                                ps skew), rxclk 10.0 ps skew; inner pins at
                                most 82.6 ps at TT
block flat timing               PASS in func and shift at SS, TT and FF:
                                func setup +22.3 ps SS, hold +9.0 ps FF;
                                shift setup +148.4 ps SS
Gray pointer buses              PASS: 129.7 ps, spread 25.2 ps (SS);
                                ``doc/gray_buses.rst``
block clock report              PASS: coreclk 386.8 to 449.4 ps at SS (62.6
                                ps skew, limit 100), 46.3 ps at FF; rxclk
                                87.0 to 97.0 ps; partition pins 22.4 to 23.1
                                ps (coreclk, budget 65) and 23.8 to 23.9 ps
                                (rxclk, budget 25); inner pins at most 77.2
                                ps at TT
link-skew record                PASS: ``doc/link_skew.rst``
views check                     see below
=============================== ==========================================

Clock insertion inside the block, from flat timing (min / mean / max, ps):

=========== ============================ ============================
Clock       SS                           FF
=========== ============================ ============================
coreclk     386.8 / 422.9 / 449.4        255.6 / 280.2 / 301.9
rxclk0-3    87.0 / 92.1 / 97.0           53.5 / 58.6 / 63.8
regclk      72.1 / 73.8 / 74.9           43.2 / 44.9 / 46.0
=========== ============================ ============================

Boundary slack, views against flat timing
-----------------------------------------

``scripts/boundary_timing.tcl`` on these databases (top netlist and SPEF
with the partition's views, as sign-off reads it, against flat timing of
both netlists), slack in ps, setup at SS and hold at FF, difference views
minus flat:

======= ====== ====== ======= ======== ====== ======= ======== ======================
Group   Mode   Pins   Views   Flat     Diff   Views   Flat     Diff
                      SS      SS              FF      FF
======= ====== ====== ======= ======== ====== ======= ======== ======================
rx      func   268    295.3   184.2    +111.1 55.4    105.4    -50.0
tx      func   264    173.0   168.7    +4.3   61.4    49.2     +12.2
pm      func   224    330.7   334.2    -3.5   35.6    24.2     +11.4
align   func   12     310.9   222.4    +88.5  115.4   129.5    -14.1
cfg     func   208    311.2   271.4    +39.8  54.0    52.2     +1.8
stat    func   56     384.2   385.5    -1.3   20.2    10.9     +9.3
scan    shift  48     3365.8  967.6    +2398  30.7    38.2     -7.5
======= ====== ====== ======= ======== ====== ======= ======== ======================

stat agrees within 10 ps; the others do not. The script's clock table gives
the cause of most of it. The views model each partition's flops at one clock
latency, the view's ``max_clock_tree_path`` (198.8 ps at SS, 138.8 ps at
FF), while flat timing puts them at 169.7 to about 220 ps (SS) and 115.6 to
about 150 ps (FF). So:

* Paths out of a partition (tx, pm) take the view's one clock-to-output
  delay, and hold on the views reads 11 to 12 ps better than flat timing at
  FF. This is the flat hold miss of signoff-clean-1 on pm (views +4.7 ps,
  flat -9.7 ps). The flow's margin at the SRAMs covers pm here (flat +24.2
  ps); flat timing is the check of record for the rest, and passes.
* Paths into a partition (cfg, align) take the view's setup arc against the
  one latency, while the flop that captures may sit earlier in the tree, so
  setup on the views reads 40 to 89 ps better. align also runs into more
  flops per pin than cfg. Flat timing passes these paths with 222.4 ps or
  more.
* rx: the top has no register on rxclk0 to rxclk3, so on the views the link
  budget counts from the ideal edge, and in flat timing from the partition
  flops' mean arrival (about 96 ps at SS); this is a property of the top's
  constraints on an abstract, as in views-flat-1.
* scan: the views are written in func and have no arcs on ``scan_en``, whose
  path to a clock gate's SE is flat timing's worst in shift; shift hold
  agrees within 7.5 ps.

Sign-off of the top on the views is therefore optimistic on paths into a
partition (setup) and out of it (hold), and the block's flat timing in both
modes and every corner, which passes, is the check that covers them.

The top's cell growth
---------------------

``scripts/cell_growth.tcl`` on these databases (compare views-flat-1, which
sorted top-route-6):

======================================================= ======= ============
Cause                                                   Cells   top-route-6
======================================================= ======= ============
synthesized (1_2_yosys.v, macros left out)              7,671   7,387
removed after synthesis                                 -736    -750
clock tree buffers                                      158     140
clock tree dummy loads                                  35      59
leaf split buffers                                      14      21
channel spines                                          30      31
SRAM clock buffers                                      8       8
clock balance delay buffers (clock_delay)               366     676
channel split buffers                                   439     405
port buffers                                            615     615
scan enable tree                                        99      101
design repair (slew, capacitance, wire length)          1,095   822
setup repair                                            0       3
hold buffers                                            2,994   2,885
placed                                                  12,788  12,403
======================================================= ======= ============

The clock balance delay buffers fell from 676 to 366: with the corrected
partition views the partitions' flops arrive where the top's tree expects
them. The command stage adds 38 flops (a central copy of 30 bits, and a valid
and a channel-select bit in each column), and setup repair inserted nothing.
Design repair rose from 822 to 1,095 buffers and hold buffers from 2,885 to
2,994; the ECO's slew margin (20% to 40%), the SRAM hold margin and the new
outline all changed in between, and this run does not separate them.

Views check
-----------

``make views-check`` was run again in the clone with the script of 7caefa2
(the make target of the run had stopped in it, above), on this run's views
and databases, 4 threads, 843 s. It ends ``check_views: FAIL, 32 of the
checks missed``. Everything but the timing model passes: every netlist port
has Liberty arcs at three corners with the same arcs, every reset has its
setup arc, both LEFs match their dies and databases pin for pin on the
planned edges, both GDS hold every cell with geometry (the eight SRAM cells
empty, as the platform ships them), and the block's copy of the partition
equals the partition's own layout.

The block's Liberty model against flat timing, worst slack of each port
group in ps (model minus flat), tolerance 10 ps:

======= ================ ================ ================ ================
Group   Setup SS         Hold SS          Setup FF         Hold FF
======= ================ ================ ================ ================
reg     +19.9            +21.8            +11.2            +12.8
rx0-3   +25.4            +7.4 (ok)        +14.0            +3.9 (ok)
sysref  +27.1            +31.6            +17.1            +17.9
tx0-3   +29.5 to +30.9   +54.3 to +56.3   +17.2 to +18.2   +32.5 to +33.8
resets  flat only (ok)   flat only (ok)   flat only (ok)   flat only (ok)
======= ================ ================ ================ ================

The model is optimistic throughout. Before the partition views were
corrected it was off by up to 245 ps (views-flat-1). The hold differences
fit the cause of the boundary table above, now at both levels: a model gives
the flops one clock latency, the longest, so outputs launch late in the
model, and flat timing's early latency lies some 30 ps (SS) below it in the
partitions alone. The setup differences (11 to 31 ps) are not explained by
this run. The block's flat timing passes at every port, so no miss is hidden
on these databases, but the Liberty model is not a sign-off view of the
block: the chip must time it from the netlist, SPEF and written SDC. This
check stays failing and is listed in the README.

Release runs
------------

``signoff run signoff/cfr_channel.toml --release`` and then
``signoff run signoff/cfr_top.toml --release`` ran in the project's checkout
(commit 7caefa2 with this run's ``runs/signoff.csv``), 14 cores, with
``build/chflow`` and ``build/topflow`` linked to this run's build folders::

  SIGNOFF PASS cfr_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS cfr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Here ``lock`` (the locked limits) and ``record`` (figures within 2% of
``runs/signoff.csv``) pass at both levels, and ``levels`` at the top finds
the partition's release run on the same GDS and RTL.

A first pair of release runs, with the databases named by absolute paths
through ``-D channel_work=... -D top_work=...``, passed at the partition and
failed at the top on ``levels`` (``no run of its own has judged this GDS``)
and ``record`` (``power_mw: 46.947, recorded as 129.21``). The partition's
report names its inputs relative to the project, so a GDS outside it was not
recorded, the top found no run of the partition on its GDS, and counted the
four partitions' power (4 x 20.6 mW) as nothing. With the databases under
``build/`` the same checks pass; nothing else changed.

A trial top
-----------

A top was also built in the working checkout from a routed partition of the
same RTL (6 threads), with an extra final step that extracts a copy of the
routed top in a separate process and repairs only what that extraction
shows. It found nothing to repair (0 slew, capacitance, setup or hold
violations), as sign-off found here; the step was not committed, since the
flow of record is that of aa759b8.

Pictures: ``layout_top_route.png`` and ``layout_channel_route.png`` (M2 to
M4), drawn from this run's final databases by ``scripts/layout_picture.py``.
