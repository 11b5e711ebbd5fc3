# Writes each placed instance's unit, kind and box (um) to a TSV for the layout picture.
read_db $::env(ODB)
set block [ord::get_db_block]
set scale [$block getDefUnits]
set out [open $::env(TSV) w]
set die [$block getDieArea]
puts $out "die\tdie\t[expr {[$die xMin] / double($scale)}]\t[expr {[$die yMin] / double($scale)}]\t[expr {[$die xMax] / double($scale)}]\t[expr {[$die yMax] / double($scale)}]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set kind macro
  } elseif { [$master getType] ne "CORE" } {
    continue
  } else {
    set kind cell
  }
  set name [$inst getName]
  set unit [lindex [split $name "/."] 0]
  set box [$inst getBBox]
  puts $out "$unit\t$kind\t[expr {[$box xMin] / double($scale)}]\t[expr {[$box yMin] / double($scale)}]\t[expr {[$box xMax] / double($scale)}]\t[expr {[$box yMax] / double($scale)}]"
}
close $out
