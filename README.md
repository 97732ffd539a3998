# Spindletree-CFR

Spindletree-CFR is the four-channel crest-factor reduction and DAC saturation
guard of an RF-sampling transmit DAC. It takes four JESD204C links on their own
recovered clocks, deskews them into one 1.2288 GHz core clock, lowers the crest
factor in two peak-cancellation stages per channel, bounds the peaks that the
2x interpolators will make between samples, and clips what is left. It is built
in ASAP7 with OpenROAD-flow-scripts: a channel partition hardened once and
placed four times, and a top with the register bridge, SYSREF alignment,
registers and eight pulse SRAMs.

![Routed top of record: four partitions, SRAM channels, south strip and keep-out (signoff-clean-6, M2 to M4)](runs/layout_top_route.png)

**Build of record: commit e407e0e.** Its top and hand-off views were built
from a clean build folder and signed off in signoff-clean-6
(`runs/signoff-clean-6.rst`). The partition's layout is that of
signoff-clean-5, a clean `make signoff` of 9d40261, because its flow's inputs
have not changed since but for one line that the flow ignores. Verdicts:

    SIGNOFF PASS cfr_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cfr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own checks pass on those databases: the four-state reset, scan shift
through every chain, SLVT share, flat timing of both levels with the Gray
buses, the clock reports, the outline, the link-skew record and the views
check. The views check now holds every model to flat timing within 5.5 ps,
against its 10 ps, the block's scan inputs among them (11.3 and 13.2 ps in
signoff-clean-5).

`signoff run --release` ran once on the same databases at 7a91e78, beside
two other runs. cfr_channel ended FAIL on one item only: the kernel killed
its routing rule check's OpenROAD for lack of memory, and the same check
passes in the sign-off above. cfr_top gave SIGNOFF PASS (30 passed). Neither was run again.

Release 1.0 (commit 31bb7f0, signoff-clean-3) was the build of record before
these mends. The commits after it mend three faults found against the specification,
each with a bench test or a run that failed before the mend:

- Samples before the stream. A peak near the start of a stream put pulse terms
  on the zero words that the read side feeds while a channel is stopped.
  Stage 2 and the final clip then treated them as signal: with a peak at
  sample 0, word 0 came out clipped where the reference model has nothing to
  clip. Each stage now clears its output register for a word that the
  word-valid pipeline marks as not part of the stream (9d40261), and the
  latency stays 53. The bench case `stream_start` (in `+test=boundary`)
  compares four such streams with the model.
- Releases without an open. A release that no open preceded decided nothing
  (STATUS 0x000), and an open in the release's own cycle opened the window
  after the decision was missed, so a stopped channel's buffer overflowed
  (0x004). The top now sends no open that would not come before the release,
  and a release whose buffer is still held ends as a late link (a6ebfa3).
  `+test=errors` checks three such delay pairs and the recovery.
- Flat timing on a negative slack. The flat timing check failed only on a
  missing path, pin or clock. It now fails on any group or partition boundary
  whose worst setup or hold slack is below zero, in every mode and corner
  (4810f8c). It was seen to fail on the partition's placed database
  (`runs/flat-check-1.rst`).

The same build carries the work that had been made ready for release 1.1:

- A build repeats when `NUM_CORES` and `TOP_THREADS` are the same, however
  many CPUs it can see. The Makefile sets `OMP_NUM_THREADS` from the thread
  counts (`runs/repeat-1.rst`).
- The top's flow and sign-off read the partition's derated models: the late
  one at SS and TT and the early one at FF, with no second derate on them
  (a reason under `[timing]` in `signoff/cfr_top.toml`). Sign-off takes one
  Liberty per corner, so hold at SS is read on the late model and setup at
  FF on the early one. Flat timing of the block, which runs both checks at
  every corner, covers them. The flow's extra 25 ps of hold uncertainty at the
  pulse SRAMs is gone (`runs/top-models.rst`).
- Every model limits the transition at its inputs to 150 ps, and at the
  scan inputs (`scan_in`, `scan_en`) to 25 ps, the range in which its scalar
  input constraints hold. The partition's views are written at a 30 ps
  coreclk budget, a little above the 22 ps that the top's tree gives there.
  Both close the views check's miss at the block's scan inputs
  (`runs/views-scan-1.rst`).
- After the ECO's last route, drivers of pins within 10% of the 320 ps slew
  limit take the SLVT flavour of their cell, which needs no new routing
  (`flow/cfr_top/slew_swap.tcl`). Before it, a net that the last ECO round
  added could come out over the limit (333.3 ps in top-models-3). In
  signoff-clean-6 it found no pin near a limit.
- A last stage of `make top-final` gives the cells on any setup path below
  15 ps the SLVT flavour of their cell, again with no new routing
  (`flow/cfr_top/setup_swap.tcl`). In signoff-clean-6 the last route had
  left one path across the block at -27.3 ps, and 11 cells on it were
  swapped.
- The abstracts obstruct the level's own layers only, leave the PLL keep-out
  open on every layer, and carry `VDD` and `VSS` as power and ground pins
  (`runs/abstract-1.rst`).
- Shift-mode models of both levels, and a views check that holds the block's
  shift models and the partition's own func models to flat timing
  (`runs/views-shift-1.rst`, `runs/views-cfg-1.rst`).

**RTL freeze: commit 19c4bf0.** Later changes: in the top, each for a
limiting path, the core reset through copy registers of equal depth and the
command bus copied per channel column (ed611b1, adea459), and a command stage
loaded every cycle ahead of any decode (aa759b8). The mends above change the
partition's buffer read side and stages and the top's SYSREF sequencer
(a6ebfa3, 9d40261).

| Level | Die (um) | Core (um) | Area (um2) | Cells (synthesis / routed) |
|---|---|---|---|---|
| Partition | 92.016 x 189.54 (1:2.06) | 90.936 x 188.46 | 17,440.7 | 74,002 / 79,210, 57.76% of the core |
| Block | 455.152 x 206.82 (2.20:1) | 454.248 x 205.74 | 94,134.5 | top 7,661 / 12,996, with four partitions of 79,210 routed |

## Targets and results

Figures come from signoff-clean-6 (commit e407e0e) and the own checks that it
ran, unless the row names another run. The partition's figures are those of
its layout from signoff-clean-5, and its sign-off in signoff-clean-6 gave the
same.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput per channel | 2 samples per cycle, no stalls | 2.000 | bench `+test=workload` |
| Release to output port | at most 54 cycles, equal in every channel | 53, spread 0 | every aligning bench run |
| Links apart at alignment | up to 6 rxclk cycles | 0 to 6, 273 alignments in 6 runs, all sample-aligned, latency 53 in every channel | `doc/link_skew.rst` (RTL) |
| Partition sign-off | SIGNOFF PASS | PASS (27 passed, record not compared) | signoff-clean-6 |
| Top sign-off | SIGNOFF PASS | PASS (29 passed) | signoff-clean-6 |
| Partition setup, SS, 5% OCV | at least 0 | +10.1 ps (func), +284.5 ps (shift) | signoff-clean-6 |
| Partition hold, FF | at least 0 | +6.4 ps | signoff-clean-6 |
| Top setup, SS, 5% OCV | at least 0 | +63.1 ps (func), +197.9 ps (shift) | signoff-clean-6 |
| Top hold, FF | at least 0 | +7.1 ps | signoff-clean-6 |
| Flat setup and hold across the block | at least 0, every group and partition boundary, both modes, SS, TT and FF | func setup +10.1 ps (SS), hold +7.1 ps (FF); shift setup +197.9 ps (SS), hold +7.1 ps (FF); every group and boundary at or above 0 at SS, TT and FF | flat_timing.sh, signoff-clean-6 |
| Signal slew | 320 ps | partition 281.4 ps (SS); top no pin over its limit, the nearest `u_ch1/scan_in[4]` at 17.1 ps against the model's 25 ps | signoff-clean-6 |
| Clock slew at the registers, TT | 60 ps | 27.3 ps partition, 36.4 ps top | signoff-clean-6 |
| Partition clock-pin budget | 30 ps coreclk, 25 ps rxclk at SS | 21.6 to 22.4 ps, 23.8 to 23.9 ps | clock_report.tcl, signoff-clean-6 |
| DRC, LVS | clean | clean at both levels | signoff-clean-6 |
| Partition die area | at most 17,600 um2 | 17,440.7 um2 | signoff-clean-6 |
| Block die area, aspect ratio | at most 94,900 um2, 2.1 to 2.3 | 94,134.5 um2, 2.20:1 | signoff-clean-6 |
| Partition utilization | 58% | 57.76% (9,898.7 um2 of cells in a 17,138 um2 core) | signoff-clean-6 |
| Channel between partitions | at most 12 um | 11.664 um (all three) | measure_outline.py, signoff-clean-6 |
| Skew, coreclk in a partition | 80 ps | 35.5 ps at SS | clock_report.tcl, signoff-clean-6 |
| Skew, coreclk across the block | 100 ps | 57.9 ps at SS, 43.7 ps at FF | clock_report.tcl, signoff-clean-6 |
| Insertion delay | 350 ps rxclk, 595 ps coreclk | 97.2 ps, 468.7 ps | clock_report.tcl, signoff-clean-6 |
| Gray pointer buses (8) | 600 ps, spread 150 ps | 133.4 ps, 33.4 ps | `doc/gray_buses.rst`, signoff-clean-6 |
| Static IR drop | 3% (2.0% top, 1.0% partition) | top 1.08%, partition 0.52% | signoff-clean-6 |
| Power, top's workload | reported | 130 mW (top), partitions 20.7 mW each | signoff-clean-6 |
| SLVT share | at most 25% of cells | 20.0% partition, 10.7% top | vt_share.py, signoff-clean-6 |
| Coverage | 90% of lines and branches | 100%, 100% (partition 390 lines, 122 branches) | signoff-clean-6 |
| Mutants | 85% general, 70% control | 93.3%, 95.0% (partition); 96.7%, 95.0% (top) | signoff-clean-6 |
| Hand-off views agree with flat timing | views check, 10 ps | PASS: worst 5.5 ps in the block's func and shift models (SS), 3.8 ps at FF, 0.1 ps in the partition's func models; the block's scan inputs 5.5 ps (13.2 ps in signoff-clean-5) | signoff-clean-6 |

## Open items

Sign-off passes at both levels, and so does every own check.
`signoff/pending` is empty. Weaknesses found are left in place:

- Sign-off takes one Liberty per corner, so the top's hold at SS is read on
  the partition's late model and setup at FF on the early one. Flat timing of
  the block runs both checks at every corner and is the check of those paths.
- The hand-off models' input constraints are scalars taken under a BUFx2
  input transition (about 11 ps), which holds within the views check's 10 ps
  only while the level above drives the pins sharply: 25 ps at most at the
  scan inputs, where the first gate slowed by 0.38 ps for each ps of extra
  transition (views-scan-1). A clock-to-output table is exact only at the
  constraints' 5 fF load. The partition's shift models are checked only
  through the block, and the typical corner only for its arcs.
- The pulse SRAM has only a typical timing view and an abstract: its timing
  at SS and FF is the typical view derated by 10%, its power is the model's,
  and its cell is empty in the block's GDS.
- The platform's SRAM model (`fakeram7_64x21.v`) ORs each write into the old
  word. Sign-off's bench uses its own model; `link_skew.py` compiles a copy
  with a plain write; the reset check and the scan shift use the model as
  shipped, which neither of them writes.
- The tree's inner pins at TT see up to 77.9 ps (partition) and 173.5 ps
  (top, at `clock_delay_423/A`, a BUFx2 of a delay chain); sign-off judges
  clock slew only at register pins, where it is 27.3 and 36.4 ps.
- After the ECO's last route, the slew and setup stages can only swap cells
  to SLVT. A pin still near its slew limit, or a path still below 15 ps, with
  every cell already SLVT is left to sign-off. Neither stage checks hold
  after its swaps; in signoff-clean-6 the 11 swapped cells lie on one long
  path, and hold at FF is +7.1 ps.
- The partition's layout in the build of record comes from signoff-clean-5.
  Its own flow was not run again at e407e0e; its inputs differ only in the
  coreclk budget line, which the flow ignores behind its driving cell.
- The flow's own `make lvs` is not used (it fails as installed); sign-off's
  LVS traces the GDS's metal and vias to the cells' pins.
- The link-skew record runs on RTL only, as `doc/link_skew.rst` states; its
  three-seed alignment set was not run on the final netlists.
- The interface document gives the register access time from the RTL's
  synchronizers (at most 4 register clock cycles for a register access and 5
  for a pulse memory access). The bench samples `reg_ack` one edge after it
  rises and so reads one cycle more. No bench run measures the edge itself.

Mutant survivors. The partition's 1 and 24 and the top's two (the inverted
`part_low_11[3]` of `cfr_final_clip.v` line 46, and the inverted `!rst_n` of
`cfr_generator.v` line 31) are proved equivalent at the ports with
SymbiYosys (`formal/mutants/run_checks.sh`, thirteen jobs, five of which must
fail and do; all ran at 8fb478f). The partition's 98, `rst_n` stuck at 0 in
the same clock enable, is the mutant that those proofs draw as 99.

The partition's 94 holds stage 1's detection clock gate open (`cfr_stage.v`
line 56). Sign-off's own run proved it equivalent in signoff-clean-6 and
left it a survivor in signoff-clean-5. The project's proof (`m94_detect`,
k-induction) shows the stage's ports (`out_data`, `parity_error`,
`peak_drop`, `gen_busy`, `pm_read`, `pm_addr`) and what a generator loads
(grant, peak lane and scale) equal in every cycle after the first core
reset. It assumes only that this reset lasts the interface's 16 cycles and
that `scan_en` is low. The delay lines, pulse words, multipliers and root
tables are free inputs paired between the two copies. A cover run reaches a
grant on the first cycle that allocation allows after an enable, with the
original's detection registers stale. With allocation opening 4 cycles after
an enable instead of 9, the same check fails, as it must.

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
17 to 25 minutes on an idle machine, and 35 minutes beside a full build.

Other targets:

| Target | Does |
|---|---|
| `make signoff` | both levels to GDS, the hand-off views, then `signoff run --record` at both levels beside the own checks, the views check and the link-skew record, each run to the end (about 5.5 hours on 8 threads) |
| `make views` | GDS, LEF, Liberty (late and early at three corners in func and shift, with the derates), netlist, SPEF and each mode's SDC of both levels, in `build/views`, then the views check |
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
