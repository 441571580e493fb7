# a metal-only ECO on a routed level, in a session of its own read from the
# level's final DEF: the level's edit script joins spare cells by query, then
# every net that the edits do not join is made special, with its wires as
# special wires, so that the router holds it, and only the joined nets are
# routed again. The routed DEF of this session is spliced into the base DEF
# by scripts/metal_splice.py; the held nets keep their base entries there.
#
# Environment: LEVEL, DEF_IN (the base's final DEF), LEFS (cell, macro and
# partition LEFs), LIBS (Liberty files, for the cells' functions), EDITS (the
# level's edit script), OUT_DEF (this session's routed DEF), NETS_OUT (the
# joined nets and the spare cells used), TOP_LAYER; PROTECTED (optional, the
# nets to keep clear, below).
set root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]
set ::metal_nets {}
set ::metal_cells {}

# --- queries -----------------------------------------------------------------

proc metal_plain {name} {
  return [string map {\\ ""} $name]
}

# a register by its RTL name: the instance whose name is the register's, or
# the register's with synthesis's cell suffix ($_SDFF_PP0_ and the like)
proc metal_register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [metal_plain [$inst getName]]
    if {$plain eq $name || [string first "${name}\$" $plain] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "metal: register $name matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc metal_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "metal: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

# the output net of a register: the scan flops have QN alone, so the net
# carries the register's complement
proc metal_register_qn {name} {
  return [metal_pin_net [metal_register $name] QN]
}

proc metal_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc metal_output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc metal_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the Boolean function of each Liberty output pin, as a Tcl expression over
# masks: ! ~, * &, + |, ^ ^
proc metal_cell_function {master_name} {
  if {[info exists ::metal_functions($master_name)]} {
    return $::metal_functions($master_name)
  }
  set result ""
  foreach lib_cell [get_lib_cells -quiet $master_name] {
    foreach lib_pin [get_lib_pins -of_objects $lib_cell] {
      if {[get_property $lib_pin direction] eq "output"} {
        set function [get_property $lib_pin function]
        if {$function ne ""} {
          set expression [regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $function {$v(\1)}]
          set expression [string map {! ~ * & + |} $expression]
          set result [list [get_full_name $lib_pin] $expression]
        }
      }
    }
    break
  }
  set ::metal_functions($master_name) $result
  return $result
}

# truth table of a net over given leaf nets, as a mask of 2^n bits (bit k is
# the value when leaf i carries bit i of k), or "" if the net depends on any
# other net within the depth
proc metal_truth {net leaves {depth 8}} {
  # memoized by net and depth for one set of leaves, since cones reconverge
  if {![info exists ::metal_truth_leaves] || $::metal_truth_leaves ne $leaves} {
    array unset ::metal_truth_memo
    set ::metal_truth_leaves $leaves
  }
  set key "$net,$depth"
  if {![info exists ::metal_truth_memo($key)]} {
    set ::metal_truth_memo($key) [metal_truth_walk $net $leaves $depth]
  }
  return $::metal_truth_memo($key)
}

proc metal_truth_walk {net leaves depth} {
  set n [llength $leaves]
  set full [expr {(1 << (1 << $n)) - 1}]
  set index [lsearch -exact $leaves $net]
  if {$index >= 0} {
    # ones in the upper half of each block of 2^(index+1) bits
    set half [expr {1 << $index}]
    set mask [expr {((1 << $half) - 1) << $half}]
    set length [expr {2 * $half}]
    while {$length < (1 << $n)} {
      set mask [expr {$mask | ($mask << $length)}]
      set length [expr {2 * $length}]
    }
    return $mask
  }
  if {$depth == 0} {
    return ""
  }
  set driver [metal_driver $net]
  if {$driver eq ""} {
    return ""
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  lassign [metal_cell_function $master] out expression
  if {$expression eq "" || $out ne [[$driver getMTerm] getName]} {
    return ""
  }
  array set v {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    if {[string first "\$v($pin)" $expression] < 0} continue
    if {[$iterm getNet] eq "NULL"} {
      return ""
    }
    set mask [metal_truth [$iterm getNet] $leaves [expr {$depth - 1}]]
    if {$mask eq ""} {
      return ""
    }
    set v($pin) $mask
  }
  # a function of internal state (a flop's IQN) is no function of the leaves
  if {[catch {expr "($expression) & $full"} mask]} {
    return ""
  }
  return $mask
}

# the leaf nets that a net's cone reaches within a depth, or "" if it
# reaches any other source
proc metal_support {net leaves {depth 8}} {
  if {[lsearch -exact $leaves $net] >= 0} {
    return [list $net]
  }
  # memoized by net and depth for one set of leaves, since cones reconverge
  if {![info exists ::metal_support_leaves] || $::metal_support_leaves ne $leaves} {
    array unset ::metal_support_memo
    set ::metal_support_leaves $leaves
  }
  set key "$net,$depth"
  if {[info exists ::metal_support_memo($key)]} {
    return $::metal_support_memo($key)
  }
  set result [metal_support_walk $net $leaves $depth]
  set ::metal_support_memo($key) $result
  return $result
}

proc metal_support_walk {net leaves depth} {
  if {$depth == 0} {
    return ""
  }
  set driver [metal_driver $net]
  if {$driver eq ""} {
    return ""
  }
  set inst [$driver getInst]
  lassign [metal_cell_function [[$inst getMaster] getName]] out expression
  if {$expression eq "" || $out ne [[$driver getMTerm] getName]} {
    return ""
  }
  set support {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string first "\$v([[$iterm getMTerm] getName])" $expression] < 0} continue
    if {[$iterm getNet] eq "NULL"} {
      return ""
    }
    set part [metal_support [$iterm getNet] $leaves [expr {$depth - 1}]]
    if {$part eq ""} {
      return ""
    }
    foreach leaf $part {
      if {[lsearch -exact $support $leaf] < 0} {
        lappend support $leaf
      }
    }
  }
  return $support
}

# nets in the fan-out of the leaf nets, within a depth, whose function over
# the leaves is the mask
proc metal_nets_with_function {leaves mask {depth 4}} {
  set seen {}
  set frontier $leaves
  set found {}
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set out [metal_output_iterm [$iterm getInst]]
        if {$out eq "" || [$out getNet] eq "NULL"} continue
        set onet [$out getNet]
        if {[lsearch -exact $seen $onet] >= 0} continue
        lappend seen $onet
        lappend next $onet
        if {[metal_truth $onet $leaves] eq $mask} {
          lappend found $onet
        }
      }
    }
    set frontier $next
  }
  return $found
}

# nets of a register's fan-out through buffers and inverters alone, with
# their polarity: a list of {net inverted}
proc metal_tree {net} {
  set result [list [list $net 0]]
  set frontier [list [list $net 0]]
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      lassign $item n inverted
      foreach iterm [$n getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
          set flip 0
        } elseif {[regexp {^INV} $master]} {
          set flip 1
        } else {
          continue
        }
        set out [metal_output_iterm $inst]
        if {$out eq "" || [$out getNet] eq "NULL"} continue
        set entry [list [$out getNet] [expr {$inverted ^ $flip}]]
        lappend result $entry
        lappend next $entry
      }
    }
    set frontier $next
  }
  return $result
}

# of a tree, the net of the polarity whose driver stands nearest to a point
proc metal_nearest_in_tree {tree inverted x y} {
  set best ""
  set best_d 1e18
  foreach item $tree {
    lassign $item net flip
    if {$flip != $inverted} continue
    set driver [metal_driver $net]
    if {$driver eq ""} continue
    lassign [metal_center [$driver getInst]] dx dy
    set d [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$d < $best_d} {
      set best $net
      set best_d $d
    }
  }
  if {$best eq ""} {
    error "metal: no net of polarity $inverted in the tree"
  }
  return $best
}

# --- spares ------------------------------------------------------------------

# the nearest unused spare of a role (nand2, nor2, and2, or2, aoi21, oai21,
# xor2, inv, buf) to a point
proc metal_spare {role x y} {
  set best ""
  set best_d 1e18
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_g\[0-9\]+_${role}\$" $name]} continue
    if {[lsearch -exact $::metal_cells $inst] >= 0} continue
    lassign [metal_center $inst] sx sy
    set d [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$d < $best_d} {
      set best $inst
      set best_d $d
    }
  }
  if {$best eq ""} {
    error "metal: no spare $role left"
  }
  lappend ::metal_cells $best
  return $best
}

proc metal_touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::metal_nets $net] < 0} {
    lappend ::metal_nets $net
  }
}

# every edit voids what the queries remembered
proc metal_forget {} {
  array unset ::metal_truth_memo
  array unset ::metal_support_memo
  array unset ::metal_depths
}

proc metal_connect {iterm net} {
  metal_forget
  metal_touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  metal_touch $net
}

proc metal_new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "metal: net $name stands already"
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  metal_touch $net
  return $net
}

# a spare gate of a role near a point, its inputs joined to nets by pin name
# (pins not named stay on the group's tie net), its output on a new net
proc metal_gate {role x y inputs out_name} {
  set inst [metal_spare $role $x $y]
  foreach {pin net} $inputs {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "metal: [$inst getName] has no pin $pin"
    }
    metal_connect $iterm $net
  }
  set out [metal_output_iterm $inst]
  set net [metal_new_net $out_name]
  metal_connect $out $net
  puts "metal: [$inst getName] ([[$inst getMaster] getName]) drives $out_name"
  return $net
}

# a register's data input moved onto a new net, whose old net the caller
# then feeds into a gate
proc metal_cut_d {register new_net} {
  set iterm [[metal_register $register] findITerm D]
  set old [$iterm getNet]
  metal_connect $iterm $new_net
  return $old
}

# the driver of a net taken off it, so that a spare can drive the net; the
# old cell stays in place with its output open
proc metal_take_driver {net} {
  set driver [metal_driver $net]
  if {$driver eq ""} {
    error "metal: [$net getName] has no driver"
  }
  puts "metal: [[$driver getInst] getName] no longer drives [$net getName]"
  metal_forget
  metal_touch $net
  $driver disconnect
}

# a scan enable taken straight from the scan_en pin moves to the tree's
# nearest scan enable net that lies on no narrow pin's path, so that the pin
# meets buffers alone
proc metal_scan_enable_off_pin {} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm scan_en] getNet]
  set moved 0
  foreach iterm [$port_net getITerms] {
    if {[[$iterm getMTerm] getName] ne "SE"} continue
    set inst [$iterm getInst]
    lassign [metal_center $inst] x y
    set best ""
    set best_d 1e18
    foreach other [$block getInsts] {
      set enable [$other findITerm SE]
      if {$enable eq "NULL" || [$enable getNet] eq "NULL" || [[$enable getNet] getName] eq [$port_net getName]} continue
      if {[dict exists $::metal_protected [metal_plain [[$enable getNet] getName]]]} continue
      lassign [metal_center $other] ox oy
      set d [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$d < $best_d} {
        set best [$enable getNet]
        set best_d $d
      }
    }
    if {$best eq ""} {
      error "metal: no scan enable net of the tree for [$inst getName]"
    }
    metal_connect $iterm $best
    puts "metal: [$inst getName]/SE moves from the scan_en pin to [$best getName]"
    incr moved
  }
  return $moved
}

# --- the nets to keep clear --------------------------------------------------

# PROTECTED (written by flow/boundary_slack.tcl; this level's lines) lists
# the nets of the worst paths through the partition pins that meet their
# published budgets by under 1 ps in the base, and the other nets of the
# cells on them: a new wire beside or across one of them, or a new load on
# it, would move that pin past its budget. A listed net that the level lacks
# stops the session; an edit may not join one.
set ::metal_protected {}
if {[info exists ::env(PROTECTED)]} {
  set names {}
  foreach net [$block getNets] {
    dict set names [metal_plain [$net getName]] $net
  }
  if {[catch {open $::env(PROTECTED)} handle]} {
    error "metal: cannot read $::env(PROTECTED)"
  }
  while {[gets $handle line] >= 0} {
    if {[catch {llength $line} count] || $count != 2} {
      error "metal: unparsed line of $::env(PROTECTED): $line"
    }
    lassign $line level name
    if {$level ne $::env(LEVEL)} continue
    if {![dict exists $names $name]} {
      error "metal: protected net $name is not in $::env(LEVEL)"
    }
    dict set ::metal_protected $name [dict get $names $name]
  }
  close $handle
}

# --- the edits ---------------------------------------------------------------

source $::env(EDITS)

set tie_nets 0
foreach net $::metal_nets {
  if {[string match spare_g*_lo [$net getName]]} {
    incr tie_nets
  }
}
puts "metal: [llength $::metal_cells] spare cells used, [llength $::metal_nets] nets joined ($tie_nets of them spare tie nets)"

# --- hold every other net: special, with its wires as special wires ----------

set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[lsearch -exact $::metal_nets $net] >= 0} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  set itr [odb::dbWireShapeItr]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        error "metal: [$net getName] has a block via, which the hold does not copy"
      }
      set vbox [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$vbox xMin]}] [expr {[$shape yMin] - [$vbox yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "metal: $held nets held as special nets"

# the clock tree's wires keep their neighbours: a new wire beside a clock
# wire would add coupling to it and move the clock's arrivals, and with them
# the register that the port budgets take as the mean arrival. The routing
# session gets a blockage over each clock wire on M2 and above, two tracks
# wider on each side; leaf nets only from M4 up, so that the new wires still
# reach pins beside the leaves.
set blocked 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![$net isSpecial]} continue
  set leaf [string match *leaf* [$net getName]]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] < ($leaf ? 4 : 2)} continue
      set bloat [expr {2 * [$layer getPitch]}]
      odb::dbObstruction_create $block $layer [expr {[$box xMin] - $bloat}] [expr {[$box yMin] - $bloat}] \
        [expr {[$box xMax] + $bloat}] [expr {[$box yMax] + $bloat}]
      incr blocked
    }
  }
}
puts "metal: $blocked clock wire shapes kept clear for the routing session"

# the nets on the narrow pins' paths (read above): none may be joined by an
# edit, and each of their wires on M2 and above gets a blockage two tracks
# wider on each side on its own layer, and one track wider on the layers
# above and below (M2 and above), which a crossing wire would take. Within
# 1 um of a cell that a joined net reaches, M2 stays open, where the new
# wires reach the pins: with M2 blocked there too, the top's tie net
# spare_g007_lo took an end-of-line spacing fault beside a held net. Their
# clock nets keep the clock wires' blockage.
proc metal_in_window {windows x0 y0 x1 y1} {
  foreach window $windows {
    lassign $window wx0 wy0 wx1 wy1
    if {$x0 < $wx1 && $wx0 < $x1 && $y0 < $wy1 && $wy0 < $y1} {
      return 1
    }
  }
  return 0
}
if {[info exists ::env(PROTECTED)]} {
  set tech [[ord::get_db] getTech]
  set kept 0
  set shapes 0
  set opened 0
  # M2 stays open within 1 um of every cell that a joined net reaches, where
  # the new wires reach the pins
  set reach [$block getDbUnitsPerMicron]
  set windows {}
  foreach net $::metal_nets {
    foreach iterm [$net getITerms] {
      set cell [[$iterm getInst] getBBox]
      lappend windows [list [expr {[$cell xMin] - $reach}] [expr {[$cell yMin] - $reach}] \
        [expr {[$cell xMax] + $reach}] [expr {[$cell yMax] + $reach}]]
    }
  }
  dict for {name net} $::metal_protected {
    if {[lsearch -exact $::metal_nets $net] >= 0} {
      error "metal: an edit joins $name, which lies on the path of a narrow pin"
    }
    if {[$net getSigType] eq "CLOCK"} continue
    incr kept
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level < 2} continue
        foreach {other tracks} [list [expr {$level - 1}] 1 $level 2 [expr {$level + 1}] 1] {
          set layer [$tech findRoutingLayer $other]
          if {$other < 2 || $layer eq "NULL"} continue
          set bloat [expr {$tracks * [$layer getPitch]}]
          set x0 [expr {[$box xMin] - $bloat}]
          set y0 [expr {[$box yMin] - $bloat}]
          set x1 [expr {[$box xMax] + $bloat}]
          set y1 [expr {[$box yMax] + $bloat}]
          if {$other == 2 && [metal_in_window $windows $x0 $y0 $x1 $y1]} {
            incr opened
            continue
          }
          odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
        }
        incr shapes
      }
    }
  }
  puts "metal: $shapes wire shapes of $kept nets on the narrow pins' paths kept clear for the routing session ($opened M2 blockages left open beside [llength $windows] pins of the joined nets)"
}

# --- route the joined nets -----------------------------------------------------

source $platform/setRC.tcl
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M2-$::env(TOP_LAYER)
global_route -allow_congestion
set drc_report [file rootname $::env(OUT_DEF)]_drc.rpt
detailed_route -bridge_antennas -no_timing -output_drc $drc_report
set faults [check_wiring]
puts "metal: check_wiring $faults faults"

# the router's faults: those against a blockage of this session only (the
# held nets' special wires meet the clock and path blockages) are not in the
# final layout; any other, between nets, pins or cells, stops the session
proc metal_route_faults {report} {
  if {[catch {open $report} handle]} {
    error "metal: cannot read the router's report $report"
  }
  set kinds 0
  set faults {}
  set type ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      incr kinds
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      if {[string first "obstruction:" $sources] < 0} {
        lappend faults "$type: $sources"
      }
    }
  }
  close $handle
  return [list $kinds $faults]
}
lassign [metal_route_faults $drc_report] markers route_faults
puts "metal: router report: $markers markers, [llength $route_faults] of them not against a blockage of this session"
if {[llength $route_faults]} {
  error "metal: the router left [llength $route_faults] faults, first [lindex $route_faults 0]"
}
write_def $::env(OUT_DEF)

set out [open $::env(NETS_OUT) w]
foreach net $::metal_nets {
  puts $out "net [$net getName]"
}
foreach inst $::metal_cells {
  puts $out "cell [$inst getName] [[$inst getMaster] getName]"
}
close $out
