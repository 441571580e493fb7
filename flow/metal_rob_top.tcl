# release 1.3.1 at the top: ID reads 0x524F4202.
#
# rob_csr loads access_rdata with the value of the register read when a
# read is performed. For ID (address 0x0000) the value changes in bit 0 (1 to
# 0) and bit 1 (0 to 1). The load happens exactly when
#   config_rst_n & core_rst_n & state == PENDING & !access_we & access_addr == 0
# (a performed read at address 0: no counter read is issued there), and then
# the old data input of bit 0 is 1 and that of bit 1 is 0. So bit 0 gets
# (old data AND NOT sel) and bit 1 (old data OR sel), from a tree of spare
# gates over the registers' outputs. The scan flops give each register's
# complement (QN).

# literals of the condition: {net true_when}
set literals {}
for {set i 0} {$i < 16} {incr i} {
  lappend literals [list [metal_register_qn "u_regport.access_addr\[$i\]"] 1]
}
lappend literals [list [metal_register_qn u_regport.access_we] 1]
# state == PENDING (2'b01)
lappend literals [list [metal_register_qn "u_csr.state\[0\]"] 0]
lappend literals [list [metal_register_qn "u_csr.state\[1\]"] 1]
lappend literals [list [metal_register_qn u_reset.config_rst_n] 0]
lappend literals [list [metal_register_qn u_reset.core_rst_n] 0]

proc metal_net_point {net} {
  set driver [metal_driver $net]
  return [metal_center [$driver getInst]]
}

# a two-input AND of two literals of one polarity from the nearest spare that
# can give it; returns the new literal
set ::metal_tree_count 0
proc metal_and_pair {a b} {
  lassign $a net_a true_a
  lassign $b net_b true_b
  lassign [metal_net_point $net_a] xa ya
  lassign [metal_net_point $net_b] xb yb
  set x [expr {($xa + $xb) / 2}]
  set y [expr {($ya + $yb) / 2}]
  # candidates: role, pin map, polarity of the output's truth
  if {$true_a} {
    set forms [list [list nand2 {A B} 0] [list and2 {A B} 1] [list aoi21 {A1 A2} 0] [list oai21 {A1 B} 0]]
  } else {
    set forms [list [list nor2 {A B} 1] [list or2 {A B} 0]]
  }
  set best ""
  set best_d 1e18
  foreach form $forms {
    lassign $form role pins true_out
    set inst ""
    foreach candidate [[ord::get_db_block] getInsts] {
      if {![regexp "^spare_g\[0-9\]+_${role}\$" [$candidate getName]]} continue
      if {[lsearch -exact $::metal_cells $candidate] >= 0} continue
      lassign [metal_center $candidate] sx sy
      set d [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$d < $best_d} {
        set best [list $role $pins $true_out]
        set best_d $d
      }
    }
  }
  if {$best eq ""} {
    error "metal: no spare left for an AND"
  }
  lassign $best role pins true_out
  set name metal_id_sel[incr ::metal_tree_count]
  set net [metal_gate $role $x $y [list [lindex $pins 0] $net_a [lindex $pins 1] $net_b] $name]
  return [list $net $true_out]
}

# pair literals of the same polarity, nearest first, until one is left
proc metal_and_tree {literals} {
  while {[llength $literals] > 1} {
    set best ""
    set best_d 1e18
    for {set i 0} {$i < [llength $literals]} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $literals]} {incr j} {
        set a [lindex $literals $i]
        set b [lindex $literals $j]
        if {[lindex $a 1] != [lindex $b 1]} continue
        lassign [metal_net_point [lindex $a 0]] xa ya
        lassign [metal_net_point [lindex $b 0]] xb yb
        set d [expr {abs($xa - $xb) + abs($ya - $yb)}]
        if {$d < $best_d} {
          set best [list $i $j]
          set best_d $d
        }
      }
    }
    if {$best eq ""} {
      # one of each polarity: invert the false-when-high one
      set index [lsearch -index 1 $literals 0]
      lassign [lindex $literals $index] net true_when
      lassign [metal_net_point $net] x y
      set inverted [metal_gate inv $x $y [list A $net] metal_id_sel[incr ::metal_tree_count]]
      set literals [lreplace $literals $index $index [list $inverted 1]]
      continue
    }
    lassign $best i j
    set pair [metal_and_pair [lindex $literals $i] [lindex $literals $j]]
    set literals [lreplace $literals $j $j]
    set literals [lreplace $literals $i $i $pair]
  }
  return [lindex $literals 0]
}

# nets of the design that already give an AND of some of the literals (the
# address decodes and the state's), found by their truth tables over their
# own support; the largest cover the literals first, so that few spares
# load the registers, whose outputs start the read multiplexer's paths
set literal_nets {}
foreach literal $literals {
  lappend literal_nets [lindex $literal 0]
}
set candidates {}
set seen {}
set frontier $literal_nets
for {set level 0} {$level < 4} {incr level} {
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
      set support [metal_support $onet $literal_nets]
      if {[llength $support] < 2 || [llength $support] > 16} continue
      set mask [metal_truth $onet $support]
      set k 0
      foreach leaf $support {
        set index [lsearch -exact $literal_nets $leaf]
        if {[lindex [lindex $literals $index] 1]} {
          set k [expr {$k | (1 << [lsearch -exact $support $leaf])}]
        }
      }
      set full [expr {(1 << (1 << [llength $support])) - 1}]
      if {$mask == (1 << $k)} {
        lappend candidates [list $onet 1 $support]
      } elseif {$mask == ($full ^ (1 << $k))} {
        lappend candidates [list $onet 0 $support]
      }
    }
  }
  set frontier $next
}

set uncovered $literal_nets
set parts {}
while {1} {
  set best ""
  set best_gain 1
  foreach candidate $candidates {
    set gain 0
    foreach leaf [lindex $candidate 2] {
      if {[lsearch -exact $uncovered $leaf] >= 0} {
        incr gain
      }
    }
    if {$gain > $best_gain} {
      set best $candidate
      set best_gain $gain
    }
  }
  if {$best eq ""} break
  lappend parts [lrange $best 0 1]
  foreach leaf [lindex $best 2] {
    set index [lsearch -exact $uncovered $leaf]
    if {$index >= 0} {
      set uncovered [lreplace $uncovered $index $index]
    }
  }
  puts "metal: [[lindex $best 0] getName] gives the AND of [llength [lindex $best 2]] literals"
}
foreach leaf $uncovered {
  lappend parts [lindex $literals [lsearch -exact $literal_nets $leaf]]
}
puts "metal: [llength $parts] terms for the condition, [llength $uncovered] of them register outputs"

lassign [metal_and_tree $parts] sel sel_true

# both polarities of sel, the second from a spare inverter near the data
# registers
lassign [metal_center [metal_register "u_csr.access_rdata\[0\]"]] x y
set sel_inv [metal_gate inv $x $y [list A $sel] metal_id_sel_inv]
if {$sel_true} {
  set sel_high $sel
  set sel_low $sel_inv
} else {
  set sel_high $sel_inv
  set sel_low $sel
}

# a data input's chain of buffers, from the register back to the logic
proc metal_buffer_chain {register} {
  set net [metal_pin_net [metal_register $register] D]
  set chain {}
  while {1} {
    set driver [metal_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} break
    if {[llength [$net getITerms]] != 2} break
    lappend chain $inst
    set net [metal_pin_net $inst A]
  }
  return [list $net $chain]
}

# bit 0: old data AND NOT sel. The data input has hold buffers, whose
# delay the spare gate takes over: the gate reads the logic before them and
# drives the data input, and the buffers are left without a load
lassign [metal_buffer_chain "u_csr.access_rdata\[0\]"] d0_logic chain
foreach inst $chain {
  puts "metal: [$inst getName] ([[$inst getMaster] getName]) leaves the data input of access_rdata\[0\]"
}
set d0 [metal_new_net metal_id_d0]
metal_cut_d "u_csr.access_rdata\[0\]" $d0
set inst [metal_spare and2 $x $y]
metal_connect [$inst findITerm A] $d0_logic
metal_connect [$inst findITerm B] $sel_low
metal_connect [metal_output_iterm $inst] $d0
puts "metal: [$inst getName] (AND2) drives access_rdata\[0\]/D"

# bit 1: old data OR sel. The data input's logic ends in an AND-OR whose
# loaded value comes from an OR gate; the spare OR joins sel to that gate's
# shallowest input (fewest gates back to a register), which is the one with
# time to spare, since the value counts only when the register loads, and
# when sel holds it loads
proc metal_depth {net {limit 24}} {
  if {[info exists ::metal_depths($net)]} {
    return $::metal_depths($net)
  }
  set depth 0
  set driver [metal_driver $net]
  if {$driver ne "" && $limit > 0} {
    set inst [$driver getInst]
    lassign [metal_cell_function [[$inst getMaster] getName]] out expression
    if {$expression ne "" && ![string match "*IQN*" $expression]} {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set d [expr {1 + [metal_depth [$iterm getNet] [expr {$limit - 1}]]}]
        if {$d > $depth} {
          set depth $d
        }
      }
    }
  }
  set ::metal_depths($net) $depth
  return $depth
}

set d1_net [metal_pin_net [metal_register "u_csr.access_rdata\[1\]"] D]
set value_or ""
foreach iterm [[[metal_driver $d1_net] getInst] getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
  set driver [metal_driver [$iterm getNet]]
  if {$driver eq ""} continue
  set inst [$driver getInst]
  lassign [metal_cell_function [[$inst getMaster] getName]] out expression
  if {[regexp {^\(?\$v\(A\) \| \$v\(B\)( \| \$v\(C\))?\)?$} [string map {( "" ) ""} $expression]] || [regexp {^OR[234]x} [[$inst getMaster] getName]]} {
    if {[llength [[$iterm getNet] getITerms]] == 2} {
      set value_or $inst
    }
  }
}
if {$value_or eq ""} {
  error "metal: no OR gate with a single load before access_rdata\[1\]/D"
}
set branch ""
set branch_depth 1e9
foreach iterm [$value_or getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
  set d [metal_depth [$iterm getNet]]
  puts "metal: [$value_or getName]/[[$iterm getMTerm] getName] is $d gates deep"
  if {$d < $branch_depth} {
    set branch $iterm
    set branch_depth $d
  }
}
lassign [metal_center $value_or] x y
set branch_old [$branch getNet]
set branch_new [metal_new_net metal_id_d1_branch]
metal_connect $branch $branch_new
set inst [metal_spare or2 $x $y]
metal_connect [$inst findITerm A] $branch_old
metal_connect [$inst findITerm B] $sel_high
metal_connect [metal_output_iterm $inst] $branch_new
puts "metal: [$inst getName] (OR2) joins sel to [$value_or getName]/[[$branch getMTerm] getName] before access_rdata\[1\]/D"
