# CLOCKS

# The tester drives both clock ports from one shift clock, so the two domains
# are timed together here and chain 7 crosses between them synchronously.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_egr -period 40.0 [get_ports clk_egr]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The flow reads this file again once the tree is built, and the clocks then
# take their measured latency.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE

# Shift mode holds scan shift on and the reset synchronizers bypassed, so the
# tester drives the resets straight from the pins.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
# Loads in pF

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports -filter "direction == output" {ing* egr*}]
set_load 0.010 [get_ports scan_out*]

# PORT BUDGETS

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set egress_edge [at_mean_arrival clk_egr]

# Core domain ports
set core_inputs [get_ports {ing* rst_core_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]} -filter "direction == input"]
set core_outputs [get_ports {ing* scan_out*} -filter "direction == output"]
set_input_delay {*}$core_edge -max 10.0 $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max 10.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# Egress domain ports
set egress_inputs [get_ports {egr* rst_egr_n scan_in[7]} -filter "direction == input"]
set egress_outputs [get_ports egr* -filter "direction == output"]
set_input_delay {*}$egress_edge -max 10.0 $egress_inputs
set_input_delay {*}$egress_edge -min 0.0 $egress_inputs
set_output_delay {*}$egress_edge -max 10.0 $egress_outputs
set_output_delay {*}$egress_edge -min 0.0 $egress_outputs

# CLOCK CROSSINGS

# Every rxe_sync instance has sync in its name, and its first stage takes one
# signal of the other domain.
set first_stages [get_pins {*sync*stage1*/D}]
set core_registers [all_registers -clock clk_core]
set egress_registers [all_registers -clock clk_egr]

# While scan_en is high the flops shift and ignore these functional
# crossings, which keep the functional mode's bound. Hold has no meaning on
# them.
set_max_delay 3.5 -ignore_clock_latency -from $core_registers -to $first_stages
set_false_path -hold -from $core_registers -to $first_stages
set_max_delay 3.5 -ignore_clock_latency -from $egress_registers -to $first_stages
set_false_path -hold -from $egress_registers -to $first_stages

# FIFO words cross to the egress side only in functional mode, and keep
# their functional bound here.
set fifo_words [get_cells {u_egr*stored* u_egr*entry_fcs_error*}]
set_max_delay 8.0 -ignore_clock_latency -from $fifo_words -to [get_clocks clk_egr]
set_false_path -hold -from $fifo_words -to [get_clocks clk_egr]
