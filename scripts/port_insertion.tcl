fconfigure stdout -buffering line

proc fail_now { message } {
  puts "CHECK port_insertion FAIL $message"
  exit 1
}

# A Tcl error anywhere below fails the measurement with its message.
if { [catch {
  # INPUTS
  foreach name {VIEW_LIBS VIEW_MENDED INSERTION_CORNER INSERTION_DB INSERTION_SPEF INSERTION_SDC INSERTION_OUT} {
    if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
      fail_now "$name is not set"
    }
  }
  set corner $::env(INSERTION_CORNER)
  foreach file [concat $::env(VIEW_LIBS) [list $::env(INSERTION_DB) $::env(INSERTION_SPEF) $::env(INSERTION_SDC)]] {
    if { ![file isfile $file] || ![file readable $file] } {
      fail_now "$corner cannot read $file"
    }
  }
  file delete -force $::env(INSERTION_OUT)

  # Only this corner's libraries are loaded. With several corners in one
  # session the fast corner would be timed with the slow delays.
  source [file join [file dirname [info script]] read_view_libraries.tcl]
  read_db $::env(INSERTION_DB)
  read_spef $::env(INSERTION_SPEF)
  read_sdc $::env(INSERTION_SDC)

  # The figures are nominal, so the OCV derates of the SDC are removed.
  unset_timing_derate
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max
  set problems {}

  # PARASITICS
  # The tree builder's dummy loads (clkload*) and unused input ports drive no
  # other pin, and extraction leaves their nets out of the SPEF. Every other
  # unannotated driver fails the measurement, because its net would be timed
  # with no wire at all.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [string trim [sta::redirect_string_end]] "\n"]
  set unannotated {}
  set counted 0
  set listed 0
  foreach line $annotation {
    set line [string trim $line]
    if { [regexp {^Found (\d+) (partially )?unannotated drivers\.?$} $line -> count] } {
      incr counted $count
      continue
    }
    if { $line eq "" } {
      continue
    }
    incr listed
    set port [[ord::get_db_block] findBTerm $line]
    set pin [sta::find_pin $line]
    set iterm [expr { $pin eq "NULL" || $pin eq "" ? "NULL" : [sta::sta_to_db_pin $pin] }]
    if { $port ne "NULL" } {
      set net [$port getNet]
    } elseif { $iterm ne "NULL" } {
      set net [$iterm getNet]
    } else {
      fail_now "$corner unparsed annotation report line: $line"
    }
    if { $net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
      continue
    }
    lappend unannotated $line
  }
  if { $listed != $counted } {
    fail_now "$corner annotation report lists $listed drivers of $counted"
  }
  puts "parasitics: $counted unannotated drivers, [llength $unannotated] of them with a load"
  if { [llength $unannotated] > 0 } {
    lappend problems "[llength $unannotated] driven nets without parasitics ([lrange $unannotated 0 2])"
  }

  # CLOCK ARRIVALS
  # Latest rising arrival of each clock at a pin in ps, counted from that
  # clock's edge. The timer keeps times in seconds whatever the SDC's unit.
  proc rise_arrivals { pin } {
    set found {}
    foreach vertex [$pin vertices] {
      set paths [$vertex path_iterator rise max]
      while { [$paths has_next] } {
        set path [$paths next]
        if { ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark] } {
          continue
        }
        set edge [expr { $mark eq "^" ? "rise" : "fall" }]
        set time [expr { ([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12 }]
        if { ![dict exists $found $clock] || $time > [dict get $found $clock] } {
          dict set found $clock $time
        }
      }
      $paths finish
    }
    return $found
  }

  # Insertion counts from the arrival at the clock port. The timer puts the
  # SDC's driving cell on the edges that leave the port, so its delay is
  # counted.
  set port_arrival [dict create]
  set insertion [dict create]
  set group_pins [dict create core_clk_pin_net {} fab_clk_pin_net {}]
  foreach name {core_clk fab_clk} {
    set clock [sta::find_clock $name]
    if { $clock eq "NULL" || $clock eq "" } {
      lappend problems "no clock $name in the SDC"
      continue
    }
    set sources [$clock sources]
    if { [llength $sources] != 1 } {
      lappend problems "$name has [llength $sources] source pins"
      continue
    }
    set at_port [rise_arrivals [lindex $sources 0]]
    if { ![dict exists $at_port $name] } {
      lappend problems "no rising arrival of $name at its port"
      continue
    }
    dict set port_arrival $name [dict get $at_port $name]

    # The loads of the pin's own net. Their arrival is the driving cell and
    # the wire from the pin, which the chip may want to take out.
    set bterm [[ord::get_db_block] findBTerm [get_full_name [lindex $sources 0]]]
    foreach iterm [[$bterm getNet] getITerms] {
      set load "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set arrivals [rise_arrivals [sta::find_pin $load]]
      if { [dict exists $arrivals $name] } {
        dict set insertion $load,$name [expr { [dict get $arrivals $name] - [dict get $port_arrival $name] }]
      }
      dict lappend group_pins ${name}_pin_net $load
    }
  }

  # REGISTERS
  # The clock pins of every flop and SRAM macro, with the insertion of each
  # clock that reaches them.
  set ::register_pins [dict create]
  set members [dict create core_clk {} fab_clk {}]
  set unclocked {}
  foreach pin [sta::all_registers -clock_pins] {
    set name [get_full_name $pin]
    dict set ::register_pins $name 1
    set arrivals [rise_arrivals $pin]
    if { [dict size $arrivals] == 0 } {
      lappend unclocked $name
    }
    dict for {clock time} $arrivals {
      if { [dict exists $port_arrival $clock] } {
        dict set insertion $name,$clock [expr { $time - [dict get $port_arrival $clock] }]
        dict lappend members $clock $name
      }
    }
  }
  if { [llength $unclocked] > 0 } {
    lappend problems "[llength $unclocked] register clock pins without a clock ([lrange $unclocked 0 2])"
  }

  # Every SRAM clock pin must be among the core_clk registers.
  set macros 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      incr macros
    }
  }
  set macro_pins 0
  foreach name [dict get $members core_clk] {
    if { [[[[sta::sta_to_db_pin [sta::find_pin $name]] getInst] getMaster] isBlock] } {
      incr macro_pins
    }
  }
  if { $macro_pins != $macros } {
    lappend problems "$macro_pins of $macros SRAM clock pins carry core_clk"
  }

  # PORT REGISTERS
  # The registers that capture an input port and those that drive an output
  # port, through any logic on the way.
  proc register_clock_pins { pins } {
    set found {}
    foreach pin $pins {
      foreach clock_pin [get_pins -of_objects [$pin instance]] {
        if { [dict exists $::register_pins [get_full_name $clock_pin]] } {
          lappend found [get_full_name $clock_pin]
        }
      }
    }
    return $found
  }
  proc capturing { ports } {
    register_clock_pins [get_fanout -from [get_ports $ports] -endpoints_only -flat]
  }
  proc launching { ports } {
    set starts {}
    foreach pin [get_fanin -to [get_ports $ports] -startpoints_only -flat] {
      if { ![get_property $pin is_port] } {
        lappend starts $pin
      }
    }
    register_clock_pins $starts
  }

  dict set group_pins west_end [concat [capturing {chain_in_valid chain_in_data*}] [launching {chain_in_ready}]]
  dict set group_pins east_end [concat [capturing {chain_out_ready}] [launching {chain_out_valid chain_out_data*}]]
  dict set group_pins patch_ports [concat [capturing {patch_valid patch_data* patch_last}] [launching {patch_ready}]]
  dict set group_pins ahb_ports [concat \
    [capturing {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}] \
    [launching {ahb_hreadyout ahb_hrdata* ahb_hresp}]]
  dict set group_pins core_clk_all [dict get $members core_clk]
  dict set group_pins fab_clk_all [dict get $members fab_clk]

  # FIGURES
  set groups {
    core_clk_pin_net core_clk
    fab_clk_pin_net fab_clk
    west_end core_clk
    east_end core_clk
    patch_ports core_clk
    ahb_ports fab_clk
    core_clk_all core_clk
    fab_clk_all fab_clk
  }
  set rows {}
  foreach {group clock} $groups {
    set values {}
    set missing {}
    foreach pin [lsort -unique [dict get $group_pins $group]] {
      if { [dict exists $insertion $pin,$clock] } {
        lappend values [list [dict get $insertion $pin,$clock] $pin]
      } else {
        lappend missing $pin
      }
    }
    if { [llength $missing] > 0 } {
      lappend problems "$group has [llength $missing] pins without $clock ([lrange $missing 0 2])"
    }
    if { [llength $values] == 0 } {
      lappend problems "$group is empty"
      continue
    }
    set ranked [lsort -real -index 0 $values]
    set sum 0.0
    foreach value $ranked {
      set sum [expr { $sum + [lindex $value 0] }]
    }
    set row [list $corner $group $clock [llength $ranked] \
      [format %.1f [lindex $ranked 0 0]] [format %.1f [expr { $sum / [llength $ranked] }]] \
      [format %.1f [lindex $ranked end 0]] [lindex $ranked end 1]]
    lappend rows $row
    puts "GROUP [join $row { }]"
  }

  # VERDICT
  if { [llength $problems] > 0 } {
    foreach problem $problems {
      puts "CHECK port_insertion FAIL $corner $problem"
    }
    exit 1
  }
  set out [open $::env(INSERTION_OUT).part w]
  puts $out [join {corner group clock pins min_ps mean_ps max_ps latest_pin} "\t"]
  foreach row $rows {
    puts $out [join $row "\t"]
  }
  close $out
  file rename -force $::env(INSERTION_OUT).part $::env(INSERTION_OUT)
  puts "CHECK port_insertion PASS $corner [llength $rows] groups in $::env(INSERTION_OUT)"
} message] } {
  fail_now "[expr { [info exists corner] ? $corner : {} }] $message"
}
