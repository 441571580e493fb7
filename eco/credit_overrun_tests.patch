diff --git a/formal/counter_harness.sv b/formal/counter_harness.sv
index 7eed148..52382fc 100644
--- a/formal/counter_harness.sv
+++ b/formal/counter_harness.sv
@@ -1,6 +1,9 @@
 module counter_harness
   import rob_pkg::*;
-(
+#(
+  parameter bit INVARIANTS = 1'b1,
+  parameter bit SEARCH_PROVED = 1'b0
+) (
   input  logic                          clk,
   input  logic                          rst_n,
 
@@ -107,4 +110,61 @@ module counter_harness
     end
   end
 
+  // step invariants for the induction, proved with the rest. They are armed
+  // with the pipeline's own checks, or the induction would not assume them.
+  logic [2:0] losses_due;
+
+  // tokens that can still bring a loss to the first macro
+  assign losses_due = 3'(|u_counters.loss_valid) + 3'(|token_presented) + 3'(|token_declared)
+                    + 3'(|token_seen) + 3'(|loss_ready);
+
+  if (INVARIANTS) begin : invariants
+    pending_invariants #(
+      .SEARCH_PROVED(SEARCH_PROVED)
+    ) u_pipe0 (
+      .checked(u_counters.u_pipe0.checks_armed && rst_n),
+      .pending_low(u_counters.u_pipe0.pending_low),
+      .pending_high(u_counters.u_pipe0.pending_high),
+      .nonzero_q(u_counters.u_pipe0.nonzero_q),
+      .urgent_q(u_counters.u_pipe0.urgent_q),
+      .candidate_valid(u_counters.u_pipe0.candidate_valid),
+      .candidate(u_counters.u_pipe0.candidate),
+      .others(u_counters.u_pipe0.others),
+      .candidate_next(u_counters.u_pipe0.candidate_next),
+      .s1_valid(u_counters.u_pipe0.s1_valid),
+      .s1_clear(u_counters.u_pipe0.s1_clear),
+      .s1_word(u_counters.u_pipe0.s1_word),
+      .clearing(u_counters.clear_active),
+      .clear_word(u_counters.clear_word),
+      .read_waiting(u_counters.read_waiting),
+      .request(u_counters.request),
+      .since_request(since_request),
+      .losses_due(losses_due)
+    );
+
+    // the second macro takes no losses
+    pending_invariants #(
+      .SEARCH_PROVED(SEARCH_PROVED)
+    ) u_pipe1 (
+      .checked(u_counters.u_pipe1.checks_armed && rst_n),
+      .pending_low(u_counters.u_pipe1.pending_low),
+      .pending_high(u_counters.u_pipe1.pending_high),
+      .nonzero_q(u_counters.u_pipe1.nonzero_q),
+      .urgent_q(u_counters.u_pipe1.urgent_q),
+      .candidate_valid(u_counters.u_pipe1.candidate_valid),
+      .candidate(u_counters.u_pipe1.candidate),
+      .others(u_counters.u_pipe1.others),
+      .candidate_next(u_counters.u_pipe1.candidate_next),
+      .s1_valid(u_counters.u_pipe1.s1_valid),
+      .s1_clear(u_counters.u_pipe1.s1_clear),
+      .s1_word(u_counters.u_pipe1.s1_word),
+      .clearing(u_counters.clear_active),
+      .clear_word(u_counters.clear_word),
+      .read_waiting(u_counters.read_waiting),
+      .request(u_counters.request),
+      .since_request(since_request),
+      .losses_due(3'd0)
+    );
+  end
+
 endmodule
diff --git a/formal/mutants/README.rst b/formal/mutants/README.rst
index 8f66bb7..dff68f8 100644
--- a/formal/mutants/README.rst
+++ b/formal/mutants/README.rst
@@ -18,6 +18,8 @@ A mutated copy of a module is made from the RTL by the patch beside its
 harness, and the RTL itself is never touched. Three further patches drop
 checker lines that the SystemVerilog reader cannot take (two ``$onehot0``
 assertions and one implication), which the mutant draw also reads without.
+A fourth drops the implication ``held_word_zero`` of the counter pipeline, and
+the pipeline's mutated copies are made from that copy.
 
 A miter holds the original module and the mutated copy side by side, with
 every input and the power-up state shared, and asserts every output and every
diff --git a/formal/mutants/clear_take/clear_take.sby b/formal/mutants/clear_take/clear_take.sby
index b83300c..a0b811b 100644
--- a/formal/mutants/clear_take/clear_take.sby
+++ b/formal/mutants/clear_take/clear_take.sby
@@ -22,7 +22,7 @@ prep -auto-top
 
 [files]
 ../../../rtl/rob_pkg.sv
-../../../rtl/rob_counter_pipe.sv
+../../../build/formal/mutants/src/common/rob_counter_pipe.sv
 ../../../build/formal/mutants/src/common/rob_counters.sv
 ../common/free_release_bank.sv
 ../common/reset_rule.sv
diff --git a/formal/mutants/common/counter_pipe_checks.diff b/formal/mutants/common/counter_pipe_checks.diff
new file mode 100644
index 0000000..29d2ec0
--- /dev/null
+++ b/formal/mutants/common/counter_pipe_checks.diff
@@ -0,0 +1,13 @@
+--- rob_counter_pipe.sv
++++ rob_counter_pipe.sv
+@@ -187,10 +187,6 @@
+     end
+   end
+ 
+-  // an empty search leaves word 0 held with candidate_valid low, and others
+-  // leaves the held word out, so word 0 is taken here when it alone is pending
+-  held_word_zero : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
+-    !candidate_valid |-> candidate == '0);
+ 
+   // slot priority: clear, register read, the first event, a flush that cannot wait,
+   // the second event, then a flush in an otherwise idle slot.
diff --git a/formal/mutants/hold_to_event/hold_to_event.sby b/formal/mutants/hold_to_event/hold_to_event.sby
index 955dd3a..ba67614 100644
--- a/formal/mutants/hold_to_event/hold_to_event.sby
+++ b/formal/mutants/hold_to_event/hold_to_event.sby
@@ -39,7 +39,7 @@ prep -auto-top
 ../../../rtl/rob_clock_gate.sv
 ../../../rtl/rob_ingress.sv
 ../../../rtl/rob_slice_arrival.sv
-../../../rtl/rob_counter_pipe.sv
+../../../build/formal/mutants/src/common/rob_counter_pipe.sv
 ../../../build/formal/mutants/src/common/rob_counters.sv
 ../../../rtl/rob_arbiter.sv
 ../../../build/formal/mutants/src/common/rob_staging.sv
diff --git a/formal/mutants/pending_reset/pending_reset.sby b/formal/mutants/pending_reset/pending_reset.sby
index 31e0781..608ae92 100644
--- a/formal/mutants/pending_reset/pending_reset.sby
+++ b/formal/mutants/pending_reset/pending_reset.sby
@@ -32,7 +32,7 @@ prep -auto-top
 
 [files]
 ../../../rtl/rob_pkg.sv
-../../../rtl/rob_counter_pipe.sv
+../../../build/formal/mutants/src/common/rob_counter_pipe.sv
 ../common/free_release_bank.sv
 ../common/reset_rule.sv
 pending_reset.sv
diff --git a/formal/mutants/read_word/read_word.sby b/formal/mutants/read_word/read_word.sby
index b06cf42..1116968 100644
--- a/formal/mutants/read_word/read_word.sby
+++ b/formal/mutants/read_word/read_word.sby
@@ -30,7 +30,7 @@ prep -auto-top
 
 [files]
 ../../../rtl/rob_pkg.sv
-../../../rtl/rob_counter_pipe.sv
+../../../build/formal/mutants/src/common/rob_counter_pipe.sv
 ../../../build/formal/mutants/src/common/rob_counters.sv
 ../../../rtl/rob_csr.sv
 ../common/free_release_bank.sv
diff --git a/formal/mutants/run.sh b/formal/mutants/run.sh
index c71dd04..609b5bc 100755
--- a/formal/mutants/run.sh
+++ b/formal/mutants/run.sh
@@ -59,19 +59,21 @@ derive() {
   local source=$1 diff=$2 target=$3
   mkdir -p "$(dirname "$target")"
   rm -f "$target"
-  if ! patch --silent --force --no-backup-if-mismatch --reject-file=- -o "$target" "$root/rtl/$source" "$here/$diff"; then
-    echo "cannot apply $diff to rtl/$source" >&2
+  if ! patch --silent --force --no-backup-if-mismatch --reject-file=- -o "$target" "$source" "$here/$diff"; then
+    echo "cannot apply $diff to $source" >&2
     exit 1
   fi
 }
 
+# the mutants are drawn on the pipeline without its implication
 mkdir -p "$out/src"
-derive rob_counter_pipe.sv pending_reset/word60.diff "$out/src/word60/rob_counter_pipe_mutant.sv"
-derive rob_counter_pipe.sv pending_reset/word48.diff "$out/src/word48/rob_counter_pipe_mutant.sv"
-derive rob_counter_pipe.sv clear_take/pipe1.diff "$out/src/pipe1/rob_counter_pipe_mutant.sv"
-derive rob_counters.sv common/counters_checks.diff "$out/src/common/rob_counters.sv"
-derive rob_staging.sv common/staging_checks.diff "$out/src/common/rob_staging.sv"
-derive rob_slot_state.sv common/slot_state_checks.diff "$out/src/common/rob_slot_state.sv"
+derive "$root/rtl/rob_counter_pipe.sv" common/counter_pipe_checks.diff "$out/src/common/rob_counter_pipe.sv"
+derive "$out/src/common/rob_counter_pipe.sv" pending_reset/word60.diff "$out/src/word60/rob_counter_pipe_mutant.sv"
+derive "$out/src/common/rob_counter_pipe.sv" pending_reset/word48.diff "$out/src/word48/rob_counter_pipe_mutant.sv"
+derive "$out/src/common/rob_counter_pipe.sv" clear_take/pipe1.diff "$out/src/pipe1/rob_counter_pipe_mutant.sv"
+derive "$root/rtl/rob_counters.sv" common/counters_checks.diff "$out/src/common/rob_counters.sv"
+derive "$root/rtl/rob_staging.sv" common/staging_checks.diff "$out/src/common/rob_staging.sv"
+derive "$root/rtl/rob_slot_state.sv" common/slot_state_checks.diff "$out/src/common/rob_slot_state.sv"
 
 # one task: sby's own return code decides, 0 pass, 2 counterexample
 run_one() {
diff --git a/formal/pending_invariants.sv b/formal/pending_invariants.sv
new file mode 100644
index 0000000..7a3fc23
--- /dev/null
+++ b/formal/pending_invariants.sv
@@ -0,0 +1,100 @@
+module pending_invariants
+  import rob_pkg::*;
+#(
+  parameter bit SEARCH_PROVED = 1'b0
+) (
+  input  logic                     checked,
+
+  input  logic [PENDING_WIDTH-1:0] pending_low [DOMAINS],
+  input  logic [PENDING_WIDTH-1:0] pending_high [DOMAINS],
+  input  logic [DOMAINS-1:0]       nonzero_q,
+  input  logic                     urgent_q,
+  input  logic                     candidate_valid,
+  input  logic [DOMAIN_WIDTH-1:0]  candidate,
+  input  logic [DOMAINS-1:0]       others,
+  input  logic [DOMAIN_WIDTH-1:0]  candidate_next,
+  input  logic                     s1_valid,
+  input  logic                     s1_clear,
+  input  logic [DOMAIN_WIDTH-1:0]  s1_word,
+
+  input  logic                     clearing,
+  input  logic [DOMAIN_WIDTH-1:0]  clear_word,
+  input  logic                     read_waiting,
+  input  logic                     request,
+  input  logic [3:0]               since_request,
+  input  logic [2:0]               losses_due
+);
+
+  // The bound is a potential that no cycle raises while a word is at or above
+  // the threshold. A write-back moves the candidate closer, a loss spends one of
+  // the tokens still in flight, and a read costs 16 units of room that the next
+  // read's wait of 16 cycles earns back. The fresh value is the limit below.
+  localparam int LIMIT = 16 * (DOMAINS + 5 + 2);
+  localparam int TAKEN_EXCESS = (LIMIT + 16) / 15 + 1;
+  localparam int SUM_WIDTH = $clog2(15 * 2 ** (PENDING_WIDTH - 1) + LIMIT + 17);
+
+  logic [SUM_WIDTH-1:0] read_wait;
+
+  assign read_wait = request ? '0 : SUM_WIDTH'(5'd16 - 5'(since_request));
+
+  // held_word_zero of the pipeline on the present state rather than the sampled
+  // one, so that one step of induction can use it. The read port's rule is
+  // checked here too, since each pipeline arms its checks on its own.
+  always_comb begin
+    if (checked) begin
+      held_word_zero_now : assert (candidate_valid || candidate == '0);
+      request_after_wait : assert (!request || since_request == 4'd0);
+    end
+  end
+
+  for (genvar w = 0; w < DOMAINS; w++) begin : word
+    logic                    taken;
+    logic [DOMAIN_WIDTH-1:0] ahead;
+    logic [DOMAIN_WIDTH-1:0] ahead_next;
+    logic [SUM_WIDTH-1:0]    distance;
+    logic [SUM_WIDTH-1:0]    room;
+
+    assign taken = s1_valid && !s1_clear && s1_word == DOMAIN_WIDTH'(w);
+
+    // a search that found nothing restarts at word 0 and may pass it once
+    assign ahead = DOMAIN_WIDTH'(w) - candidate;
+    assign ahead_next = DOMAIN_WIDTH'(w) - candidate_next;
+
+    // The next candidate never passes a word that the search sees pending. This
+    // holds in every state, so it is checked on its own from an arbitrary state
+    // and then assumed, which spares the induction a 64-bit priority search.
+    if (SEARCH_PROVED) begin : search
+      always_comb begin
+        closer : assume (!others[w] || ahead_next < ahead);
+      end
+    end else begin : search
+      always_comb begin
+        closer : assert (!others[w] || ahead_next < ahead);
+      end
+    end
+    assign distance = candidate_valid ? SUM_WIDTH'(ahead) : SUM_WIDTH'(DOMAINS);
+    assign room = (distance + SUM_WIDTH'(losses_due) + (urgent_q ? '0 : SUM_WIDTH'(2))) << 4;
+
+    for (genvar half = 0; half < 2; half++) begin : count
+      logic [PENDING_WIDTH-1:0] pending;
+      logic                     hot;
+      logic [SUM_WIDTH-1:0]     excess;
+
+      assign pending = half == 0 ? pending_low[w] : pending_high[w];
+      assign hot = pending[PENDING_WIDTH-1];
+      assign excess = SUM_WIDTH'(pending[PENDING_WIDTH-2:0]);
+
+      always_comb begin
+        if (checked) begin
+          clear_holds_counts : assert (!clearing || pending <= PENDING_WIDTH'(clear_word));
+          read_waits_in_clear : assert (!read_waiting || pending <= PENDING_WIDTH'(DOMAINS));
+          marked_nonzero : assert (pending < PENDING_WIDTH'(2) || nonzero_q[w]);
+          marked_urgent : assert (!hot || excess == '0 || urgent_q);
+          potential : assert (!hot || taken || 4'd15 * excess + room <= SUM_WIDTH'(LIMIT) + read_wait);
+          taken_in_time : assert (!hot || !taken || excess <= SUM_WIDTH'(TAKEN_EXCESS));
+        end
+      end
+    end
+  end
+
+endmodule
diff --git a/formal/pending_room.sby b/formal/pending_room.sby
index 6ff91a9..26468ad 100644
--- a/formal/pending_room.sby
+++ b/formal/pending_room.sby
@@ -1,45 +1,55 @@
 [tasks]
-small_pdr small pdr
-small_kind small kind
-full_pdr full pdr
-full_kind full kind
+small_pdr small pdr proof
+small_kind small kind proof
+full_pdr full pdr proof
+full_kind full kind proof
+search_small small search
+search_full full search
 starved_skips_small small starved
 starved_releases_small small starved
 starved_skips_full full starved
+starved_skips_unfixed small starved unfixed
 
 [options]
 pdr: mode prove
 kind: mode prove
-kind: depth 40
+kind: depth 1
+search: mode bmc
+search: depth 1
 starved: mode bmc
 starved: aigsmt none
 starved_skips_small: depth 1060
 starved_releases_small: depth 1060
 starved_skips_full: depth 4120
+starved_skips_unfixed: depth 1060
 
 [engines]
 pdr: abc pdr
-kind: smtbmc z3
+kind: smtbmc yices
+search: smtbmc yices
 starved: abc bmc3
 
 [script]
-full: read_slang rob_pkg.sv rob_counter_pipe.sv bank_stub.sv --top rob_counter_pipe
-full: read_slang --ignore-assertions rob_pkg.sv rob_counters.sv --top rob_counters
-full: read_slang rob_pkg.sv counter_harness.sv --top counter_harness
-small: read_slang rob_pkg_small.sv rob_counter_pipe.sv bank_stub.sv --top rob_counter_pipe
-small: read_slang --ignore-assertions rob_pkg_small.sv rob_counters.sv --top rob_counters
-small: read_slang rob_pkg_small.sv counter_harness.sv --top counter_harness
-starved_skips_full: read_slang rob_pkg.sv starved_word.sv --top starved_word
-starved_skips_small: read_slang rob_pkg_small.sv starved_word.sv --top starved_word
-starved_releases_small: read_slang rob_pkg_small.sv starved_word.sv --top starved_word -G MACRO=0
+small_pdr: read_slang rob_pkg_small.sv rob_counter_pipe.sv rob_counters.sv bank_stub.sv pending_invariants.sv counter_harness.sv --top counter_harness -G SEARCH_PROVED=1
+small_kind: read_slang rob_pkg_small.sv rob_counter_pipe.sv rob_counters.sv bank_stub.sv pending_invariants.sv counter_harness.sv --top counter_harness -G SEARCH_PROVED=1
+full_pdr: read_slang rob_pkg.sv rob_counter_pipe.sv rob_counters.sv bank_stub.sv pending_invariants.sv counter_harness.sv --top counter_harness -G SEARCH_PROVED=1
+full_kind: read_slang rob_pkg.sv rob_counter_pipe.sv rob_counters.sv bank_stub.sv pending_invariants.sv counter_harness.sv --top counter_harness -G SEARCH_PROVED=1
+search_small: read_slang rob_pkg_small.sv rob_counter_pipe.sv rob_counters.sv bank_stub.sv pending_invariants.sv counter_harness.sv --top counter_harness
+search_full: read_slang rob_pkg.sv rob_counter_pipe.sv rob_counters.sv bank_stub.sv pending_invariants.sv counter_harness.sv --top counter_harness
+starved_skips_small: read_slang rob_pkg_small.sv rob_counter_pipe.sv rob_counters.sv bank_stub.sv pending_invariants.sv counter_harness.sv starved_word.sv --top starved_word
+starved_skips_unfixed: read_slang rob_pkg_small.sv rob_counter_pipe.sv rob_counters.sv bank_stub.sv pending_invariants.sv counter_harness.sv starved_word.sv --top starved_word
+starved_releases_small: read_slang rob_pkg_small.sv rob_counter_pipe.sv rob_counters.sv bank_stub.sv pending_invariants.sv counter_harness.sv starved_word.sv --top starved_word -G MACRO=0
+starved_skips_full: read_slang rob_pkg.sv rob_counter_pipe.sv rob_counters.sv bank_stub.sv pending_invariants.sv counter_harness.sv starved_word.sv --top starved_word
 ~starved: prep -top counter_harness
 starved: prep -top starved_word
 
 [files]
 ../rtl/rob_pkg.sv
-../rtl/rob_counter_pipe.sv
-../rtl/rob_counters.sv
+~unfixed: ../build/formal/rob_counter_pipe.sv
+unfixed: rob_counter_pipe.sv ../build/formal/unfixed/rob_counter_pipe.sv
+../build/formal/rob_counters.sv
 bank_stub.sv
+pending_invariants.sv
 counter_harness.sv
 starved: starved_word.sv
 small: ../build/formal/rob_pkg_small.sv
diff --git a/formal/run.sh b/formal/run.sh
index 2cde9eb..ad5dedf 100755
--- a/formal/run.sh
+++ b/formal/run.sh
@@ -4,11 +4,11 @@ set -uo pipefail
 cd "$(dirname "$0")"
 out=../build/formal
 limit=${PROOF_SECONDS:-1800}
-proofs="small_pdr small_kind"
+proofs="small_kind search_small search_full"
 if [ "${FULL:-0}" = 1 ]; then
-  proofs="$proofs full_pdr full_kind"
+  proofs="$proofs full_kind small_pdr full_pdr"
 fi
-traces="starved_skips_small starved_releases_small starved_skips_full"
+traces="starved_skips_small starved_releases_small starved_skips_full starved_skips_unfixed"
 
 # abc stalls with a long TMPDIR
 export TMPDIR=/tmp
@@ -26,6 +26,33 @@ if [ "$changed" -ne 4 ]; then
   exit 1
 fi
 
+# the reader takes no implication, so held_word_zero is read in its boolean form
+sed -e "s/!candidate_valid |-> candidate == '0);/candidate_valid || candidate == '0);/" \
+    ../rtl/rob_counter_pipe.sv > "$out/rob_counter_pipe.sv"
+changed=$(diff ../rtl/rob_counter_pipe.sv "$out/rob_counter_pipe.sv" | grep -c '^>')
+if [ "$changed" -ne 1 ]; then
+  echo "counter pipeline: $changed of 1 checks rewritten"
+  exit 1
+fi
+
+# nor $onehot0, so the counters' own two checks are left out as before
+sed -e '/\$onehot0(/d' ../rtl/rob_counters.sv > "$out/rob_counters.sv"
+changed=$(diff ../rtl/rob_counters.sv "$out/rob_counters.sv" | grep -c '^<')
+if [ "$changed" -ne 2 ]; then
+  echo "counters: $changed of 2 checks left out"
+  exit 1
+fi
+
+# the write-back search as in release 1.0.1, on which the replay must still fail
+mkdir -p "$out/unfixed"
+sed -e 's/candidate_valid <= |others || (!candidate_valid \&\& nonzero_q\[0\]);/candidate_valid <= |others;/' \
+    "$out/rob_counter_pipe.sv" > "$out/unfixed/rob_counter_pipe.sv"
+changed=$(diff "$out/rob_counter_pipe.sv" "$out/unfixed/rob_counter_pipe.sv" | grep -c '^>')
+if [ "$changed" -ne 1 ]; then
+  echo "unfixed search: $changed of 1 lines restored"
+  exit 1
+fi
+
 status_of() {
   local dir=$1 code=$2
   if [ "$code" -eq 124 ]; then
@@ -46,15 +73,18 @@ run_task() {
 # proofs, at most four prover processes
 rm -rf "$out"/loss_token "$out"/pending_room_*
 run_task "$limit" loss_token.sby "" "$out/loss_token" &
+running=1
 for task in $proofs; do
-  if [ "$task" = full_pdr ]; then
-    wait
+  if [ "$running" -eq 4 ]; then
+    wait -n
+    running=3
   fi
   run_task "$limit" pending_room.sby "$task" "$out/pending_room_$task" &
+  running=$((running + 1))
 done
 wait
 
-# the known counterexamples, replayed into waveforms
+# the failing cases of release 1.0.1, which must pass now and fail on its search
 for task in $traces; do
   dir=$out/pending_room_$task
   run_task 1200 pending_room.sby "$task" "$dir"
@@ -74,9 +104,12 @@ for task in loss_token $proofs $traces; do
   seconds=$(grep -o 'Elapsed clock time.*(\([0-9]*\))' "$dir.log" 2>/dev/null | grep -o '([0-9]*)' | tr -d '()')
   printf '%-24s %-8s %s\n' "$task" "$result" "${seconds:--}"
   case $task in
-    starved_*)
+    starved_skips_unfixed)
       grep -h 'failed assertion\|Assertion .* failed' "$dir.log" "$dir/replay.log" 2>/dev/null | sed 's/^/    /'
       grep -h 'was asserted in frame' "$dir.log" 2>/dev/null | sed 's/.*engine_0: /    /'
+      if [ "$result" != FAIL ] || ! grep -q 'failed' "$dir/replay.log" 2>/dev/null; then
+        failed=1
+      fi
       ;;
     *)
       [ "$result" = PASS ] || failed=1
diff --git a/formal/starved_word.sv b/formal/starved_word.sv
index 8acb3d9..cbc79fa 100644
--- a/formal/starved_word.sv
+++ b/formal/starved_word.sv
@@ -23,7 +23,9 @@ module starved_word
 
   // domain 0 counts only in the cycles that the read of word 1 takes. Releases enter
   // the pipeline a cycle after events and reads, which pass an input register.
-  counter_harness u_harness (
+  counter_harness #(
+    .INVARIANTS(1'b0)
+  ) u_harness (
     .clk(clk),
     .rst_n(rst_n),
     .release_valid(!MACRO && poll_late),
diff --git a/tb/rob_ref.sv b/tb/rob_ref.sv
index 7ac316d..fb955ab 100644
--- a/tb/rob_ref.sv
+++ b/tb/rob_ref.sv
@@ -41,6 +41,7 @@ module rob_ref
   localparam int CORE_RESET_SETTLE = 8;
   localparam int REG_RESET_SETTLE = 3;
   localparam int REG_RECOVERY = 4;
+  localparam int REG_SETTLE_EDGES = 4;
   localparam int READY_RISE_MIN = 64;
   localparam int READY_RISE_MAX = 80;
   localparam int COUNT_LAG = 32;
@@ -95,8 +96,33 @@ module rob_ref
   real         history [4][DOMAINS][HISTORY];
   int          history_count [4][DOMAINS];
 
-  // credits
-  int credits_out;
+  // credits held by the unit, each judged two edges after it is sampled
+  int  credits_taken;
+  int  credits_launched;
+  int  taken_history [2];
+  bit  credits_unknown;
+  bit  credit_valid [3];
+  bit  credit_free [3];
+  real credit_time [3];
+  longint credit_cycle [3];
+  int  discarded;
+  longint last_discard;
+  int  free_credits;
+
+  // STATUS bit 2, as the times of the discarded credits behind it
+  real overrun_time[$];
+  bit  overrun_sure[$];
+  real clear_from;
+  real clear_to;
+  real reg_fall;
+  real reg_rise;
+  int  reg_edges_high;
+  real reg_settled;
+  bit  status_due;
+  bit  status_value;
+  real status_request;
+  real status_ack;
+  int  status_checked;
 
   // clock edges
   real clk_edge;
@@ -175,6 +201,26 @@ module rob_ref
     burst_value = BURST_RESET;
     reads_checked = 0;
     last_rdata = '0;
+    discarded = 0;
+    free_credits = 0;
+    clear_from = -1.0;
+    clear_to = -1.0;
+    reg_fall = -1.0;
+    reg_rise = -1.0;
+    reg_edges_high = 0;
+    reg_settled = -1.0;
+    status_due = 1'b0;
+    status_value = 1'b0;
+    status_request = 0.0;
+    status_ack = 0.0;
+    status_checked = 0;
+    for (int i = 0; i < 3; i++) begin
+      credit_valid[i] = 1'b0;
+      credit_free[i] = 1'b0;
+      credit_time[i] = 0.0;
+      credit_cycle[i] = 0;
+    end
+    last_discard = -1;
     clear_core();
   end
 
@@ -215,7 +261,11 @@ module rob_ref
         history_count[k][d] = 0;
       end
     end
-    credits_out = 0;
+    credits_taken = 0;
+    credits_launched = 0;
+    taken_history[0] = 0;
+    taken_history[1] = 0;
+    credits_unknown = 1'b0;
     accepted = 0;
     sent = 0;
   endfunction
@@ -552,6 +602,156 @@ module rob_ref
     pause_sent = sent;
   endfunction
 
+  // credit judgement
+  function automatic int credits_held();
+    return EGRESS_CREDITS + credits_taken - credits_launched;
+  endfunction
+
+  function automatic void judge(input real sample, input longint sample_cycle, input bit free);
+    if (free || credits_unknown) begin
+      free_credits++;
+      add_overrun(sample, 1'b0);
+    end else if (credits_held() < EGRESS_CREDITS) begin
+      credits_taken++;
+    end else begin
+      discarded++;
+      last_discard = sample_cycle;
+      add_overrun(sample, 1'b1);
+    end
+  endfunction
+
+  // Credits sampled before rst_n fell are judged as in traffic, with the launches seen so far.
+  function automatic void judge_pending();
+    for (int i = 2; i >= 0; i--) begin
+      if (credit_valid[i]) begin
+        judge(credit_time[i], credit_cycle[i], credit_free[i]);
+        credit_valid[i] = 1'b0;
+      end
+    end
+  endfunction
+
+  function automatic void credit_step();
+    if (credit_valid[2]) begin
+      judge(credit_time[2], credit_cycle[2], credit_free[2]);
+    end
+    taken_history[1] = taken_history[0];
+    taken_history[0] = credits_taken;
+    for (int i = 2; i > 0; i--) begin
+      credit_valid[i] = credit_valid[i - 1];
+      credit_free[i] = credit_free[i - 1];
+      credit_time[i] = credit_time[i - 1];
+      credit_cycle[i] = credit_cycle[i - 1];
+    end
+
+    // order free in the 8 cycles after rst_n falls or rises, ignored while it is low
+    credit_valid[0] = 1'b0;
+    credit_free[0] = 1'b0;
+    credit_time[0] = clk_edge;
+    credit_cycle[0] = cycle;
+    if (core_armed && egr_credit === 1'b1) begin
+      if (rst_n !== 1'b1) begin
+        credit_valid[0] = core_low <= CORE_RESET_SETTLE;
+        credit_free[0] = 1'b1;
+      end else begin
+        credit_valid[0] = 1'b1;
+        credit_free[0] = since_rise <= CORE_RESET_SETTLE;
+      end
+    end
+  endfunction
+
+  // STATUS bit 2
+  function automatic void add_overrun(input real sample, input bit sure);
+    if (reg_fall >= 0.0 && sample < reg_fall) begin
+      return;
+    end
+    // order free until the 4th reg_clk edge after reg_rst_n rises, which may not have come yet
+    if (reg_fall >= 0.0 && (reg_rise < reg_fall || reg_settled < reg_rise || sample <= reg_settled + 0.001)) begin
+      sure = 1'b0;
+    end
+    if (sample <= clear_from) begin
+      return;
+    end
+    if (sample <= clear_to + 0.001) begin
+      sure = 1'b0;
+    end
+    overrun_time.push_back(sample);
+    overrun_sure.push_back(sure);
+  endfunction
+
+  function automatic void clear_overrun(input real request, input real acknowledge);
+    real kept_time[$];
+    bit  kept_sure[$];
+    clear_from = request - 4.0 * period_ns + 0.001;
+    clear_to = acknowledge;
+    foreach (overrun_time[i]) begin
+      if (overrun_time[i] > clear_from) begin
+        kept_time.push_back(overrun_time[i]);
+        kept_sure.push_back(overrun_sure[i] && overrun_time[i] > clear_to + 0.001);
+      end
+    end
+    overrun_time = kept_time;
+    overrun_sure = kept_sure;
+  endfunction
+
+  // judged once every credit sampled before the acknowledge has been
+  function automatic void check_status();
+    bit must;
+    bit may;
+    must = 1'b0;
+    may = 1'b0;
+    foreach (overrun_time[i]) begin
+      if (overrun_time[i] < status_ack - 0.001) begin
+        may = 1'b1;
+      end
+      if (overrun_sure[i] && overrun_time[i] <= status_request - 4.0 * period_ns + 0.001) begin
+        must = 1'b1;
+      end
+    end
+    status_due = 1'b0;
+    status_checked++;
+    if (must && !status_value) begin
+      fail("STATUS bit 2 is clear after a discarded credit");
+    end
+    if (!may && status_value) begin
+      fail("STATUS bit 2 is set with no discarded credit since it was cleared");
+    end
+  endfunction
+
+  // bit 2 as a read requested now must return it: 1 set, 0 clear, -1 order free
+  function automatic int overrun_expected(input real request);
+    bit must;
+    bit may;
+    must = 1'b0;
+    may = overrun_time.size() > 0;
+    foreach (overrun_time[i]) begin
+      if (overrun_sure[i] && overrun_time[i] <= request - 4.0 * period_ns + 0.001) begin
+        must = 1'b1;
+      end
+    end
+    return must ? 1 : (may ? -1 : 0);
+  endfunction
+
+  always @(negedge reg_rst_n) begin
+    reg_fall = $realtime;
+    overrun_time.delete();
+    overrun_sure.delete();
+  end
+
+  always @(posedge reg_rst_n) begin
+    reg_rise = $realtime;
+    reg_edges_high = 0;
+  end
+
+  // an edge at the very time of the rise is not counted, which keeps the window the longer one
+  always @(posedge reg_clk) begin
+    if (reg_rst_n === 1'b1 && reg_rise >= 0.0 && $realtime > reg_rise + 0.001 && reg_edges_high < REG_SETTLE_EDGES) begin
+      reg_edges_high++;
+      if (reg_edges_high == REG_SETTLE_EDGES) begin
+        reg_settled = $realtime;
+      end
+    end
+  end
+
   // core side
   always @(posedge clk) begin
     cycle++;
@@ -559,6 +759,7 @@ module rob_ref
 
     if (rst_n !== 1'b1) begin
       if (core_low == 0) begin
+        judge_pending();
         if (outstanding && counter_address(out_addr)) begin
           out_before_reset = counter[counter_kind(out_addr)][out_addr[8:3]] + possible_losses(out_addr[8:3]) + 2;
         end
@@ -628,24 +829,17 @@ module rob_ref
           if (^egr_data === 1'bx) begin
             fail("egr_data is unknown with egr_valid");
           end
-          if (credits_out >= EGRESS_CREDITS) begin
+          // a credit judged at edge t can launch a word at t + 2 at the earliest
+          if (!credits_unknown && credits_launched >= EGRESS_CREDITS + taken_history[1]) begin
             fail("word sent without a credit");
           end
-          credits_out++;
+          credits_launched++;
           last_word_edge = clk_edge;
           if (!march_hold) begin
             receive(egr_data, clk_edge - period_ns);
           end
         end
 
-        if (egr_credit === 1'b1) begin
-          if (credits_out == 0) begin
-            fail("bench: credit returned with no word outstanding");
-          end else begin
-            credits_out--;
-          end
-        end
-
         if (cmp_valid === 1'b1 && cmp_ready === 1'b1) begin
           if (^cmp_data[DROP_BIT:0] === 1'bx) begin
             fail("bench: unknown completion transferred");
@@ -662,6 +856,11 @@ module rob_ref
         end
       end
     end
+
+    credit_step();
+    if (status_due && clk_edge > status_ack + 3.5 * period_ns) begin
+      check_status();
+    end
   end
 
   // register side
@@ -736,9 +935,13 @@ module rob_ref
         end
       end
       REG_STATUS: begin
-        if (data[31:2] != '0) begin
+        if (data[31:3] != '0) begin
           fail($sformatf("STATUS read %h", data));
         end
+        status_due = 1'b1;
+        status_value = data[2];
+        status_request = out_time;
+        status_ack = reg_edge;
       end
       REG_BIST_CTRL: begin
         if (data != '0) begin
@@ -785,8 +988,17 @@ module rob_ref
         REG_BURST: begin
           burst_value = out_wdata[4:0] == 5'd0 ? 5'd1 : (out_wdata[4:0] > 5'd16 ? 5'd16 : out_wdata[4:0]);
         end
+        REG_STATUS: begin
+          if (out_wdata[2]) begin
+            clear_overrun(out_time, reg_edge);
+          end
+        end
         REG_BIST_CTRL: begin
           if (out_wdata[0] && !march_hold) begin
+            // words launched inside after the start take credits that the model cannot see
+            if (!drained()) begin
+              credits_unknown = 1'b1;
+            end
             march_from = reg_edge_before;
             march_hold = 1'b1;
             expect_march = 1'b0;
diff --git a/tb/rob_tb.sv b/tb/rob_tb.sv
index 5cef52a..9827924 100644
--- a/tb/rob_tb.sv
+++ b/tb/rob_tb.sv
@@ -115,6 +115,7 @@ module rob_tb;
   bit          credit_pause;
   int          credit_delay;
   int          stray_credits;
+  longint      credit_at[$];
 
   // register master
   bit     reg_busy;
@@ -253,6 +254,9 @@ module rob_tb;
     activity_t activity_end[$];
     take_activity(activity_end);
     check_gated_edges(activity_start, activity_end, test_name);
+    if (model.status_due) begin
+      model.check_status();
+    end
     if (traffic_only && model.core_resets == resets_start) begin
       check_descriptor_traffic(activity_start, activity_end);
     end
@@ -310,12 +314,25 @@ module rob_tb;
     end
   end
 
+  // a credit beyond the traffic manager's own, sampled at the rising edge of that cycle
+  function automatic bit extra_credit_due();
+    foreach (credit_at[i]) begin
+      if (credit_at[i] == cycle + 1) begin
+        credit_at.delete(i);
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
   // The bench drives and reads the ports at the falling edge, so no rising-edge race can arise in
   // either simulator. A value seen here is the one that the next rising edge samples.
   always @(negedge clk) begin
     if (rst_n !== 1'b1) begin
       credit_due.delete();
-      if (stray_credits > 0) begin
+      if (extra_credit_due()) begin
+        egr_credit <= 1'b1;
+      end else if (stray_credits > 0) begin
         egr_credit <= 1'b1;
         stray_credits--;
       end else begin
@@ -325,7 +342,9 @@ module rob_tb;
       if (egr_valid === 1'b1) begin
         credit_due.push_back(cycle + 1 + credit_delay);
       end
-      if (!credit_pause && credit_due.size() > 0 && credit_due[0] <= cycle) begin
+      if (extra_credit_due()) begin
+        egr_credit <= 1'b1;
+      end else if (!credit_pause && credit_due.size() > 0 && credit_due[0] <= cycle) begin
         egr_credit <= 1'b1;
         void'(credit_due.pop_front());
       end else begin
@@ -1672,6 +1691,7 @@ module rob_tb;
     int          fell_after;
     bit          rose;
     int          used[$];
+    activity_t   later[$];
     watchdog_cycles = 40000;
     model.pop_ahead = 1'b1;
 
@@ -1780,6 +1800,429 @@ module rob_tb;
     wait_drained();
     used = '{6, 14};
     check_counters(used);
+
+    // descriptor traffic up to here, since the cases below reset the core
+    take_activity(later);
+    check_descriptor_traffic(activity_start, later);
+    test_overrun();
+  endtask
+
+  // excess credits and STATUS bit 2
+  // expected is 1 for set, 0 for clear and -1 for either, and the model must agree with it
+  task automatic read_status(input string step, input int expected, output logic [31:0] value);
+    int predicted;
+    reg_read(REG_STATUS, value);
+    wait_cycles(4);
+    predicted = model.overrun_expected(request_time);
+    $display("overrun: %s, STATUS %h at cycle %0d, %0d credits held, %0d discarded", step, value, cycle,
+             model.credits_held(), model.discarded);
+    if (predicted != expected) begin
+      model.fail($sformatf("bench: %s expects STATUS bit 2 at %0d, the model at %0d", step, expected, predicted));
+    end
+    if (expected >= 0 && value[2] != expected[0]) begin
+      model.fail($sformatf("%s: STATUS %h, expected bit 2 at %0d", step, value, expected));
+    end
+  endtask
+
+  task automatic clear_status();
+    reg_write(REG_STATUS, 32'h4);
+  endtask
+
+  // credits at edges counted from the first edge with rst_n low, so 0 is the last one before it
+  // falls and length + 1 the first after it rises
+  task automatic core_reset_credits(input int length, input int offsets[$]);
+    longint fall;
+    @(negedge clk);
+    fall = cycle + 4;
+    foreach (offsets[i]) begin
+      credit_at.push_back(fall + offsets[i]);
+    end
+    while (cycle < fall) begin
+      @(negedge clk);
+    end
+    rst_n <= 1'b0;
+    flush_offers();
+    for (int d = 0; d < DOMAINS; d++) begin
+      next_seq[d] = '0;
+    end
+    repeat (length) @(posedge clk);
+    @(negedge clk);
+    rst_n <= 1'b1;
+    core_rise_time = $realtime;
+  endtask
+
+  // 16 held in a quiet unit
+  task automatic overrun_quiet();
+    logic [31:0] value;
+    longint      start;
+    longint      sent_before;
+    int          discards;
+    start = cycle;
+    read_status("a: quiet unit", 0, value);
+    discards = model.discarded;
+    @(negedge clk);
+    for (int i = 0; i < 3; i++) begin
+      credit_at.push_back(cycle + 3 + 5 * i);
+    end
+    wait_cycles(30);
+    read_status("a: 3 excess credits", 1, value);
+    if (model.discarded - discards != 3 || model.credits_held() != EGRESS_CREDITS) begin
+      model.fail($sformatf("a: %0d of 3 excess credits discarded, %0d held", model.discarded - discards,
+                           model.credits_held()));
+    end
+
+    // no word beyond the 16 held
+    credit_pause = 1'b1;
+    sent_before = model.sent;
+    for (int i = 0; i < 17; i++) begin
+      send_next(6, 1'b0, 1'b0);
+    end
+    wait_offers();
+    wait_cycles(200);
+    $display("overrun: a: %0d of 17 words left with no credit returned", model.sent - sent_before);
+    if (model.sent - sent_before != EGRESS_CREDITS) begin
+      model.fail($sformatf("a: %0d words left on 16 credits", model.sent - sent_before));
+    end
+    clear_status();
+    read_status("a: after the clear", 0, value);
+    credit_pause = 1'b0;
+    wait_drained();
+    $display("overrun: a took %0d cycles", cycle - start);
+  endtask
+
+  // One excess credit is judged in the cycle before the first word of a stream leaves, when a
+  // launch comes with it, and another one edge later, when that word has used a credit.
+  task automatic overrun_full_rate();
+    logic [31:0] value;
+    longint      start;
+    longint      sent_before;
+    longint      first;
+    longint      last;
+    longint      launch;
+    int          delay;
+    int          tag;
+    int          discards;
+    int          words;
+    start = cycle;
+
+    // latency from acceptance to launch in a quiet unit
+    credit_pause = 1'b1;
+    tag = send(6, next_seq[6], 1'b0, 0, 1'b0);
+    next_seq[6]++;
+    wait_taken(tag);
+    while (egr_valid !== 1'b1) begin
+      @(negedge clk);
+    end
+    delay = int'(cycle - taken_cycle[tag]);
+    credit_pause = 1'b0;
+    wait_drained();
+
+    for (int trial = 0; trial < 3; trial++) begin
+      credit_pause = trial < 2;
+      discards = model.discarded;
+      sent_before = model.sent;
+      tag = send(6, next_seq[6], 1'b0, 0, 1'b0);
+      next_seq[6]++;
+      for (int i = 1; i < 40; i++) begin
+        send_next(6, 1'b0, 1'b0);
+      end
+      wait_taken(tag);
+      launch = taken_cycle[tag] + delay;
+      credit_at.push_back(launch - 3 + (trial == 1 ? 1 : 0));
+      first = -1;
+      last = -1;
+      words = 0;
+      repeat (150) begin
+        @(negedge clk);
+        if (egr_valid === 1'b1) begin
+          first = first < 0 ? cycle : first;
+          last = cycle;
+          words++;
+        end
+      end
+      $display("overrun: b%0d: credit sampled at cycle %0d, words launched at cycles %0d to %0d, %0d words, %0d discarded",
+               trial, launch - 3 + (trial == 1 ? 1 : 0), first, last, words, model.discarded - discards);
+      if (first != launch) begin
+        model.fail($sformatf("b%0d: first word launched at cycle %0d, expected %0d", trial, first, launch));
+      end
+      if (trial < 2 && (words != (trial == 0 ? EGRESS_CREDITS : EGRESS_CREDITS + 1) || last - first != words - 1)) begin
+        model.fail($sformatf("b%0d: %0d words at cycles %0d to %0d with no credit returned", trial, words, first, last));
+      end
+      if (model.discarded - discards != (trial == 1 ? 0 : 1)) begin
+        model.fail($sformatf("b%0d: %0d credits discarded", trial, model.discarded - discards));
+      end
+      read_status($sformatf("b%0d: before the credits return", trial), trial == 1 ? 0 : 1, value);
+      credit_pause = 1'b0;
+      wait_drained();
+      // the credit taken in trial 1 leaves the count one ahead, so the last credit back is discarded
+      read_status($sformatf("b%0d: drained", trial), 1, value);
+      $display("overrun: b%0d: %0d held after the drain, %0d discarded in all", trial, model.credits_held(),
+               model.discarded - discards);
+      clear_status();
+    end
+    read_status("b: after the clear", 0, value);
+    $display("overrun: b took %0d cycles", cycle - start);
+  endtask
+
+  task automatic overrun_core_reset();
+    logic [31:0] value;
+    longint      start;
+    int          offsets[$];
+    start = cycle;
+
+    // while rst_n is low and past its first 8 cycles
+    offsets = {};
+    for (int i = 9; i <= 24; i++) begin
+      offsets.push_back(i);
+    end
+    core_reset_credits(24, offsets);
+    wait_ready();
+    read_status("c: 16 credits late in a core reset", 0, value);
+
+    // the last edge before rst_n falls
+    core_reset_credits(CORE_RESET_MIN, '{0});
+    wait_ready();
+    read_status("c: a credit at the edge before rst_n falls, kept through the reset", 1, value);
+    clear_status();
+
+    // in the 8 cycles after rst_n falls and after it rises
+    offsets = {};
+    for (int i = 1; i <= 8; i++) begin
+      offsets.push_back(i);
+      offsets.push_back(CORE_RESET_MIN + i);
+    end
+    core_reset_credits(CORE_RESET_MIN, offsets);
+    wait_cycles(20);
+    read_status("c: credits in the 8 cycles after rst_n falls and rises", -1, value);
+    clear_status();
+    read_status("c: after the clear", 0, value);
+
+    // later, with 16 held
+    core_reset_credits(CORE_RESET_MIN, '{CORE_RESET_MIN + 9, CORE_RESET_MIN + 30});
+    wait_ready();
+    read_status("c: credits 9 and 30 cycles after rst_n rises", 1, value);
+    core_reset(CORE_RESET_MIN);
+    wait_ready();
+    read_status("c: after another core reset", 1, value);
+    clear_status();
+    read_status("c: after the clear", 0, value);
+    first_completion_check(6);
+    next_seq[6] = 16'd1;
+    wait_drained();
+    $display("overrun: c took %0d cycles", cycle - start);
+  endtask
+
+  task automatic overrun_march();
+    logic [31:0] value;
+    logic [31:0] status;
+    longint      start;
+    start = cycle;
+    if (!model.drained()) begin
+      model.fail("bench: the unit is not empty before the march");
+    end
+    reg_write(REG_BIST_CTRL, 32'd1);
+    @(negedge clk);
+    credit_at.push_back(cycle + 20);
+    wait_cycles(40);
+    read_status("d: a credit during a march", 1, value);
+    status = '0;
+    while (status[1] != 1'b1 && cycle < watchdog_cycles) begin
+      reg_read(REG_BIST_STATUS, status);
+    end
+    check_march_result(status, '0, '0);
+    core_reset(CORE_RESET_MIN);
+    wait_ready();
+    read_status("d: after the core reset that ends the march", 1, value);
+    clear_status();
+    read_status("d: after the clear", 0, value);
+    first_completion_check(6);
+    next_seq[6] = 16'd1;
+    wait_drained();
+    $display("overrun: d took %0d cycles", cycle - start);
+  endtask
+
+  // An early credit with 4 words out is taken, and the 4th credit that the traffic manager owes
+  // then finds 16 held.
+  task automatic overrun_early();
+    logic [31:0] value;
+    longint      start;
+    longint      sent_before;
+    longint      owed[$];
+    int          discards;
+    start = cycle;
+    credit_pause = 1'b1;
+    sent_before = model.sent;
+    for (int i = 0; i < 4; i++) begin
+      send_next(6, 1'b0, 1'b0);
+    end
+    wait_offers();
+    wait_cycles(60);
+    if (model.sent - sent_before != 4 || model.credits_held() != EGRESS_CREDITS - 4) begin
+      model.fail($sformatf("e: %0d words left and %0d credits held", model.sent - sent_before, model.credits_held()));
+    end
+    discards = model.discarded;
+    @(negedge clk);
+    credit_at.push_back(cycle + 3);
+    wait_cycles(10);
+    read_status("e: an early credit with 12 held", 0, value);
+    @(negedge clk);
+    for (int i = 0; i < 4; i++) begin
+      owed.push_back(cycle + 3 + 8 * i);
+      credit_at.push_back(owed[i]);
+    end
+    wait_cycles(12 + 8 * 2);
+    if (model.discarded != discards) begin
+      model.fail("e: a credit was discarded before the count reached 16");
+    end
+    wait_cycles(8);
+    $display("overrun: e: owed credits sampled at cycles %0d, %0d, %0d and %0d, discarded at %0d, %0d held",
+             owed[0], owed[1], owed[2], owed[3], model.last_discard, model.credits_held());
+    if (model.discarded - discards != 1 || model.last_discard != owed[3]) begin
+      model.fail($sformatf("e: %0d discarded, the last at cycle %0d, expected one at %0d", model.discarded - discards,
+                           model.last_discard, owed[3]));
+    end
+    credit_due.delete();
+    credit_pause = 1'b0;
+    read_status("e: after the 4th owed credit", 1, value);
+    clear_status();
+    read_status("e: after the clear", 0, value);
+    $display("overrun: e took %0d cycles", cycle - start);
+  endtask
+
+  // A register reset with one excess credit after the rise, either 9 cycles after it or at the
+  // first clk edge after the 4th reg_clk edge, where the order-free window ends.
+  task automatic reg_reset_credit(input int phase, input bit settled);
+    longint rise_cycle;
+    longint sample_cycle;
+    real    rise;
+    real    fourth;
+    real    sample;
+    int     discards;
+    discards = model.discarded;
+    fork
+      if (phase == 0) begin
+        reg_reset(REG_RESET_MIN);
+      end else begin
+        // the pin is asynchronous, so its rise can come just after a rising edge of reg_clk
+        @(posedge reg_clk);
+        #0.1;
+        reg_rst_n = 1'b0;
+        repeat (REG_RESET_MIN + 1) @(posedge reg_clk);
+        #0.1;
+        reg_rst_n = 1'b1;
+        reg_rise_time = $realtime;
+      end
+      begin
+        wait (reg_rst_n === 1'b0);
+        wait (reg_rst_n === 1'b1);
+        rise = $realtime;
+        rise_cycle = cycle;
+        if (settled) begin
+          repeat (3) @(posedge reg_clk);
+          fourth = $realtime + REG_PERIOD;
+          @(negedge clk);
+          while ($realtime + clk_low_ns + period_ns <= fourth + 0.001) begin
+            @(negedge clk);
+          end
+          sample_cycle = cycle + 2;
+          sample = $realtime + clk_low_ns + period_ns;
+        end else begin
+          @(negedge clk);
+          sample_cycle = cycle + 9;
+          sample = $realtime + clk_low_ns + 8 * period_ns;
+          fourth = -1.0;
+        end
+        credit_at.push_back(sample_cycle);
+      end
+    join
+    wait_reg_recovery();
+    while (cycle < sample_cycle + 6) begin
+      @(negedge clk);
+    end
+    if (settled) begin
+      $display("overrun: f: reg_rst_n rose at %0.3f ns, its 4th reg_clk edge at %0.3f ns, credit sampled at cycle %0d, %0.3f ns",
+               rise, fourth, sample_cycle, sample);
+    end else begin
+      $display("overrun: f: reg_rst_n rose at %0.3f ns, credit sampled at cycle %0d, %0.3f ns, %0d cycles after the rise",
+               rise, sample_cycle, sample, sample_cycle - rise_cycle);
+    end
+    if (model.discarded - discards != 1 || model.last_discard != sample_cycle) begin
+      model.fail($sformatf("f: %0d credits discarded, the last sampled at cycle %0d, expected one at %0d",
+                           model.discarded - discards, model.last_discard, sample_cycle));
+    end
+  endtask
+
+  task automatic overrun_clear();
+    logic [31:0] value;
+    longint      start;
+    string       edge_name;
+    start = cycle;
+
+    // credit well before the clear, then one after its acknowledge
+    @(negedge clk);
+    credit_at.push_back(cycle + 3);
+    wait_cycles(20);
+    clear_status();
+    read_status("f: a credit 17 cycles before the clear", 0, value);
+    clear_status();
+    @(negedge clk);
+    credit_at.push_back(cycle + 2);
+    wait_cycles(10);
+    read_status("f: a credit after the acknowledge of a clear", 1, value);
+
+    // bits 0 and 1 are read only
+    reg_write(REG_STATUS, 32'h3);
+    read_status("f: a write of 1 to bits 0 and 1", 1, value);
+    if (value != 32'h4) begin
+      model.fail($sformatf("f: STATUS %h after a write of 3, expected 4", value));
+    end
+
+    // a credit between the request and the acknowledge
+    fork
+      clear_status();
+      begin
+        wait (reg_req === 1'b1);
+        @(posedge reg_clk);
+        @(negedge clk);
+        credit_at.push_back(cycle + 1);
+      end
+    join
+    wait_cycles(10);
+    read_status("f: a credit between the request and the acknowledge of a clear", -1, value);
+    clear_status();
+    read_status("f: after the clear", 0, value);
+
+    // the register reset, at a falling edge of reg_clk and at a rising one
+    @(negedge clk);
+    credit_at.push_back(cycle + 3);
+    wait_cycles(10);
+    reg_reset(REG_RESET_MIN);
+    read_status("f: after reg_rst_n", 0, value);
+    for (int phase = 0; phase < 2; phase++) begin
+      edge_name = phase == 0 ? "at a falling edge of reg_clk" : "0.1 ns after a rising one";
+
+      // inside the window, so either value is right and the bench only shows it
+      reg_reset_credit(phase, 1'b0);
+      read_status({"f: a credit 9 cycles after reg_rst_n rises ", edge_name}, -1, value);
+      clear_status();
+
+      reg_reset_credit(phase, 1'b1);
+      read_status({"f: a credit just after the 4th reg_clk edge after reg_rst_n rises ", edge_name}, 1, value);
+      clear_status();
+    end
+    read_status("f: after the clear", 0, value);
+    $display("overrun: f took %0d cycles", cycle - start);
+  endtask
+
+  task automatic test_overrun();
+    overrun_quiet();
+    overrun_full_rate();
+    overrun_early();
+    overrun_clear();
+    overrun_core_reset();
+    overrun_march();
+    $display("overrun: %0d credits discarded, %0d in order-free windows, %0d STATUS reads judged", model.discarded,
+             model.free_credits, model.status_checked);
   endtask
 
   task automatic test_polling();
