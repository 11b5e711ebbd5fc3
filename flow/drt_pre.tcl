# SRAM PIN EDGES
# The SRAM signal pins are 24 nm squares on M4, one on each track of the pin
# edge. Where a core M5 strap runs along that edge, right over the pins, the
# router finds no way out of some of them (DRT-0255 on u_weight_ram0, run 06).
# The M5 straps within half a micron of a pin edge are cut back to the ends of
# the macro, with their M5 to M6 vias there. The straps keep their M6
# crossings below the macro, and the macro's own grid is untouched.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set margin [expr {round(0.5 * $units)}]
set cut 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  set low [$box yMin]
  set high [$box yMax]
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire xMax] < $edge - $margin || [$wire xMin] > $edge + $margin} {
          continue
        }
        if {[$wire yMax] <= $low || [$wire yMin] >= $high} {
          continue
        }
        if {[$wire isVia]} {
          set via [$wire getTechVia]
          if {$via eq "NULL"} {
            set via [$wire getBlockVia]
          }
          if {[string match via5_6* [$via getName]] || [string match via4_5* [$via getName]]} {
            odb::dbSBox_destroy $wire
          }
          continue
        }
        set layer [$wire getTechLayer]
        if {[$layer getName] ne "M5"} {
          continue
        }
        set x1 [$wire xMin]
        set x2 [$wire xMax]
        set y1 [$wire yMin]
        set y2 [$wire yMax]
        set type [$wire getWireShapeType]
        odb::dbSBox_destroy $wire
        if {$y1 < $low} {
          odb::dbSBox_create $swire $layer $x1 $y1 $x2 $low $type
        }
        if {$y2 > $high} {
          odb::dbSBox_create $swire $layer $x1 $high $x2 $y2 $type
        }
        incr cut
        utl::info FLW 991 "Cut [$layer getName] strap of $name at x [expr {$x1 / double($units)}] along [$inst getName]."
      }
    }
  }
}
utl::info FLW 990 "Cut back $cut M5 straps along SRAM pin edges."
