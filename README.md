# Ndola-DNR

Ndola-DNR is the color/NIR cross-spectral pyramid noise reducer of a
dual-sensor surveillance camera SoC. It takes 12-bit luma and registered NIR
over AXI4-Stream, builds a four-level Gaussian pyramid on both channels, blends
each luma detail band toward the NIR detail where the structure tensors agree,
soft-thresholds it and collapses the pyramid into 12-bit fused luma. It is one
flat ASAP7 block, `ndola_dnr`, with eight SRAM macros and a 32-bit AHB-Lite
control port on the 400 MHz `clk_fab`. One layout serves two speed grades,
1.125 GHz and 1.25 GHz on `clk_core`.

![Routed layout of run r14](runs/layout.png)

Release 1.2 prepares the block for a change in metal alone: 56 islands of
spare cells ([runs/spares.png](runs/spares.png)), a revision field in the ID
register that a metal-only revision changes, and a metal-only ECO stage,
shown on a trial change that is never part of a release (`eco/`,
[runs/eco_trial.txt](runs/eco_trial.txt)). The base's figures below come
from run r14 ([runs/r14_record.rst](runs/r14_record.rst)): `make signoff`
with `--record` from a clean checkout of commit `b0a9fc5` with an empty
build folder, which built the layout and ran the whole sign-off of the
base at both grades and the project's own checks, SIGNOFF PASS with 29
checks at both grades. The trial's figures come from run r15
([runs/r15_record.rst](runs/r15_record.rst)): the same command with
`SIGNOFF_RUNS="eco-1125 eco-1250"` from a clean checkout of commit
`167d32d`, whose mapping reroutes fewer nets, on the same base layout.
Both trial configurations printed SIGNOFF PASS with 29 checks. Release
1.2 is not signed off yet: the release run with
the release bars has not been run, so no release commit is named.
Release 1.1 is commit `a7f6496` (runs r08 and r09), and
release 1.0 is commit `fcca79e` (run r07). See the
[release notes](doc/release_notes.rst).

The RTL is frozen at commit `64edb67`. A later change to the RTL needs a
reason from a report, a review or a failing test, written in its commit.
Since the freeze, commit `5fa323c` changed the test-mode reset select and the
port gate for the crossings failure of run r04, commits `9c7eddd` and
`fb5b24c` changed the reduce border and fusion on single-row rows for the
ramp error of design review R-6, commit `1c6078b` moved the ID's
revision field behind kept tie-cell pairs for release 1.2, commit `e3f5fe8`
made a status event wait for its level's low time, since a framing error
taken after a W1C of LINE_ERROR could be lost (test `error_after_clear`),
and commit `1377d63` took the port gates from the reset synchronizer ahead
of the test-mode select, so that the timed path from `rst_core_n` to
`s_axis_tready` and `m_axis_tvalid` meets its bound.

## Targets and results

Figures of release 1.2 come from run r14 (commit `b0a9fc5`), and the
trial's from run r15 (commit `167d32d`, same layout), beside release 1.1
(run r08, commit `9cb3e5a`). Timing, power and static drop rest on the typical-only SRAM
views, derated 1.50 late and 0.50 early, and are estimates.

| Target | Specification | 1.1, 1.125 GHz (r08) | 1.1, 1.25 GHz (r08) | 1.2, 1.125 GHz | 1.2, 1.25 GHz | Source |
|---|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 28 checks | PASS, 28 checks | PASS, 29 checks | PASS, 29 checks | `signoff run` |
| clk_core period | 888.8 ps, 800 ps | 888.8 ps | 800 ps | 888.8 ps | 800 ps | configuration |
| Setup, slow corner | >= 0 | +100.8 ps | +12.0 ps | +103.3 ps | +14.5 ps | sign-off slack |
| Hold, fast corner | >= 0 | +9.8 ps | +9.8 ps | +10.3 ps | +10.3 ps | sign-off slack |
| rst_core_n to s_axis_tready and m_axis_tvalid | one core period less the output budget | not timed | not timed | +138.6 ps | +49.8 ps | port slack (`runs/port_slack*.txt`) |
| Throughput | <= 85 cycles per 64 pixels | 85.00 | 85.00 | 85.00 | 85.00 | testbench `test=workload` |
| Standard cells | 100,000 ceiling | 79,076 synthesized, 90,332 placed | same layout | 77,947 / 90,429 | same layout | sign-off size, placement |
| Spare cells | about 50 islands, about 1,400 cells | none | none | 56 islands, 1,568 cells | same layout | `make spare-report` |
| Die area | <= 51,314.2 um2, frozen | 51,314.1 um2 | same | 51,314.1 um2 | same | sign-off goals |
| Utilization after routing | | 52.7% | same | 52.9% | same | sign-off placement, cell check |
| SLVT share | <= 25% of cells | 0.4% | same | 0.4% | same | cell check |
| Clock insertion, skew | <= 350 ps, <= 80 ps | 310.2 ps, 31.5 ps | same | 321.5 ps, 32.3 ps | same | clock check |
| Static IR drop, VDD and VSS | <= 2% per rail | 1.27%, 1.55% | 1.41%, 1.72% | 1.27%, 1.55% | 1.41%, 1.72% | sign-off ir |
| Power, workload, typical corner | estimate | 91.5 mW | 101.4 mW | 91.1 mW | 101.0 mW | sign-off power |
| Leakage, typical corner | estimate | not recorded | not recorded | 1.08 mW | same layout | sign-off power |
| Signal and supply layers | M1 to M7, M8 and M9 | as specified | same | as specified | same | sign-off routing |
| DRC | no violation | no judged marker | same | no judged marker, no router marker | same | sign-off drc, router-marker check |
| Coverage, mutants | 90%, 26 of 30, 14 of 20 | 99.4%, 99.3%; 28/30, 18/20 | same | 99.3%, 99.0%; 28/30, 18/20 | same | sign-off coverage, mutants |
| Scan, reset | every chain shifts, no unknown after reset | 8 of 8, 30 checks | same | 8 of 8 with 224 spares as tails, 30 checks | same | scan and reset checks |
| Hand-off views | committed views equal the built ones | not committed | not committed | equal | equal | sign-off rebuilt |
| Metal-only trial (r15, commit `167d32d`) | no cell added, nets rerouted at most 76 | | | 0 added, 75 rerouted; PASS, 29 checks | 0 added, 75 rerouted; PASS, 29 checks | sign-off frozen, goals |

## Status

Run r14 (commit `b0a9fc5`, clean checkout, `make signoff` with `--record`)
signed off the base at both grades, SIGNOFF PASS with 29 checks each. A
status event now waits for its level's low time, so a framing error taken
after a W1C of LINE_ERROR sets it again (test `error_after_clear`), and
the assertion of `rst_core_n` through the synchronizer's clear to
`s_axis_tready` and `m_axis_tvalid` is timed and met, +49.8 ps at 1.25 GHz
and +138.6 ps at 1.125 GHz. Run r15 (commit `167d32d`, clean checkout,
`make signoff` with `--record` for the two trial configurations) signed
off the trial on the same layout at both grades, SIGNOFF PASS with 29
checks each: its ECO reroutes 75 nets against the goal of 76, since the
mapping takes the spares that add the fewest rerouted nets and ties a dead
gate off by the fewest inputs. All four configurations that `make signoff`
runs therefore pass, and `signoff/pending` is empty. The mapping of run
r14, which rerouted 82 nets, runs at commit `7022221`. Open: the release
run.

Closed: specification, reference model, RTL at full size (four levels, 72
tensor multipliers, eight macros), top-level testbench with coverage and
mutants, constraints of both modes and both grades, scan chains, an SLVT
clock tree, supply mesh, routing, the ECO stage on the routed database,
GDS and the hand-off views with their check and their committed copies,
spare islands with their report and picture, the revision field, the
metal-only ECO stage and its trial, the analyses of `runs/`, the
integration notes and the design review findings up to EB-10.

Open:

- Release 1.2 is not signed off: the release run with the release bars
  (`make signoff SIGNOFF_RELEASE=1` from a clean checkout with an empty
  build folder, about four hours for the four configurations, three side
  by side and then one) has not been run. The sign-off command refuses
  `--record` with `--release`, so it runs after the recorded runs.
- The trial's goal of 76 rerouted nets is met by one net (run r15). The
  router moves 9 nets beside the new wires that the ECO does not touch,
  and which ones changes with every edit list (run r15's record).
- Mutant 94 (`dnr_scheduler`, level-1 live FIFO credit stuck at 1) is
  killed at module level by `make live-credit`, but survives the sign-off
  mutants check, whose top-level testbench never makes the credit bind.
  Three other survivors are proved to change no output by `make
  mutant-proofs` (specification, section 11.6).
- The SRAMs have typical views only, so every timing, power and drop figure
  at their pins is an estimate.
- The DRC deck of the sign-off command runs on a sample of windows. Ten
  draws on the GDS of release 1.1 reached 354 of the die's 532 windows with
  no judged marker, and the 178 never drawn are counted by content in
  [runs/drc_draws_r09.txt](runs/drc_draws_r09.txt) (59 hold standard cells,
  34 lie inside SRAMs, the rest hold only fill, taps and edges). The kit has
  no device-level LVS deck, so LVS traces metal to the cells' pins only.
- The IR analysis is fed at an assumed bump grid (each rail every 50 um,
  16 um pads) until the SoC gives its bump map.
- The 1.25 GHz grade has +14.5 ps of setup slack at the slow corner and
  +10.3 ps of hold at the fast corner (run r14). The latest clock sink is
  bank 0's SRAM clock pin at 321.5 ps, 11.3 ps later than in release 1.1
  (run r14's clock check).
- The trial's ECO leaves changed nets over 35 um without a spare buffer
  (`runs/eco_trial.txt`), and the islands leave cells up to 28.8 um from a
  spare of a kind, against the plan's 20 um.
- The integration notes give run r08's figures outside the pin tables and
  port timing, which come from run r14.
- The clock trunk from the SW corner takes about 132 ps of the four root
  levels at the slow corner, over its 85 ps share of the insertion budget.
- The cell count is 1.6 times the customer's estimate of 50,000, and the
  workload power is above the plan's first 58 to 78 mW. The specification's
  planned size and power are corrected to the measured figures.
- Rows 1 and 2 of every level (rows 3 and 4 of level 3) pass fusion
  unchanged, so their bands are not denoised, and each stripe keeps output
  columns 47 to 465 only (integration notes, stripe overlap).
- Fault coverage of the scan chains is not measured, as no test-pattern
  generator is installed, and capture mode is not timed.

The block is flat, so flat timing across a hierarchy does not apply, and its
static drop limit is not shared with another level.

## Use

The project needs the machine's sign-off command `signoff`, the open tools
of the ASAP7 flow (OpenROAD, Yosys, SymbiYosys, Verilator, KLayout,
ImageMagick for the pictures) and the synthesis, place-and-route,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst).

    make ci            # the test command: function sign-off checks, flow to placement, checks
    make               # synthesis to placed database
    make signoff       # layout to GDS and views, whole sign-off run of each grade, own checks
    make views         # hand-off views in build/flow/views
    make check-views   # hand-off views against the final layout
    make spare-report  # spare islands, cells by kind and reach, revision pairs
    make eco-trial     # the trial's metal-only ECO on the final layout, in build/eco_trial
    make drc-draws     # ten DRC draws with their own seeds (make -j3 runs three at a time)
    make pictures      # congestion, placement by unit and drop maps, from a sign-off run
    make analysis      # size, power, scan and clock-branch reports, from a sign-off run

`make ci` runs `signoff run signoff/ndola_dnr.toml --only
lock,design,bench,coverage,mutants` and the testbench of the 1.25 GHz grade
(`signoff/ndola_dnr_1250.toml --only lock,design,bench`), the flow through
global placement with its checks, the equivalence proof of the placed
netlist, the early sign-off run of both grades, the floorplan, scan and reset
checks, the spare report and its failing case, the unit testbenches (the
control testbench in four states), the scheduler credit testbench that
kills mutant 94 at module level, and the equivalence proofs of the
surviving mutants.

The steps run side by side within the 15 cores of the CI machine, each on
the number of cores that `CI_PLAN` in the Makefile gives it: 6 each for the
function sign-off checks and the flow, 3 for each early sign-off run, and 1
to 3 for the others. The steps that read the flow's databases start when the
flow step has passed and never remake them. Each step keeps its own log in
`build/ci` and prints one line, always in the plan's order, and `make ci`
fails if any step failed. A run of `.ci/run` from a clean clone of the
commit that brought in this plan, with `THREADS` unset, took 828 s (about
14 minutes) while other layout jobs shared the machine (load average 24.5
on its 15 cores). Its longest steps were the function sign-off checks
(826 s) and the flow (113 s) followed by the early runs (591 s), and all
steps together held at most 9.3 GB.

`make signoff` builds the routed layout with its spare islands, its ECO
stage, GDS, timing views and abstract, fails on any marker that the router
left, then builds the metal-only ECO of the trial change on that layout
(`eco/`, into `build/eco_trial`, its mapping repeated under two hash seeds,
its scan splice, and the splice test that moves a spare flop into a chain
and back), and runs `signoff run` whole, `SIGNOFF_PARALLEL` at a time (three
unless set, and never more, since a fourth whole run beside three was
stopped for lack of memory on the 47 GB build machine; `SIGNOFF_STAGGER`
seconds apart, 600 unless set; `SIGNOFF_RUNS` picks some of `1125 1250
eco-1125 eco-1250`), on the base's GDS for each grade
(`signoff/ndola_dnr.toml`, `signoff/ndola_dnr_1250.toml`) and on the
trial's GDS for each grade (`signoff/ndola_dnr_eco_trial.toml`,
`signoff/ndola_dnr_1250_eco_trial.toml`), each into its own folder under
`build/signoff`. It then runs the project's checks of what sign-off does
not measure: clock insertion delay and skew with the macro clock pins under
each grade's constraints, utilization and the SLVT share, the spare report,
the scan shift simulation of the base's and the trial's final netlists
through all eight chains, with the check that no unused spare flop feeds a
functional flop, the four-state reset simulation and the check of
the hand-off views against each grade's flat timing. `SIGNOFF_RECORD=1`
writes the runs' figures to `runs/signoff.csv` and copies the layout and
spare pictures and the SRAM, worst-path, ECO, spare and trial excerpts to
`runs/`; otherwise they stay in `build/records`. `SIGNOFF_RELEASE=1` applies
the release bars and compares the figures with `runs/signoff.csv`; the
sign-off command refuses both in one run, so `make signoff` stops when both
are set. Record first, commit `runs/`, then run the release. The trial is built and signed off to show the metal-only
flow, and is never a release.

The grades share `signoff/ndola_dnr.common.toml` and the bump feed points,
and each names its clock file (`constraints/clock_1125.sdc`,
`constraints/clock_1250.sdc`), which both modes' constraints read first. The
layout is closed at 800 ps. `design_1250.json` is written from
`design.json` by `make grade-designs`, and CI checks that the two agree.

## Documents

- [Specification](doc/specification.rst)
- [Interface](doc/interface.rst)
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst)
- [Release notes](doc/release_notes.rst)
- [Runs](runs/runs.rst)
