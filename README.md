# Spindletree-CFR

Spindletree-CFR is the four-channel crest-factor reduction and DAC saturation
guard of an RF-sampling transmit DAC. It takes four JESD204C links on their own
recovered clocks, deskews them into one 1.2288 GHz core clock, lowers the crest
factor in two peak-cancellation stages per channel, bounds the peaks that the
2x interpolators will make between samples, and clips what is left. It is built
in ASAP7 with OpenROAD-flow-scripts: a channel partition hardened once and
placed four times, and a top with the register bridge, SYSREF alignment,
registers and eight pulse SRAMs.

![Routed top: four partitions, SRAM channels, south strip and keep-out (top-route-6, M2 to M4)](runs/layout_top_route.png)

**Status: both levels are signed off (SIGNOFF PASS).** The partition's whole
sign-off run (signoff-channel-5) and the top's (top-route-6,
`runs/top-route-5.rst`) both give SIGNOFF PASS, with no pending row under any
check. `make signoff` builds both levels to GDS from committed files. The
databases of record were built stage by stage with the same make targets
(top-route-6 from the routed database of top-route-4, whose ECO rounds it
repeated exactly), not in one run from a clean checkout. The own checks pass
on both levels: flat timing in both modes and both corners, the Gray
buses, the clock report, scan shift through all ten chains, the SLVT share,
the outline and the four-state reset check.

**RTL freeze: commit 19c4bf0.** Later RTL changes need a reason from a
report, a review or a failing test. The frozen design's outline, for the
limits:

| Level | Die (um) | Core (um) | Area (um2) | Cells (synthesis / routed) |
|---|---|---|---|---|
| Partition | 88.182 x 201.42 | 87.102 x 200.34 | 17,761.6 | 73,959 / 78,876, 56.87% of the core |
| Block | 439.6 x 218.7 (2.01:1) | 438.696 x 217.62 | 96,140.5 | top 7,387 / 12,403; 291,333 in all |

The outline is not in the locked limits yet, so it stays listed in
`signoff/pending`.

## Targets and results

Figures come from the runs named, recorded in `runs/`. The partition's are
from channel-route-2 and its sign-off run at the frozen RTL
(signoff-channel-5), the top's from top-route-6 (RTL 19c4bf0, flow d010709)
and its whole sign-off run, and the own checks (`make own-checks`) on those
databases.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput per channel | 2 samples per cycle, no stalls | 2.000 | bench `+test=workload` |
| Release to output port | at most 54 cycles, equal in every channel | 53, spread 0 | every aligning bench run |
| Links apart at alignment | up to 6 rxclk cycles | 0 to 6, all 64 arm phases | bench `+test=align_sweep` |
| Partition sign-off | SIGNOFF PASS | PASS, 26 checks | signoff-channel-5 |
| Top sign-off | SIGNOFF PASS | PASS, 29 checks | top-route-6 |
| Partition setup, SS, 5% OCV | at least 0 | +15.7 ps (func), +269.1 ps (shift) | signoff-channel-5 |
| Partition hold, FF | at least 0 | +8.2 ps | signoff-channel-5 |
| Top setup, SS, 5% OCV | at least 0 | +1.6 ps (func), +183.0 ps (shift) | top-route-6 |
| Top hold, FF | at least 0 | +12.2 ps; output hold passes | top-route-6 |
| Flat setup and hold across the block | at least 0 | func +1.6 ps at SS, +8.6 ps hold at FF; shift +183.0 ps, +8.6 ps | flat_timing.sh, top-route-6 |
| Top signal slew, capacitance, fanout | Liberty and SDC limits | no pin over | top-route-6 |
| Clock slew at the registers, TT | 60 ps | 52.4 ps | top-route-6 |
| Top DRC, LVS | clean | clean (0 violations in the deck's windows, GDS equal to the database) | top-route-6 |
| Partition utilization | 58% | 56.87% | measure_outline.py, channel-route-2 |
| Channel between partitions | at most 12 um | 11.61 um (all three) | measure_outline.py, top-route-6 |
| Skew within a partition | 80 ps per domain | 41.2 ps coreclk, 8.3 ps rxclk | clock_report.tcl, top-route-6 |
| Skew, coreclk across the block | 100 ps | 59.6 ps at SS, 40.3 ps at FF | clock_report.tcl, top-route-6 |
| Insertion delay | 350 ps rxclk, 595 ps coreclk | 96.0 ps, 402.4 ps | clock_report.tcl, top-route-6 |
| Gray pointer buses (8) | 600 ps, spread 150 ps | 122.7 ps, 25.8 ps | flat_timing.sh, top-route-6 |
| Static IR drop | 3% (2.0% top, 1.0% partition) | 0.46% partition; top 1.14% VDD, 1.40% VSS | signoff-channel-5, top-route-6 |
| Power, top's workload | reported | 131.3 mW (4.6 mW clock), partitions 21.07 mW each | top-route-6 |
| SLVT share | at most 25% of cells | 20.9% partition, 11.6% top | vt_share.py, top-route-6 |
| Scan | 10 chains, no mixed clocks | all 10 shift at least 4096 bits clean, 31,861 flops | scan_shift.py on the final netlists |
| Coverage | 90% of lines and branches | 100%, 100% | CI |
| Mutants | 85% general, 70% control | 93.3%, 95.0% (partition); 96.7%, 95.0% (top) | signoff-channel-5, top-route-6 |
| Block outline | about 2.2:1 | 439.6 x 218.7 um, 96,140.5 um2, 2.01:1 | measure_outline.py |
| Cells | planned 28,000 per channel, 11,000 top | 73,959 per channel after synthesis (78,876 placed), 7,387 top after synthesis (12,403 placed) | channel-route-2, top-route-6 |

## Open items

Each is listed in `signoff/pending`.

- The outline has not joined the locked limits. It is reported above and in
  the plan.
- The block outline is 2.01:1, not the planned 2.2:1, because the partitions
  grew while the channels and the keep-out column kept their widths (plan,
  Size and outline).

Seen and left alone:

- The partitions' timing views give their flops about 120 ps of clock
  latency, flat timing about 200 ps (the views see an ideal edge at the
  clock pin). The top's tree is balanced to the flat figure, so sign-off,
  which reads the views, sees the partitions' outputs early, and hold repair
  covers it. Flat timing passes in both modes and both corners.
- Setup at the top is met with little room: +1.6 ps at SS in sign-off and in
  flat timing, on the synchronized core reset into the register
  map's alignment delays.
- Sign-off judges clock slew at the registers' clock pins. The tree's inner
  pins are not judged; the moved leaf buffers' input pins see 68 to 71 ps at
  TT on the flow's own extraction, and three other inner pins 62 to 67 ps.
- A change ahead of the top's ECO reshuffles every route after it, so the
  ECO's outcome is not stable against small changes upstream (top-route-5).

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
