# CLOCKS
create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name fab_clk -period 2500 [get_ports fab_clk]

set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fab_clk}]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical Liberty view only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# DRIVERS AND LOADS
# The port limits give every input a BUFx2 driver, the clock pins included. The
# block's insertion delay counts from the pin, after that driver.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

set_load 10 [all_outputs]
set_load 4 [get_ports {chain_in_ready chain_out_valid chain_out_data*}]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# PATCH STREAM
set patch_inputs [get_ports {patch_valid patch_data* patch_last}]
set_input_delay {*}$core_outside -max 425 $patch_inputs
set_input_delay {*}$core_outside -min 0 $patch_inputs
set_output_delay {*}$core_outside -max 425 [get_ports patch_ready]
set_output_delay {*}$core_outside -min 0 [get_ports patch_ready]

# RESULT CHAIN
set chain_inputs [get_ports {chain_in_valid chain_in_data* chain_out_ready}]
set chain_outputs [get_ports {chain_in_ready chain_out_valid chain_out_data*}]
set_input_delay {*}$core_outside -max 613 $chain_inputs
set_input_delay {*}$core_outside -min 0 $chain_inputs
set_output_delay {*}$core_outside -max 613 $chain_outputs
set_output_delay {*}$core_outside -min 0 $chain_outputs

# AHB-LITE
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$fab_outside -max 1250 $ahb_inputs
set_input_delay {*}$fab_outside -min 0 $ahb_inputs
set_output_delay {*}$fab_outside -max 1250 $ahb_outputs
set_output_delay {*}$fab_outside -min 0 $ahb_outputs

# SCAN PORTS
# Chains 0 to 14 hold core_clk flops and chain 15 the fab_clk flops.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 472 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 472 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fab_outside -max 472 [get_ports {scan_in[15]}]
set_input_delay {*}$fab_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fab_outside -max 472 [get_ports {scan_out[15]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {scan_out[15]}]

# TEST CONTROL
# scan_en and test_mode are left without case analysis in the flow, so that
# placement and repair time the shift paths and fix their hold. The sign-off
# modes hold them by case analysis and skip this block.
if {![info exists ::test_pins_held]} {
  # Both pins change only between shift and capture, while the clocks are
  # stopped, so their fanout trees get the whole period from the clock port.
  set test_inputs [get_ports {scan_en test_mode}]
  set_input_delay -clock core_clk 0 $test_inputs
  set_input_delay -clock fab_clk 0 -add_delay $test_inputs

  # For the same reason hold from them is not checked, which keeps hold
  # buffers off their fanout trees.
  set_false_path -hold -from $test_inputs

  # A scan input is selected only while scan_en is high, which happens only in
  # shift mode at its 10 ns period (shift.sdc). The shift paths therefore get
  # ten core periods for setup, and hold stays at the launch edge, so repair
  # fixes their hold without timing the hold buffers at 943 ps. The exception
  # is the flow's alone: sign-off times these paths without it, at 10 ns in
  # shift mode and not at all in functional mode, where scan_en is held low.
  set scan_data_pins [get_pins -hierarchical -filter "lib_pin_name == SI"]
  if {[llength $scan_data_pins]} {
    set_multicycle_path -setup 10 -to $scan_data_pins
    set_multicycle_path -hold 9 -to $scan_data_pins
  }
}

# RESETS
set reset_inputs [get_ports {core_rst_n chain_rst_n fab_rst_n}]

# The reset pins are asserted asynchronously into the reset synchronizers, so
# assertion is bounded to one core period instead of being timed against a clock.
set_max_delay 943 -ignore_clock_latency -from $reset_inputs

# Release is retimed by the two-flop synchronizers, so removal from the pins is not checked.
set_false_path -hold -from $reset_inputs

# CLOCK CROSSING
# Only the AHB register crossing joins the clocks. The request, acknowledge and
# link flags pass two-flop synchronizers, and address, data and read data are
# held until their flag has crossed. One core period bounds every crossing path,
# so held data settles before the synchronized flag can select it.
set_max_delay 943 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]

# The clocks are asynchronous, so hold between them has no defined edge pair.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
