# release 1.1: excess credits are discarded and reported on credit_overrun,
# and word 0 of each counter pipe is written back when it alone is pending
source [file dirname [info script]]/eco_edit.tcl

# registers that the change reads, by their QN outputs
set in_reset [eco_pin_net {reset_n$_DFF_P_} QN]
set credit_in_n [eco_pin_net {u_credit.credit_in$_SDFF_PP0_} QN]
set credits_n {}
foreach bit {0 1 2 3 4} {
  set reset_value [expr {$bit == 4 ? 1 : 0}]
  lappend credits_n [eco_pin_net "u_credit.credits\[$bit\]\$_SDFF_PP${reset_value}_" QN]
}

# the adder reads credit_in through one inverter, which now reads the credit
# only while fewer than 16 are held
set loads [eco_logic_loads $credit_in_n]
set credit_inverter [[lindex $loads 0] getInst]
if {[llength $loads] != 1 || ![string match INV* [[$credit_inverter getMaster] getName]]} {
  error "credit_in reaches the count through [llength $loads] loads, not one inverter"
}

# count equal to 16
set low_nonzero [eco_net eco_credits_low_nonzero]
eco_cell NAND4xp25_ASAP7_75t_R eco_credits_low [list \
  A [lindex $credits_n 0] B [lindex $credits_n 1] C [lindex $credits_n 2] D [lindex $credits_n 3] Y $low_nonzero]
set full [eco_net eco_credits_full]
eco_cell NOR2x1_ASAP7_75t_R eco_credits_at_limit [list A $low_nonzero B [lindex $credits_n 4] Y $full]

# credit taken into the count
set taken_n [eco_net eco_credit_taken_n]
eco_cell OR2x2_ASAP7_75t_R eco_credit_discard [list A $credit_in_n B $full Y $taken_n]
eco_connect $credit_inverter A $taken_n

# overrun register beside the counter block's acknowledge register, whose
# port it joins on the south edge
set live [eco_net eco_credit_live]
eco_cell NOR2x1_ASAP7_75t_R eco_credit_live_gate [list A $credit_in_n B $in_reset Y $live]
set overrun_next [eco_net eco_overrun_next]
eco_cell AND2x2_ASAP7_75t_R eco_overrun_gate [list A $live B $full Y $overrun_next]
set neighbour [eco_inst {u_counters.cnt_ack$_SDFF_PP0_}]
set overrun_n [eco_net eco_overrun_n]
set overrun [eco_cell SDFHx2_ASAP7_75t_SL {u_credit.overrun$_SDFF_PP0_} [list \
  CLK [[$neighbour findITerm CLK] getNet] QN $overrun_n]]
eco_connect $overrun D $overrun_next
eco_scan_insert $overrun $neighbour

# output port beside the counter block's acknowledge
set overrun_q [eco_net eco_overrun]
eco_cell INVx2_ASAP7_75t_SL eco_overrun_inverter [list A $overrun_n Y $overrun_q]
set port_net [eco_net credit_overrun]
set ack [[$block findBTerm cnt_ack] getBBox]
eco_output_pin credit_overrun $port_net cnt_ack [expr {([$ack xMin] + [$ack xMax]) / 2}]
eco_cell BUFx4_ASAP7_75t_SL eco_output_credit_overrun [list A $overrun_q Y $port_net]

# write-back search: word 0 becomes the candidate while it alone is pending
foreach pipe {0 1} {
  set valid "u_counters.u_pipe$pipe.candidate_valid\$_SDFFE_PP0P_"
  set valid_n [eco_pin_net $valid QN]
  set valid_next [eco_pin_net $valid D]
  set word0_n [eco_pin_net "u_counters.u_pipe$pipe.nonzero_q\[0\]\$_SDFF_PP0_" QN]
  set word0 [eco_net eco_pipe${pipe}_word0_pending]
  eco_cell NOR2x1_ASAP7_75t_R eco_pipe${pipe}_word0_gate [list A $word0_n B $in_reset Y $word0]
  set held [eco_net eco_pipe${pipe}_valid_next]
  set gate [eco_cell AO21x1_ASAP7_75t_R eco_pipe${pipe}_valid_gate [list A1 $valid_n A2 $word0 B $valid_next Y $held]]
  eco_connect [eco_inst $valid] D $held
}

# scan_en, timed in shift, reaches a scan enable straight from the pin,
# which must meet a buffer first
eco_scan_enable_off_pin

puts "eco: [llength $::eco_cells] cells added"
