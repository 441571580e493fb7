# release 1.3.1 in the release partition: twelve egress credits.
#
# rob_credit holds credits in five registers, whose scan flops give each
# bit's complement (QN). Two things change:
# - the full count: the gate whose output is credits == 16 (an AND of one
#   literal of each bit, found by its truth table) has the inputs of bits 4,
#   3 and 2 moved to the other polarity of their bit, so that it gives
#   credits == 12 (01100); its loads (the credit taken and the discarded
#   credit) follow. A polarity that the design lacks comes from a spare
#   inverter.
# - the reset value, 12 in place of 16: the gate that merges the reset into
#   a bit's data input is checked to give release 1.3's value (bit 4: 1,
#   bits 3 and 2: 0), and a spare gate after it gives the new one.
set q {}
for {set i 0} {$i < 5} {incr i} {
  lappend q [metal_register_qn "u_credit.credits\[$i\]"]
}

# bit k of a mask is the value when QN of bit i carries bit i of k, that is
# when the registers hold 31 - k
proc metal_count_mask {value} {
  return [expr {1 << (31 - $value)}]
}
set full_16 [metal_nets_with_function $q [metal_count_mask 16]]
set empty_16 [metal_nets_with_function $q [expr {0xFFFFFFFF ^ [metal_count_mask 16]}]]
if {[llength $full_16] != 1 || [llength $empty_16] != 0} {
  error "metal: [llength $full_16] nets give credits == 16 and [llength $empty_16] its complement; one and none were expected"
}
set full [lindex $full_16 0]
set and_gate [[metal_driver $full] getInst]
puts "metal: [$full getName] gives credits == 16, from [$and_gate getName] ([[$and_gate getMaster] getName])"

# the literal on each input of that gate: {bit true_when_high}
proc metal_literal {net leaves} {
  set mask [metal_truth $net $leaves]
  for {set i 0} {$i < [llength $leaves]} {incr i} {
    set leaf [metal_truth [lindex $leaves $i] $leaves]
    if {$mask eq $leaf} {
      return [list $i 1]
    }
    if {$mask eq [expr {0xFFFFFFFF ^ $leaf}]} {
      return [list $i 0]
    }
  }
  return ""
}

# 12 is 01100: a bit that is 1 needs the register's value (QN inverted), a
# bit that is 0 its complement (QN itself)
set twelve 12
foreach iterm [$and_gate getITerms] {
  if {![$iterm isInputSignal]} continue
  set literal [metal_literal [$iterm getNet] $q]
  if {$literal eq ""} {
    error "metal: [$and_gate getName]/[[$iterm getMTerm] getName] carries no single credit bit"
  }
  lassign $literal bit qn_polarity
  # qn_polarity 1: the pin sees QN (true when the bit is 0)
  set want_qn [expr {(($twelve >> $bit) & 1) == 0}]
  if {$qn_polarity == $want_qn} continue
  lassign [metal_center $and_gate] x y
  set tree [metal_tree [lindex $q $bit]]
  set candidates {}
  foreach item $tree {
    if {[lindex $item 1] == ($want_qn ? 0 : 1)} {
      lappend candidates $item
    }
  }
  if {[llength $candidates]} {
    set net [metal_nearest_in_tree $tree [expr {$want_qn ? 0 : 1}] $x $y]
  } else {
    set net [metal_gate inv $x $y [list A [lindex $q $bit]] metal_credit_bit$bit]
  }
  puts "metal: [$and_gate getName]/[[$iterm getMTerm] getName] moves from [[$iterm getNet] getName] to [$net getName] (bit $bit)"
  metal_connect $iterm $net
}
set mask [metal_truth $full $q]
if {$mask ne [metal_count_mask 12]} {
  error "metal: [$full getName] does not give credits == 12 after the moves"
}
puts "metal: [$full getName] now gives credits == 12"

# reset: the partition's reset register and its tree of buffers and
# inverters; polarity 1 in the tree is reset_n itself, since QN is its
# complement
set reset_tree [metal_tree [metal_register_qn reset_n]]

# the data input of a credit bit: its driver must merge the next count with
# the reset as release 1.3's value asks; the next-count net is returned
proc metal_reset_merge {bit old_value reset_tree} {
  set d [metal_pin_net [metal_register "u_credit.credits\[$bit\]"] D]
  set driver [metal_driver $d]
  set inst [$driver getInst]
  set next ""
  set reset ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    set polarity ""
    foreach item $reset_tree {
      if {[lindex $item 0] eq $net} {
        set polarity [lindex $item 1]
      }
    }
    if {$polarity ne ""} {
      set reset [list $net $polarity]
    } else {
      lappend next $net
    }
  }
  if {[llength $next] != 1 || $reset eq ""} {
    error "metal: [$inst getName] before credits\[$bit\]/D is no two-input merge of the reset"
  }
  set next [lindex $next 0]
  lassign $reset reset_net reset_polarity
  # truth over {next, reset net}: bit 0 of k is next, bit 1 the reset net
  set mask [metal_truth $d [list $next $reset_net]]
  # reset_n low gives the old value: the reset net is reset_n when its
  # polarity is 1, its complement when 0. The next-count net may carry the
  # next count or its complement (an inverting adder output).
  set found ""
  foreach next_inverted {0 1} {
    set expected 0
    for {set k 0} {$k < 4} {incr k} {
      set n [expr {$k & 1}]
      set r [expr {($k >> 1) & 1}]
      set reset_n [expr {$reset_polarity ? $r : !$r}]
      set next_value [expr {$next_inverted ? !$n : $n}]
      set value [expr {$reset_n ? $next_value : $old_value}]
      if {$value} {
        set expected [expr {$expected | (1 << $k)}]
      }
    }
    if {$mask eq $expected} {
      set found $next_inverted
    }
  }
  if {$found eq ""} {
    error "metal: [$inst getName] before credits\[$bit\]/D does not give the old reset value $old_value"
  }
  return [list $d $next $found $inst]
}

# the new reset value from one spare gate after the old merge, which drives
# the wire to the spare better than the adder's output would: value 0 is
# (old data AND reset_n), value 1 (old data OR NOT reset_n); with reset_n high
# the old data input is the next count
foreach {bit old_value} {4 1 3 0 2 0} {
  lassign [metal_reset_merge $bit $old_value $reset_tree] d next next_inverted old_gate
  lassign [metal_center $old_gate] x y
  set new_value [expr {1 - $old_value}]
  lassign [expr {$new_value ? {or2 0} : {and2 1}}] role reset_polarity
  set reset_net [metal_nearest_in_tree $reset_tree $reset_polarity $x $y]
  set new_d [metal_new_net metal_credit_d$bit]
  metal_cut_d "u_credit.credits\[$bit\]" $new_d
  set inst [metal_spare $role $x $y]
  metal_connect [$inst findITerm A] $d
  metal_connect [$inst findITerm B] $reset_net
  metal_connect [metal_output_iterm $inst] $new_d
  puts "metal: [$inst getName] ([string toupper $role]) after [$old_gate getName] drives credits\[$bit\]/D: reset value $new_value"
}
