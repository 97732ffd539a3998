# Spindletree-CFR

Spindletree-CFR is the four-channel crest-factor reduction and DAC saturation
guard of an RF-sampling transmit DAC. It takes four JESD204C links on their own
recovered clocks, deskews them into one 1.2288 GHz core clock, lowers the crest
factor in two peak-cancellation stages per channel, bounds the peaks that the
2x interpolators will make between samples, and clips what is left. It is built
in ASAP7 with OpenROAD-flow-scripts: a channel partition hardened once and
placed four times, and a top with the register bridge, SYSREF alignment,
registers and eight pulse SRAMs.

![Routed top of record: four partitions, SRAM channels, south strip and keep-out (signoff-clean-2, M2 to M4)](runs/layout_top_route.png)

**Release 1.0.** Commit 31bb7f0 was built and signed off in one clean
`make signoff` (signoff-clean-3, `runs/signoff-clean-3.rst`, 3 h 40 min on 8
threads), which ran every step to the end without an error:

    SIGNOFF PASS cfr_channel: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cfr_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

`signoff run --release` on the same databases, from the project's checkout
with its locked limits and recorded figures, passed at both levels:

    SIGNOFF PASS cfr_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cfr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The outline goals are met at both levels, and every own check passes on
those databases: the block's flat timing in func and shift at SS, TT and FF,
the Gray buses, the clock reports, the outline, scan shift, SLVT share, the
four-state reset, the link-skew record and the views check.

signoff-clean-3 repeats signoff-clean-2 (commit aa759b8, `runs/signoff-clean-2.rst`)
exactly: both ran at 8 threads pinned to eight CPUs, both levels' routed
netlists are the same byte for byte, and sign-off recorded the same figures. The figures below are quoted
from signoff-clean-2 and hold for both. Between the two, 31bb7f0 rewrote the
hand-off views' timing models. `write_timing_model` leaves the derates out
and writes one clock-to-output delay, the latest, for both analyses, so the
block's model was optimistic against flat timing by up to 56.3 ps and the
views check failed in signoff-clean-2. Each model arc is now measured and
written into a late and an early library per corner, and the model agrees
with flat timing within 8.4 ps at every port group (`runs/views-derate-1.rst`).

Release 1.0 is the commit that adds this paragraph. After 31bb7f0 it changes
only documents and run records.

Open at release 1.0: nothing that sign-off or the own checks judged. Weaknesses
found later are listed under Open items below.

**Since release 1.0.** The commits after 76ba549 prepare release 1.1. None
of them has been through a clean `make signoff` yet, so release 1.0 stays the
signed-off release, and the targets table below still quotes its build. The
changes and the runs that show them:

- A build repeats when `NUM_CORES` and `TOP_THREADS` are the same, however
  many CPUs it can see. OpenROAD's OpenMP pool followed the CPUs in view, and
  the repair at global route gave other results with another pool size, so an
  unpinned rebuild of release 1.0 on 15 CPUs built another partition. The
  Makefile now sets `OMP_NUM_THREADS` from the thread counts. Built from clean
  clones of a52fb2c, pinned to eight CPUs and unpinned, the partition came out
  as the record's at global route both times, and the unpinned one went on to
  give the record's `6_final.v` (`runs/repeat-1.rst`).
- The top's flow and sign-off read the partition's derated models: the late
  one at SS and TT and the early one at FF, with no second derate on them
  (a reason under `[timing]` in `signoff/cfr_top.toml`). Sign-off takes one
  Liberty per corner, so hold at SS is read on the late model and setup at
  FF on the early one. Both are optimistic by the spread between the two
  models, and flat timing of the block, which runs both checks at every
  corner, covers them.
- The flow's extra 25 ps of hold uncertainty at the pulse SRAMs is gone. On
  the derated models a top built without it holds the pm paths at +17.3 ps
  in flat timing at FF, and sign-off reads them within 3.9 ps of that
  (top-models-2, `runs/top-models.rst`). In that build hold out of a
  partition agrees with flat timing within 4 ps (tx, pm, stat), against 9 to
  12 ps on the nominal models.
  The groups still over 10 ps in the boundary table (rx, align and cfg setup,
  tx hold in top-models-3, scan) have their causes in that record.
- Every model limits the transition at its inputs to 150 ps, the range in
  which its scalar input constraints hold. Nothing had limited it, and the
  top delivered 646 ps to a partition's `scan_in[0]` unseen by repair and
  sign-off.
- The abstracts obstruct the level's own layers only (M1 to M7 and V1 to V6
  at the top, M1 to M6 in the partition), leave the PLL keep-out open on
  every layer, and carry `VDD` and `VSS` as power and ground pins on the
  supply straps. The views check reads them with OpenROAD
  (`runs/abstract-1.rst`).
- Shift-mode models of both levels, and a views check that holds the block's
  shift models and the partition's own func models to flat timing
  (`runs/views-shift-1.rst`). The block's scan inputs miss the 10 ps and
  stay failing, with their cause in Open items.
- The views check times both sides with the clock ports at the transition
  budgets that the views are written with, and the models keep a BUFx2's
  extra delay into each input wire's RC in their input constraints. The
  partition's func models now agree with its flat timing within 0.1 ps
  (`runs/views-cfg-1.rst`).

**RTL freeze: commit 19c4bf0**, with later changes in the top only, each for
a limiting path: the core reset through copy registers of equal depth and
the command bus copied per channel column (ed611b1, adea459), and a command
stage loaded every cycle ahead of any decode (aa759b8). The partition's RTL
is unchanged since the freeze.

| Level | Die (um) | Core (um) | Area (um2) | Cells (synthesis / routed) |
|---|---|---|---|---|
| Partition | 92.016 x 189.54 (1:2.06) | 90.936 x 188.46 | 17,440.7 | 73,959 / 78,948, 57.87% of the core |
| Block | 455.152 x 206.82 (2.20:1) | 454.248 x 205.74 | 94,134.5 | top 7,671 / 12,788; 291,631 in all |

## Targets and results

Figures come from signoff-clean-2 (commit aa759b8) and signoff-clean-3
(commit 31bb7f0), the clean `make signoff` runs of record, which built the
same databases, and from the own checks that they ran, unless the row names
another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput per channel | 2 samples per cycle, no stalls | 2.000 | bench `+test=workload`, signoff-clean-2 |
| Release to output port | at most 54 cycles, equal in every channel | 53, spread 0 | every aligning bench run, signoff-clean-2 |
| Links apart at alignment | up to 6 rxclk cycles | 0 to 6, 273 alignments in 6 runs, all sample-aligned, latency 53 in every channel | `doc/link_skew.rst` (RTL), signoff-clean-2 |
| Partition sign-off | SIGNOFF PASS | PASS (26 passed) | signoff-clean-2, signoff-clean-3 |
| Top sign-off | SIGNOFF PASS | PASS (28 passed) | signoff-clean-2, signoff-clean-3 |
| Release bars | `signoff run --release` PASS | PASS at both levels (28 and 30 passed) | signoff-clean-2 and signoff-clean-3 databases |
| Partition setup, SS, 5% OCV | at least 0 | +22.3 ps (func), +287.7 ps (shift) | signoff-clean-2 |
| Partition hold, FF | at least 0 | +9.0 ps | signoff-clean-2 |
| Top setup, SS, 5% OCV | at least 0 | +130.1 ps (func), +148.4 ps (shift) | signoff-clean-2 |
| Top hold, FF | at least 0 | +9.9 ps | signoff-clean-2 |
| Flat setup and hold across the block | at least 0 | func setup +22.3 ps (SS), hold +9.0 ps (FF); shift setup +148.4 ps; every corner passes | flat_timing.sh, signoff-clean-2 |
| Signal slew | 320 ps | no pin over, both levels | signoff-clean-2 |
| Clock slew at the registers, TT | 60 ps | 25.6 ps partition, 32.5 ps top | signoff-clean-2 |
| Partition clock-pin budget | 65 ps coreclk, 25 ps rxclk at SS | 22.4 to 23.1 ps, 23.8 to 23.9 ps | clock_report.tcl, signoff-clean-2 |
| DRC, LVS | clean | clean at both levels | signoff-clean-2 |
| Partition die area | at most 17,600 um2 | 17,440.7 um2 | signoff-clean-2 |
| Block die area, aspect ratio | at most 94,900 um2, 2.1 to 2.3 | 94,134.5 um2, 2.20:1 | signoff-clean-2 |
| Partition utilization | 58% | 57.87% | signoff-clean-2 |
| Channel between partitions | at most 12 um | 11.664 um (all three) | measure_outline.py, signoff-clean-2 |
| Skew, coreclk in a partition | 80 ps | 37.1 ps at SS | clock_report.tcl, signoff-clean-2 |
| Skew, coreclk across the block | 100 ps | 62.6 ps at SS, 46.3 ps at FF | clock_report.tcl, signoff-clean-2 |
| Insertion delay | 350 ps rxclk, 595 ps coreclk | 97.0 ps, 449.4 ps | clock_report.tcl, signoff-clean-2 |
| Gray pointer buses (8) | 600 ps, spread 150 ps | 129.7 ps, 25.2 ps (SS) | `doc/gray_buses.rst`, signoff-clean-2 |
| Static IR drop | 3% (2.0% top, 1.0% partition) | top 1.08%, partition 0.51% | signoff-clean-2 |
| Power, top's workload | reported | 129.2 mW (top, 121.7 mW of it the SRAMs' model), partitions 20.6 mW each | signoff-clean-2 |
| SLVT share | at most 25% of cells | 21.0% partition, 12.3% top | vt_share.py, signoff-clean-2 |
| Coverage | 90% of lines and branches | 100%, 100% | signoff-clean-2 |
| Mutants | 85% general, 70% control | 93.3%, 95.0% (partition); 96.7%, 95.0% (top) | signoff-clean-2 |
| Hand-off views agree with flat timing | views check, 10 ps | PASS: the block's late and early models within 8.4 ps at every port group, SS and FF; LEF and GDS checks pass | signoff-clean-3 (and views-derate-1) |

## Open items

Nothing that sign-off judges is open. `signoff/pending` holds two rows of
the project's own, the views check's misses below. Weaknesses found are left
in place:

- Until release 1.1 is built, the build of record's top was made and signed
  off on the partition's nominal models, one clock-to-output delay for both
  analyses and no derates. Against flat timing, its sign-off reads setup into
  a partition better (cfg +39.8 ps, align +88.5 ps) and hold out of it better
  (pm +11.4 ps, tx +12.2 ps at FF), and the rx budgets count from a different
  reference (signoff-clean-2, boundary table). Flat timing of the block is the
  check of those paths and passes. The flow now reads the derated models
  (see Since release 1.0).
- The views check fails one port group. On the databases of top-models-3
  with the present scripts, the block's shift model is 22.8 ps optimistic in
  setup and 18.8 ps pessimistic in hold at `scan_in[5]` (SS), and 11.0 and
  10.4 ps at FF. Every other section and group passes: the abstracts, the
  block's func models within 7.9 ps, its other shift groups within 7.8 ps and
  the partition's own func models within 0.1 ps (`runs/top-models.rst`). The
  partition's input constraints are scalars taken at a BUFx2's transition,
  and the top delivers up to the models' 150 ps limit to the partitions' scan
  inputs. On release 1.0's databases the miss was 80.1 ps at `scan_in[3]`,
  with 634 ps of transition at the partition's first buffer
  (views-shift-1). Constraints indexed by input transition, or a tighter
  limit on the scan inputs, would close it. The row stands in
  `signoff/pending`.
- The hand-off models' input constraints are scalars taken under a BUFx2
  input transition, and a clock-to-output table is exact only at the
  constraints' 5 fF load. The partition's shift models are checked only
  through the block, and the typical corner only for its arcs.
- The pulse SRAM has only a typical timing view and an abstract: its timing
  at SS and FF is the typical view derated by 10%, its power is the model's,
  and its cell is empty in the block's GDS.
- The platform's SRAM model (`fakeram7_64x21.v`) ORs each write into the old
  word. Sign-off's bench uses its own model; `link_skew.py` compiles a copy
  with a plain write; the reset check and the scan shift use the model as
  shipped, which neither of them writes.
- The tree's inner pins at TT see up to 82.6 ps (partition) and 77.2 ps
  (top, at a BUFx2 clock balance buffer); sign-off judges clock slew only at
  register pins, where it is 25.6 and 32.5 ps.
- Each ECO round routes every signal net again, so the route after the last
  round is judged only by sign-off. It found nothing in signoff-clean-2, two
  slews in signoff-clean-1 (the margin was then 20%), and one in
  top-models-3, the top built on the derated models: 333.3 ps against 320 at
  `channel_split_466/A`, whose net the last route made longer than the round
  had extracted it (`runs/top-models.rst`). That build passed the other 29
  checks of sign-off. Release 1.1 needs a step after the last route that
  repairs such a net without routing everything again.
- The flow's own `make lvs` is not used (it fails as installed); sign-off's
  LVS traces the GDS's metal and vias to the cells' pins.
- The link-skew record runs on RTL only, as `doc/link_skew.rst` states; its
  three-seed alignment set was not run on the final netlists.

Mutant survivors: the partition's 1, 24 and 99 and the top's two (the
inverted `part_low_11[3]` of `cfr_final_clip.v` line 46, and the inverted
`!rst_n` of `cfr_generator.v` line 31, drawn as 100 at 19c4bf0 and as 101 in
signoff-clean-1 and signoff-clean-2) are proved equivalent at the ports with
SymbiYosys (`formal/mutants/run_checks.sh`, ten jobs, four of which must fail
and do). The proofs were not run again on the RTL of ed611b1, adea459 and
aa759b8, which changes neither mutated line.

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
