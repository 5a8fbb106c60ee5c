# Ndola-DNR

Ndola-DNR is the color/NIR cross-spectral pyramid noise reducer of a
dual-sensor surveillance camera SoC. It takes 12-bit luma and registered NIR
over AXI4-Stream, builds a four-level Gaussian pyramid on both channels, blends
each luma detail band toward the NIR detail where the structure tensors agree,
soft-thresholds it and collapses the pyramid into 12-bit fused luma. It is one
flat ASAP7 block, `ndola_dnr`, at 1.125 GHz on `clk_core`, with eight SRAM
macros and a 32-bit AHB-Lite control port on the 400 MHz `clk_fab`.

The layout picture is not drawn yet: the flow ends at placement (see Status).

## Targets and results

Figures come from commit `c976e23` (flow run on the RTL of that commit; the
placed timing is at the slow corner with 5% OCV, ideal clocks and estimated
wires, and it rests on the typical-only SRAM views, so it is an estimate).

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core setup at placement | WNS >= -44 ps (5% of 888.8) | +34 ps | placed, slow corner |
| Throughput | <= 85 cycles per 64 pixels | 85.00 | testbench `test=workload` |
| Standard cells | about 50,000 (estimate) | 99,683 after synthesis | synthesis |
| Outline | 3:2, 46% starting utilization | 190.0 x 285.1 um core, 46% | floorplan |
| SLVT share | <= 25% of cells | 0% | placed |
| Signal layers | M1 to M7 | M1 to M7 (flow setting) | floorplan check |
| Supply layers | M8 and M9 mesh | M8 and M9 | floorplan check |
| Insertion delay, skew | <= 350 ps, <= 80 ps | not measured (no clock tree yet) | |
| Static IR drop | <= 2% per rail | not measured | |
| Port budgets | 310 / 445 / 1100 ps | constrained, met at placement | placed |

## Status

Closed: specification, reference model, full RTL at full size (four levels,
72 tensor multipliers, eight macros), top-level testbench, constraints for
both modes, flow to a placed database with scan chains, equivalence of the
placed netlist with the RTL, the floorplan check, the scan shift check and
the four-state reset check.

Open: clock tree, routing, GDS and the hand-off views; a whole sign-off run;
coverage and mutants in CI; the ramp error near the top border (design review
R-6); the cell count is twice the plan's estimate. `signoff/pending` lists
every open sign-off item with its figure. The design is not signed off.

## Use

The project needs the machine's sign-off command `signoff`, the open tools of
the ASAP7 flow (OpenROAD, Yosys, Verilator, KLayout) and the synthesis,
place-and-route, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst).

    make ci          # the test command: function sign-off checks, flow to placement, checks
    make             # synthesis to placed database

`make ci` runs `signoff run signoff/ndola_dnr.toml --only lock,design,bench`,
the flow through global placement with its checks, the equivalence proof of
the placed netlist, the early sign-off run, the floorplan, scan and reset
checks and the unit testbenches.

## Documents

- [Specification](doc/specification.rst)
- [Interface](doc/interface.rst)
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst)
- [Runs](runs/)
