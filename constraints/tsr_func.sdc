# CLOCKS
create_clock -name clk_core -period 7.518 [get_ports clk_core]
set_clock_uncertainty -setup 0.226 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_fabric -period 10.0 [get_ports clk_fabric]
set_clock_uncertainty -setup 0.3 [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fabric]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode: the reset synchronizers are in use, and the test-entry flops are held clear,
# so the key clear is idle; its nets come from those flops and are timed.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan_en is held low, so no scan enable or scan input path is timed here. The
# shift mode times them.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_fabric}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

# clk_core: MAC streams
set mac_inputs [get_ports -filter "direction == input" {mac0_* mac1_*}]
set mac_outputs [get_ports -filter "direction == output" {mac0_* mac1_*}]
set_input_delay {*}$core -max 2.7 $mac_inputs
set_input_delay {*}$core -min 0.0 $mac_inputs
set_output_delay {*}$core -max 2.9 $mac_outputs
set_output_delay {*}$core -min 0.0 $mac_outputs

# clk_core: time of day to the south neighbour
set_output_delay {*}$core -max 3.4 [get_ports tod_*]
set_output_delay {*}$core -min 0.0 [get_ports tod_*]

# clk_core: test ports at 20% of the period
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 1.504 $core_test_inputs
set_input_delay {*}$core -min 0.0 $core_test_inputs
set_output_delay {*}$core -max 1.504 $core_test_outputs
set_output_delay {*}$core -min 0.0 $core_test_outputs

# clk_fabric: AHB-Lite
set_input_delay {*}$fabric -max 5.0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fabric -min 0.0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_output_delay {*}$fabric -max 5.0 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_output_delay {*}$fabric -min 0.0 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]

# clk_fabric: test ports at 20% of the period
set_input_delay {*}$fabric -max 2.0 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$fabric -min 0.0 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$fabric -max 2.0 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max 2.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[7]}]

# CROSSINGS
# Core to fabric: two-flop synchronizers and handshake-qualified data. Bounded, not timed as synchronous.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Core to fabric: hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]

# Fabric to core: two-flop synchronizers and handshake-qualified data. Bounded, not timed as synchronous.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# Fabric to core: hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# ASYNCHRONOUS INPUTS
# The resets assert asynchronously and are released through synchronizers, and pps_in enters
# through one. Each gets the clock of its synchronizer at zero delay, so that the bound below has a
# clocked start.
set_input_delay {*}$core 0.0 [get_ports {rst_core_n pps_in}]
set_input_delay {*}$fabric 0.0 [get_ports rst_fabric_n]
# Asynchronous inputs: bounded, not timed as synchronous.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n pps_in}]
# Asynchronous inputs: hold has no meaning.
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n pps_in}]
