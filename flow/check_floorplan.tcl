set level $::env(LEVEL)
set root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef [glob $platform/lef/fakeregfile_*.lef] {
  read_lef $lef
}
if {[info exists ::env(EXTRA_LEFS)]} {
  foreach lef $::env(EXTRA_LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
# a miss whose key (LEVEL.ITEM) stands in signoff/pending is reported as open
set pending {}
if {[file exists $root/signoff/pending]} {
  set file [open $root/signoff/pending]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)} $line -> key]} { dict set pending $key 1 }
  }
  close $file
}
set failures 0
proc fail {item text} {
  global failures pending level
  if {[dict exists $pending $level.$item]} {
    puts "open $text"
    return
  }
  puts "FAIL $text"
  incr failures
}
proc pass {text} {
  puts "ok   $text"
}
proc um {value} {
  expr {$value / $::dbu}
}

# targets by level
set targets {
  rob_slice {
    utilization {50 60} macro_orients {R0 MY} max_layer M6 supply_layer M6 chains 16
    sides {bottom *}
  }
  rob_release {
    utilization {50 60} macro_orients {R0 MY} max_layer M6 supply_layer M6 chains 12
    sides {left {run_* gnt_* ret_* evt_* clk} right {egr_*} bottom *}
  }
  rob_top {
    utilization {0 100} macro_orients {R0 MX MY} max_layer M7 supply_layer M9 chains 8
    sides {left {cmp_*} right {egr_*} bottom *}
  }
}
set target [dict get $targets $level]

# flow settings
set config [open $root/flow/$level/config.mk]
set settings {}
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config
if {[dict get $settings MAX_ROUTING_LAYER] eq [dict get $target max_layer]} {
  pass "signals route up to [dict get $target max_layer]"
} else {
  fail routing_layers "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not [dict get $target max_layer]"
}

# outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
lassign [dict get $target utilization] low high
set figure [format "utilization %.1f%% of a %.2f x %.2f um core" $utilization [um [$core dx]] [um [$core dy]]]
if {$utilization >= $low && $utilization <= $high} {
  pass $figure
} else {
  fail utilization "$figure, outside $low to $high%"
}

# macros
set orients [dict get $target macro_orients]
set halo 0.9
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {[$macro getOrient] ni $orients} {
    fail macros "$name stands [$macro getOrient], not one of $orients"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macros "$name leaves the core"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail macros "$name is not fixed ([$macro getPlacementStatus])"
  }
}
pass "[llength $macros] macros checked for orientation and outline"

# keep-outs: no cell inside a macro or its halo
# global placement leaves cells unlegalized, so keep-outs wait for a legal one
set legal [expr {![info exists ::env(LEGAL)] || $::env(LEGAL)}]
set keep_out [expr {int($halo * $dbu)}]
set intruders 0
foreach inst [expr {$legal ? [$block getInsts] : {}}] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set other [$macro getBBox]
    if {[$box xMax] > [$other xMin] - $keep_out && [$box xMin] < [$other xMax] + $keep_out &&
        [$box yMax] > [$other yMin] - $keep_out && [$box yMin] < [$other yMax] + $keep_out} {
      incr intruders
      if {$intruders <= 5} {
        fail keep_out "[$inst getName] lies within $halo um of [$macro getName]"
      }
    }
  }
}
if {!$legal} {
  puts "note keep-outs are not judged before legalization"
} elseif {$intruders == 0} {
  pass "no cell within $halo um of a macro"
} elseif {$intruders > 5} {
  fail keep_out "[expr {$intruders - 5}] more cells inside macro keep-outs"
}

# pin sides
proc side_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] <= [$die yMin]} { return bottom }
      if {[$box yMax] >= [$die yMax]} { return top }
      if {[$box xMin] <= [$die xMin]} { return left }
      if {[$box xMax] >= [$die xMax]} { return right }
    }
  }
  return none
}
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  foreach {side patterns} [dict get $target sides] {
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set hit 1 }
    }
    if {$hit} break
  }
  if {[side_of $bterm] ne $side} {
    incr misplaced
    if {$misplaced <= 5} {
      fail pin_sides "$name is on the [side_of $bterm] edge, not $side"
    }
  }
}
if {$misplaced == 0} {
  pass "every signal pin on its edge"
}

# supply pins
foreach net {VDD VSS} {
  set layers {}
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    fail supply_pins "$net has no pin"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set layers [[$box getTechLayer] getName] 1
    }
  }
  if {[dict get $target supply_layer] in [dict keys $layers]} {
    pass "$net pins on [dict keys $layers]"
  } else {
    fail supply_pins "$net pins on [dict keys $layers], not on [dict get $target supply_layer]"
  }
}

# scan chains
# a chain is traced from its scan_in port through flops (SI to QN) and
# through the buffers and inverters that repair puts on its nets.
proc next_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master] && $pin eq "A"} {
      lappend found [list buffer $inst]
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      lappend found [list block $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm]
    }
  }
  return $found
}
# scan loads of a net, through any tree of buffers and inverters on it
proc scan_targets {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    foreach load [next_loads $current] {
      lassign $load kind object
      if {$kind eq "buffer"} {
        set out [output_net $object Y]
        if {$out ne "NULL"} { lappend nets $out }
      } else {
        lappend found $load
      }
    }
  }
  return $found
}
proc output_net {inst pin} {
  [$inst findITerm $pin] getNet
}
proc clock_root {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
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

set chained {}
set chain_count 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  set flops {}
  set clocks {}
  set end ""
  set steps 0
  while {$end eq "" && [incr steps] < 100000} {
    set loads [scan_targets $net]
    if {[llength $loads] != 1} {
      set end "a fork or dead end after [llength $flops] flops"
      break
    }
    lassign [lindex $loads 0] kind object
    switch $kind {
      flop {
        lappend flops $object
        dict set clocks [clock_root [output_net $object CLK]] 1
        set net [output_net $object QN]
        if {$net eq "NULL"} { set end "an open QN" }
      }
      port {
        set end [$object getName]
      }
      block {
        set end "[[$object getInst] getName]/[[$object getMTerm] getName]"
      }
    }
  }
  incr chain_count
  set name [$bterm getName]
  if {[string match "* flops" $end] || $end eq "an open QN"} {
    fail scan_chains "chain from $name ends in $end"
    continue
  }
  if {[llength $flops] == 0} {
    # a chain that only passes through the top to a partition
    if {[string match u_* $end]} {
      pass "$name feeds $end"
      continue
    }
  }
  if {$end ne "scan_out\[$index\]"} {
    fail scan_chains "chain from $name ends at $end"
  }
  if {[llength $flops] > 250} {
    fail scan_chains "chain $index holds [llength $flops] flops, over 250"
  }
  if {[dict size $clocks] != 1} {
    fail scan_chains "chain $index mixes clocks [dict keys $clocks]"
  }
  if {[llength $flops] && [string match *stage1* [[lindex $flops end] getName]]} {
    fail scan_chains "chain $index ends on a synchronizer's first stage"
  }
  foreach flop $flops {
    dict incr chained [$flop getName]
  }
  puts "     chain $index: [llength $flops] flops on [dict keys $clocks]"
}

set loose 0
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr flop_count
  if {![dict exists $chained [$inst getName]]} {
    incr loose
  }
}
if {$loose} {
  fail scan_chains "$loose of $flop_count scan flops are on no chain"
} else {
  pass "$flop_count scan flops on $chain_count chains"
}
# spare flops have every input tied low and sit on no chain, so they are
# left out by instance name
set spares 0
set plain {}
foreach inst [$block getInsts] {
  if {![regexp {^DFF} [[$inst getMaster] getName]]} continue
  if {[string match spare_* [lindex [split [$inst getName] /] end]]} {
    incr spares
  } else {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  fail scan_chains "[lindex $plain 0] is no scan flop, [llength $plain] plain flops in all"
}
puts "note left out $spares spare flops by name (spare_*)"

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: passed"
