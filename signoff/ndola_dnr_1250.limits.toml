# ndola_dnr_1250: the specification's limits for the 1.25 GHz speed grade of the flat block

kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 2.0                  # static drop on each supply rail
typical_view_derate_percent = 50   # SRAMs have typical views only; the kit's flip-flops are
                                   # 1.41 to 1.58 times slower at SS than at TT (median 1.48)

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # supply mesh on M8 and M9

[power]
macro_mw.fakeram_256x64 = 3.333    # the full-rate macro power of the 1.125 GHz grade,
macro_mw.fakeram_256x128 = 4.444   # scaled by 1.25 / 1.125 for the faster clock
macro_mw.fakeram7_2048x39 = 4.444

[timing]
max_delay_ns = 0.800               # longest bound on a crossing between clk_core and clk_fab

# clocks, functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.800                  # 1.25 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 2.5                    # 400 MHz, asynchronous to clk_core
uncertainty_ns = [0.008, 0.025]

# clocks, scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # 100 MHz
uncertainty_ns = [0.008, 0.025]

# port budgets, functional mode: the neighbours' delays do not scale with the clock
[[timing.port]]
name = "s_axis_*"                  # pixel in, west edge, alignment stage adjacent
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "m_axis_*"                  # pixel out, east edge, tone mapping across the die
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "ahb_*"                     # AHB-Lite, south edge, on clk_fab
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# throughput: clk_core cycles per 64 accepted level-0 pixels within a stripe
[[goal]]
figure = "bench_cycles_per_64_pixels"
max = 85.0

# the outline of the 1.125 GHz grade: die 185.598 x 276.480 um (core 181.278 x 272.160 um)
[[goal]]
figure = "die_area_um2"
max = 51314.2
