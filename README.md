# Spindletree-CFR

Spindletree-CFR is the four-channel crest-factor reduction and DAC saturation
guard of an RF-sampling transmit DAC. It takes four JESD204C links on their own
recovered clocks, deskews them into one 1.2288 GHz core clock, lowers the crest
factor in two peak-cancellation stages per channel, bounds the peaks that the
2x interpolators will make between samples, and clips what is left. It is built
in ASAP7 with OpenROAD-flow-scripts: a channel partition hardened once and
placed four times, and a top with the register bridge, SYSREF alignment,
registers and eight pulse SRAMs.

![Top level placed on its floorplan (top-place-2)](runs/layout_top_place.png)

**Status: not signed off.** This is the trial-netlist pass: specification,
model, RTL and testbench are complete at full size, and both levels are placed
on their designed floorplans. Clock trees, routing, scan stitching, GDS and the
full sign-off run are still open (see Open items).

## Targets and results

Figures come from the runs named in `runs/README.rst`, all made on the RTL of
commit 271b5e7 (the trial netlist), with the flow settings of the commit that
records them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput per channel | 2 samples per cycle, no stalls | 2.000 | bench `+test=workload` |
| Release to output port | at most 54 cycles, equal in every channel | 53, spread 0 | every aligning bench run |
| Links apart at alignment | up to 6 rxclk cycles | 0 to 6, all 64 arm phases | bench `+test=align_sweep` |
| Setup at SS, 5% OCV, 25 ps uncertainty (partition, placed) | within 41 ps at placement | -17.2 ps (TNS -27.4 ps) | channel-place-2 |
| Setup at SS (top, placed) | within 41 ps at placement | +53.0 ps | top-place-2 |
| Partition utilization | 58% final | 54.0% at placement | channel-place-2 |
| Channel between partitions | at most 12 um | 11.61 um | top-place-2 |
| Keep-out | 40 x 40 um, south-east, no cells or signal wires | placement blockage and obstruction on every layer | top-place-2 |
| Routing layers | partition M1-M6, top M1-M7 | set in both flows, checked in CI | CI floorplan checks |
| SLVT share | at most 25% of cells | 20.1% partition, 23.5% top, at placement | channel-place-1, top-place-1 |
| Skew, insertion delay | 80/100 ps, 350/595 ps | open: no clock tree yet | |
| Gray bus delay and spread | 600 ps, 150 ps | open: flat timing after routing | |
| Static IR drop | 3% (2.0% top, 1.0% partition) | open: after routing | |
| Block outline | about 2.2:1 | 439.6 x 218.7 um, 2.01:1; partition 88.2 x 201.4 um | top-place-2 |
| Cells | planned 28,000 per channel, 11,000 top | 73,959 per channel, 5,295 top | channel-synth-2, top-place-2 |

The channel is about 2.6 times its planned size at the smallest allowed
generator count (NGEN 2). The arithmetic the specification fixes (both lanes'
scale, the inter-sample window bound and its gain, all pipelined for 813.8 ps)
is where the cells go; the breakdown is in `runs/`.

## Open items

Everything not yet met is listed in `signoff/pending` with its figure.

- Clock trees, routing, antenna, DRC, LVS, power and IR at both levels.
- Scan: flops swapped at placement, chains not stitched, so the shift-mode
  simulation through every chain has not run.
- Flat timing across the hierarchy and the Gray bus report.
- Coverage (99.7% of lines, 99.6% of branches in a development run) is not
  in CI yet, and gate-level simulation has not run.
- Two mutants survive: one is equivalent (a bit that never reaches the used
  product bits) and one only changes `tx_data` while `tx_valid` is low; no
  input the specification allows shows either.
- The worst placed path of the partition is -17.2 ps, in the final gain's
  table look-up; the partition-facing slacks at the top rest on views without
  a clock tree.
- The top's own flops are not yet swapped for scan flops.
- No bench case yet disables a stage with a peak still in its detector and
  enables it again (second review, case 1).

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD
and Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-check and latency count, the check that the committed
cases equal the generator's, the bench at both levels, the mutants at the top, the partition through global placement with its constraint, supply and
floorplan checks, `signoff run --early` on both levels, and the top through its
floorplan with its floorplan check.

Other targets: `make bench`, `make model`, `make cases`, `make channel-place`,
`make top-place`, `make top-early`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`, `interface.rst`), design review |
| `rtl/` | Verilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | bit-accurate reference model and the case generator |
| `tests/cases/` | generated test inputs and expected outputs |
| `flow/` | constraints, ORFS configurations and Tcl hooks for both levels |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `scripts/` | the project's own checks |
| `runs/` | the table of runs and a record of each run that decided something |
