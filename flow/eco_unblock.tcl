# PINS WITHOUT ACCESS
# The ECO router can stop with DRT-1231 at a pin that repair never touched,
# where the old wires of a neighbour leave no access point. The wires of every
# net on that cell and on the cells within 2 um of it are removed, so that the
# next routing attempt routes them again from their guides.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_repaired.odb 5_eco_repaired.sdc
set block [ord::get_db_block]
set reach [expr {2 * [$block getDbUnitsPerMicron]}]

set file [open $::env(ECO_BLOCKED_PINS)]
set pins [split [string trim [read $file]] "\n"]
close $file

set cleared {}
foreach pin $pins {
  set pin [string map {\\ {}} $pin]
  set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 975 "Blocked pin $pin names no instance."
  }
  set box [$inst getBBox]
  set near [odb::Rect]
  $near init [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]
  foreach other [$block getInsts] {
    if {![$near overlaps [$other getBBox]]} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set cleared [$net getName] $net
      }
    }
  }
}
dict for {name net} $cleared {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 974 "Removed the wires of [dict size $cleared] nets around [llength $pins] blocked pins."
orfs_write_db $::env(RESULTS_DIR)/5_eco_repaired.odb
