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
# The gates are SLVT ICGx5. Each drives the first level of its own tree
# directly, since the builder's root buffer behind it is taken out after the
# tree (tree_trim.tcl).
#
# Each gate is moved to the middle of its registers before the trunk takes it
# on. The tree builder moves gates there itself, up to 80 um in a trial on run
# 10's placement, which left them far from the tap they had been given.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  $inst swapMaster $gate_master
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs] - [$gate_master getWidth] / 2.0)}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys] - [$gate_master getHeight] / 2.0)}]
  $inst setLocation $x $y
}

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5 and
# above, which is nearer 19.
set_wire_rc -clock -layer M5

source [file join [file dirname [info script]] clock_trunk.tcl]

# TREE BUILDER
# The flow's own options, limited to the nets below the trunk. Leaf clusters
# span at most 30 um: in run 13 a requant gate's leaf net reached five flops
# over about 40 um on minimum-width wire, and its farthest clock pin had
# 69.7 ps of slew at TT against the limit of 60.
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_max_diameter 30 \
  -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $::clock_builder_nets]]
