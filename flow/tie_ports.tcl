# Every output port that carries a constant gets a tie cell of its own.
# Synthesis drives such ports through one buffer each from a single tie cell,
# and the buffer removal ahead of global placement then joins them into one
# net with many ports: a parent level reads that as a short between its own
# nets, and one driver carries the net along the whole edge. The new tie cells
# and their nets are dont_touch, so later buffer removal and repair keep them
# apart. Scan outputs are left to the chain stitch, which replaces their ties.
set block [ord::get_db_block]
set db [ord::get_db]

# the output pin of a net's driving instance, or NULL
proc tie_ports_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the tie master behind a net, through buffers, or ""
proc tie_ports_source {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [tie_ports_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    set name [$master getName]
    if {[string match TIEHI* $name] || [string match TIELO* $name]} {
      return $master
    }
    if {![string match BUF* $name]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

set ties 0
set removed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  if {[string match scan_out* [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set master [tie_ports_source $net]
  if {$master eq ""} continue

  # the port's own buffer goes when the port is its only load
  set driver [tie_ports_driver $net]
  set inst [$driver getInst]
  if {[string match BUF* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1 \
        && [llength [$net getBTerms]] == 1} {
    odb::dbInst_destroy $inst
    incr removed
  } else {
    # a net that other loads share: the port leaves it for a net of its own
    $bterm disconnect
    set net [odb::dbNet_create $block "[$bterm getName]_tie"]
    $bterm connect $net
  }

  set tie [odb::dbInst_create $block $master "tie_port_$ties"]
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      [$tie findITerm [$mterm getName]] connect $net
    }
  }
  $tie setDoNotTouch 1
  $net setDoNotTouch 1
  incr ties
}

# tie cells left without loads
set swept 1
while {$swept} {
  set swept 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {!([string match TIEHI* $name] || [string match TIELO* $name])} continue
    if {[$inst isDoNotTouch]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set out [$iterm getNet]
        set loads [expr {[llength [$out getITerms]] - 1 + [llength [$out getBTerms]]}]
      }
    }
    if {$loads == 0} {
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach out $nets {
        if {[llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
          odb::dbNet_destroy $out
        }
      }
      incr removed
      set swept 1
    }
  }
}
utl::report "tie ports: $ties constant outputs with a tie cell each; $removed buffers and tie cells removed"
