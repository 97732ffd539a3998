# Spindletree-CFR

Spindletree-CFR is the four-channel crest-factor reduction and DAC saturation
guard of an RF-sampling transmit DAC. It takes four JESD204C links on their own
recovered clocks, deskews them into one 1.2288 GHz core clock, lowers the crest
factor in two peak-cancellation stages per channel, bounds the peaks that the
2x interpolators will make between samples, and clips what is left. It is built
in ASAP7 with OpenROAD-flow-scripts: a channel partition hardened once and
placed four times, and a top with the register bridge, SYSREF alignment,
registers and eight pulse SRAMs.

![Routed top: four partitions, SRAM channels, south strip and keep-out (top-route-2, M2 to M4)](runs/layout_top_route.png)

**Status: the partition is signed off (SIGNOFF PASS); the top is not.** Both
levels reach GDS from a clean checkout. The top's whole sign-off run passes
DRC, LVS, grid, routing, clocks, equivalence, gate-level simulation, power and
the partition's level check, and misses setup and hold on the register
accesses to the pulse memories, signal slew, static IR drop at the SRAMs and,
in the own checks, the block's coreclk skew target (see Open items). RTL freeze
is not declared, because the top's setup miss calls for one more RTL change.

## Targets and results

Figures come from the runs named, recorded in `runs/`. The partition's are
from channel-route-2 and its sign-off run (RTL and flow of 224a021 to d63306c),
the top's from top-eco-1, the routed top after its ECO (RTL of 328add1,
flow of 7bb8898).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput per channel | 2 samples per cycle, no stalls | 2.000 | bench `+test=workload` |
| Release to output port | at most 54 cycles, equal in every channel | 53, spread 0 | every aligning bench run |
| Links apart at alignment | up to 6 rxclk cycles | 0 to 6, all 64 arm phases | bench `+test=align_sweep` |
| Partition sign-off | SIGNOFF PASS | PASS, 27 checks | signoff-channel-3 |
| Partition setup, SS, 5% OCV | at least 0 | +15.7 ps (func), +269.1 ps (shift) | signoff-channel-3 |
| Partition hold, FF | at least 0 | +8.2 ps | signoff-channel-3 |
| Top setup, SS | at least 0 | -508.4 ps, 169 endpoints (missed) | top sign-off run 2 (top-eco-1) |
| Top hold, FF | at least 0 | -21.5 ps, and -16.9 ps output hold on `tx*` (missed) | top sign-off run 2 (top-eco-1) |
| Top DRC, LVS | clean | clean | top sign-off run 2 (top-eco-1) |
| Partition utilization | 58% | 56.87% | measure_outline.py, channel-route-2 |
| Channel between partitions | at most 12 um | 11.61 um (all three) | measure_outline.py, top-eco-1 |
| Skew within a partition | 80 ps per domain | 41.2 ps coreclk, 8.3 ps rxclk | clock_report.tcl, top-eco-1 |
| Skew, coreclk across the block | 100 ps | 250.1 ps at SS, 213.7 ps at FF (missed) | clock_report.tcl, top-eco-1 |
| Insertion delay | 350 ps rxclk, 595 ps coreclk | 96.0 ps, 508.0 ps | clock_report.tcl, top-eco-1 |
| Gray pointer buses (8) | 600 ps, spread 150 ps | 122.7 ps, 25.8 ps | flat_timing.sh, top-eco-1 |
| Static IR drop | 3% (2.0% top, 1.0% partition) | 0.46% partition; top 4.19% VDD, 3.29% VSS (missed) | signoff-channel-3, top sign-off run 2 |
| SLVT share | at most 25% of cells | 20.9% partition, 7.1% top | vt_share.py, top-eco-1 |
| Scan | 10 chains, no mixed clocks | all 10 shift 4096 bits clean, 31,327 flops | scan_shift.py on the final netlists |
| Coverage | 90% of lines and branches | 100%, 100% | CI |
| Mutants | 85% general, 70% control | 93.3%, 95.0% (partition) | signoff-channel-3 |
| Block outline | about 2.2:1 | 439.6 x 218.7 um, 96,140 um2, 2.01:1 | measure_outline.py |
| Cells | planned 28,000 per channel, 11,000 top | 73,959 per channel after synthesis (78,876 placed), 5,889 top after synthesis (9,993 placed) | channel-route-2, top-eco-1 |

The partition's outline for the limits: die 88.182 x 201.42 um, core
87.102 x 200.34 um, 56.87% used by 78,876 cells. The block: 439.6 x 218.7 um.
These are not yet in the locked limits, since RTL freeze is not declared.

## Open items

Every miss is listed in `signoff/pending` with its figure and cause.

- Top setup: the register accesses to the pulse memories (`command_addr` and
  `command_wdata` to the SRAMs, and the SRAM words to `u_core_regs.memory_held`)
  cross up to 600 um around the partitions, which block M1 to M6, in one core
  cycle: -508.4 ps at SS on 169 endpoints. The fix is an RTL change, a
  register stage on the SRAM side of each access path, and it is the reason
  RTL freeze is not declared.
- Top hold and the block's coreclk skew: the SRAM clocks and the top's
  register tree arrive apart from the partitions' flops (250.1 ps across
  the block at SS, against 100 ps). After the ECO hold misses only
  at FF: -21.5 ps on `pm_addr` to the SRAMs and -16.9 ps on the `tx*` outputs.
  The SRAM clocks need a tree of their own at the partitions' arrival.
- Top slew: repair after global route stopped the top with GRT-0232, so it is
  skipped, and an ECO ahead of the fill (`flow/cfr_top/eco.tcl`) repairs slew
  and hold on extracted parasitics and routes the signal nets again. 312 pins
  still exceed 320 ps at SS, on nets that came out longer in the new route.
- Top IR drop: 4.19% on VDD and 3.29% on VSS against 2.0%, worst at the SRAMs
  in the 11.6 um channels, which only the few straps between the partitions
  reach.
- Shift: in own flat timing, clock gates' SE pins miss clock-gating setup by
  up to 1.47 ns at SS, since `scan_en` arrives through about 2 ns of buffers
  after its 6 ns input delay. Sign-off, which times clock gates its own way,
  passes shift setup.
- Mutants: three partition survivors (1, 24, 99) are proved equivalent at
  every port of the top (`formal/mutants/run_checks.sh`); two top survivors
  (an equivalent bit, and a change of `tx_data` while `tx_valid` is low) are
  argued in `runs/`.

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
| `make signoff` | both levels to GDS, the hand-off views, `signoff run` at both levels and the own checks |
| `make views` | GDS, LEF, Liberty (three corners), netlist, SPEF and each mode's SDC of both levels, in `build/views` |
| `make own-checks` | scan shift, SLVT share, flat timing with the Gray buses, clock report, outline, reset check |
| `make channel-final`, `make top-final` | one level to GDS |
| `make review-ngen4` | the design review's global route of the top at NGEN 4 |
| `make bench`, `make model`, `make cases` | function checks |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`, `interface.rst`), design review |
| `rtl/` | Verilog, one module per file |
| `tb/` | the self-checking top-level testbench and the four-state reset bench |
| `model/` | bit-accurate reference model and the case generator |
| `tests/cases/` | generated test inputs and expected outputs |
| `flow/` | constraints, ORFS configurations and Tcl hooks for both levels |
| `formal/` | equivalence proofs of surviving mutants |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `scripts/` | the project's own checks |
| `runs/` | the table of runs and a record of each run that decided something |
