source $::env(SCRIPTS_DIR)/util.tcl

set odb_file $::env(CHECK_ODB)
set report_file $::env(CHECK_REPORT)
set paths_file [file rootname $report_file]_paths.rpt
set ::results {}

proc record { name passed detail } {
  lappend ::results [format "CHECK %s %s %s" $name [expr { $passed ? "PASS" : "FAIL" }] $detail]
}

proc figure { name value } {
  lappend ::results [format "FIGURE %s %s" $name $value]
}

# DESIGN AND CONSTRAINTS
# Warnings raised while the SDC is read are kept: a name that matches nothing
# comes back as a "not found" warning.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb_file

set ::sdc_warnings {}
rename sta::sta_warn sta::sta_warn_unchecked
proc sta::sta_warn { id message } {
  lappend ::sdc_warnings "STA-$id $message"
  sta::sta_warn_unchecked $id $message
}
read_sdc $::env(SDC_FILE)
rename sta::sta_warn ""
rename sta::sta_warn_unchecked sta::sta_warn
source $::env(PLATFORM_DIR)/setRC.tcl

record sdc_names [expr { [llength $::sdc_warnings] == 0 }] \
  "[llength $::sdc_warnings] warnings [join $::sdc_warnings {; }]"

# CHECK_SETUP
# Unconstrained endpoints, unclocked registers, missing port delays, loops and
# generated clocks, as check_setup reports them.
# An asynchronous input bounded by set_max_delay -from has no input delay on
# purpose, so the ports named in such a bound are read back from the SDC as
# the timer holds it and excused from that one item.
set sdc_copy [file rootname $report_file]_read.sdc
write_sdc -no_timestamp $sdc_copy
set sdc_text [string map [list "\\\n" " "] [read [set sdc_channel [open $sdc_copy]]]]
close $sdc_channel
set bounded {}
foreach line [split $sdc_text "\n"] {
  if { [regexp {^set_max_delay .*-from (.*)$} $line -> from] } {
    regsub { -to .*$} $from "" from
    foreach {- name} [regexp -all -inline {get_ports \{([^\}]+)\}} $from] {
      lappend bounded $name
    }
  }
}

set issues {}
foreach issue [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set objects [lrange $issue 1 end]
  if { [string match "*missing set_input_delay*" [lindex $issue 0]] } {
    set unbounded {}
    foreach name $objects {
      if { $name ni $bounded } {
        lappend unbounded $name
      }
    }
    set objects $unbounded
    if { $objects == {} } {
      continue
    }
  }
  lappend issues "[lindex $issue 0] [lrange $objects 0 4]"
}
record check_setup [expr { [llength $issues] == 0 }] \
  "[llength $issues] issues [join $issues {; }], inputs bounded by set_max_delay alone: $bounded"

# PLACEMENT
# check_placement raises an error on the first illegal cell.
set placement_errors [catch { check_placement -verbose } message]
record placement [expr { !$placement_errors }] [expr { $placement_errors ? $message : "legal" }]

set block [ord::get_db_block]
set core [$block getCoreArea]
set macro_errors {}
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend macro_errors "[$inst getName] is [$inst getPlacementStatus]"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
         || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend macro_errors "[$inst getName] leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
           && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend macro_errors "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
record macros [expr { [llength $macros] == 9 && $macro_errors == {} }] \
  "[llength $macros] macros [join $macro_errors {; }]"

# SUPPLY
foreach net {VDD VSS} {
  set error_file [file rootname $report_file]_$net.grid
  file delete $error_file
  set failed [catch { check_power_grid -net $net -error_file $error_file } message]
  set clean [expr { !$failed && (![file exists $error_file] || [file size $error_file] == 0) }]
  record grid_$net $clean [expr { $clean ? "connected" : "unconnected shapes or pins $message" }]
}

# PLACED TIMING
# Both corners are loaded: setup binds at the slow one, hold at the fast one.
estimate_parasitics -placement
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
figure setup_wns_ps [sta::format_time $setup_wns 1]
figure setup_tns_ps [sta::format_time $setup_tns 1]
figure setup_violations [sta::endpoint_violation_count max]
figure hold_wns_ps [sta::format_time $hold_wns 1]
figure hold_violations [sta::endpoint_violation_count min]

set cell_area 0.0
set cell_count 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    incr cell_count
  }
}
figure placed_cells $cell_count
figure placed_cell_area_um2 [format %.1f $cell_area]

# Failing setup endpoints by unit of the top level
set endpoints_file [file rootname $report_file]_endpoints.rpt
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end \
  -slack_max 0 -digits 1 > $endpoints_file
set unit_worst [dict create]
set unit_count [dict create]
set endpoints [open $endpoints_file]
while { [gets $endpoints line] >= 0 } {
  if { ![regexp {^(\S+)\s.*\s(-?[0-9.]+)\s+\(VIOLATED\)$} $line -> pin slack] } {
    continue
  }
  set unit [lindex [split $pin /] 0]
  dict incr unit_count $unit
  if { ![dict exists $unit_worst $unit] || $slack < [dict get $unit_worst $unit] } {
    dict set unit_worst $unit $slack
  }
}
close $endpoints
dict for {unit slack} $unit_worst {
  figure "unit_wns_ps.$unit" "$slack/[dict get $unit_count $unit]"
}

report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $paths_file
report_checks -path_delay min -group_path_count 5 -digits 1 >> $paths_file

# RESULT
set out [open $report_file w]
foreach line $::results {
  puts $out $line
  puts $line
}
close $out
if { [llength [lsearch -all $::results "CHECK * FAIL *"]] > 0 } {
  puts "Flow checks failed."
  exit 1
}
