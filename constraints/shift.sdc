# ==============================================================================
# shift.sdc : scan shift constraints of ndola_dnr
# ==============================================================================
# Units are those of the kit's Liberty: ps and fF.

set shift_period 10000.0

# The grade's clock file sets the core period
global core_period
if {![info exists core_period]} {
  error "shift.sdc: read a grade's clock_*.sdc first"
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# Both clocks shift at 100 MHz from their own ports
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_fab  -period $shift_period [get_ports clk_fab]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Shift: scan muxes select scan_in and clock gates are held open
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Both resets are held inactive by the tester while the chains shift
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports rst_fab_n]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_load 3  [get_ports {s_axis_tready}]
set_load 10 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tuser m_axis_tlast}]
set_load 5  [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_load 5  [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fab_outside  [at_mean_arrival clk_fab]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# Chains 0 to 6 shift on clk_core and chain 7 on clk_fab. The tester gets 40%
# of the shift period on each side.
set scan_core_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set scan_budget   [expr {0.4 * $shift_period}]

set_input_delay  {*}$core_outside -max $scan_budget $scan_core_in
set_input_delay  {*}$core_outside -min 0 $scan_core_in
set_output_delay {*}$core_outside -max $scan_budget $scan_core_out
set_output_delay {*}$core_outside -min 0 $scan_core_out
set_input_delay  {*}$fab_outside -max $scan_budget [get_ports {scan_in[7]}]
set_input_delay  {*}$fab_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fab_outside -max $scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {scan_out[7]}]

# ------------------------------------------------------------------------------
# Functional ports
# ------------------------------------------------------------------------------
# Functional ports keep their functional budgets, so that no endpoint is left
# unconstrained while the clocks run slow
set pixel_in      [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser s_axis_tlast}]
set pixel_in_ready [get_ports {s_axis_tready}]
set pixel_out     [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tuser m_axis_tlast}]
set pixel_out_ready [get_ports {m_axis_tready}]
set ahb_in        [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out       [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]

set_input_delay  {*}$core_outside -max 310  $pixel_in
set_input_delay  {*}$core_outside -min 0    $pixel_in
set_output_delay {*}$core_outside -max 310  $pixel_in_ready
set_output_delay {*}$core_outside -min 0    $pixel_in_ready
set_output_delay {*}$core_outside -max 445  $pixel_out
set_output_delay {*}$core_outside -min 0    $pixel_out
set_input_delay  {*}$core_outside -max 445  $pixel_out_ready
set_input_delay  {*}$core_outside -min 0    $pixel_out_ready
set_input_delay  {*}$fab_outside  -max 1100 $ahb_in
set_input_delay  {*}$fab_outside  -min 0    $ahb_in
set_output_delay {*}$fab_outside  -max 1100 $ahb_out
set_output_delay {*}$fab_outside  -min 0    $ahb_out

# ------------------------------------------------------------------------------
# Crossings between clk_core and clk_fab
# ------------------------------------------------------------------------------
# No chain crosses a clock domain. Functional crossings keep the bound of the
# functional mode and have no hold check, because the clocks are asynchronous.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]

# The same bound applies from the fabric side into the core
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only. The kit's flops are about 1.5 times
# slower at the slow corner than at the typical one, so the macros' delays take
# 1.50 late and 0.50 early. On check arcs the early derate scales the hold
# requirement, where 0.50 would halve it, so setup and hold times both take 1.50.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_2048x39}]
set_timing_derate -early 0.50 -cell_delay $sram_cells
set_timing_derate -late  1.50 -cell_delay $sram_cells
set_timing_derate -early 1.50 -cell_check $sram_cells
set_timing_derate -late  1.50 -cell_check $sram_cells
