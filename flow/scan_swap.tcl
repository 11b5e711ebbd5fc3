set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
set scan_en_port [$block findBTerm scan_en]
if { $scan_en_port == "NULL" || [$scan_en_port getNet] == "NULL" } {
  utl::error FLW 930 "Port scan_en has no net."
}
set scan_en_net [$scan_en_port getNet]

# FLOP SWAP
# Every DFFHQN becomes the SDFH of the same drive and threshold, with SE on
# scan_en. The reset synchronizers keep their asynchronous-clear flops, which
# have no scan twin. The two masters differ in their pins, so each flop is
# rebuilt under its own name and reconnected.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master_name -> drive vt] } {
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set orient [$inst getOrient]
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if { $net != "NULL" } {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_en_net
    if { $status != "NONE" && $status != "UNPLACED" } {
      $scan_inst setOrient $orient
      $scan_inst setLocation $x $y
      $scan_inst setPlacementStatus $status
    }
    incr swapped
  } elseif { [regexp {^DFFASRHQNx1_ASAP7_75t_} $master_name] } {
    if { ![regexp {^u_(core|chain|fab)_reset_sync/} [$inst getName]] } {
      utl::error FLW 931 "[$inst getName] is an asynchronous flop outside the reset synchronizers."
    }
    incr kept
  } elseif { [regexp {^(DFF|DHL|DLL|SDF)} $master_name] } {
    utl::error FLW 932 "[$inst getName] is a $master_name, which has no scan swap."
  }
}

puts "Scan: $swapped flops swapped to SDFH, $kept reset synchronizer flops kept"
