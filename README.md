# Ndola-DNR

Ndola-DNR is the color/NIR cross-spectral pyramid noise reducer of a
dual-sensor surveillance camera SoC. It takes 12-bit luma and registered NIR
over AXI4-Stream, builds a four-level Gaussian pyramid on both channels, blends
each luma detail band toward the NIR detail where the structure tensors agree,
soft-thresholds it and collapses the pyramid into 12-bit fused luma. It is one
flat ASAP7 block, `ndola_dnr`, at 1.125 GHz on `clk_core`, with eight SRAM
macros and a 32-bit AHB-Lite control port on the 400 MHz `clk_fab`.

![Routed layout of run r05](runs/layout.png)

The RTL is frozen at commit `64edb67`. A later change to the RTL needs a
reason from a report, a review or a failing test, written in its commit.
Since the freeze, commit `5fa323c` changed the test-mode reset select and the
port gate for the crossings failure of run r04, and commits `9c7eddd` and
`fb5b24c` changed the reduce border and fusion on single-row rows for the
ramp error of design review R-6.

## Targets and results

Figures come from run r05, the whole sign-off run of commit `96ec9a0` (see
[runs/r05_signoff_pass.rst](runs/r05_signoff_pass.rst)). Timing, power and
static drop rest on the typical-only SRAM views and are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | `signoff run`, whole |
| clk_core setup, slow corner | >= 0 | +17.4 ps | sign-off slack |
| Hold, fast corner | >= 0 | +8.3 ps | sign-off slack |
| Read-cycle window paths | met at each corner | +386 ps slow, +480 ps fast | [runs/read_cycle_paths.txt](runs/read_cycle_paths.txt) |
| Throughput | <= 85 cycles per 64 pixels | 85.00 | testbench `test=workload` |
| Standard cells | about 50,000 (estimate) | 75,328 after synthesis, 84,013 placed | sign-off size, cell check |
| Outline | 3:2, 46% of cells and macros | 181.278 x 272.160 um core, frozen | floorplan |
| Utilization after routing | | 51.5% | cell check |
| SLVT share | <= 25% of cells | 0% | cell check |
| Clock insertion, skew | <= 350 ps, <= 80 ps | 340.8 ps, 50.4 ps | clock check |
| Static IR drop | <= 2% per rail | 1.35% VDD, 1.87% VSS | sign-off ir |
| Power, workload | 58 to 78 mW (plan) | 90.2 mW (typical corner) | sign-off power |
| Signal and supply layers | M1 to M7, M8 and M9 | as specified | sign-off routing |
| Coverage | 90% of lines and branches | 99.4%, 99.3% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | sign-off mutants |
| Scan, reset | every chain shifts, no unknown after reset | 8 of 8 chains, 30 checks | scan and reset checks |

## Status

Run r05 is signed off: the whole sign-off run on the routed GDS of commit
`96ec9a0` printed SIGNOFF PASS, and the project's own checks passed. No
sign-off item is open, so `signoff/pending` holds no row and is not kept.

Closed: specification, reference model, RTL at full size (four levels, 72
tensor multipliers, eight macros), top-level testbench with coverage and
mutants, constraints for both modes, scan chains, clock tree, supply mesh,
routing, GDS and the hand-off views, and a whole sign-off run recorded in
`runs/`.

Open:

- The RTL changes for design review R-6 (linear reduce border, fusion off
  on single-row rows) have passed the function checks of the sign-off
  command (lock, design, bench, coverage at 99.4% and 99.3%, mutants at
  28 of 30 and 18 of 20 with the same survivors) but not yet the flow and
  a whole sign-off run. Run r05 stands for commit `96ec9a0` only.
- The cell count is 1.5 times the plan's estimate of 50,000 (75,328 after
  synthesis), and the power of the workload (90.2 mW) is above the plan's
  58 to 78 mW.
- The DRC deck of the sign-off command runs on a sample of windows (107 of
  532 in r05), and the kit has no device-level LVS deck, so LVS traces metal
  to the cells' pins only.
- The hold margin at the fast corner is 8.3 ps.
- A mutant that holds the credit of the level-1 live FIFO at 1
  (`dnr_scheduler`) survives: no run makes the credit bind, and that it
  never binds is not proved. Three other survivors (`dnr_collapse_add` at a
  sum of 0, `dnr_gradient` at its low clamp, the reset value of the column
  counter in `dnr_row_reader`) are proved to change no output by `make
  mutant-proofs` (specification, section 11.6).
- The IR analysis is fed at an assumed bump grid (each rail every 50 um,
  16 um pads) until the SoC gives its bump map.

The block is flat, so flat timing across a hierarchy does not apply, and its
static drop limit is not shared with another level.

## Use

The project needs the machine's sign-off command `signoff`, the open tools
of the ASAP7 flow (OpenROAD, Yosys, SymbiYosys, Verilator, KLayout,
ImageMagick for the picture) and the synthesis, place-and-route, simulation
and equivalence tools listed in [tools/README.rst](tools/README.rst).

    make ci          # the test command: function sign-off checks, flow to placement, checks
    make             # synthesis to placed database
    make signoff     # layout to GDS and views, whole sign-off run, own checks
    make check-views # hand-off views against the final layout

`make ci` runs `signoff run signoff/ndola_dnr.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement with
its checks, the equivalence proof of the placed netlist, the early sign-off
run, the floorplan, scan and reset checks, the unit testbenches and the
equivalence proofs of the surviving mutants.

`make signoff` builds the routed layout, its GDS, timing views and abstract,
then runs `signoff run signoff/ndola_dnr.toml` whole, and then the project's
checks of what sign-off does not measure: clock insertion delay and skew
with the macro clock pins, utilization and the SLVT share, the scan shift
simulation of the final netlist through all eight chains, and the four-state
reset simulation. `SIGNOFF_RECORD=1` writes the run's figures to
`runs/signoff.csv`.

## Documents

- [Specification](doc/specification.rst)
- [Interface](doc/interface.rst)
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst)
- [Runs](runs/runs.rst)
