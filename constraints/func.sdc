# ==============================================================================
# func.sdc : functional mode constraints of ndola_dnr
# ==============================================================================
# Units are those of the kit's Liberty: ps and fF.

# The grade's clock file sets the core period
global core_period
if {![info exists core_period]} {
  error "func.sdc: read a grade's clock_*.sdc first"
}
set fab_period  2500.0

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fab  -period $fab_period  [get_ports clk_fab]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Test inputs are tied off by the SoC in functional operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
# Pixel in, west edge, clk_core
# ------------------------------------------------------------------------------
set pixel_in  [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser s_axis_tlast}]
set pixel_in_ready [get_ports {s_axis_tready}]

set_input_delay  {*}$core_outside -max 310 $pixel_in
set_input_delay  {*}$core_outside -min 0   $pixel_in
set_output_delay {*}$core_outside -max 310 $pixel_in_ready
set_output_delay {*}$core_outside -min 0   $pixel_in_ready

# ------------------------------------------------------------------------------
# Pixel out, east edge, clk_core
# ------------------------------------------------------------------------------
set pixel_out [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tuser m_axis_tlast}]
set pixel_out_ready [get_ports {m_axis_tready}]

set_output_delay {*}$core_outside -max 445 $pixel_out
set_output_delay {*}$core_outside -min 0   $pixel_out
set_input_delay  {*}$core_outside -max 445 $pixel_out_ready
set_input_delay  {*}$core_outside -min 0   $pixel_out_ready

# ------------------------------------------------------------------------------
# Control, AHB-Lite, clk_fab
# ------------------------------------------------------------------------------
set ahb_in  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]

set_input_delay  {*}$fab_outside -max 1100 $ahb_in
set_input_delay  {*}$fab_outside -min 0    $ahb_in
set_output_delay {*}$fab_outside -max 1100 $ahb_out
set_output_delay {*}$fab_outside -min 0    $ahb_out

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# rst_fab_n is released by the fabric on clk_fab, like HRESETn
set_input_delay {*}$fab_outside -max 1100 [get_ports rst_fab_n]
set_input_delay {*}$fab_outside -min 0    [get_ports rst_fab_n]

# rst_core_n is asynchronous and gets a bound of one core period and no hold
# check. Through the second synchronizer flop's clear it closes the gates of
# s_axis_tready and m_axis_tvalid at once, so that path is timed as an output
# path. The timer follows no clear arc unless told to.
set ::sta_preset_clear_arcs_enabled 1
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# The same clear reaches the core's registers and the engine clock gate through
# the test-mode reset select, as the synchronous reset. That reset holds until
# the second clk_core edge after the release, so it need not arrive within a
# cycle, and the release is timed from the second flop's clock. The gates of
# the two outputs take the flop ahead of the select and keep the bound.
set_false_path -setup -from [get_ports rst_core_n] -through [get_pins u_clock_control.u_reset_select.u_select/Y]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------
# Chains 0 to 6 shift on clk_core and chain 7 on clk_fab. In this mode scan_en
# is 0 and the ports carry nothing, so they get a quarter of their period.
set scan_core_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_outside -max [expr {0.25 * $core_period}] $scan_core_in
set_input_delay  {*}$core_outside -min 0 $scan_core_in
set_output_delay {*}$core_outside -max [expr {0.25 * $core_period}] $scan_core_out
set_output_delay {*}$core_outside -min 0 $scan_core_out
set_input_delay  {*}$fab_outside -max [expr {0.25 * $fab_period}] [get_ports {scan_in[7]}]
set_input_delay  {*}$fab_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fab_outside -max [expr {0.25 * $fab_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {scan_out[7]}]

# ------------------------------------------------------------------------------
# Crossings between clk_core and clk_fab
# ------------------------------------------------------------------------------
# The clocks are asynchronous. Configuration and status cross through two-flop
# synchronizers and held data, so each crossing is bounded to one core period
# from the launching register and has no hold check.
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
