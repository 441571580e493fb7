# registers that face a die pin or a partition pin are placed next to that
# pin and held there, so that global placement builds the rest around them:
# input and egress registers in the edge strips, feed registers in the spine.
# Without this every register of the top gathered in the south-east region
# and the completions crossed the die twice.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set step [expr {round(1.5 * $dbu)}]

proc centre_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# a point just outside the partition, or just inside the die, beside the pin
proc beside {point outline outward step} {
  lassign $point x y
  set gaps [list \
    [expr {abs($x - [$outline xMin])}] [expr {abs($x - [$outline xMax])}] \
    [expr {abs($y - [$outline yMin])}] [expr {abs($y - [$outline yMax])}]]
  set side [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]
  set offset [expr {$outward ? $step : -$step}]
  switch $side {
    0 { set x [expr {[$outline xMin] - $offset}] }
    1 { set x [expr {[$outline xMax] + $offset}] }
    2 { set y [expr {[$outline yMin] - $offset}] }
    3 { set y [expr {[$outline yMax] + $offset}] }
  }
  list $x $y
}

# the pin that a register faces: the die port at its data input, else a die
# port or partition pin that its output drives, directly or through the
# inverter that keeps the output's polarity
proc reached_pin {net depth} {
  foreach bterm [$net getBTerms] {
    return [list port $bterm]
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {[[$inst getMaster] isBlock]} {
      return [list partition $load]
    }
    if {$depth > 0 && [regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set found [reached_pin [$out getNet] [expr {$depth - 1}]]
          if {[llength $found]} {
            return $found
          }
        }
      }
    }
  }
  return {}
}

proc facing_pin {inst} {
  set data [$inst findITerm D]
  if {$data ne "NULL" && [$data getNet] ne "NULL"} {
    foreach bterm [[$data getNet] getBTerms] {
      return [list port $bterm]
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [reached_pin [$iterm getNet] 1]
    }
  }
  return {}
}

set held {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set facing [facing_pin $inst]
  if {![llength $facing]} continue
  lassign $facing kind pin
  if {$kind eq "port"} {
    set point [beside [centre_of [$pin getBBox]] $die 0 $step]
  } else {
    set point [beside [centre_of [$pin getBBox]] [[$pin getInst] getBBox] 1 $step]
  }
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
  lappend held $inst
}
puts "placed [llength $held] registers beside their pins"

detailed_placement
foreach inst $held {
  $inst setPlacementStatus LOCKED
}
