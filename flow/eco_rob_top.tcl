# release 1.1: STATUS bit 2 holds the release partition's credit overrun
# until software clears it, and reads back through the STATUS register
source [file dirname [info script]]/eco_edit.tcl

# registers that the change reads, by their QN outputs
set address_n {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend address_n [eco_pin_net "u_regport.access_addr\[$bit\]\$_DFFE_PP_" QN]
}
set write_n [eco_pin_net {u_regport.access_we$_DFFE_PP_} QN]
set data2_n [eco_pin_net {u_regport.access_wdata[2]$_DFFE_PP_} QN]
set state0_n [eco_pin_net {u_csr.state[0]$_DFFE_PP_} QN]
set state1_n [eco_pin_net {u_csr.state[1]$_DFFE_PP_} QN]
set config_reset [eco_pin_net {u_reset.config_rst_n$_SDFF_PP1_} QN]
set core_reset [eco_pin_net {u_reset.core_rst_n$_SDFF_PP1_} QN]
set read_data "u_csr.access_rdata\[2\]\$_DFFE_PP_"

# the partition's new pin
set overrun_in [eco_net credit_overrun]
eco_connect [eco_inst u_release] credit_overrun $overrun_in

# STATUS address (0x000C): bits 2 and 3 set, every other bit clear
proc address_bits {bits} {
  global address_n
  lmap bit $bits {lindex $address_n $bit}
}
set low [eco_net eco_status_address_low]
eco_cell AND4x1_ASAP7_75t_R eco_status_address_0 [list \
  {*}[concat {*}[lmap pin {A B C D} net [address_bits {0 1 4 5}] {list $pin $net}]] Y $low]
set middle [eco_net eco_status_address_middle]
eco_cell AND4x1_ASAP7_75t_R eco_status_address_1 [list \
  {*}[concat {*}[lmap pin {A B C D} net [address_bits {6 7 8 9}] {list $pin $net}]] Y $middle]
set high [eco_net eco_status_address_high]
eco_cell AND4x1_ASAP7_75t_R eco_status_address_2 [list \
  {*}[concat {*}[lmap pin {A B C D} net [address_bits {10 11 12 13}] {list $pin $net}]] Y $high]
set word [eco_net eco_status_address_word]
eco_cell NOR2x1_ASAP7_75t_R eco_status_address_3 [list A [lindex $address_n 2] B [lindex $address_n 3] Y $word]
set top_bits [eco_net eco_status_address_top]
eco_cell AND3x1_ASAP7_75t_R eco_status_address_4 [list A [lindex $address_n 14] B [lindex $address_n 15] C $word Y $top_bits]
set status [eco_net eco_status_address]
eco_cell AND4x1_ASAP7_75t_R eco_status_address_5 [list A $low B $middle C $high D $top_bits Y $status]

# a STATUS access performed: pending state, both resets inactive
set pending [eco_net eco_status_pending]
eco_cell NOR3x1_ASAP7_75t_R eco_status_pending_gate [list A $state0_n B $core_reset C $config_reset Y $pending]
set access [eco_net eco_status_access]
eco_cell AND3x1_ASAP7_75t_R eco_status_access_gate [list A $status B $pending C $state1_n Y $access]

# clearing write with bit 2 set
set write_one [eco_net eco_status_write_one]
eco_cell NOR2x1_ASAP7_75t_R eco_status_write_gate [list A $write_n B $data2_n Y $write_one]
set keep [eco_net eco_status_keep]
eco_cell NAND2x1_ASAP7_75t_R eco_status_clear_gate [list A $access B $write_one Y $keep]

# overrun flag: set by the partition, kept until cleared, reset with the
# register port
set flag [eco_net eco_overrun_flag]
set flag_next_n [eco_net eco_overrun_flag_next_n]
eco_cell AOI21x1_ASAP7_75t_R eco_overrun_flag_hold [list A1 $flag A2 $keep B $overrun_in Y $flag_next_n]
set flag_next [eco_net eco_overrun_flag_next]
eco_cell NOR2x1_ASAP7_75t_R eco_overrun_flag_reset [list A $flag_next_n B $config_reset Y $flag_next]
set neighbour [eco_inst $read_data]
set flag_n [eco_net eco_overrun_flag_n]
set flop [eco_cell SDFHx1_ASAP7_75t_R {u_csr.overrun_flag$_SDFF_PP0_} [list \
  CLK [[$neighbour findITerm CLK] getNet] QN $flag_n]]
eco_connect $flop D $flag_next
eco_scan_insert $flop $neighbour
eco_cell INVx1_ASAP7_75t_R eco_overrun_flag_inverter [list A $flag_n Y $flag]

# STATUS read: bit 2 of the read data takes the flag
set read_flag [eco_net eco_status_read_flag]
eco_cell AND3x1_ASAP7_75t_R eco_status_read_gate [list A $access B $write_n C $flag Y $read_flag]
set read_next [eco_pin_net $read_data D]
set merged [eco_net eco_read_data_2_next]
eco_cell OR2x2_ASAP7_75t_R eco_status_read_merge [list A $read_next B $read_flag Y $merged]
eco_connect $neighbour D $merged

# scan_en hold in shift: the pin's first loads take it too early for the
# scan enables of the latest-clocked registers, so a chain of buffers now
# stands between the pin and its tree
set port_net [[[ord::get_db_block] findBTerm scan_en] getNet]
set loads [$port_net getITerms]
set delayed [eco_net eco_scan_en_delayed]
foreach iterm $loads {
  eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $delayed
}
set net $port_net
for {set stage 1} {$stage <= 6} {incr stage} {
  set next [expr {$stage < 6 ? [eco_net eco_scan_en_delay$stage] : $delayed}]
  eco_cell BUFx2_ASAP7_75t_R eco_scan_en_delay_buffer$stage [list A $net Y $next]
  set net $next
}

puts "eco: [llength $::eco_cells] cells added"
