# PORT BUFFERS AT THEIR PINS
# Global placement leaves a port's buffer where its logic pulls it, up to
# 105 um from the pin (patch_ready, run 10). That wire is then part of the port
# net, which the block's timing views leave out, and the port's delay depends
# on the placement inside. Each buffer on a signal port is moved next to its
# pin, detailed placement legalizes it, and repair buffers the wire behind it.
set block [ord::get_db_block]
set core [$block getCoreArea]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# A port whose net reaches logic directly gets a buffer of its own. Timing
# repair removed 14 of the 16 scan_out buffers as needless (run 11), so this
# script runs again after the last repair, on the global routes. The buffers
# are not kept from repair, because repair stops on a net whose loads are kept
# (RSZ-3009 after the tree and RSZ-3006 on the global routes, run 12's first
# tries).
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  if {[llength $iterms] == 0} {
    continue
  }
  set name [string map {[ _ ] _} [$bterm getName]]
  set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$name"]
  set inner [odb::dbNet_create $block "port_net_$name"]
  $bterm disconnect
  $bterm connect $inner
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  $buffer setPlacementStatus PLACED
  incr added
}
if {$added > 0} {
  global_connect
}

set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
utl::info FLW 947 "Added $added port buffers and moved $moved to their pins."
