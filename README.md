# Spindletree-CFR

Spindletree-CFR is the four-channel crest-factor reduction and DAC saturation
guard of an RF-sampling transmit DAC. It takes four JESD204C links on their own
recovered clocks, deskews them into one 1.2288 GHz core clock, lowers the crest
factor in two peak-cancellation stages per channel, bounds the peaks that the
2x interpolators will make between samples, and clips what is left. It is built
in ASAP7 with OpenROAD-flow-scripts: a channel partition hardened once and
placed four times, and a top with the register bridge, SYSREF alignment,
registers and eight pulse SRAMs.

![Routed top in the locked outline: four partitions, SRAM channels, south strip and keep-out (signoff-clean-1, M2 to M4)](runs/layout_top_route.png)

**Status: not signed off in the locked outline.** The outline joined the
locked limits at RTL freeze (partition die at most 17,600 um2, block at most
94,900 um2 and 2.1 to 2.3:1). The earlier databases that passed sign-off
(signoff-channel-5, top-route-6) lie in the old outline, which these goals
reject. The first clean `make signoff` (commit 7469662, `runs/signoff-clean-1.rst`,
2 h 54 min) meets the outline goals at both levels and fails sign-off on:

- the partition's clock ports without a driving cell (sdc); restored in 8af1aae,
- top setup -17.2 ps at SS on 26 column copies of the register command bus;
  their address decode left the load enable in adea459, which was not enough
  (-44.0 ps in top-route-8: the bridge stands in the channel east of u_ch0,
  and one core cycle carries each command across the strip),
- top VSS drop 2.67% at an SRAM against 2.0%; three VSS straps per SRAM
  column in 1569b70,
- two top pins over the 320 ps slew limit after the ECO's last route (not fixed),
- and levels, which follows the partition.

Of the own checks on those databases, flat timing of the block also misses
hold at FF by 9.7 ps, on a partition's pulse memory read into an SRAM, where
sign-off on the partition views reads hold as met (not fixed). The rest pass:
reset, scan shift, SLVT share, outline, the partition's flat timing and clock
report, and the Gray buses.

The fixes after 7469662 have not been through a whole `make signoff` yet;
each miss stands in `signoff/pending`. Everything else passes in that run:
setup and hold at both levels' other endpoints, DRC, LVS, clocks, equivalence,
crossings, the bench on RTL and netlists, coverage and mutants.

**RTL freeze: commit 19c4bf0**, with one later change in the top only, for
its two limiting paths: the core reset through copy registers of equal depth
and the command bus copied per channel column (ed611b1, adea459). The
partition's RTL is unchanged since the freeze.

| Level | Die (um) | Core (um) | Area (um2) | Cells (synthesis / routed) |
|---|---|---|---|---|
| Partition | 92.016 x 189.54 (1:2.06) | 90.936 x 188.46 | 17,440.7 | 73,959 / 78,893, 57.86% of the core |
| Block | 455.152 x 206.82 (2.20:1) | 454.288 x 205.74 | 94,134.5 | top 7,820 / 12,201; 291,767 in all |

## Targets and results

Figures come from signoff-clean-1 (commit 7469662), the first clean
`make signoff`, unless the row names another run. The own checks were run on
its databases afterwards with the scripts of 1569b70.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput per channel | 2 samples per cycle, no stalls | 2.000 | bench `+test=workload` |
| Release to output port | at most 54 cycles, equal in every channel | 53, spread 0 | every aligning bench run |
| Links apart at alignment | up to 6 rxclk cycles | 0 to 6, 258 alignments in 6 runs, all sample-aligned | `doc/link_skew.rst` (RTL) |
| Partition sign-off | SIGNOFF PASS | FAIL on sdc only (25 passed) | signoff-clean-1 |
| Top sign-off | SIGNOFF PASS | FAIL on slack, electrical, ir, levels (24 passed) | signoff-clean-1 |
| Partition setup, SS, 5% OCV | at least 0 | +10.0 ps (func), +285.7 ps (shift) | signoff-clean-1 |
| Partition hold, FF | at least 0 | +9.1 ps | signoff-clean-1 |
| Top setup, SS, 5% OCV | at least 0 | **-17.2 ps** (func, 26 endpoints), +193.2 ps (shift) | signoff-clean-1 |
| Top hold, FF | at least 0 | +4.7 ps | signoff-clean-1 |
| Flat setup and hold across the block | at least 0 | func -17.2 ps at SS, **hold -9.7 ps at FF**; shift +193.2 ps | flat_timing.sh, signoff-clean-1 |
| Top signal slew | 320 ps | **2 pins over** (360.2, 345.1 ps) | signoff-clean-1 |
| Clock slew at the registers, TT | 60 ps | 25.5 ps partition, 33.9 ps top | signoff-clean-1 |
| Partition clock-pin budget | 65 ps coreclk, 25 ps rxclk at SS | 22.2 to 23.1 ps, 23.8 to 23.9 ps | clock_report.tcl, top-route-7 |
| DRC, LVS | clean | clean at both levels | signoff-clean-1 |
| Partition die area | at most 17,600 um2 | 17,440.7 um2 | signoff-clean-1 |
| Block die area, aspect ratio | at most 94,900 um2, 2.1 to 2.3 | 94,134.5 um2, 2.20:1 | signoff-clean-1 |
| Partition utilization | 58% | 57.86% | signoff-clean-1 |
| Channel between partitions | at most 12 um | 11.664 um (all three) | measure_outline.py, top-route-7 |
| Skew, coreclk across the block | 100 ps | 58.6 ps at SS, 44.6 ps at FF | clock_report.tcl, top-route-7 |
| Insertion delay | 350 ps rxclk, 595 ps coreclk | 97.0 ps, 448.5 ps | clock_report.tcl, top-route-7 |
| Gray pointer buses (8) | 600 ps, spread 150 ps | 129.2 ps, 23.3 ps (SS) | `doc/gray_buses.rst`, signoff-clean-1 |
| Static IR drop | 3% (2.0% top, 1.0% partition) | partition 0.51%; top **2.67% VSS** | signoff-clean-1 |
| Power, top's workload | reported | 128.9 mW (top), partitions 20.6 mW each | signoff-clean-1 |
| SLVT share | at most 25% of cells | 21.2% partition, 9.1% top | vt_share.py, signoff-clean-1 |
| Coverage | 90% of lines and branches | 100%, 100% | signoff-clean-1 |
| Mutants | 85% general, 70% control | 93.3%, 95.0% (partition); 96.7%, 95.0% (top) | signoff-clean-1 |

## Open items

Each sign-off miss is listed in `signoff/pending`.

- Top setup on the register command bus: the bridge's command registers are
  placed in a channel at the block's west end, and every command path to the
  far columns crosses the strip in one core cycle (-44.0 ps, top-route-8).
  The bridge must be held in the strip's centre or the command must take a
  register stage per column ahead of any decode; neither is done.
- The other fixes made after signoff-clean-1 (driving cell on the
  partition's clock ports, VSS straps over the SRAMs) need one more clean
  `make signoff`.
- Flat hold at FF -9.7 ps on a partition's pulse memory read into an SRAM
  (`flat_hold` in `signoff/pending`).
- Two top pins exceed the slew limit after the ECO's last route. The ECO's
  repair holds its 20% margin on its own extraction, and the final route
  makes these two nets longer (an INVx1 into a partition pin over 80 um, a
  channel split buffer's input on a 150 um net).
- The views check (`make views-check`) has not yet passed on views of a top
  built on the corrected partition views; on the views of top-route-6 it
  failed by up to 245 ps at the block's ports (the partition views then
  lacked their parasitics, views-flat-1).
- Boundary slack on the views against flat timing differs by more than 10 ps
  on rx (the top's link budgets have no rxclk register to count from on the
  views), align and cfg (setup about 86 ps better on the views, cause not
  found) and scan (no scan arcs in the func views) (views-flat-1).

Seen and left alone:

- The partition views were written without the extraction read back until
  8972ff4, so every top built before it timed the partitions with ideal
  wires (views-flat-1). The earlier sign-off results of the top rest on those
  views.
- The platform's SRAM model (`fakeram7_64x21.v`) ORs each write into the old
  word. Sign-off's bench uses its own model; `link_skew.py` compiles a copy
  with a plain write; the reset check and the scan shift use the model as
  shipped, which neither of them writes.
- The SRAM's cell is empty in the block's GDS: the platform ships only its
  abstract and timing model.
- The tree's inner pins at TT see up to 87.4 ps at the input of a BUFx2 clock
  balance buffer (top-route-7); sign-off judges clock slew only at register
  pins.
- A change ahead of the top's ECO reshuffles every route after it, so the
  ECO's outcome is not stable against small changes upstream (top-route-5).

Mutant survivors: the partition's 1, 24 and 99 and the top's two (the
inverted `part_low_11[3]` of `cfr_final_clip.v` line 46, and the inverted
`!rst_n` of `cfr_generator.v` line 31, drawn as 100 at 19c4bf0 and as 101 in
signoff-clean-1) are proved equivalent at the ports with SymbiYosys
(`formal/mutants/run_checks.sh`, ten jobs, four of which must fail and do).
The proofs were not run again on the RTL of ed611b1 and adea459, which
changes neither mutated line.

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD
and Yosys, Verilator, Icarus Verilog, SymbiYosys, KLayout and Python 3 with
NumPy.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-check and latency count, the check that the committed
cases equal the generator's, the bench at both levels with coverage, the
four-state reset simulation, the partition through global placement with its
constraint, supply and floorplan checks and a scan shift through its five
chains, `signoff run --early` on both levels, the top through its floorplan
with its floorplan check, and the mutants at the top. Clean-clone trials took
17 to 23 minutes.

Other targets:

| Target | Does |
|---|---|
| `make signoff` | both levels to GDS, the hand-off views, `signoff run --record` at both levels, the own checks, the views check and the link-skew record, each run to the end (about 3 hours on 8 threads) |
| `make views` | GDS, LEF, Liberty (three corners), netlist, SPEF and each mode's SDC of both levels, in `build/views`, then the views check |
| `make gray-report` | the top's flat timing in both modes at SS, TT and FF, and `doc/gray_buses.rst` |
| `make link-skew` | the aligning bench runs in three seeds, and `doc/link_skew.rst` |
| `make own-checks` | scan shift, SLVT share, flat timing with the Gray buses, clock report with the partition pin budget, outline, reset check |
| `make channel-final`, `make top-final` | one level to GDS |
| `make review-ngen4` | the design review's global route of the top at NGEN 4 |
| `make bench`, `make model`, `make cases` | function checks |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`, `interface.rst`), design review, integration notes, and the generated Gray bus report and link-skew record |
| `rtl/` | Verilog, one module per file |
| `tb/` | the self-checking top-level testbench and the four-state reset bench |
| `model/` | bit-accurate reference model and the case generator |
| `tests/cases/` | generated test inputs and expected outputs |
| `flow/` | constraints, ORFS configurations and Tcl hooks for both levels |
| `formal/` | equivalence proofs of surviving mutants |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `scripts/` | the project's own checks |
| `runs/` | the table of runs and a record of each run that decided something |
