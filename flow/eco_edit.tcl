# edits of a routed database for a functional change: new cells by hand,
# found from the registers and ports they join, placed near their pins
set block [ord::get_db_block]
set ::eco_cells {}
set ::eco_nets {}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc eco_pin_net {inst_name pin} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "$inst_name/$pin is not connected"
  }
  return $net
}

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    lappend ::eco_nets $net
  }
  return $net
}

# loads of a net apart from scan inputs
proc eco_logic_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] ne "SI"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    lappend ::eco_nets [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::eco_nets $net
}

# a new cell at the mean of the pins that it joins; the legaliser moves it to
# the nearest free sites
proc eco_cell {master_name name pins} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set xs {}
  set ys {}
  foreach {pin net} $pins {
    eco_connect $inst $pin $net
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] == 0} {
    error "$name joins nothing placed"
  }
  set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::eco_cells $inst
  return $inst
}

# a new output port on an edge, on the layer and track grid of the pins
# already there, at the free track nearest to a point
proc eco_output_pin {name net neighbour x_near} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set other [$block findBTerm $neighbour]
  set other_pin [lindex [$other getBPins] 0]
  set other_box [lindex [$other_pin getBoxes] 0]
  set layer [$other_box getTechLayer]
  set width [expr {[$other_box xMax] - [$other_box xMin]}]
  set height [expr {[$other_box yMax] - [$other_box yMin]}]
  set y0 [$other_box yMin]
  set grid [$block findTrackGrid $layer]
  set origin [lindex [$grid getGridPatternX 0] 0]
  set step [lindex [$grid getGridPatternX 0] 2]
  set used {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer && [$box yMin] == $y0} {
          lappend used [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
  }
  set best ""
  set centre [expr {$origin + round(($x_near - $origin) / double($step)) * $step}]
  for {set k 0} {$k < 400 && $best eq ""} {incr k} {
    foreach x [list [expr {$centre + $k * $step}] [expr {$centre - $k * $step}]] {
      set clear 1
      foreach u $used {
        if {abs($u - $x) < 2 * $step} {
          set clear 0
        }
      }
      if {$clear} {
        set best $x
        break
      }
    }
  }
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType OUTPUT
  $bterm setSigType SIGNAL
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {$best - $width / 2}] $y0 [expr {$best + $width / 2}] [expr {$y0 + $height}]
  $bpin setPlacementStatus PLACED
  puts "eco: port $name on [$layer getName] at x [expr {$best / double([$block getDbUnitsPerMicron])}] um"
  return $bterm
}

# a new flop joins the scan chain of a neighbour: it takes the neighbour's
# scan input, and passes its own output on to it
proc eco_scan_insert {inst neighbour} {
  set chain_net [[$neighbour findITerm SI] getNet]
  eco_connect $inst SI $chain_net
  eco_connect $inst SE [[$neighbour findITerm SE] getNet]
  eco_connect $neighbour SI [[$inst findITerm QN] getNet]
}

# a scan enable taken straight from the scan_en pin moves to the tree's
# nearest scan enable net, so that the pin meets buffers alone
proc eco_scan_enable_off_pin {} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm scan_en] getNet]
  set moved 0
  foreach iterm [$port_net getITerms] {
    if {[[$iterm getMTerm] getName] ne "SE"} continue
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_d 1e18
    foreach other [$block getInsts] {
      set enable [$other findITerm SE]
      if {$enable eq "NULL" || [$enable getNet] eq "NULL" || [[$enable getNet] getName] eq [$port_net getName]} continue
      set other_box [$other getBBox]
      set d [expr {abs(([$other_box xMin] + [$other_box xMax]) / 2 - $x) + abs(([$other_box yMin] + [$other_box yMax]) / 2 - $y)}]
      if {$d < $best_d} {
        set best [$enable getNet]
        set best_d $d
      }
    }
    if {$best eq ""} {
      error "no scan enable net of the tree for [$inst getName]"
    }
    eco_connect $inst SE $best
    puts "eco: [$inst getName]/SE moves from the scan_en pin to [$best getName]"
    incr moved
  }
  return $moved
}
