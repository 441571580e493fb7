diff --git a/rtl/rob_counter_pipe.sv b/rtl/rob_counter_pipe.sv
index 945a402..5ea9bd1 100644
--- a/rtl/rob_counter_pipe.sv
+++ b/rtl/rob_counter_pipe.sv
@@ -182,11 +182,16 @@ module rob_counter_pipe
       candidate_valid <= 1'b0;
       candidate <= '0;
     end else if (candidate_advance) begin
-      candidate_valid <= |others;
+      candidate_valid <= |others || (!candidate_valid && nonzero_q[0]);
       candidate <= candidate_next;
     end
   end
 
+  // an empty search leaves word 0 held with candidate_valid low, and others
+  // leaves the held word out, so word 0 is taken here when it alone is pending
+  held_word_zero : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
+    !candidate_valid |-> candidate == '0);
+
   // slot priority: clear, register read, the first event, a flush that cannot wait,
   // the second event, then a flush in an otherwise idle slot.
   always_comb begin
diff --git a/rtl/rob_credit.sv b/rtl/rob_credit.sv
index 716fdff..0668194 100644
--- a/rtl/rob_credit.sv
+++ b/rtl/rob_credit.sv
@@ -12,7 +12,8 @@ module rob_credit
   output logic                   pop,
 
   output logic                   egr_valid,
-  output logic [WORD_WIDTH-1:0]  egr_data
+  output logic [WORD_WIDTH-1:0]  egr_data,
+  output logic                   overrun
 );
 
   // checker state for the assertions below, not logic: they start once a reset has
@@ -26,6 +27,8 @@ module rob_credit
 
   logic                   credit_in;
   logic [CREDIT_WIDTH-1:0] credits;
+  logic                   credits_full;
+  logic                   credit_taken;
   logic [ENTRY_WIDTH-1:0] egress_entry;
 
   always_ff @(posedge clk) begin
@@ -38,12 +41,26 @@ module rob_credit
 
   assign pop = head_valid && credits != '0;
 
+  // a credit that finds every credit held is excess, even beside a launch,
+  // because the word launched now cannot have reached the traffic manager
+  assign credits_full = credits == CREDIT_WIDTH'(EGRESS_CREDITS);
+  assign credit_taken = credit_in && !credits_full;
+
   // the link restarts with the traffic manager's whole buffer free
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       credits <= CREDIT_WIDTH'(EGRESS_CREDITS);
     end else begin
-      credits <= credits + CREDIT_WIDTH'(credit_in) - CREDIT_WIDTH'(pop);
+      credits <= credits + CREDIT_WIDTH'(credit_taken) - CREDIT_WIDTH'(pop);
+    end
+  end
+
+  // discarded credit
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      overrun <= 1'b0;
+    end else begin
+      overrun <= credit_in && credits_full;
     end
   end
 
@@ -65,6 +82,6 @@ module rob_credit
   assign egr_data = {{(WORD_WIDTH-ENTRY_WIDTH){1'b0}}, egress_entry};
 
   credit_bound : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
-    !(credit_in && credits == CREDIT_WIDTH'(EGRESS_CREDITS) && !pop));
+    credits <= CREDIT_WIDTH'(EGRESS_CREDITS));
 
 endmodule
diff --git a/rtl/rob_csr.sv b/rtl/rob_csr.sv
index 6c4b811..a6bcd7d 100644
--- a/rtl/rob_csr.sv
+++ b/rtl/rob_csr.sv
@@ -15,6 +15,7 @@ module rob_csr
   output logic [TIMEOUT_WIDTH-1:0]   cfg_timeout,
   output logic [BURST_WIDTH-1:0]     cfg_burst,
   input  logic                       cmp_hold,
+  input  logic                       credit_overrun,
 
   output logic                       cnt_req,
   output logic                       cnt_macro,
@@ -47,6 +48,8 @@ module rob_csr
   logic [31:0]                read_value;
   logic [TIMEOUT_WIDTH-1:0]   timeout_field;
   logic [BURST_WIDTH-1:0]     burst_field;
+  logic                       status_clear;
+  logic                       overrun_flag;
 
   // address decode
   // Each counter block is 64 domains of two words, 512 bytes on a 512-byte boundary.
@@ -59,7 +62,7 @@ module rob_csr
       REG_ID:          read_value = ID_VALUE;
       REG_TIMEOUT:     read_value = {{(32-TIMEOUT_WIDTH){1'b0}}, cfg_timeout};
       REG_BURST:       read_value = {{(32-BURST_WIDTH){1'b0}}, cfg_burst};
-      REG_STATUS:      read_value = {30'b0, bist_running, cmp_hold};
+      REG_STATUS:      read_value = {29'b0, overrun_flag, bist_running, cmp_hold};
       REG_BIST_STATUS: read_value = {29'b0, |bist_fail_vector, bist_done, bist_running};
       REG_BIST_FAIL0:  read_value = bist_fail_vector[31:0];
       REG_BIST_FAIL1:  read_value = {{(64-MACROS){1'b0}}, bist_fail_vector[MACROS-1:32]};
@@ -165,4 +168,17 @@ module rob_csr
     end
   end
 
+  // credit overrun, kept through core resets. A discarded credit in the cycle
+  // of a clearing write leaves the bit set, since it came after the read that
+  // the write answers.
+  assign status_clear = perform && access_we && access_addr == REG_STATUS && access_wdata[2];
+
+  always_ff @(posedge clk) begin
+    if (!config_rst_n) begin
+      overrun_flag <= 1'b0;
+    end else begin
+      overrun_flag <= credit_overrun || (overrun_flag && !status_clear);
+    end
+  end
+
 endmodule
diff --git a/rtl/rob_release.sv b/rtl/rob_release.sv
index bbd8c3f..ccf5b61 100644
--- a/rtl/rob_release.sv
+++ b/rtl/rob_release.sv
@@ -24,6 +24,7 @@ module rob_release
   output logic                              egr_valid,
   output logic [WORD_WIDTH-1:0]             egr_data,
   input  logic                              egr_credit,
+  output logic                              credit_overrun,
 
   input  logic [BURST_WIDTH-1:0]            cfg_burst,
   output logic                              cmp_hold,
@@ -140,7 +141,8 @@ module rob_release
     .head_entry(head_entry),
     .pop(pop),
     .egr_valid(egr_valid),
-    .egr_data(egr_data)
+    .egr_data(egr_data),
+    .overrun(credit_overrun)
   );
 
   // releases are counted as they leave on the egress port
diff --git a/rtl/rob_top.sv b/rtl/rob_top.sv
index f98f5eb..627f927 100644
--- a/rtl/rob_top.sv
+++ b/rtl/rob_top.sv
@@ -61,6 +61,7 @@ module rob_top
   logic                               release_egr_valid;
   logic [WORD_WIDTH-1:0]              release_egr_data;
   logic                               release_egr_credit;
+  logic                               credit_overrun;
   logic                               cmp_hold;
 
   logic [TIMEOUT_WIDTH-1:0]           cfg_timeout;
@@ -295,6 +296,7 @@ module rob_top
     .egr_valid(release_egr_valid),
     .egr_data(release_egr_data),
     .egr_credit(release_egr_credit),
+    .credit_overrun(credit_overrun),
     .cfg_burst(cfg_burst),
     .cmp_hold(cmp_hold),
     .cnt_req(cnt_req),
@@ -362,6 +364,7 @@ module rob_top
     .cfg_timeout(cfg_timeout),
     .cfg_burst(cfg_burst),
     .cmp_hold(cmp_hold),
+    .credit_overrun(credit_overrun),
     .cnt_req(cnt_req),
     .cnt_macro(cnt_macro),
     .cnt_word(cnt_word),
