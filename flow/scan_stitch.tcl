# chains are stitched by location after a first placement. Each clock gets
# its own chains, at most 250 flops each, from a free scan_in port to the
# scan_out port of the same index. A chain runs away from the port edge along
# one half of its strip and comes back along the other half.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_limit 250

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# the port or cell at the root of a clock net, through gates and buffers
proc clock_root {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] ? [[lindex $ports 0] getName] : [$net getName]}]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return none
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# free chain ports: scan inputs that nothing reads yet
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    if {[llength [[$bterm getNet] getITerms]] == 0} {
      lappend ports $index
    }
  }
}
set ports [lsort -integer $ports]

# the edge that holds the scan ports, from their pin constraint
set edge bottom
set first [$block findBTerm "scan_in\[[lindex $ports 0]\]"]
set region [$first getConstraintRegion]
if {$region ne "" && $region ne "NULL"} {
  set die [$block getDieArea]
  if {[$region yMin] == [$region yMax]} {
    set edge [expr {[$region yMin] == [$die yMax] ? "top" : "bottom"}]
  } else {
    set edge [expr {[$region xMin] == [$die xMax] ? "right" : "left"}]
  }
}

# flops by clock
set domains {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] $inst
  }
}

# chains per clock: the clock with most flops takes what the others leave
set order [lsort -command {apply {{a b} {
  upvar domains domains
  expr {[llength [dict get $domains $b]] - [llength [dict get $domains $a]]}
}}} [dict keys $domains]]
set counts {}
set spare [llength $ports]
foreach clock [lrange $order 1 end] {
  set need [expr {([llength [dict get $domains $clock]] + $chain_limit - 1) / $chain_limit}]
  dict set counts $clock $need
  incr spare -$need
}
dict set counts [lindex $order 0] $spare
if {$spare < 1} {
  utl::error FLW 901 "scan stitch: [llength $ports] scan ports do not cover [dict size $domains] clocks"
}

# order within a strip
proc strip_order {insts edge} {
  set along [expr {$edge in {bottom top} ? 0 : 1}]
  set depth [expr {1 - $along}]
  set sign [expr {$edge in {bottom left} ? 1 : -1}]
  set keyed {}
  foreach inst $insts {
    set point [centre $inst]
    lappend keyed [list [lindex $point $along] [expr {$sign * [lindex $point $depth]}] $inst]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set out [lsort -integer -index 1 [lrange $keyed 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index 1 [lrange $keyed $half end]]
  lmap item [concat $out $back] { lindex $item 2 }
}

set chains {}
set next 0
foreach clock $order {
  set insts [dict get $domains $clock]
  set keyed [lsort -integer -index 0 [lmap inst $insts { list [lindex [centre $inst] [expr {$edge in {bottom top} ? 0 : 1}]] $inst }]]
  set insts [lmap item $keyed { lindex $item 1 }]
  set count [dict get $counts $clock]
  set size [expr {double([llength $insts]) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    set from [expr {int(round($i * $size))}]
    set to [expr {int(round(($i + 1) * $size)) - 1}]
    lappend chains [list $clock [lindex $ports $next] [strip_order [lrange $insts $from $to] $edge]]
    incr next
  }
}

# a synchronizer's second stage follows its first, so that no chain ends on a first stage
set partner {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regsub {stage1(\[\d+\])?} $name {stage2\1} second] && [$block findInst $second] ne "NULL"} {
    dict set partner $name $second
  }
}
if {[dict size $partner]} {
  set seconds [dict values $partner]
  set fixed {}
  foreach chain $chains {
    lassign $chain clock port insts
    set kept {}
    foreach inst $insts {
      if {[$inst getName] in $seconds} continue
      lappend kept $inst
      if {[dict exists $partner [$inst getName]]} {
        lappend kept [$block findInst [dict get $partner [$inst getName]]]
      }
    }
    lappend fixed [list $clock $port $kept]
  }
  set chains $fixed
}

# wiring
set longest 0
set created 0
foreach chain $chains {
  lassign $chain clock port insts
  set longest [expr {max($longest, [llength $insts])}]
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  foreach inst $insts {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_[incr created]"]
      $output connect $net
    }
  }
  set out [$block findBTerm "scan_out\[$port\]"]
  set old [$out getNet]
  $out disconnect
  $out connect $net
  if {[llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  utl::report "scan chain $port: [llength $insts] flops on $clock"
}
if {$longest > $chain_limit} {
  utl::warn FLW 902 "scan stitch: the longest chain holds $longest flops, over $chain_limit"
}
