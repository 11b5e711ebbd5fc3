# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]

set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fab_clk}]

# TEST CONTROL
# Shift mode holds scan_en high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# The tester drives the resets directly, through the bypass of the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical Liberty view only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# CORE_CLK PORTS
set core_inputs [get_ports {patch_valid patch_data* patch_last chain_in_valid chain_in_data* chain_out_ready}]
set core_outputs [get_ports {patch_ready chain_in_ready chain_out_valid chain_out_data*}]
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# FAB_CLK PORTS
set fab_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready scan_in[15]}]
set fab_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp scan_out[15]}]
set_input_delay {*}$fab_outside -max 5000 $fab_inputs
set_input_delay {*}$fab_outside -min 0 $fab_inputs
set_output_delay {*}$fab_outside -max 5000 $fab_outputs
set_output_delay {*}$fab_outside -min 0 $fab_outputs

# RESETS
set reset_inputs [get_ports {core_rst_n chain_rst_n fab_rst_n}]

# The reset pins stay asynchronous in shift and reach the registers through the
# synchronizer bypass, so they are bounded to half the shift period like the other ports.
set_max_delay 5000 -ignore_clock_latency -from $reset_inputs

# The tester holds the resets steady through a shift, so removal from the pins is not checked.
set_false_path -hold -from $reset_inputs

# CLOCK CROSSING
# The functional crossing paths keep the bound of one core period that they meet
# in functional mode, since the clocks stay asynchronous in shift.
set_max_delay 943 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]

# The clocks are asynchronous, so hold between them has no defined edge pair.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
