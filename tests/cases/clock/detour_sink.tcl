set stages 8
set delay_cell HB4xp67_ASAP7_75t_L

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DETOUR_DB)
read_sdc $::env(DETOUR_SDC)

# SINK
# The first core_clk flop by name, so the same sink is taken on every run.
set names {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if { ![[[$iterm getInst] getMaster] isBlock] } {
    lappend names [get_full_name $pin]
  }
}
set sink [lindex [lsort $names] 0]
set iterm [sta::sta_to_db_pin [get_pins $sink]]
set location [[$iterm getInst] getLocation]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set x [expr { [lindex $location 0] / double($dbu) }]
set y [expr { [lindex $location 1] / double($dbu) }]

# DETOUR
# Each delay cell is put in front of the last, beside the sink. The tool may
# rename a new cell, so it is found as the driver of the load's net.
set load $iterm
for {set stage 0} {$stage < $stages} {incr stage} {
  set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
  insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $load_name] -location [list $x $y] \
    -buffer_name clock_detour_$stage -net_name clock_detour_net_$stage
  set driver [[$load getNet] getFirstOutput]
  if { $driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $delay_cell } {
    error "detour_sink: no $delay_cell was inserted in front of $load_name"
  }
  set load [[$driver getInst] findITerm A]
}

write_db $::env(DETOUR_OUT)
set out [open $::env(DETOUR_PIN_FILE) w]
puts $out $sink
close $out
puts "detour_sink: $stages x $delay_cell in front of $sink"
