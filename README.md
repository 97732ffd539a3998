# Spindletree-CFR

Spindletree-CFR is the four-channel crest-factor reduction and DAC saturation
guard of an RF-sampling transmit DAC. It takes four JESD204C links on their own
recovered clocks, deskews them into one 1.2288 GHz core clock, lowers the crest
factor in two peak-cancellation stages per channel, bounds the peaks that the
2x interpolators will make between samples, and clips what is left. It is built
in ASAP7 with OpenROAD-flow-scripts: a channel partition hardened once and
placed four times, and a top with the register bridge, SYSREF alignment,
registers and eight pulse SRAMs.

![Routed top: four partitions, SRAM channels, south strip and keep-out (top-route-3, M2 to M4)](runs/layout_top_route.png)

**Status: the partition is signed off (SIGNOFF PASS); the top is not.** Both
levels reach GDS from a clean checkout. The top's whole sign-off run
(top-route-3) passes DRC, LVS, grid, static IR drop, routing, equivalence,
gate-level simulation, power, mutants and the partition's level check. It
misses setup by 124.6 ps at SS on 138 endpoints, hold by 5.2 ps at FF on 7,
signal slew on 47 pins and clock slew on the 5 pins of one leaf (see Open
items). The own checks pass, the block's coreclk skew included. RTL freeze is
not declared. Since then the RTL has gained per-channel command decode and
reset registers in the top (2518658, 19c4bf0) for those setup paths, and the
top's flow keeps extracted parasitics in every ECO round; the top built on
them (top-route-4, `runs/top-route-4.rst`) ended its ECO with 3 slews and no
setup or hold endpoint on its own extraction, but has no sign-off run yet, so
the figures below remain those of top-route-3.

## Targets and results

Figures come from the runs named, recorded in `runs/`. The partition's are
from channel-route-2 and its sign-off run on the current RTL
(signoff-channel-4, RTL of 2290d2f), the top's from top-route-3 (RTL of
2290d2f, flow of eb06a22) and its whole sign-off run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput per channel | 2 samples per cycle, no stalls | 2.000 | bench `+test=workload` |
| Release to output port | at most 54 cycles, equal in every channel | 53, spread 0 | every aligning bench run |
| Links apart at alignment | up to 6 rxclk cycles | 0 to 6, all 64 arm phases | bench `+test=align_sweep` |
| Partition sign-off | SIGNOFF PASS | PASS, 26 checks | signoff-channel-4 |
| Partition setup, SS, 5% OCV | at least 0 | +15.7 ps (func), +269.1 ps (shift) | signoff-channel-4 |
| Partition hold, FF | at least 0 | +8.2 ps | signoff-channel-4 |
| Top setup, SS | at least 0 | -124.6 ps, 138 endpoints (missed) | top-route-3 |
| Top hold, FF | at least 0 | -5.2 ps, 7 endpoints (missed); output hold passes | top-route-3 |
| Top signal slew, SS | 320 ps | 47 pins over, worst 390.6 ps (missed) | top-route-3 |
| Top DRC, LVS | clean | clean | top-route-3 |
| Partition utilization | 58% | 56.87% | measure_outline.py, channel-route-2 |
| Channel between partitions | at most 12 um | 11.61 um (all three) | measure_outline.py, top-route-3 |
| Skew within a partition | 80 ps per domain | 41.2 ps coreclk, 8.3 ps rxclk | clock_report.tcl, top-route-3 |
| Skew, coreclk across the block | 100 ps | 70.8 ps at SS, 49.3 ps at FF | clock_report.tcl, top-route-3 |
| Insertion delay | 350 ps rxclk, 595 ps coreclk | 96.0 ps, 380.0 ps | clock_report.tcl, top-route-3 |
| Gray pointer buses (8) | 600 ps, spread 150 ps | 122.7 ps, 25.8 ps | flat_timing.sh, top-route-3 |
| Static IR drop | 3% (2.0% top, 1.0% partition) | 0.46% partition; top 1.14% VDD, 1.40% VSS | signoff-channel-4, top-route-3 |
| SLVT share | at most 25% of cells | 20.9% partition, 13.0% top | vt_share.py, top-route-3 |
| Scan | 10 chains, no mixed clocks | all 10 shift 4096 bits clean, 31,821 flops | scan_shift.py on the final netlists |
| Coverage | 90% of lines and branches | 100%, 100% | CI |
| Mutants | 85% general, 70% control | 93.3%, 95.0% (partition); 96.7%, 95.0% (top) | signoff-channel-4, top-route-3 |
| Block outline | about 2.2:1 | 439.6 x 218.7 um, 96,140 um2, 2.01:1 | measure_outline.py |
| Cells | planned 28,000 per channel, 11,000 top | 73,959 per channel after synthesis (78,876 placed), 7,131 top after synthesis (11,454 placed) | channel-route-2, top-route-3 |

The partition's outline for the limits: die 88.182 x 201.42 um, core
87.102 x 200.34 um, 56.87% used by 78,876 cells. The block: 439.6 x 218.7 um.
These are not yet in the locked limits, since RTL freeze is not declared.

## Open items

Every miss is listed in `signoff/pending` with its figure and cause.

- Top setup, -124.6 ps at SS on 138 endpoints. The register map's decode
  registers reach the channel registers, which stand beside the partitions'
  pins up the channels, in one core cycle (69 endpoints), and the
  synchronized core reset reaches the pulse-memory registers in all four
  channels in one cycle (68). Both are single-cycle paths today; a register
  stage in each channel, or a written multicycle exception with its
  testbench assertion, is the fix, and it is the reason RTL freeze is not
  declared. The ECO's last round also repaired on placement estimates, which
  did not show these paths (see below).
- Top hold, -5.2 ps at FF on 7 endpoints: partition status outputs into the
  channel registers. Flat timing, which sees the partitions' real clock
  arrival, passes them (+5.8 ps at FF).
- Top signal slew: 47 pins over 320 ps at SS, worst 390.6 ps. The ECO
  routes every signal net again after each repair, and once a round splits
  any net it repairs on placement estimates, which hid these.
- Top clock slew: 84.1 ps at TT against 60 ps on 5 pins of one leaf along
  the strip, which is still 89 um wide after its split in two.
- The partitions' timing views give their flops about 120 ps of clock
  latency, flat timing about 200 ps (the partition's clock pin sees the top's
  clock slew, the views an ideal edge). The top's tree is balanced to the
  flat figure, so sign-off, which reads the views, sees the partitions'
  outputs early, and hold repair covers it.

Closed in this round: the pulse-memory register accesses (-508.4 ps before),
hold on the SRAM pins and on `tx*`, the block's coreclk skew (250.1 ps
before), static IR drop at the SRAMs (4.19% before), and the clock-gate
enable timing in shift (-1,472 ps before, now +860.5 ps in flat timing).
Mutant survivors: the partition's 1, 24 and 99 and the top's 2 and 100 are
proved equivalent at the ports with SymbiYosys (`formal/mutants/run_checks.sh`,
ten jobs, four of which must fail and do).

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
