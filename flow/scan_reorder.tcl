# SCAN ORDER ON THE TREE
# The chains are stitched by location before the tree exists, so most shift
# links join flops on different branches, which at FF differ by up to 80 ps
# and cost about 13,700 hold buffers in run 08. Once the tree is built, the
# inner flops of each chain are ordered by their leaf clock net, so that most
# links stay on one leaf. The groups keep the order of their mean position
# along the stitched chain, and each chain keeps its first and last flop.
set block [ord::get_db_block]

proc scan_loads { net } {
  set found {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if { [string match SDFH* $cell] && [[$iterm getMTerm] getName] eq "SI" } {
        lappend found $iterm
      } elseif { [regexp {^(BUF|HB)} $cell] } {
        set out [[$inst findITerm Y] getNet]
        if { $out ne "NULL" } {
          lappend nets $out
        }
      }
    }
  }
  return $found
}

proc scan_unload { net } {
  while { $net ne "NULL" && [llength [$net getBTerms]] == 0 } {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if { $loads > 0 || $driver eq "NULL" } {
      return
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      return
    }
    set next [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ::scan_removed_buffers
    set net $next
  }
}

# CHAINS
set ::scan_removed_buffers 0
set chains {}
for { set index 0 } { $index < 16 } { incr index } {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while { 1 } {
    set loads [scan_loads $net]
    if { [llength $loads] == 0 } {
      break
    }
    if { [llength $loads] > 1 } {
      utl::error FLW 962 "Chain $index forks after [llength $flops] flops."
    }
    set inst [[lindex $loads 0] getInst]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if { [llength $flops] > 5000 } {
      utl::error FLW 963 "Chain $index does not end."
    }
  }
  if { [llength $flops] < 3 } {
    utl::error FLW 964 "Chain $index has [llength $flops] flops."
  }
  lappend chains $flops
}

# ORDER
set report [open $::env(REPORTS_DIR)/scan_chains_tree.rpt w]
set links_before 0
set links_after 0
set index 0
foreach flops $chains {
  set inner [lrange $flops 1 end-1]
  set groups [dict create]
  set position 0
  foreach inst $inner {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend groups $leaf [list $position $inst]
    incr position
  }
  set keyed {}
  dict for {leaf members} $groups {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend keyed [list [expr { double($sum) / [llength $members] }] $members]
  }
  set ordered [list [lindex $flops 0]]
  foreach group [lsort -real -index 0 $keyed] {
    foreach member [lindex $group 1] {
      lappend ordered [lindex $member 1]
    }
  }
  lappend ordered [lindex $flops end]

  set previous_leaf ""
  foreach before $flops after $ordered {
    set leaf [[[$before findITerm CLK] getNet] getName]
    if { $leaf ne $previous_leaf } {
      incr links_before
    }
    set previous_leaf $leaf
  }
  set previous_leaf ""
  foreach inst $ordered {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if { $leaf ne $previous_leaf } {
      incr links_after
    }
    set previous_leaf $leaf
  }

  # RESTITCH
  set previous [lindex $ordered 0]
  foreach inst [lrange $ordered 1 end] {
    set si [$inst findITerm SI]
    set old [$si getNet]
    set new [[$previous findITerm QN] getNet]
    if { $old ne $new } {
      $si disconnect
      $si connect $new
      scan_unload $old
    }
    set previous $inst
  }

  puts $report "chain $index [llength $ordered] scan_in\[$index\] scan_out\[$index\] leaves [dict size $groups]"
  foreach inst $ordered {
    puts $report "  [$inst getName]"
  }
  incr index
}
close $report
utl::info FLW 965 "Scan order on the tree: links between leaves $links_before before, $links_after after, $::scan_removed_buffers buffers freed."
