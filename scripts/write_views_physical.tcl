read_db $::env(VIEW_DB)

# ABSTRACT
# Both are written before extraction, which drops the router's patches. The
# exact one only tells how far metal reaches towards the edges.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_ABSTRACT_FULL)
write_abstract_lef -bloat_factor 0 $::env(VIEW_ABSTRACT_EXACT)

# NETLIST
# Fill, tap, decap and antenna cells have no logic and stay out.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach term [$master getMTerms] {
      if { [$term getSigType] ni {POWER GROUND} } {
        incr signal_pins
      }
    }
    set type [$master getType]
    if { $signal_pins == 0 || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type] } {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(VIEW_NETLIST)

# PARASITICS
# The extraction rules hold no via resistance, so the cut layers take the
# platform's values (kilohm in setRC.tcl) first, as sign-off does.
set rc_file [open $::env(VIEW_PLATFORM_RC)]
foreach line [split [read $rc_file] "\n"] {
  if { [regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms] } {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr { $kilohms * 1000.0 }]
  }
}
close $rc_file

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
write_spef $::env(VIEW_SPEF)
