fconfigure stdout -buffering line

# The routed block at one corner, as the Liberty view of that corner was
# written: its libraries, the SPEF view and the SDC without driving cells.
foreach name {VIEW_LIBS VIEW_MENDED CHECK_DB CHECK_SPEF CHECK_SDC CHECK_OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "CHECK liberty FAIL $name is not set"
    exit 1
  }
}
source [file join [file dirname [info script]] read_view_libraries.tcl]
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# write_timing_model leaves the SDC's OCV derates out of every arc, so the
# views are nominal and the block is timed here without them. The chip
# applies its own derates to the views (Integration notes, Timing views).
unset_timing_derate

proc ps { seconds } {
  format %.4f [expr { $seconds * 1e12 }]
}

set out [open $::env(CHECK_OUT).part w]
set arcs 0
proc record { args } {
  puts $::out [join $args "\t"]
}

# Edge times in ps, so that arrivals count from the clock edge at the port.
foreach clock [all_clocks] {
  lassign [[sta::find_clock [get_name $clock]] waveform] rise fall
  set edge_time([get_name $clock],rise) [expr { $rise * 1e12 }]
  set edge_time([get_name $clock],fall) [expr { $fall * 1e12 }]
}

# INPUT CONSTRAINTS
# For each endpoint that a port reaches, setup is the data delay from the
# port plus the setup time, less the capture clock delay. Hold is the clock
# delay plus the hold time, less the data delay. A port keeps its worst
# endpoint, as the top will see it through the model. Ends with no capture
# clock, such as a set_max_delay to a gate input, have no arc in Liberty.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [[sta::find_clock [get_name $clock]] sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if { $name in $clock_ports } {
    continue
  }
  foreach transition {rise fall} {
    set worst [dict create]
    foreach end [find_timing_paths -${transition}_from $port -path_delay min_max \
      -group_path_count 1000000 -endpoint_path_count 1] {
      set clock [$end target_clk]
      if { $clock eq "NULL" } {
        continue
      }
      set start [lindex [get_property $end points] 0]
      set delay [expr { [ps [$end data_arrival_time]] - [get_property $start arrival] }]
      set clock_delay [ps [$end target_clk_delay]]
      set margin [ps [$end margin]]
      set edge [expr { [[$end target_clk_edge] transition] eq "^" ? "rising" : "falling" }]
      set role [$end check_role]
      if { $role in {setup recovery} } {
        set type setup_$edge
        set figure [expr { $delay - $clock_delay + $margin }]
      } elseif { $role in {hold removal} } {
        set type hold_$edge
        set figure [expr { $clock_delay - $delay + $margin }]
      } else {
        # A port-to-port path has no place in this block, so it is listed
        # under its own role and can match no arc of the view.
        set type ${role}_path
        set figure [ps [$end data_arrival_time]]
      }
      set key [list $type [get_name $clock]]
      if { ![dict exists $worst $key] || $figure > [lindex [dict get $worst $key] 0] } {
        dict set worst $key [list $figure [get_full_name [[$end vertex] pin]]]
      }
    }
    dict for {key found} $worst {
      lassign $key type clock
      record arc $type $name $clock $transition [format %.4f [lindex $found 0]] [lindex $found 1]
      incr arcs
    }
  }
}

# CLOCK TO OUTPUT
# The latest arrival at the port from each launching clock edge, and the
# port's slew, against the load that the SDC puts on it.
foreach port [all_outputs] {
  set name [get_full_name $port]
  set load [expr { ([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15 }]
  record load $name [format %.4f $load]
  foreach clock [all_clocks] {
    foreach edge {rise fall} {
      set type [expr { $edge eq "rise" ? "rising_edge" : "falling_edge" }]
      foreach transition {rise fall} {
        set end [lindex [find_timing_paths -${edge}_from $clock -${transition}_to $port -path_delay max \
          -group_path_count 1 -endpoint_path_count 1] 0]
        if { $end eq "" } {
          continue
        }
        set arrival [expr { [ps [$end data_arrival_time]] - $edge_time([get_name $clock],$edge) }]
        set start [get_full_name [[lindex [get_property $end points] 0] pin]]
        record arc $type $name [get_name $clock] $transition [format %.4f $arrival] $start
        record arc transition $name [get_name $clock] $transition \
          [format %.4f [get_property $port slew_max_$transition]] $start
        incr arcs 2
      }
    }
  }
}

# PORT SLEWS
foreach port [all_inputs] {
  foreach transition {rise fall} {
    record slew [get_full_name $port] $transition [format %.4f [get_property $port slew_max_$transition]]
  }
}

# CLOCK INSERTION
# Latest and earliest clock arrival over the registers of each clock.
foreach clock [all_clocks] {
  set pins [all_registers -clock_pins -clock $clock]
  foreach side {max min} type {max_clock_tree_path min_clock_tree_path} {
    foreach transition {rise fall} {
      set best ""
      foreach pin $pins {
        set arrival [get_property $pin arrival_${side}_${transition}]
        if { $best eq "" || ($side eq "max" ? $arrival > [lindex $best 0] : $arrival < [lindex $best 0]) } {
          set best [list $arrival [get_full_name $pin]]
        }
      }
      if { $best eq "" } {
        continue
      }
      set figure [expr { [lindex $best 0] - $edge_time([get_name $clock],$transition) }]
      foreach source [[sta::find_clock [get_name $clock]] sources] {
        set port [get_full_name $source]
        record arc $type $port $port $transition [format %.4f $figure] [lindex $best 1]
        incr arcs
      }
    }
  }
}

record done $arcs
close $out
file rename -force $::env(CHECK_OUT).part $::env(CHECK_OUT)
puts "timer figures: $arcs arcs in $::env(CHECK_OUT)"
