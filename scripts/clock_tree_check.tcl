set insertion_limit 350.0
set skew_limit 80.0
set listed_pins 3
set problems {}

proc fail_now { message } {
  puts "CHECK clock_tree FAIL $message"
  exit 1
}

# A Tcl error anywhere below fails the check with its message.
if { [catch {
  # INPUTS
  # The database comes from CLOCK_DB. Its SDC and SPEF default to the files of
  # the same stage beside it (4_cts.sdc, 6_final.spef).
  if { ![info exists ::env(CLOCK_DB)] || ![file readable $::env(CLOCK_DB)] } {
    fail_now "cannot read the database [expr { [info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : {(CLOCK_DB unset)} }]"
  }
  set db_file $::env(CLOCK_DB)
  set stem [file rootname $db_file]
  set sdc_file [expr { [info exists ::env(CLOCK_SDC)] && $::env(CLOCK_SDC) ne "" ? $::env(CLOCK_SDC) : "$stem.sdc" }]
  set spef_file [expr { [info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne "" ? $::env(CLOCK_SPEF) : "$stem.spef" }]
  if { ![file readable $sdc_file] } {
    fail_now "cannot read the SDC $sdc_file"
  }
  if { ![info exists ::env(SLOW_LIB_FILES)] || [llength $::env(SLOW_LIB_FILES)] == 0 } {
    fail_now "SLOW_LIB_FILES is empty"
  }

  # SLOW CORNER
  # Only the slow Liberty is loaded, so every arrival below is the SS figure.
  foreach lib $::env(SLOW_LIB_FILES) {
    if { ![file readable $lib] || [catch { read_liberty $lib } message] } {
      fail_now "cannot read the Liberty $lib"
    }
  }
  if { [catch { read_db $db_file } message] || [ord::get_db_block] eq "NULL" } {
    fail_now "cannot read the database $db_file: $message"
  }
  if { [catch { read_sdc $sdc_file } message] } {
    fail_now "cannot read the SDC $sdc_file: $message"
  }

  # The limits are nominal tree figures, so the OCV derates of the SDC are
  # removed here. Sign-off times the derated tree separately.
  unset_timing_derate
  set_propagated_clock [all_clocks]

  # PARASITICS
  # A routed database is read with its SPEF when one lies beside it. Otherwise
  # wires are estimated from placement, as the flow does after the tree. Clock
  # wires are then taken as M5, where the tree is routed, because the platform's
  # clock estimate of 51 ohm/um is nearly three times that layer's resistance.
  set stage [file tail $stem]
  if { [regexp {^[56]_} $stage] && [file readable $spef_file] } {
    if { [catch { read_spef $spef_file } message] } {
      fail_now "cannot read the SPEF $spef_file: $message"
    }
    set parasitics "spef [file tail $spef_file]"
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate, clock wires on M5"
  }
  sta::worst_slack_cmd max

  # A clock net that the SPEF leaves out would be timed with no wire at all,
  # so every unannotated driver in the clock network fails the check.
  if { [string match spef* $parasitics] } {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [split [string trim [sta::redirect_string_end]] "\n"]
    if { ![regexp {^Found (\d+) unannotated drivers} [lindex $annotation 0] -> unannotated] } {
      fail_now "unparsed annotation report line: [lindex $annotation 0]"
    }
    set clock_drivers {}
    foreach line [lrange $annotation 1 $unannotated] {
      set pin [sta::find_pin [string trim $line]]
      if { $pin eq "NULL" || $pin eq "" } {
        fail_now "unparsed annotation report line: $line"
      }
      # The tree builder's dummy loads (clkload*) drive no other pin,
      # which extraction leaves out of the SPEF, so a driver counts only
      # where its net reaches another pin.
      if { ![sta::is_clock $pin] } {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set net [expr { $iterm eq "NULL" ? "NULL" : [$iterm getNet] }]
      if { $net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
        continue
      }
      lappend clock_drivers [string trim $line]
    }
    if { [llength $clock_drivers] > 0 } {
      lappend problems "[llength $clock_drivers] clock net drivers not in the SPEF ([lrange $clock_drivers 0 2])"
    }
  }

  # ARRIVALS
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

  # The arrival at the clock port holds the driving cell of the SDC, which lies
  # outside the block, so insertion counts from the port.
  set port_arrival {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set sources [$clock sources]
    if { [llength $sources] != 1 } {
      fail_now "$name has [llength $sources] source pins"
    }
    set at_port [rise_arrivals [lindex $sources 0]]
    if { ![dict exists $at_port $name] } {
      fail_now "no rising arrival of $name at its port"
    }
    dict set port_arrival $name [dict get $at_port $name]
  }

  # GATED SINKS
  # A sink is gated when an ICG lies between it and the port, found by walking
  # back through the buffers and inverters of its clock net.
  set gate_of_net [dict create]
  proc behind_gate { net } {
    global gate_of_net
    set key [$net getName]
    if { [dict exists $gate_of_net $key] } {
      return [dict get $gate_of_net $key]
    }
    set gated 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match ICG* $master] } {
        set gated 1
      } elseif { [regexp {^(BUF|HB|INV|CKINV)} $master] } {
        foreach input [$inst getITerms] {
          if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
            set gated [behind_gate [$input getNet]]
          }
        }
      }
    }
    dict set gate_of_net $key $gated
    return $gated
  }

  # SINKS
  # Sinks are the clock pins of flops and SRAM macros. Clock gates are no
  # registers in the timer, so they are not sinks, while the flops behind them are.
  set block [ord::get_db_block]
  set sinks [dict create]
  set gated_count [dict create]
  set macro_count [dict create]
  set flop_sinks [dict create]
  set unclocked {}
  foreach pin [sta::all_registers -clock_pins] {
    set pin_name [get_full_name $pin]
    set arrivals [rise_arrivals $pin]
    if { [dict size $arrivals] == 0 } {
      lappend unclocked $pin_name
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    dict for {clock time} $arrivals {
      set insertion [expr { $time - [dict get $port_arrival $clock] }]
      dict lappend sinks $clock [list $insertion $pin_name]
      if { ![[$inst getMaster] isBlock] } {
        dict lappend flop_sinks $clock $insertion
      }
      if { [$iterm getNet] ne "NULL" && [behind_gate [$iterm getNet]] } {
        dict incr gated_count $clock
      }
      if { [[$inst getMaster] isBlock] } {
        dict incr macro_count $clock
      }
    }
  }

  # Every SRAM clock pin must be among the sinks, so a macro that the tree misses
  # cannot drop out of the figures.
  set macros 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      incr macros
    }
  }
  set macro_sinks 0
  dict for {clock count} $macro_count {
    incr macro_sinks $count
  }
  if { $macro_sinks != $macros } {
    lappend problems "$macro_sinks of $macros macro clock pins clocked"
  }
  if { [llength $unclocked] > 0 } {
    lappend problems "[llength $unclocked] register clock pins without a clock ([lrange $unclocked 0 2])"
  }

  # FIGURES
  set figures {}
  set details {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if { ![dict exists $sinks $name] } {
      lappend problems "$name reaches no sink"
      continue
    }
    set ranked [lsort -real -index 0 [dict get $sinks $name]]
    set earliest [lindex $ranked 0]
    set latest [lindex $ranked end]
    set skew [expr { [lindex $latest 0] - [lindex $earliest 0] }]
    set gated [expr { [dict exists $gated_count $name] ? [dict get $gated_count $name] : 0 }]
    set macro [expr { [dict exists $macro_count $name] ? [dict get $macro_count $name] : 0 }]

    # The SRAMs are clocked early on purpose, so the spread of the flops alone
    # is given beside the judged skew.
    set flop_skew 0.0
    if { [dict exists $flop_sinks $name] } {
      set flop_times [dict get $flop_sinks $name]
      set flop_skew [expr { [tcl::mathfunc::max {*}$flop_times] - [tcl::mathfunc::min {*}$flop_times] }]
    }
    lappend figures [format "%s sinks %d (gated %d, macros %d) insertion %.1f..%.1f ps skew %.1f ps (flops alone %.1f) latest %s" \
                       $name [llength $ranked] $gated $macro [lindex $earliest 0] [lindex $latest 0] \
                       $skew $flop_skew [lindex $latest 1]]
    if { [lindex $latest 0] > $insertion_limit } {
      lappend problems [format "%s insertion %.1f ps over %.0f" $name [lindex $latest 0] $insertion_limit]
    }
    if { $skew > $skew_limit } {
      lappend problems [format "%s skew %.1f ps over %.0f" $name $skew $skew_limit]
    }
    foreach sink [lrange [lreverse $ranked] 0 [expr { $listed_pins - 1 }]] {
      lappend details [format "latest %s %s %.1f" $name [lindex $sink 1] [lindex $sink 0]]
    }
    foreach sink [lrange $ranked 0 [expr { $listed_pins - 1 }]] {
      lappend details [format "earliest %s %s %.1f" $name [lindex $sink 1] [lindex $sink 0]]
    }
  }
} message] } {
  puts $::errorInfo
  fail_now "error: $message"
}

# RESULT
# Insertion counts from the clock port, at SS with the parasitics named.
foreach line $details {
  puts $line
}
set verdict [expr { [llength $problems] == 0 ? "PASS" : "FAIL" }]
set summary "[join $figures {; }]; $parasitics"
if { [llength $problems] > 0 } {
  set summary "[join $problems {; }]; $summary"
}
puts "CHECK clock_tree $verdict $summary"
exit [expr { $verdict eq "PASS" ? 0 : 1 }]
