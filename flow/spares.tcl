# spare groups of the plan, on a globally placed level
read_db $::env(ODB_IN)
set db [ord::get_db]
set block [ord::get_db_block]

set nets {}
set cells 0
set plan [open $::env(SPARE_PLAN)]
while {[gets $plan line] >= 0} {
  lassign $line name master_name x y orient
  regexp {^(spare_g[0-9]+)_} $name -> group
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "$name stands already"
  }

  # the group's low tie net
  set tie_net [$block findNet ${group}_lo]
  if {$tie_net eq "NULL"} {
    set tie_net [odb::dbNet_create $block ${group}_lo]
    lappend nets $tie_net
  }

  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [dict get {N R0 FS MX FN MY S R180} $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr cells

  # every input on the tie net, every output left open
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      $iterm connect $tie_net
    } elseif {[string match TIELO* $master_name]} {
      $iterm connect $tie_net
    }
  }
  $inst setDoNotTouch 1
}
close $plan

# repair and buffering must leave the tie nets as they are
foreach net $nets {
  $net setDoNotTouch 1
}

global_connect
puts "spares: [llength $nets] groups, $cells cells placed and fixed"
write_db $::env(ODB_OUT)
