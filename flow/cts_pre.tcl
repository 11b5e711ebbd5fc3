# SRAM CLOCK PINS
# The tree builder would put the nine SRAMs on a macro tree of their own, which
# clocks them well ahead of the registers. Their clock pins are taken off the
# clock net here and hung on the register tree in cts_post.tcl.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
if {[llength $::sram_clock_pins] != 9} {
  utl::error FLW 971 "Expected 9 SRAM clock pins, found [llength $::sram_clock_pins]."
}
utl::info FLW 970 "Took [llength $::sram_clock_pins] SRAM clock pins off the clock net."

# CLOCK GATES
# The gates sit at the leaves of the main tree, so every buffer level below a
# gate adds to the insertion delay. A compact gated group is driven straight
# from a strong gate and gets no tree of its own. The gates of larger groups
# drive their tree's root buffer.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set direct_max_sinks 80
set direct_max_span 80.0
set skip_nets {}
set direct 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set sinks 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      incr sinks
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
  if {$sinks <= $direct_max_sinks && $span <= $direct_max_span} {
    $inst swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
    lappend skip_nets [$net getName]
    incr direct
  } else {
    $inst swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
  }
}
utl::info FLW 979 "$direct clock gates drive their registers directly."
set_cts_config -skip_nets $skip_nets

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5 and
# above, which is nearer 19.
set_wire_rc -clock -layer M5
