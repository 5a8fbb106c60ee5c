# Ndola-DNR

Ndola-DNR is the color/NIR cross-spectral pyramid noise reducer of a
dual-sensor surveillance camera SoC. It takes 12-bit luma and registered NIR
over AXI4-Stream, builds a four-level Gaussian pyramid on both channels, blends
each luma detail band toward the NIR detail where the structure tensors agree,
soft-thresholds it and collapses the pyramid into 12-bit fused luma. It is one
flat ASAP7 block, `ndola_dnr`, with eight SRAM macros and a 32-bit AHB-Lite
control port on the 400 MHz `clk_fab`. One layout serves two speed grades,
1.125 GHz and 1.25 GHz on `clk_core`.

![Routed layout of run r08](runs/layout.png)

Release 1.1 adds the 1.25 GHz grade and is commit `a7f6496`. Run r08
signed the one GDS of commit `9cb3e5a` off under the configurations of
both grades, and each printed SIGNOFF PASS. The release run r09, `make
signoff SIGNOFF_RELEASE=1` from a clean checkout of `a7f6496` with an
empty build folder, rebuilt that layout, printed SIGNOFF PASS with the
release bars under both configurations (29 checks each) and passed the
project's own checks for each grade, with every figure equal to r08's
([runs/r09_release.rst](runs/r09_release.rst),
[release notes](doc/release_notes.rst)). Release 1.0 is commit `fcca79e`
(run r07), with the 1.125 GHz grade only.

The RTL is frozen at commit `64edb67`. A later change to the RTL needs a
reason from a report, a review or a failing test, written in its commit.
Since the freeze, commit `5fa323c` changed the test-mode reset select and the
port gate for the crossings failure of run r04, and commits `9c7eddd` and
`fb5b24c` changed the reduce border and fusion on single-row rows for the
ramp error of design review R-6. The 1.25 GHz grade needed no RTL change.

## Targets and results

Figures come from run r08, the whole sign-off runs of both grades on the
GDS of commit `9cb3e5a` (see [runs/r08_grades.rst](runs/r08_grades.rst)),
beside release 1.0 (run r06, commit `2e9c896`). Timing, power and static
drop rest on the typical-only SRAM views, derated 1.50 late and 0.50 early,
and are estimates.

| Target | Specification | 1.0, 1.125 GHz (r06) | 1.125 GHz (r08) | 1.25 GHz (r08) | Source |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 28 checks | PASS, 28 checks | PASS, 28 checks | `signoff run`, whole |
| clk_core period | 888.8 ps, 800 ps | 888.8 ps | 888.8 ps | 800 ps | configuration |
| Setup, slow corner | >= 0 | +11.9 ps | +100.8 ps | +12.0 ps | sign-off slack |
| Hold, fast corner | >= 0 | +7.3 ps | +9.8 ps | +9.8 ps | sign-off slack |
| SRAM pin paths, worst setup (slow) and hold (fast) | met | +81.8 ps, +10.3 ps | timed at 800 ps only | +16.5 ps, +12.8 ps | [runs/read_cycle_paths.txt](runs/read_cycle_paths.txt) |
| Throughput | <= 85 cycles per 64 pixels | 85.00 | 85.00 | 85.00 | testbench `test=workload` |
| Pixel rate | three 4K25 heads, three 4K30 heads | 847.1 Mpixel/s | 847.1 Mpixel/s | 941.2 Mpixel/s | 64 pixels per 85 cycles |
| Standard cells | 100,000 ceiling | 76,900 synthesized, 87,054 placed | 79,076 / 90,332 | same layout | sign-off size |
| Die area | <= 51,314.2 um2, frozen | 51,314.1 um2 | 51,314.1 um2 | 51,314.1 um2 | sign-off goals |
| Utilization after routing | | 52.1% | 52.7% | same layout | cell check |
| SLVT share | <= 25% of cells | 0% | 0.4% (clock tree) | same layout | cell check |
| Clock insertion, skew | <= 350 ps, <= 80 ps | 341.4 ps, 36.8 ps | 310.2 ps, 31.5 ps | 310.2 ps, 31.5 ps | clock check |
| Static IR drop, VDD and VSS | <= 2% per rail | 1.75%, 1.87% | 1.27%, 1.55% | 1.41%, 1.72% | sign-off ir |
| Power, workload, typical corner | estimate | 90.7 mW | 91.5 mW | 101.4 mW | sign-off power |
| Leakage, slow corner | | 1.41 mW | 1.52 mW | same layout | `make power-slow` |
| Signal and supply layers | M1 to M7, M8 and M9 | as specified | as specified | as specified | sign-off routing |
| DRC | no violation | no judged marker, 10 draws | no judged marker, 107 of 532 windows; 333 in 10 draws on the same layout (r09) | same layout | sign-off drc, `make drc-draws` |
| Coverage, mutants | 90%, 26 of 30, 14 of 20 | 99.4%, 99.3%; 28/30, 18/20 | same RTL | same RTL | sign-off coverage, mutants |
| Scan, reset | every chain shifts, no unknown after reset | 8 of 8, 30 checks | 8 of 8, 30 checks | same netlist | scan and reset checks |
| Hand-off views | models and abstract equal the layout | 601 arcs within 1.0 ps | 601 arcs within 1.0 ps | 601 arcs within 1.0 ps | `make check-views` |

The 1.125 GHz grade keeps the margins of release 1.0 on the shared layout:
setup +100.8 ps against +11.9 ps, hold +9.8 ps against +7.3 ps and
insertion 310.2 ps against 341.4 ps.

## Status

Both grades are signed off on one layout. In run r08 the whole sign-off
runs of `signoff/ndola_dnr.toml` (1.125 GHz) and `signoff/ndola_dnr_1250.toml`
(1.25 GHz) on the GDS of commit `9cb3e5a` each printed SIGNOFF PASS with 28
checks passed and six with nothing to judge, and the project's own checks
passed for each grade. The release run r09 of commit `a7f6496` repeated
both from a clean checkout with the release bars, each SIGNOFF PASS with
29 checks (the record check compares its figures with r08's). No sign-off item is open, so `signoff/pending` holds
no row and is not kept. The 1.125 GHz grade keeps the margins of release
1.0. The placed design met 800 ps before routing with the RTL of release
1.0, so the register stages that the speed-grade plan named were not added
(design review, SG-1).

Closed: specification, reference model, RTL at full size (four levels, 72
tensor multipliers, eight macros), top-level testbench with coverage and
mutants, constraints of both modes and both grades with the SRAMs derated
for their typical-only views, scan chains, an SLVT clock tree, supply mesh,
routing, an ECO stage on the routed database, GDS and the hand-off views
with their check, the analyses of congestion, clock branches, SRAM paths,
power, static drop and scan of both grades (`runs/`), the integration notes
and the design review findings of the speed grade (SG-1 to SG-5).

Open:

- A mutant that holds the credit of the level-1 live FIFO at 1
  (`dnr_scheduler`) survives: no run makes the credit bind, and that it
  never binds is not proved. Three other survivors are proved to change no
  output by `make mutant-proofs` (specification, section 11.6).
- The SRAMs have typical views only, so every timing, power and drop figure
  at their pins is an estimate.
- The DRC deck of the sign-off command runs on a sample of windows. Ten
  draws on the GDS of run r06 reached 328 of the die's 532 windows with no
  judged marker ([runs/drc_draws.txt](runs/drc_draws.txt)), and ten draws on
  the GDS of release 1.1 (run r09's and seeds 1 to 9) reached 333 of them
  with none ([runs/drc_draws_r09.txt](runs/drc_draws_r09.txt)). The kit has no
  device-level LVS deck, so LVS traces metal to the cells' pins only.
- The IR analysis is fed at an assumed bump grid (each rail every 50 um,
  16 um pads) until the SoC gives its bump map.
- The 1.25 GHz grade has +12.0 ps of setup slack at the slow corner, on the
  `m_axis_tready` input, and the reset fan-out to the level-2/3 store's data
  pins keeps +16.5 ps there. Hold at the fast corner is +9.8 ps.
- The clock trunk from the SW corner still takes 132 ps of the four root
  levels at the slow corner, over its 85 ps share of the insertion budget.
- The cell count is 1.6 times the customer's estimate of 50,000 (79,076 after
  synthesis at 800 ps), and the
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
    make drc-draws     # ten DRC draws with their own seeds (make -j3 runs three at a time)
    make pictures      # congestion, placement by unit and drop maps, from a sign-off run
    make analysis      # size, power, scan and clock-branch reports, from a sign-off run

`make ci` runs `signoff run signoff/ndola_dnr.toml --only
lock,design,bench,coverage,mutants` and the testbench of the 1.25 GHz grade
(`signoff/ndola_dnr_1250.toml --only lock,design,bench`), the flow through
global placement with its checks, the equivalence proof of the placed
netlist, the early sign-off run of both grades, the floorplan, scan and reset
checks, the unit testbenches and the equivalence proofs of the surviving
mutants.

`make signoff` builds the routed layout, its ECO stage, GDS, timing views
and abstract, then runs `signoff run` whole on the one GDS for each grade
(`signoff/ndola_dnr.toml` into `build/signoff/ndola_dnr`,
`signoff/ndola_dnr_1250.toml` into `build/signoff/ndola_dnr_1250`), and
then the project's checks of what sign-off does not measure: clock
insertion delay and skew with the macro clock pins under each grade's
constraints, utilization and the SLVT share, the scan shift simulation of
the final netlist through all eight chains, the four-state reset simulation
and the check of the hand-off views against each grade's flat timing.
`SIGNOFF_RECORD=1` writes the runs' figures to `runs/signoff.csv` and copies
the layout picture and the SRAM, worst-path and ECO excerpts to `runs/`;
otherwise they stay in `build/records`. `SIGNOFF_RELEASE=1` applies the
release bars.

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
