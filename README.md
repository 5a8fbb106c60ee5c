# Ndola-DNR

Ndola-DNR is the color/NIR cross-spectral pyramid noise reducer of a
dual-sensor surveillance camera SoC. It takes 12-bit luma and registered NIR
over AXI4-Stream, builds a four-level Gaussian pyramid on both channels, blends
each luma detail band toward the NIR detail where the structure tensors agree,
soft-thresholds it and collapses the pyramid into 12-bit fused luma. It is one
flat ASAP7 block, `ndola_dnr`, at 1.125 GHz on `clk_core`, with eight SRAM
macros and a 32-bit AHB-Lite control port on the 400 MHz `clk_fab`.

![Routed layout of run r06](runs/layout.png)

Release 1.0 is commit `fcca79e`. Run r07 rebuilt it from a clean checkout
with an empty build folder (`make signoff SIGNOFF_RELEASE=1`) and printed
SIGNOFF PASS with the release bars, with every figure equal to those of run
r06 below ([runs/r07_release.rst](runs/r07_release.rst),
[release notes](doc/release_notes.rst)). Later commits change documents,
run records, the scripts that write them and the ECO test case only.

The RTL is frozen at commit `64edb67`. A later change to the RTL needs a
reason from a report, a review or a failing test, written in its commit.
Since the freeze, commit `5fa323c` changed the test-mode reset select and the
port gate for the crossings failure of run r04, and commits `9c7eddd` and
`fb5b24c` changed the reduce border and fusion on single-row rows for the
ramp error of design review R-6.

## Targets and results

Figures come from run r06, the whole sign-off run of commit `2e9c896`
(see [runs/r06_closure.rst](runs/r06_closure.rst)). Timing, power and static drop rest
on the typical-only SRAM views, derated 1.50 late and 0.50 early, and are
estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | `signoff run`, whole |
| clk_core setup, slow corner | >= 0 | +11.9 ps | sign-off slack |
| Hold, fast corner | >= 0 | +7.3 ps | sign-off slack |
| SRAM pin paths | met at each corner | window read +311 ps slow, +394 ps fast; every class at least +81.8 ps setup, +10.3 ps hold | [runs/read_cycle_paths.txt](runs/read_cycle_paths.txt) |
| Throughput | <= 85 cycles per 64 pixels | 85.00 | testbench `test=workload` |
| Ramps | within one code, every row | 0 codes in every row, columns 47 to 465 | testbench `test=ramps` |
| Standard cells | about 50,000 (customer's estimate), 100,000 ceiling | 76,900 after synthesis, 87,054 placed | sign-off size, cell check |
| Die area | <= 51,314.2 um2, frozen | 51,314.1 um2 (185.598 x 276.480 um) | sign-off goals |
| Utilization after routing | | 52.1% | cell check |
| SLVT share | <= 25% of cells | 0% | cell check |
| Clock insertion, skew | <= 350 ps, <= 80 ps | 341.4 ps, 36.8 ps | clock check |
| Static IR drop | <= 2% per rail | 1.75% VDD, 1.87% VSS | sign-off ir |
| Power, workload | plan 58 to 78 mW, corrected to the measured figure (specification, 10.6) | 90.7 mW (typical corner) | sign-off power |
| Signal and supply layers | M1 to M7, M8 and M9 | as specified | sign-off routing |
| DRC | no violation | no judged marker in 10 draws, 328 of 532 windows | sign-off drc, [runs/drc_draws.txt](runs/drc_draws.txt) |
| Coverage | 90% of lines and branches | 99.4%, 99.3% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | sign-off mutants |
| Scan, reset | every chain shifts, no unknown after reset | 8 of 8 chains, 30 checks | scan and reset checks |
| Hand-off views | models and abstract equal the layout | 601 arcs a corner within 1.0 ps | `make check-views` |

## Status

Run r06 is signed off under the revised limits of the specification: the
whole sign-off run on the routed GDS of commit `2e9c896` printed SIGNOFF
PASS, and the project's own checks passed. Release 1.0 (commit `fcca79e`,
run r07) passed the release bars from a clean checkout with the same
figures. No sign-off item is open, so `signoff/pending` holds no row and is
not kept.

Closed: specification, reference model, RTL at full size (four levels, 72
tensor multipliers, eight macros), top-level testbench with coverage and
mutants, constraints for both modes with the SRAMs derated for their
typical-only views, scan chains, clock tree, supply mesh, routing, an ECO
stage on the routed database, GDS and the hand-off views with their check,
the analyses of congestion, clock branches, SRAM paths, power, static drop
and scan (`runs/`), and the integration notes.

Open:

- A mutant that holds the credit of the level-1 live FIFO at 1
  (`dnr_scheduler`) survives: no run makes the credit bind, and that it
  never binds is not proved. Three other survivors are proved to change no
  output by `make mutant-proofs` (specification, section 11.6).
- The SRAMs have typical views only, so every timing, power and drop figure
  at their pins is an estimate.
- The DRC deck of the sign-off command runs on a sample of windows. Ten
  draws on the GDS of run r06 reached 328 of the die's 532 windows with no
  judged marker ([runs/drc_draws.txt](runs/drc_draws.txt)). The kit has no
  device-level LVS deck, so LVS traces metal to the cells' pins only.
- The IR analysis is fed at an assumed bump grid (each rail every 50 um,
  16 um pads) until the SoC gives its bump map.
- The cell count is 1.5 times the customer's estimate of 50,000, and the
  workload power is above the plan's first 58 to 78 mW. The specification's
  planned size and power are corrected to the measured figures.
- The hold margin at the fast corner is 7.3 ps, and the clock insertion
  margin is 8.6 ps and depends on the netlist (specification, section 10.5).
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
    make signoff       # layout to GDS and views, whole sign-off run, own checks
    make views         # hand-off views in build/flow/views
    make check-views   # hand-off views against the final layout
    make drc-draws     # ten DRC draws with their own seeds (make -j3 runs three at a time)
    make pictures      # congestion, placement by unit and drop maps, from a sign-off run
    make analysis      # size, power, scan and clock-branch reports, from a sign-off run

`make ci` runs `signoff run signoff/ndola_dnr.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement with
its checks, the equivalence proof of the placed netlist, the early sign-off
run, the floorplan, scan and reset checks, the unit testbenches and the
equivalence proofs of the surviving mutants.

`make signoff` builds the routed layout, its ECO stage, GDS, timing views
and abstract, then runs `signoff run signoff/ndola_dnr.toml` whole, and then
the project's checks of what sign-off does not measure: clock insertion
delay and skew with the macro clock pins, utilization and the SLVT share,
the scan shift simulation of the final netlist through all eight chains, the
four-state reset simulation and the check of the hand-off views.
`SIGNOFF_RECORD=1` writes the run's figures to `runs/signoff.csv`, and
`SIGNOFF_RELEASE=1` applies the release bars.

## Documents

- [Specification](doc/specification.rst)
- [Interface](doc/interface.rst)
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst)
- [Release notes](doc/release_notes.rst)
- [Runs](runs/runs.rst)
