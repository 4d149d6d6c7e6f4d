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

# test_mode bypasses the reset synchronizers and opens scan_out, as the
# tester holds it throughout. scan_en is left free, so these constraints
# time the shift into SI, the capture into D at the tester's period, and
# the scan_en tree from its port to every SE pin.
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

# The tester gives both clocks on the same edges, in shift and in capture,
# so paths between them are timed as synchronous, hold included. Capture
# into D across the clocks is a true race, since the pclk tree reaches its
# registers about 200 ps before the clk tree. The chain crosses once,
# through a lockup latch into an SI pin.
