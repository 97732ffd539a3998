Spindletree-CFR integration notes
=================================

``cfr_top`` is a hard block for the transmit DAC's digital core. It sits
between the JESD204C link receiver on its north side and the interpolators on
its south side, with the register fabric on its west side. Inside it are four
copies of the channel partition ``cfr_channel`` in a row, eight pulse SRAMs
(``fakeram7_64x21``) in the channels between and east of them, and the top's
own logic in a strip along the south edge. These notes cover what the chip team
needs to place, connect, time and power the block. What the ports and registers
do is specified in the Spindletree-CFR interface document, and the floorplan,
clocking and power grid are derived in the Spindletree-CFR design plan.

Outline and keep-out
--------------------

The block is 455.152 x 206.82 um (2.20:1) and each partition 92.016 x
189.54 um, as the design plan derives them (section Size and outline) and the
builds made them (signoff-clean-2, commit aa759b8, repeated exactly by
signoff-clean-3 at commit 31bb7f0, release 1.0, and kept by every build
since, signoff-clean-6 among them).
Pins, SRAMs, straps and the keep-out are placed by query from the die and the
partitions' positions. The coordinates quoted below were read from the
hand-off views of signoff-clean-2, and each figure names its run.

=============== ===================== ========== =====================
Level           Die (um)              Ratio      Run
=============== ===================== ========== =====================
``cfr_channel`` 92.016 x 189.54       1:2.06     signoff-clean-2
``cfr_top``     455.152 x 206.82      2.20:1     signoff-clean-2
=============== ===================== ========== =====================

The block routes its signals and its supply on M1 to M7, and the chip owns
M8 and above. Its abstract (``cfr_top.lef``) obstructs M1 to M7 and the vias
V1 to V6 over the outline, less the keep-out, and no other layer. So a chip
router can cross the block on M8 and M9, and the chip grid can drop its M8
straps onto the block's M7 supply pins (see Power).

The block's origin must lie on a multiple of 0.432 um in x and 2.16 um in y.
Its M4 and M5 edge pins then stay on the platform's track grid, and its sites
and rows on the chip's. Off that grid the detailed router finds no access point
to the edge pins (DRT-0073).

Keep-out
~~~~~~~~

The sampling-clock PLL is placed by the chip in a 40 x 40 um keep-out at the
block's south-east corner, from x = 415.152 um to the east edge and from the
south edge to y = 40 um (block coordinates, R0). There the block has no
cells, rows, wires or supply straps, and its abstract has no obstruction and
no pin on any layer, so the PLL and its own wires may use every layer of the
corner. The block's GDS holds only two shapes in the corner, neither of them
on a drawn layer of the PDK: the outline (DIEAREA, 235/0) and the keep-out's
placement blockage, which the platform's stream-out writes on a layer outside
the PDK's layer map (31/0 in the views of signoff-clean-2).

The PDK's technology LEF has no OVERLAP layer, so an abstract can't describe
an L-shaped footprint, and the block's LEF outline is the full rectangle. The
chip therefore places the PLL as a second macro over the block's bounding box,
fixed at the block's origin plus (415.152, 0) um, and holds the PLL to the
corner rather than to the block's outline. A check that takes each macro's
outline as its footprint (one that reports overlapping macros) will flag the
PLL, and the chip team waives that overlap for this corner alone.

We tried this on a small chip database in OpenROAD (``flow/pll_corner.tcl``,
run abstract-1). It holds the block's abstract at (43.2, 43.2) um, a
40 x 40 um stand-in for the PLL with obstructions on M1 to M7 and pins on M4
and M5 at its east and south edges, a wire from the die's west edge to its
east edge at the block's mid-height, SYSREF from the south edge, and an M8
grid at the pitch of Power.

================================ ============================== ==============================
Step                             Abstract of release 1.0        Present abstract
================================ ============================== ==============================
``check_placement``              no violation                   no violation
``pdngen``, M8 straps            stops: PDN-0006, VSS on M7     19 straps, 986 vias from M7
                                 blocked by obstructions on     to M8 on the block's supply
                                 M8, M9, Pad                    pins
``global_route``                 wire across goes around the    wire across on M8, 676 um in
                                 block on M6 to M9, 931 um in   all, no overflow
                                 all
``detailed_route``               0 violations                   0 violations
================================ ============================== ==============================

With the abstract of release 1.0 the routers ran without the grid, because
``pdngen`` stopped. Note that ``check_placement`` does not judge overlaps
between blocks at all. It stayed silent with the stand-in moved 200 um west
into the block, where the detailed router then reported 9 shorts against the
block's obstructions. A clean placement check therefore says nothing about the
PLL, and the chip's own floorplan check must hold the PLL's outline inside the
corner.

Pin map
-------

Every signal pin is on M4 or M5 and lies on the die edge. A link's pins lie
over its own partition, and an interpolator's under it, so that each channel's
data runs straight through the block from north to south. The supply pins are
the block's M7 straps (see Power).

======== =========================================== ===== ====================================
Edge     Pins                                        Layer Place (signoff-clean-2 views)
======== =========================================== ===== ====================================
north    ``rx{k}_data``, ``rx{k}_valid``,            M5    over partition ``u_ch{k}``, for
         ``rx{k}_somb``, ``rxclk{k}``,                     ``k = 0`` x 2.4 to 90.4 um, each next
         ``rx{k}_rst_n``                                   channel 103.68 um further east
south    ``tx{k}_data``, ``tx{k}_valid``,            M5    under partition ``u_ch{k}``, for
         ``tx{k}_sat``                                     ``k = 0`` x 35.5 to 75.6 um, each
                                                           next 103.68 um further east
south    ``coreclk``, ``core_rst_n``, ``sysref``     M5    between ``u_ch1`` and ``u_ch2``,
                                                           x 196.1 to 207.8 um
west     ``regclk``, ``reg_rst_n``, ``reg_req``,     M4    in the south strip, y 4.2 to 14.0 um
         ``reg_we``, ``reg_addr``, ``reg_wdata``,
         ``reg_ack``, ``reg_rdata``, ``scan_en``,
         ``scan_mode``, ``scan_in``, ``scan_out``
east     none                                              the keep-out column
area     ``VDD`` (58 shapes, ``USE POWER``),         M7    straps the height of the core
         ``VSS`` (56 shapes, ``USE GROUND``)               (north of the keep-out in its
                                                           column), 10.8 um pitch for each
                                                           net, and short straps over SRAMs
======== =========================================== ===== ====================================

A chip that places ``cfr_channel`` directly finds its pins on the same sides.
The partition's supply pins are its M6 straps, on which the top lands its M7
straps, and the partition's abstract obstructs M1 to M6 only.

======== =========================================== ===== ====================================
Edge     Pins of ``cfr_channel``                     Layer Place (signoff-clean-2 views)
======== =========================================== ===== ====================================
north    ``rx_data``, ``rx_valid``, ``rxclk``,       M5    x 2.0 to 90.0 um, clock and reset
         ``rx_rst_n``, ``rx_somb``                         in the middle
south    ``cfg_*``, ``align_*``, ``core_rst_n``,     M5    x 1.0 to 91.0 um in that order,
         ``tx_data``, ``tx_valid``, ``coreclk``,           ``coreclk`` at x 55.1 um
         ``tx_sat``, ``stat_*``, ``scan_*``
east     ``pm_addr``, ``pm_read``, ``pm_data``       M4    one band per generator, level with
                                                           its SRAM: stage 1's in the upper
                                                           half, stage 2's in the lower
area     ``VDD``, ``VSS`` (35 shapes each)           M6    straps across the core, 5.4 um
                                                           pitch for each net, from
                                                           y = 0.909 um (VSS) and 1.293 um
                                                           (VDD)
======== =========================================== ===== ====================================

Clocks
------

All six clocks are asynchronous to each other, and each runs at its own
frequency in every mode.

======== ============== ============== ======
Clock    Pin            Period, func   Shift
======== ============== ============== ======
coreclk  ``coreclk``    813.8 ps       10 ns
rxclk k  ``rxclk{k}``   813.8 ps       10 ns
regclk   ``regclk``     10 ns          10 ns
======== ============== ============== ======

A slower ``regclk`` is not allowed, because the register bridge's hold-off
after a core reset is sized for 100 MHz.

The block's trees start at its clock pins. The views are written with zero
source latency, so the chip delivers each clock to its pin as an edge at time
zero, driven as by a BUFx4 (the driving cell of the block's constraints), and
balances its own trees to the block's pins. The insertion delay inside the
block, from the pin to the clock pins of the registers and SRAMs, is taken
from flat timing of signoff-clean-6 (``build/flat/top_clocks/clock_report.txt``):

=========== ============================ ============================
Clock       SS, min / mean / max (ps)    FF, min / mean / max (ps)
=========== ============================ ============================
coreclk     410.8 / 433.6 / 468.7        270.8 / 285.8 / 314.5
rxclk0-3    86.7 / 92.5 / 97.2           53.0 / 58.9 / 63.5
regclk      64.1 / 66.2 / 67.4           38.6 / 40.8 / 42.0
=========== ============================ ============================

coreclk's figures include the pulse SRAMs and every partition flop. The SRAMs'
clock pins are among its earliest sinks.

Port budgets
------------

The budgets in ``flow/constraints/cfr_top.sdc`` are counted from the block's
mean clock arrival, not from the clock pin. Each input and output delay names
a reference register whose clock arrival lies nearest the mean of its domain.
At the pin, a budget therefore moves by that reference latency. Flat timing
of signoff-clean-2 gave these mean arrivals, from which the reference
registers were chosen (the written SDC names each one; its late and early
arrivals carry the 5% derates):

=========== ================= =================
Clock       SS, mean (ps)     FF, mean (ps)
=========== ================= =================
coreclk     422.9             280.2
rxclk0-3    92.1              58.6
regclk      73.8              44.9
=========== ================= =================

As an example, ``rx0_data`` must arrive at most
325 ps after the rxclk0 edge at the block's link registers, which is about
417 ps after the edge at the ``rxclk0`` pin at SS. The written SDC of each
mode (``cfr_top_func.sdc``, ``cfr_top_shift.sdc``) names these reference pins
inside the block, so it applies to the netlist only. A chip that times the
block from its Liberty model must add the reference latency to the budgets
itself.

Every figure is in ps outside the block, against the period above.

=================================== ============== ============ ============== ============
Ports                               func max       func min     shift max      shift min
=================================== ============== ============ ============== ============
``rx{k}_data``, ``rx{k}_valid``,    325 (input)    40           6000           0
``rx{k}_somb``, on rxclk k
``tx{k}_*``, on coreclk             410 (output)   0            6000           0
``sysref``, on coreclk              365 (input)    0            6000           0
``reg_*`` in and out, on regclk     6000           0            6000           0
``scan_in``, ``scan_out``           false path     false path   6000           0
``scan_en``, ``scan_mode``          held at 0      held at 0    held at 1      held at 1
=================================== ============== ============ ============== ============

So the register port keeps 4 ns of its 10 ns cycle for the block in each
direction. Setup uncertainty is 25 ps and hold uncertainty 8 ps on every clock,
and the block is timed with 5% derates on every cell and wire. Outputs are
timed into 5 fF and inputs from a BUFx2.

The raw resets have no input delay. Each is bounded to 600 ps from its pin to
the first flop of its synchronizer, so the chip may drive them from any clock
or from none. Inside, the register bridge's crossings between regclk and
coreclk are bounded to 600 ps, which the chip does not see.

Resets
------

There is one active-low reset per clock domain: ``core_rst_n``, ``reg_rst_n``
and ``rx0_rst_n`` to ``rx3_rst_n``. Each may be asserted and released at any
time and in any order, because each passes a two-flop synchronizer on its own
clock. Its clock must run while it is low, for at least the minimum length
that the interface document gives (section Resets). The same section says what
each reset does alone, and the design plan (section Levels, clocks and modes)
gives the cycle in which each unit of the top leaves the core reset.

A power-up sequence that works:

1. Assert every reset with the clocks running, and hold each for at least its
   minimum length.
2. Release them in any order. ``reg_ack`` stays low, and no link word is
   captured, while the logic behind the port is in reset.
3. Configure the registers, then write ALIGN_DELAYS and arm the alignment as in
   the interface document (section Alignment), with SYSREF running.

A link reset alone stops only its own channel, which restarts at the next
alignment.

Register port
-------------

The register port is a four-phase request and acknowledge handshake on
``regclk``, with a 12-bit word address, 32-bit write data and 32-bit read
data. The requester holds ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable
from raising ``reg_req`` until it sees ``reg_ack``, and ``reg_rdata`` is valid
with ``reg_ack``. Every register lives in the core domain, so an access takes
a few regclk cycles plus the core cycles of the access, and a pulse memory
access can wait for its generator. The handshake, the access lengths and the
register map are in the interface document (sections Register port, Register
map and Pulse memory).

Scan
----

There are ten chains, none of which mixes clocks. Every flop is an SDFH, whose
QN output inverts the data at each stage, so a chain of odd length inverts
what it shifts. The lengths come from the scan shift simulation of the final
netlists.

======================== ================================ ========== ======
Port                     Chain                            Clock      Flops
======================== ================================ ========== ======
``scan_in/out[0..3]``    partition k's link chain         rxclk k    1,117
``scan_in/out[4..6]``    chains 1 to 3 of the four        coreclk    6,424
                         partitions in series
``scan_in/out[7]``       chain 4 of the four partitions   coreclk    6,420
``scan_in/out[8]``       the top's own                    coreclk    1,795
``scan_in/out[9]``       the top's own                    regclk     72
======================== ================================ ========== ======

Test mode is selected with ``scan_mode`` at 1, which also takes the reset
synchronizers out of the path, and ``scan_en`` is 1 while shifting. Both are 0
in functional use. Shift runs at 100 MHz on every clock, and the longest chain
needs 6,424 shift cycles, about 64 us. Chains 0 to 3 and 9 shift on their own
clocks, so the tester drives all six clocks during shift.

Power
-----

There is one supply pair, VDD and VSS, and the block's supply pins are its M7
straps. They are 0.544 um wide and run the full height of the core, VSS and
VDD alternating with a pitch of 10.8 um for each net (first VSS strap at
x = 2.16 um, first VDD strap at 3.184 um in the views of signoff-clean-2).
Each SRAM column has extra full-height straps over the macro, three VDD and
three VSS straps in all, 52 full-height straps of each net.

The chip grid must feed every M7 strap from M8 straps that cross the block
horizontally. The block's IR analysis assumes M8 VDD straps every 21.6 um from
y = 5.4 um and M8 VSS straps every 21.6 um from y = 16.2 um, with a via stack at
every crossing (``signoff/cfr_top_feeds.toml`` lists the points). A coarser
chip grid moves the drop above the block's share.

The 3% static drop limit is shared between the levels: 2.0% for the top and
1.0% for the partition, measured from the block's M7 pins. The chip's own grid
down to those pins must stay within what is left of the chip's budget. The
measured drops are 0.51% in the partition and 1.08% in the top
(signoff-clean-2).

With the activity of the top's workload (the bench's sustained run,
``+test=workload``), sign-off reports 129.2 mW at the top, of which 121.7 mW
is the SRAMs' model and 4.1 mW clock power, and 20.6 mW for each partition
(signoff-clean-2). The SRAMs are counted at 1.5 mW each for IR.

Hand-off files
--------------

``make views`` builds both levels to GDS and writes the views into
``build/views``, and then runs the views check (``make views-check``).
``make views-only`` writes the views from the present databases without
building them. ``make signoff`` builds everything from a clean checkout and
runs sign-off at both levels.

=============================================== ==========================================
File (in ``build/views/LEVEL``)                 Contents
=============================================== ==========================================
``LEVEL.gds``                                   layout, partitions merged into the block
``LEVEL.lef``                                   abstract: pins, supply straps and the
                                                obstructions of the level's own layers
``LEVEL_slow.lib``, ``_typical``, ``_fast``     late timing model at SS, TT and FF, func
                                                mode
``LEVEL_slow_early.lib``, ``_typical``,         early timing model of each corner, func
``_fast``                                       mode, for hold
``LEVEL_shift_slow.lib``, ``_typical``,         late timing model at SS, TT and FF, shift
``_fast``                                       mode
``LEVEL_shift_slow_early.lib``, ``_typical``,   early timing model of each corner, shift
``_fast``                                       mode, for hold
``nominal/``                                    the models as ``write_timing_model`` wrote
                                                them, and the figures that replaced their
                                                values
``LEVEL.v``                                     routed netlist
``LEVEL.spef``                                  extracted parasitics
``LEVEL_func.sdc``, ``LEVEL_shift.sdc``         each mode's constraints, written flat
=============================================== ==========================================

Each abstract is written from the level's routed database by
``write_abstract_lef``, whose pins are kept as they are. Its obstructions are
written again by ``flow/abstract.tcl`` in the same session, because the
writer covers every layer that holds a shape, implant layers included, and at
the top the keep-out's routing blockage made M8, M9 and Pad such layers too.
The top's abstract obstructs M1 to M7 and V1 to V6, with the keep-out cut
out. The partition's obstructs M1 to M6 over the extent that the writer gave,
from x = 0.54 um (the west edge of its core) to its east edge. Its vias are
left open as in the abstract with which the top was built, so that the top's
pin access does not change. In both abstracts, ``VDD`` and ``VSS`` are the
database's supply pins, on the level's top layer.

The timing models carry the block's own derates in every arc (5% on cells
and wires, 10% on the SRAM), so the chip must not derate the ``cfr_top`` cell
again. Each corner has a late and an early library with the same pins and
arcs. They differ in the clock-to-output delays only, which are the latest in
the late library and the earliest in the early one. In OpenSTA, for example,
they are read as ``read_liberty -max cfr_top_slow.lib`` and
``read_liberty -min cfr_top_slow_early.lib``. The setup and hold constraints
of the inputs were taken under the BUFx2 input transition of the block's
constraints, without that driver's delay into the pin's capacitance, which
the chip's timing adds. Each pin's capacitance holds the wire inside as a
lumped load, and a driver is slower into that wire's RC, so the difference
for a BUFx2 is kept in the constraints (up to 7.9 ps at SS on the
partition's longest configuration input wires, run views-cfg-1). The
constraints hold only near that transition, so every input pin of a model
carries a ``max_transition`` of 150 ps, and every ``scan_in`` and ``scan_en``
pin one of 25 ps, which the chip's repair and timing then keep. The top builds to the same
limits at the partition's pins. Before any limit was set, a long scan wire at
the top gave a partition pin 646 ps of transition, and the model's setup at
that input was 80 ps optimistic (run views-shift-1). At 150 ps the block's
shift model was still 22.8 ps optimistic at ``scan_in[5]`` (views-models-3),
and at 50 ps 11.3 ps (signoff-clean-5). There the first gate inside the
partition slowed by about 0.38 ps for each ps of transition above the 11 ps
at which the constraints are taken (views-scan-1).

Each mode has its own models, because a Liberty model holds one set of
constraints. The func models time the block at 1.2288 GHz with the scan chains
false-pathed. The shift models are written under the shift constraints, with
every clock at 10 ns, ``scan_mode`` at 1 and the scan ports timed on their
chains' clocks. Note that OpenSTA stops the rising clock edge at a clock gate
whose test enable is held at 1, so the shift models hold the scan flops' SE
pins at 1 instead of ``scan_en``, as flat timing does. Their ``scan_en`` pin
therefore keeps its arcs to the clock gates, and a chip SDC that sets
``scan_en`` to 1 simply switches those off.

``write_timing_model`` leaves the derates out and writes one clock-to-output
delay for both analyses, the latest, so its libraries are not handed off as
they are. ``flow/model_timing.tcl`` measures every arc of a model from the
level's database, once without derates and once with them, and
``scripts/derate_model.py`` checks the first set against the written model
and puts the second into the two libraries. The block's figures are measured
on the partition's late and early libraries of the same mode. The figures and
the models as written are kept in ``nominal/``. A shift model is written on the
extraction of its corner's func session, so both modes see the same
parasitics.

The views check (``scripts/check_views.py``) holds the views to the databases
they came from. It compares the Liberty models with flat timing of the
handed-off netlists and SPEF at every port, at SS and FF, within 10 ps:

- the block's func and shift models against flat timing of the whole block;
- the partition's func models against flat timing of the partition alone,
  under its own constraints.

Both sides read the level's constraints as its views were written. The clock
ports have no driving cell and take the transition budgets of the SDC (30 ps
on the partition's ``coreclk``, 25 ps on ``rxclk``, an ideal edge at the top),
and the data inputs stay behind the SDC's BUFx2. The BUFx4 that drives the
clock ports for a level's own sign-off would start the flat clock differently
from the model's.

For each port group (the links, the outputs, the register port, SYSREF and
scan at the top, and the link, output, pulse memory, configuration and status
and scan ports of the partition) it prints the worst flat slack, the model's
slack in the same frame and the largest difference. A group whose model
differs by more than 10 ps at any port fails, and so does a port that is timed
on one side only. Raw resets are timed flat only, because the model can't
express their bound to the first synchronizer flop. The check also compares
the arcs of every library of a level and mode with its slow late one.
It checks that the LEF's pins are the database's pins and that those keep the
pin plan, and that every cell in each GDS has geometry and the block's copy of
the partition equals the partition's own layout. It also reads each abstract
with OpenROAD and fails on a warning while reading it, an obstruction above
the level's top layer or on a layer other than its metals and vias, a shape
or pin in the keep-out, a supply pin that is missing, has the wrong ``USE`` or
differs from the database's straps, and a signal pin off its planned edge. In
the block's GDS no drawn shape and no cell may lie in the keep-out. The
abstracts of release 1.0 fail three of these checks (run abstract-1).

Estimates and open items
------------------------

- The SRAM has a typical view only. Every timing figure that passes through an
  SRAM, in both corners, rests on that view derated by 10% each way, so those
  figures are estimates.
- The SRAM has no layout. The platform provides its abstract only, so the
  block's GDS holds an empty ``fakeram7_64x21`` cell at each of the eight
  places, which the views check allows with that reason and reports. The chip
  team must merge the SRAM's own layout before any chip-level DRC or LVS.
- On the databases of top-models-3 (the top built on the partition's derated
  models, ``runs/top-models.rst``), with the present scripts, the views check
  passes every section but one port group. The block's func models agree with
  flat timing within 7.9 ps at every port group at SS and FF, its shift
  models within 7.8 ps at every group but scan, and the partition's own func
  models within 0.1 ps. A clock-to-output table is exact at the constraints'
  5 fF load. At other loads it keeps the slope of the table that
  ``write_timing_model`` wrote, which lumps the wire inside to the pin into
  the pin's capacitance (up to 16.5 ps of delay on ``scan_out[7]`` at that
  load).
- The partition's input constraints are scalars taken at a BUFx2's
  transition, so the models hold only while the level above drives their
  inputs sharply. At the scan inputs the block's shift models missed the
  10 ps by 11.3 ps in setup and 13.2 ps in hold with a 50 ps limit
  (signoff-clean-5), 22.8 ps with 150 ps (views-models-3) and 80.1 ps with
  none (views-shift-1). With the 25 ps limit and the 30 ps coreclk budget
  they are within 5.5 ps (signoff-clean-6).
- The partition's shift models are checked through the block only, and the
  typical corner of every model is compared with the slow one for its arcs
  only. Flat timing runs at SS and FF.
- The PDK has no OVERLAP layer, so the block's abstract can't describe its
  L-shaped footprint. No tool judges the PLL's place in the keep-out, and a
  check that takes the block's outline as its footprint flags the PLL as an
  overlap (see Keep-out). The trial of that section ran with a stand-in for the
  PLL, not with its abstract or layout.
- The flow's own LVS target was not run. LVS and DRC come from sign-off, which
  compares the GDS with the database.
