# ----------------------------------------------------------------------
# a1_rtl.patch : revision A1 RTL change against rtl/
# ----------------------------------------------------------------------

--- a/rtl/axil_regs.sv
+++ b/rtl/axil_regs.sv
@@ -41,6 +41,7 @@
   input  logic [4:0]   stat_scan_lag,
   input  logic [9:0]   stat_now,
   input  logic [127:0] stat_type3_count,
+  input  logic         late_seen,
 
   output logic [15:0]  cfg_tick,
   output logic [2:0]   cfg_attempt_limit,
@@ -190,6 +191,7 @@
   logic [2:0]  attempt_limit;
   logic [7:0]  path_enable;
   logic [9:0]  timeout [8];
+  logic        late_flag;
 
   logic        write_take;
   logic [15:0] write_mask;
@@ -245,6 +247,19 @@
     end
   end
 
+  // late-completion flag, write one to clear
+  // A late completion in the cycle of a clearing write wins, so no late
+  // completion after the write's response goes unseen.
+  always_ff @(posedge core_clk) begin
+    if (file_rst) begin
+      late_flag <= 1'b0;
+    end else if (late_seen) begin
+      late_flag <= 1'b1;
+    end else if (write_take & (access_word == WORD_STATUS) & byte_merged[1]) begin
+      late_flag <= 1'b0;
+    end
+  end
+
   // health set pulses
   always_ff @(posedge core_clk) begin
     if (file_rst) begin
@@ -268,8 +283,6 @@
 
   // ---- read mux --------------------------------------------------------
 
-  // STATUS bit 1 is the late-completion flag's place and reads 0 here. The
-  // read_data[1] flop it would use already serves the other registers.
   always_comb begin
     read_value = 32'd0;
     if (access_word[9:3] == WORD_TIMEOUT_BASE) begin
@@ -279,7 +292,7 @@
     end else begin
       case (access_word)
         WORD_ID:            read_value = ID_VALUE;
-        WORD_STATUS:        read_value[0] = ~init_busy;
+        WORD_STATUS:        read_value[1:0] = {late_flag, ~init_busy};
         WORD_TICK:          read_value[15:0] = tick;
         WORD_ATTEMPT_LIMIT: read_value[2:0] = attempt_limit;
         WORD_PATH_ENABLE:   read_value[7:0] = path_enable;
--- a/rtl/cmd_pipe.sv
+++ b/rtl/cmd_pipe.sv
@@ -94,7 +94,8 @@
   input  logic [2:0]    cfg_attempt_limit,
   input  logic [7:0]    path_healthy,
 
-  output logic [127:0]  stat_type3_count
+  output logic [127:0]  stat_type3_count,
+  output logic          late_seen
 );
 
   localparam int COUNT_BITS = $clog2(CREDIT_MAX + 1);
@@ -759,6 +760,57 @@
   assign entry_tag        = entry[ENTRY_TAG_LSB +: 16];
 
   // ---------------------------------------------------------------------
+  // Path-related status
+  // ---------------------------------------------------------------------
+
+  // The rule reads the decision's own outputs, behind the one select. For a
+  // valid completion the timer delete is sent exactly when the entry is live,
+  // and a cancel exactly when other copies remain.
+  //
+  // A type-3 decision always writes state done, so live and expired are
+  // written as done with one bit flipped, and a discard sets only bit 0 of
+  // the kind. With type3 held low in a core reset, the spare-gate change of
+  // the layout equals this logic in every state, reachable or not.
+  logic       type3;
+  logic       type3_live;
+  logic       type3_reissue;
+  logic       type3_divert;
+  logic [2:0] down_path;
+  decision_t  outcome;
+
+  assign type3         = decision.type3 && !core_rst;
+  assign type3_live    = type3 && decision.timer;
+  assign type3_reissue = type3_live && !decision.req && !decision.give_up;
+  assign type3_divert  = type3 && !(decision.timer && !decision.req && decision.give_up);
+  assign down_path     = type3 ? deciding.path : entry_path;
+
+  always_comb begin
+    outcome = decision;
+
+    // not retired, so the payload is dropped and no copy is cancelled
+    if (type3_divert) begin
+      outcome.ret_kind[0] = 1'b1;
+      outcome.req         = 1'b0;
+    end
+
+    // other copies left: the entry stays live and keeps its timer
+    if (type3_live && decision.req) begin
+      outcome.entry[ENTRY_STATE_LSB + 1] = !decision.entry[ENTRY_STATE_LSB + 1];
+      outcome.timer                      = 1'b0;
+    end
+
+    // last copy: failover as after an expiry, and the delete removes the old reference
+    if (type3_reissue) begin
+      outcome.entry[ENTRY_STATE_LSB] = !decision.entry[ENTRY_STATE_LSB];
+      outcome.handoff                = 1'b1;
+    end
+
+    // already expired: only the path goes down
+    if (type3 && !decision.timer)
+      outcome.write = 1'b0;
+  end
+
+  // ---------------------------------------------------------------------
   // Decision register
   // ---------------------------------------------------------------------
 
@@ -775,16 +827,14 @@
       ret_valid          <= 1'b0;
       req_valid          <= 1'b0;
       handoff_valid      <= 1'b0;
-      health_clear_valid <= 1'b0;
       timer_op_valid     <= 1'b0;
       decided            <= 1'b0;
     end else begin
-      wb_valid           <= decision.write;
-      ret_valid          <= decision.ret;
-      req_valid          <= decision.req;
-      handoff_valid      <= decision.handoff;
-      health_clear_valid <= decision.handoff;
-      timer_op_valid     <= decision.timer;
+      wb_valid           <= outcome.write;
+      ret_valid          <= outcome.ret;
+      req_valid          <= outcome.req;
+      handoff_valid      <= outcome.handoff;
+      timer_op_valid     <= outcome.timer;
       decided            <= deciding_valid;
     end
   end
@@ -792,9 +842,9 @@
   always_ff @(posedge core_clk) begin
     wb_bank <= deciding.index[3:0];
     wb_word <= deciding.index[11:4];
-    wb_data <= decision.entry;
+    wb_data <= outcome.entry;
 
-    ret_kind     <= decision.ret_kind;
+    ret_kind     <= outcome.ret_kind;
     ret_host_tag <= entry_tag;
 
     req_data <= {16'h0000, decision.req_mask, entry_tag, decision.req_attempt,
@@ -803,10 +853,10 @@
     handoff_cid      <= {entry_generation, deciding.index};
     handoff_attempt  <= entry_attempt;
     handoff_allowed  <= entry_allowed & ~entry_copies;
-    handoff_path     <= entry_path;
+    handoff_path     <= down_path;
     handoff_give_up  <= decision.give_up;
 
-    health_clear_path <= entry_path;
+    health_clear_path <= down_path;
 
     timer_op_kind  <= decision.timer_kind;
     timer_op_slot  <= decision.timer_slot;
@@ -868,6 +918,24 @@
   end
 
   // ---------------------------------------------------------------------
+  // Late completions
+  // ---------------------------------------------------------------------
+
+  // taken from the decision before the type-3 rule, which also discards
+  always_ff @(posedge core_clk) begin
+    if (core_rst)
+      late_seen <= 1'b0;
+    else
+      late_seen <= decision.ret && decision.ret_kind == RET_DISCARD;
+  end
+
+  // The health clear follows a hand-off or a type-3 completion that is not
+  // retired. It is read from the decision registers, whose type-3 rule
+  // clears the timer operation exactly where the completion is retired, so
+  // the pulse equals decision.handoff || type3_divert one cycle late.
+  assign health_clear_valid = handoff_valid || (type3_seen && !timer_op_valid);
+
+  // ---------------------------------------------------------------------
   // Checks
   // ---------------------------------------------------------------------
 
--- a/rtl/mpce.sv
+++ b/rtl/mpce.sv
@@ -91,6 +91,7 @@
   logic [4:0]   stat_scan_lag;
   logic [9:0]   stat_now;
   logic [127:0] stat_type3_count;
+  logic         late_seen;
 
   axil_regs u_axil_regs (
     .ctrl_clk          (ctrl_clk),
@@ -123,6 +124,7 @@
     .stat_scan_lag     (stat_scan_lag),
     .stat_now          (stat_now),
     .stat_type3_count  (stat_type3_count),
+    .late_seen         (late_seen),
     .cfg_tick          (cfg_tick),
     .cfg_attempt_limit (cfg_attempt_limit),
     .cfg_path_enable   (cfg_path_enable),
@@ -346,7 +348,8 @@
     .timer_op_lap       (timer_op_lap),
     .timer_op_index     (timer_op_index),
     .timer_op_gen       (timer_op_gen),
-    .stat_type3_count   (stat_type3_count)
+    .stat_type3_count   (stat_type3_count),
+    .late_seen          (late_seen)
   );
 
   // ---- command map banks ---------------------------------------------
