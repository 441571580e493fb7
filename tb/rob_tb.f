rtl/rob_pkg.sv
rtl/rob_arbiter.sv
rtl/rob_clock_gate.sv
rtl/rob_counter_pipe.sv
rtl/rob_counters.sv
rtl/rob_credit.sv
rtl/rob_csr.sv
rtl/rob_desc_bank.sv
rtl/rob_egress.sv
rtl/rob_ingress.sv
rtl/rob_mbist.sv
rtl/rob_regport.sv
rtl/rob_release.sv
rtl/rob_release_bank.sv
rtl/rob_reset.sv
rtl/rob_slice.sv
rtl/rob_slice_arrival.sv
rtl/rob_slice_read.sv
rtl/rob_slot_state.sv
rtl/rob_sram_128x64.sv
rtl/rob_sram_64x64.sv
rtl/rob_staging.sv
rtl/rob_sync.sv
rtl/rob_top.sv
model/cells/ICGx1_ASAP7_75t_R.sv
model/sram/fakeregfile_128x64.sv
model/sram/fakeregfile_64x64.sv
tb/rob_ref.sv
tb/rob_tb.sv
