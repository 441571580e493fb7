# every DFFHQN becomes an SDFH of the same drive and flavour. The two masters
# differ in their pins, so each flop is rebuilt under its own name.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

foreach inst $flops {
  regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive flavour
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
}

# clock gates that synthesis inferred have their test enable tied low
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test [$inst findITerm SE]
  set net [$test getNet]
  if {$net eq "NULL" || [$net getName] ne "scan_en"} {
    $test disconnect
    $test connect $scan_enable
    incr gates
  }
}

utl::report "scan swap: [llength $flops] flops, $gates clock gates moved to scan_en"
