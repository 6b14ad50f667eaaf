# CLOCKS

# The core period comes from the mode variable CORE_PERIOD, as a Tcl or an
# environment variable: 8.333 ns is the specification's 120 MHz, 7.143 ns the
# 140 MHz grade at which the layout is built and closed. The file stops where
# neither is set, so that no run takes a period by default.
if {[info exists ::CORE_PERIOD]} {
    set core_period $::CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
} else {
    error "CORE_PERIOD is not set"
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_egr -period 8.0 [get_ports clk_egr]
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

# Functional mode holds the scan shift and the reset bypass off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
# Loads in pF

set ingress_inputs [get_ports -filter "direction == input" ing*]
set ingress_outputs [get_ports -filter "direction == output" ing*]
set egress_inputs [get_ports -filter "direction == input" egr*]
set egress_outputs [get_ports -filter "direction == output" egr*]

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [concat $ingress_inputs $egress_inputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_core clk_egr rst_core_n rst_egr_n test_mode scan_en scan_in*}]
set_load 0.020 [concat $ingress_outputs $egress_outputs]
set_load 0.010 [get_ports scan_out*]

# PORT BUDGETS

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set egress_edge [at_mean_arrival clk_egr]

# Ingress on clk_core
set_input_delay {*}$core_edge -max 3.7 $ingress_inputs
set_input_delay {*}$core_edge -min 0.0 $ingress_inputs
set_output_delay {*}$core_edge -max 3.6 $ingress_outputs
set_output_delay {*}$core_edge -min 0.0 $ingress_outputs

# Egress on clk_egr
set_input_delay {*}$egress_edge -max 3.7 $egress_inputs
set_input_delay {*}$egress_edge -min 0.0 $egress_inputs
set_output_delay {*}$egress_edge -max 3.6 $egress_outputs
set_output_delay {*}$egress_edge -min 0.0 $egress_outputs

# Scan ports on the clock of their chain
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set egress_scan_inputs [get_ports {scan_in[7]}]
set_input_delay {*}$core_edge -max 3.7 $core_scan_inputs
set_input_delay {*}$core_edge -min 0.0 $core_scan_inputs
set_input_delay {*}$egress_edge -max 3.7 $egress_scan_inputs
set_input_delay {*}$egress_edge -min 0.0 $egress_scan_inputs
set_output_delay {*}$core_edge -max 3.6 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out*]

# RESETS

# Both resets are asynchronous and reach only the clear pins of their own
# reset synchronizer. The zero input delay only gives the timer a start, and
# the bound replaces the clocked check. It keeps the pin-to-synchronizer wire
# short. Removal is not checked because the synchronizer releases on its own
# clock.
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_egr 0.0 [get_ports rst_egr_n]
set_max_delay 4.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_egr_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_egr_n}]

# CLOCK CROSSINGS

# Every rxe_sync instance has sync in its name, and its first stage takes one
# signal of the other domain: a Gray pointer bit or a bit of the FIFO's reset
# handshake.
set first_stages [get_pins {*sync*stage1*/D}]
set core_registers [all_registers -clock clk_core]
set egress_registers [all_registers -clock clk_egr]

# The Gray write pointer and the core side's handshake bits enter the egress
# domain. The bound keeps the skew between pointer bits under half the shorter
# period (3.57 ns at the 140 MHz grade's 7.143 ns),
# so a synchronizer never samples two pointer steps in flight, and it keeps a
# pointer within one period of the handshake bit that moves with it at a
# reset. Hold has no meaning across asynchronous clocks.
set_max_delay 3.5 -ignore_clock_latency -from $core_registers -to $first_stages
set_false_path -hold -from $core_registers -to $first_stages

# The Gray read pointer and the egress side's handshake bits enter the core
# domain, bounded for the same reasons.
set_max_delay 3.5 -ignore_clock_latency -from $egress_registers -to $first_stages
set_false_path -hold -from $egress_registers -to $first_stages

# A FIFO word and its FCS flag are written no later than the edge that
# publishes the write pointer, and the egress side reads them three egress
# periods or more after the pointer's first synchronizer stage takes it. A
# path within one egress period therefore settles first. Hold has no meaning
# here.
set fifo_words [get_cells {u_egr*stored* u_egr*entry_fcs_error*}]
set_max_delay 8.0 -ignore_clock_latency -from $fifo_words -to [get_clocks clk_egr]
set_false_path -hold -from $fifo_words -to [get_clocks clk_egr]

# SCAN LOCKUP

# Chain 7 passes from egress flops to core flops through a lockup latch. With
# scan_en low that path ends on a scan input that no capture selects, so it
# only keeps a bound. The latch exists once the chains are stitched.
set lockup_outputs [get_pins -quiet {*lockup*/Q}]
if {[llength $lockup_outputs]} {
    set_max_delay 8.0 -ignore_clock_latency -through $lockup_outputs -to [get_clocks clk_core]
    set_false_path -hold -through $lockup_outputs -to [get_clocks clk_core]
}
