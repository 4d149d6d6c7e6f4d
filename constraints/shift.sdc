# =============================================================================
# shift.sdc: scan shift from the tester
# =============================================================================

source /opt/signoff/sdc.tcl

set tester_period 10000.0
set port_max      5000

# =============================================================================
# Clocks
# =============================================================================

# The tester drives both clocks at one period and in phase, so paths between
# them, the lockup latches included, are timed as synchronous.
create_clock -name clk  -period $tester_period [get_ports clk]
create_clock -name pclk -period $tester_period [get_ports pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk pclk}]
}

set_clock_uncertainty -setup 22 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# =============================================================================
# Test logic
# =============================================================================

# Hold every flop in its scan path, every clock gate open and the reset
# synchronizers bypassed, as the tester does while it shifts.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The scan enable reaches about 19,000 pins through its buffer tree. Every
# net, that tree included, is held to this fanout.
set_max_fanout 64 [current_design]

# =============================================================================
# Variation
# =============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it carries twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# =============================================================================
# Drivers and loads
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk pclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]

# chain outputs see an abutted copy's input buffer
set_load 4  [get_ports {sounding_out_* prediction_out_*}]
set_load 10 [get_ports {apb_prdata* apb_pready apb_pslverr scan_out*}]

# =============================================================================
# Core clock interfaces
# =============================================================================

set core [at_mean_arrival clk]

# chain 7 ends on the APB registers, so its scan_out goes with pclk
set core_inputs  [get_ports {sounding_in_* prediction_in_* rst_n test_mode scan_en scan_in*}]
set core_outputs [get_ports {sounding_out_* prediction_out_* scan_out[0] scan_out[1] scan_out[2]
                             scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core -max $port_max $core_inputs
set_input_delay  {*}$core -min 0         $core_inputs
set_output_delay {*}$core -max $port_max $core_outputs
set_output_delay {*}$core -min 0         $core_outputs

# =============================================================================
# APB clock interface
# =============================================================================

set apb [at_mean_arrival pclk]

set apb_inputs  [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[7]}]

set_input_delay  {*}$apb -max $port_max $apb_inputs
set_input_delay  {*}$apb -min 0         $apb_inputs
set_output_delay {*}$apb -max $port_max $apb_outputs
set_output_delay {*}$apb -min 0         $apb_outputs

# =============================================================================
# Resets
# =============================================================================

# The tester drives both resets on its own clock edges here, and the port
# budgets of this mode leave no room for the functional mode's one-period
# bound, so the resets keep their removal and hold checks, which the routed
# ECO meets.

# =============================================================================
# Crossings between clk and pclk
# =============================================================================

# Every scan flop takes SI while the tester shifts, so the functional
# crossings into D pins carry nothing. Their hold is left out, as in the
# functional mode, because the two trees are not balanced against each
# other. The chain crosses once, through a lockup latch into an SI pin, and
# that path keeps its check.
set core_data [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "name == D"]
set apb_data  [get_pins -of_objects [all_registers -clock pclk -edge_triggered] -filter "name == D"]
set_false_path -hold -from [get_clocks pclk] -to $core_data
set_false_path -hold -from [get_clocks clk]  -to $apb_data
