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

source [file join [file dirname [info script]] gate_split.tcl]

# CLOCK GATES
# The gates are SLVT. A gate of a compact group (up to 80 registers within
# 80 um) is an ICGx5, which drives the root of its small tree hard, and the
# gates of larger groups are ICGx2. Leaving the compact groups without a tree
# of their own (set_cts_config -skip_nets) gained nothing in a trial, since the
# tree builder balances the gates as a separate tree and pads the rest to it.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set compact_max_sinks 80
set compact_max_span 80.0
set compact 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set sinks 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    incr sinks
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
  if {$sinks <= $compact_max_sinks && $span <= $compact_max_span} {
    $inst swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
    incr compact
  } else {
    $inst swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
  }
}
utl::info FLW 979 "$compact clock gates of compact groups are ICGx5."

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5 and
# above, which is nearer 19.
set_wire_rc -clock -layer M5
