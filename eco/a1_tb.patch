# ----------------------------------------------------------------------
# a1_tb.patch : revision A1 testbench change against tb/
# ----------------------------------------------------------------------
--- a/tb/mpce_ref.sv
+++ b/tb/mpce_ref.sv
@@ -21,6 +21,8 @@
     bit [127:0]  cqe;
     int          serial;
     bit          candidate;
+    bit          type3;
+    bit          possible;
   endclass
 
   // ---- one accepted command -----------------------------------------
@@ -41,10 +43,21 @@
     completion   cpls[$];
     bit [63:0]   cancels[$];
     bit          reconciled;
+    bit [7:0]    maybe_gone;
+    int          type3_last;
+    completion   type3s[$];
   endclass
 
   class mpce_ref;
 
+    // ---- revision A1: the type-3 rule and the late-completion flag --
+    // A valid type-3 response can retire, reissue, or only mark its path
+    // down, depending on state at the decision that this model does not
+    // follow cycle by cycle. Each such response is therefore held as
+    // possible until the command's outcome shows which one it was.
+    bit          a1;
+    int unsigned type3_spare[8];
+
     // ---- configuration shadow ---------------------------------------
     int unsigned tick;
     int unsigned attempt_limit;
@@ -132,6 +145,7 @@
       stray_cancels.delete();
       last_retire_seq = -1;
       foreach (type3[p]) type3[p] = 0;
+      foreach (type3_spare[p]) type3_spare[p] = 0;
       health = 8'hFF;
       rr_known = 0;
     endfunction
@@ -164,6 +178,8 @@
       c.retired = 0;
       c.candidate = null;
       c.reconciled = 0;
+      c.maybe_gone = 0;
+      c.type3_last = 0;
       commands[c.serial] = c;
       by_cid[int'(cid)] = c.serial;
       by_tag[int'(tag)] = c.serial;
@@ -184,11 +200,18 @@
       k.path = data[130:128];
       k.candidate = 0;
       k.serial = -1;
+      k.type3 = data[123:121] == 3'h3;
+      k.possible = 0;
       n_cpl++;
       if (by_cid.exists(int'(k.cid))) begin
         c = commands[by_cid[int'(k.cid)]];
         k.serial = c.serial;
-        if (c.retired == 0 && c.candidate == null && c.copies[k.path]) begin
+        k.possible = a1 && c.retired == 0 && c.copies[k.path];
+        if (a1 && k.type3 && k.possible) begin
+          c.type3s.push_back(k);
+          if ((c.copies & ~c.maybe_gone & ~(8'(1) << k.path)) == 0) c.type3_last++;
+          c.maybe_gone[k.path] = 1;
+        end else if (c.retired == 0 && c.candidate == null && c.copies[k.path]) begin
           k.candidate = 1;
           c.candidate = k;
         end
@@ -244,11 +267,13 @@
             fail(cycle, $sformatf("cid %04h given up at attempt %0d with path(s) %02h allowed, enabled and healthy",
                                   c.cid, c.attempt, others & health));
         end
-        expiry_seen(cycle, c);
+        if (a1 && c.type3_last > 0) c.type3_last--;
+        else expiry_seen(cycle, c);
         if (exact && c.attempt >= int'(attempt_limit)) rr_known = 0;
         if (c.candidate != null) c.candidate.candidate = 0;
         c.candidate = null;
       end else begin
+        if (a1) pick_retired(c, data);
         if (c.candidate == null) begin
           fail(cycle, $sformatf("cid %04h tag %04h retired with no valid response received (data %032h)", c.cid, tag, data));
           c.retired = 3;
@@ -271,6 +296,28 @@
       return int'(c.cid[11:0]);
     endfunction
 
+    // A1: the retirement may carry a later response than the first
+    // possible one, because a type-3 response before it was not retired
+    // or took the copy of its path away.
+    function void pick_retired(command c, bit [127:0] data);
+      bit [127:0] cqe;
+      if (c.candidate != null) begin
+        cqe = c.candidate.cqe;
+        cqe[111:96] = c.tag;
+        if (cqe == data) return;
+      end
+      foreach (c.cpls[i]) begin
+        cqe = c.cpls[i].cqe;
+        cqe[111:96] = c.tag;
+        if (c.cpls[i].possible && cqe == data) begin
+          if (c.candidate != null) c.candidate.candidate = 0;
+          c.candidate = c.cpls[i];
+          c.candidate.candidate = 1;
+          return;
+        end
+      end
+    endfunction
+
     // ---- request on xp_req ------------------------------------------
     // Returns 1 for a reissue (so the transport can answer it).
     function bit req_out(longint cycle, bit [63:0] data, longint filing_estimate);
@@ -303,12 +350,14 @@
           fail(cycle, $sformatf("reissue cid %04h attempt %0d beyond limit %0d", cid, attempt, attempt_limit));
         if (!c.allowed[path]) fail(cycle, $sformatf("reissue cid %04h on path %0d outside allowed %02h", cid, path, c.allowed));
         if (!path_enable[path]) fail(cycle, $sformatf("reissue cid %04h on disabled path %0d", cid, path));
-        if (path == c.path) fail(cycle, $sformatf("reissue cid %04h on the expired path %0d", cid, path));
-        else if (c.copies[path]) fail(cycle, $sformatf("reissue cid %04h on path %0d, which still holds a copy (copies %02h)",
+        if (path == c.path && !(a1 && c.maybe_gone[path]))
+          fail(cycle, $sformatf("reissue cid %04h on the expired path %0d", cid, path));
+        else if (c.copies[path] && !(a1 && c.maybe_gone[path])) fail(cycle, $sformatf("reissue cid %04h on path %0d, which still holds a copy (copies %02h)",
                                                   cid, path, c.copies));
         if (c.retired != 0 && c.cancels.size() != 0)
           fail(cycle, $sformatf("reissue cid %04h after its retirement and cancel", cid));
-        expiry_seen(cycle, c);
+        if (a1 && c.type3_last > 0) c.type3_last--;
+        else expiry_seen(cycle, c);
         if (exact) begin
           bit [7:0] eligible;
           int expect_path;
@@ -338,6 +387,12 @@
       end
       if (opcode == 2'b10) begin
         n_cancel++;
+        // A1: a give-up after a type-3 hand-off can find no copy left
+        if (a1 && mask == 0 && by_cid.exists(int'(cid))) begin
+          c = commands[by_cid[int'(cid)]];
+          c.cancels.push_back(data);
+          return 0;
+        end
         if (mask == 0) begin
           fail(cycle, $sformatf("cancel %016h with empty mask", data));
           return 0;
@@ -373,6 +428,7 @@
     // ---- settle one command's cancels ------------------------------
     function void settle(longint cycle, command c);
       bit [7:0] expected[$];
+      bit [7:0] optional[$];
       bit [7:0] retire_mask;
       bit [63:0] seen[$];
       if (c.retired == 0) begin
@@ -383,18 +439,25 @@
       if (c.retired == 3) return;
       foreach (c.cpls[i]) begin
         if (!(c.retired == 1 && c.cpls[i] == c.candidate)) begin
-          expected.push_back(8'(1) << c.cpls[i].path);
-          n_late++;
+          if (a1 && c.cpls[i].type3 && c.cpls[i].possible) begin
+            optional.push_back(8'(1) << c.cpls[i].path);
+            type3_spare[c.cpls[i].path]++;
+          end else begin
+            expected.push_back(8'(1) << c.cpls[i].path);
+            n_late++;
+          end
         end
       end
       retire_mask = 0;
       if (c.retired == 1) retire_mask = c.copies & ~(8'(1) << c.candidate.path);
       if (c.retired == 2) retire_mask = c.copies;
       seen = c.cancels;
-      if (retire_mask != 0) begin
+      // A1: a copy that a type-3 response may have cleared may be missing
+      if ((retire_mask & ~c.maybe_gone) != 0) begin
         int hit;
         hit = -1;
-        foreach (seen[i]) if (hit < 0 && seen[i][47:40] == retire_mask && seen[i][39:24] == c.tag
+        foreach (seen[i]) if (hit < 0 && (seen[i][47:40] & ~c.maybe_gone) == (retire_mask & ~c.maybe_gone)
+                              && (seen[i][47:40] & ~retire_mask) == 0 && seen[i][39:24] == c.tag
                               && int'(seen[i][23:21]) == c.attempt) hit = i;
         if (hit < 0)
           fail(cycle, $sformatf("cid %04h: no %s cancel with mask %02h attempt %0d tag %04h",
@@ -414,6 +477,23 @@
           seen.delete(hit);
         end
       end
+      // A1: the retirement's cancel when every copy in it may be gone
+      if (a1 && retire_mask != 0 && (retire_mask & ~c.maybe_gone) == 0) begin
+        int hit;
+        hit = -1;
+        foreach (seen[i]) if (hit < 0 && (seen[i][47:40] & ~retire_mask) == 0 && seen[i][39:24] == c.tag
+                              && int'(seen[i][23:21]) == c.attempt) hit = i;
+        if (hit >= 0) seen.delete(hit);
+      end
+      foreach (optional[j]) begin
+        int hit;
+        hit = -1;
+        foreach (seen[i]) if (hit < 0 && seen[i][47:40] == optional[j]) hit = i;
+        if (hit >= 0) begin
+          seen.delete(hit);
+          n_late++;
+        end
+      end
       foreach (seen[i])
         fail(cycle, $sformatf("cid %04h: unexpected cancel %016h", c.cid, seen[i]));
       c.reconciled = 1;
--- a/tb/mpce_tb.sv
+++ b/tb/mpce_tb.sv
@@ -1128,6 +1128,8 @@
       reg_read(ADDR_STATUS, value);
       if (value[31:1] != 0) model.fail(cycle, $sformatf("STATUS reads %08h during the memory clear", value));
     end while (value[0] !== 1'b1 && cycle < limit);
+    // In A1 a stale response taken after the clear may already have set the late flag.
+    if (model.a1) value[1] = 1'b0;
     if (value !== 32'h1) model.fail(cycle, $sformatf("STATUS reads %08h after the memory clear", value));
   endtask
 
@@ -1210,8 +1212,17 @@
     limit = cycle + 3000;
     do reg_read(ADDR_REF_COUNT, value); while (value != 0 && cycle < limit);
     if (value != 0) model.fail(cycle, $sformatf("%s: REF_COUNT reads %0d after every command completed", where, value));
-    for (int p = 0; p < 8; p++)
-      reg_expect(ADDR_TYPE3_COUNT + 4 * p, model.type3[p], $sformatf("%s: TYPE3_COUNT[%0d]", where, p));
+    // In A1 a type-3 response that was not retired is counted only if it was valid at its decision.
+    for (int p = 0; p < 8; p++) begin
+      if (model.a1) begin
+        reg_read(ADDR_TYPE3_COUNT + 4 * p, value);
+        if (value < model.type3[p] || value > model.type3[p] + model.type3_spare[p])
+          model.fail(cycle, $sformatf("%s: TYPE3_COUNT[%0d] reads %0d, expected %0d to %0d", where, p, value,
+                                      model.type3[p], model.type3[p] + model.type3_spare[p]));
+      end else begin
+        reg_expect(ADDR_TYPE3_COUNT + 4 * p, model.type3[p], $sformatf("%s: TYPE3_COUNT[%0d]", where, p));
+      end
+    end
   endtask
 
   // Periodic W1S of every health bit, as a host driver would do
@@ -3379,6 +3390,476 @@
   endtask
 
   // ======================================================================
+  // Revision A1: path-related status and the late-completion flag
+  // ======================================================================
+
+  // completion word with a chosen status: type 3 (any code) or success
+  function automatic bit [135:0] status_word(bit [15:0] cid, bit [2:0] path, bit type3);
+    bit [127:0] cqe;
+    cqe[95:0] = {$urandom, $urandom, $urandom};
+    if (cqe[31:0] == 0) cqe[0] = 1'b1;
+    cqe[127:113] = type3 ? {4'b0, 3'h3, 8'($urandom)} : 15'h0;
+    cqe[112] = 1'($urandom);
+    cqe[111:96] = cid;
+    return {5'b0, path, cqe};
+  endfunction
+
+  function automatic string said(bit condition, string yes, string no);
+    if (condition) return yes;
+    return no;
+  endfunction
+
+  function automatic bit [127:0] retired_cqe(bit [135:0] word, bit [15:0] tag);
+    bit [127:0] cqe;
+    cqe = word[127:0];
+    cqe[111:96] = tag;
+    return cqe;
+  endfunction
+
+  // One command on path 'first' with its own short timeout, answered by
+  // path 'first' with type-3 status after 'offset' cycles. Returns what
+  // left on the ports: the request count and the first retirement.
+  typedef struct {
+    bit [15:0]  cid;
+    bit [15:0]  tag;
+    longint     at;
+    int         requests;
+    int         reissue_at;
+    bit [2:0]   reissue_path;
+    int         ret_at;
+    bit [127:0] ret_data;
+  } a1_case_t;
+
+  task automatic a1_observe(ref a1_case_t k, input longint after, input int settle);
+    cycles(settle);
+    k.requests = count_req(k.cid[11:0], after);
+    k.reissue_at = find_req(k.cid, 2'b01, after);
+    if (k.reissue_at >= 0) k.reissue_path = req_log[k.reissue_at].data[18:16];
+    k.ret_at = find_ret(k.tag, after);
+    if (k.ret_at >= 0) k.ret_data = ret_log[k.ret_at].data[127:0];
+  endtask
+
+  // ---- live entry, the responding path holds the last copy ----------
+  task automatic scenario_a1_last_copy();
+    a1_case_t  k;
+    bit [135:0] word;
+    bit [135:0] answer;
+    bit [31:0] count_before;
+    bit [31:0] value;
+    longint    t;
+    bit        ok;
+    string     why;
+
+    // alternate available, attempt limit 3: path down and reissue
+    configure(16, 3, 8'hFF, 1000);
+    reg_write(ADDR_TIMEOUT + 4 * 2, 8);
+    traffic_defaults();
+    xp_auto = 0;
+    log_on = 1;
+    clear_logs();
+    ok = 1;
+    why = "";
+    reg_read(ADDR_TYPE3_COUNT + 4 * 2, count_before);
+    directed_one(-1, 8'hFF, 3'd2, k.at, k.cid, k.tag);
+    word = status_word(k.cid, 3'd2, 1);
+    cpl_fifo.push_back(word);
+    a1_observe(k, k.at, 60);
+    if (k.requests != 1 || k.reissue_at < 0 || k.reissue_path == 2 || req_log[k.reissue_at].data[23:21] != 1) begin
+      ok = 0;
+      why = $sformatf("%0d requests, expected one reissue at attempt 1 on another path", k.requests);
+    end
+    if (ok && k.ret_at >= 0) begin
+      ok = 0;
+      why = "the type-3 response retired";
+    end
+    reg_read(ADDR_PATH_HEALTH, value);
+    if (ok && value != 32'hFB) begin
+      ok = 0;
+      why = $sformatf("PATH_HEALTH %02h, expected FB", value);
+    end
+    reg_read(ADDR_TYPE3_COUNT + 4 * 2, value);
+    if (ok && value != count_before + 1) begin
+      ok = 0;
+      why = $sformatf("TYPE3_COUNT[2] %0d, expected %0d", value, count_before + 1);
+    end
+    // a response that is not retired is not late
+    reg_read(ADDR_STATUS, value);
+    if (ok && value != 32'h1) begin
+      ok = 0;
+      why = $sformatf("STATUS %08h after the type-3 reissue", value);
+    end
+    // past the first deadline (8 ticks) no expiry may follow
+    t = cycle;
+    cycles(8 * 16 * 3);
+    if (ok && count_req(k.cid[11:0], t) != 0) begin
+      ok = 0;
+      why = "a request followed the reissue before any answer (old timer reference not deleted)";
+    end
+    answer = status_word(k.cid, k.reissue_path, 0);
+    t = cycle;
+    cpl_fifo.push_back(answer);
+    a1_observe(k, t, 40);
+    if (ok && (k.ret_at < 0 || k.ret_data != retired_cqe(answer, k.tag))) begin
+      ok = 0;
+      why = "the answer of the reissued path did not retire";
+    end
+    if (ok && count_req(k.cid[11:0], t) != 0) begin
+      ok = 0;
+      why = "a cancel followed the retirement, but the type-3 path's copy was cleared";
+    end
+    scenario("a1_last_copy_reissue", ok, ok ? $sformatf("reissue on path %0d, PATH_HEALTH FB, no expiry in %0d cycles",
+                                                        k.reissue_path, 8 * 16 * 3) : $sformatf("cid %04h: %s", k.cid, why));
+    reg_write(ADDR_PATH_HEALTH, 32'hFF);
+    drain("a1 last copy");
+
+    // no alternate: the only allowed path, or the others disabled or down
+    for (int variant = 0; variant < 3; variant++) begin
+      bit [7:0] allowed;
+      configure(16, 3, 8'hFF, 1000);
+      traffic_defaults();
+      xp_auto = 0;
+      log_on = 1;
+      clear_logs();
+      allowed = variant == 0 ? 8'h08 : 8'h18;
+      if (variant == 1) reg_write(ADDR_PATH_ENABLE, 32'hEF);
+      directed_one(-1, allowed, 3'd3, k.at, k.cid, k.tag);
+      if (variant == 2) begin
+        // path 4 down through its own expiry
+        bit [15:0] dead_cid;
+        bit [15:0] dead_tag;
+        longint dead_at;
+        reg_write(ADDR_ATTEMPT_LIMIT, 0);
+        reg_write(ADDR_TIMEOUT + 4 * 4, 1);
+        directed_one(-1, 8'h10, 3'd4, dead_at, dead_cid, dead_tag);
+        wait_ret(dead_tag, dead_at, 400, k.ret_at);
+        reg_write(ADDR_ATTEMPT_LIMIT, 3);
+        reg_expect(ADDR_PATH_HEALTH, 32'hEF, "path 4 down before the type-3 response");
+      end
+      t = cycle;
+      word = status_word(k.cid, 3'd3, 1);
+      cpl_fifo.push_back(word);
+      a1_observe(k, t, 60);
+      reg_read(ADDR_PATH_HEALTH, value);
+      ok = k.ret_at >= 0 && k.ret_data == retired_cqe(word, k.tag) && k.requests == 0
+           && value == (variant == 2 ? 32'hEF : 32'hFF);
+      scenario($sformatf("a1_last_copy_no_alternate_%0d", variant), ok,
+               $sformatf("cid %04h: %0d requests, retirement %s, PATH_HEALTH %02h", k.cid, k.requests,
+                         said(k.ret_at < 0, "none", said(k.ret_data == retired_cqe(word, k.tag), "of the type-3 CQE", "of another CQE")),
+                         value));
+      reg_write(ADDR_PATH_ENABLE, 32'hFF);
+      reg_write(ADDR_PATH_HEALTH, 32'hFF);
+      drain("a1 no alternate");
+    end
+
+    // attempt limit reached: limit 0 at once, and limit 1 after one type-3 reissue
+    for (int limit = 0; limit < 2; limit++) begin
+      configure(16, limit, 8'hFF, 1000);
+      traffic_defaults();
+      xp_auto = 0;
+      log_on = 1;
+      clear_logs();
+      directed_one(-1, 8'hFF, 3'd5, k.at, k.cid, k.tag);
+      t = cycle;
+      if (limit == 1) begin
+        cpl_fifo.push_back(status_word(k.cid, 3'd5, 1));
+        a1_observe(k, t, 60);
+        if (k.reissue_at < 0) begin
+          scenario("a1_attempt_limit_1", 0, $sformatf("cid %04h: no reissue below the limit", k.cid));
+          continue;
+        end
+        t = cycle;
+        word = status_word(k.cid, k.reissue_path, 1);
+      end else begin
+        word = status_word(k.cid, 3'd5, 1);
+      end
+      cpl_fifo.push_back(word);
+      a1_observe(k, t, 60);
+      reg_read(ADDR_PATH_HEALTH, value);
+      ok = k.ret_at >= 0 && k.ret_data == retired_cqe(word, k.tag) && k.requests == 0
+           && value == (limit == 1 ? 32'hDF : 32'hFF);
+      scenario($sformatf("a1_attempt_limit_%0d", limit), ok,
+               $sformatf("cid %04h: %0d requests after the last response, retirement %s, PATH_HEALTH %02h",
+                         k.cid, k.requests, said(k.ret_at < 0, "none", "seen"), value));
+      reg_write(ADDR_PATH_HEALTH, 32'hFF);
+      drain("a1 attempt limit");
+    end
+    log_on = 0;
+  endtask
+
+  // ---- live entry with two copies: the older or the newer answers ----
+  task automatic scenario_a1_two_copies();
+    a1_case_t  k;
+    bit [135:0] word;
+    bit [135:0] answer;
+    bit [2:0]  older;
+    bit [2:0]  newer;
+    bit [2:0]  type3_path;
+    bit [2:0]  other;
+    bit [31:0] value;
+    int        where;
+    longint    t;
+    bit        ok;
+    string     why;
+
+    for (int round = 0; round < 3; round++) begin
+      configure(16, 3, 8'hFF, round == 2 ? 12 : 1000);
+      reg_write(ADDR_TIMEOUT + 4 * 1, 2);
+      traffic_defaults();
+      xp_auto = 0;
+      log_on = 1;
+      clear_logs();
+      ok = 1;
+      why = "";
+      older = 3'd1;
+      directed_one(-1, 8'hFF, older, k.at, k.cid, k.tag);
+      wait_req(k.cid, 2'b01, k.at, 400, k.reissue_at);
+      if (k.reissue_at < 0) begin
+        scenario("a1_two_copies", 0, $sformatf("cid %04h: no reissue after the expiry", k.cid));
+        continue;
+      end
+      newer = req_log[k.reissue_at].data[18:16];
+      reg_write(ADDR_PATH_HEALTH, 32'hFF);
+      type3_path = round == 1 ? newer : older;
+      other = round == 1 ? older : newer;
+      t = cycle;
+      cpl_fifo.push_back(status_word(k.cid, type3_path, 1));
+      a1_observe(k, t, 60);
+      reg_read(ADDR_PATH_HEALTH, value);
+      if (k.requests != 0 || k.ret_at >= 0 || value != (32'hFF & ~(32'h1 << type3_path))) begin
+        ok = 0;
+        why = $sformatf("%0d requests, %s, PATH_HEALTH %02h after the type-3 response of path %0d",
+                        k.requests, said(k.ret_at >= 0, "retired", "not retired"), value, type3_path);
+      end
+      // the entry stays live on its own timer: unanswered, it expires again
+      if (round == 2) begin
+        t = cycle;
+        wait_req(k.cid, 2'b00, t, 14 * 16 + 200, where);
+        scenario("a1_older_copy_timer", where >= 0,
+                 $sformatf("cid %04h: %s after the older copy's type-3 response", k.cid,
+                           said(where >= 0, "the newer copy expired", "no expiry")));
+        reg_write(ADDR_PATH_HEALTH, 32'hFF);
+        drain("a1 two copies, timer kept");
+        continue;
+      end
+      answer = status_word(k.cid, other, 0);
+      t = cycle;
+      cpl_fifo.push_back(answer);
+      a1_observe(k, t, 60);
+      if (ok && (k.ret_at < 0 || k.ret_data != retired_cqe(answer, k.tag) || k.requests != 0)) begin
+        ok = 0;
+        why = $sformatf("answer of path %0d: %s, %0d requests (no cancel expected)", other,
+                        said(k.ret_at < 0, "no retirement", "retirement seen"), k.requests);
+      end
+      // the type-3 path lost its copy, so a repeat from it is late
+      t = cycle;
+      cpl_fifo.push_back(status_word(k.cid, type3_path, 0));
+      cycles(40);
+      where = find_req(k.cid, 2'b10, t);
+      if (ok && (where < 0 || req_log[where].data[47:40] != 8'(1) << type3_path)) begin
+        ok = 0;
+        why = "a repeat from the type-3 path got no cancel";
+      end
+      scenario(said(round == 0, "a1_older_copy", "a1_newer_copy"), ok,
+               ok ? $sformatf("cid %04h: path %0d down and its copy dropped, path %0d retired the command", k.cid, type3_path, other)
+                  : $sformatf("cid %04h: %s", k.cid, why));
+      reg_write(ADDR_PATH_HEALTH, 32'hFF);
+      drain("a1 two copies");
+    end
+    log_on = 0;
+  endtask
+
+  // ---- type-3 response around the expiry of its command ---------------
+  // The response offset is swept across the expiry. Decided before the
+  // expiry it reissues and drops the path's copy; decided while the entry
+  // is expired it only marks the path down, so the copy stays and gets the
+  // retirement's cancel; decided after the reissue it drops the older copy.
+  // With 'flood' the completion slot is full, so the scanned expiry waits
+  // in its queue while the type-3 response reissues (the stale expiry),
+  // and it must be dropped. Every offset gives exactly one reissue.
+  task automatic scenario_a1_expiry_race(bit flood);
+    a1_case_t  k;
+    bit [135:0] answer;
+    int        kept;
+    int        dropped;
+    int        bad;
+    int        first_kept;
+    int        last_kept;
+    int        last_pick;
+    int        expect_pick;
+    longint    t;
+    string     name;
+    string     why;
+
+    name = said(flood, "a1_stale_expiry", "a1_expired_entry");
+    kept = 0;
+    dropped = 0;
+    bad = 0;
+    first_kept = -1;
+    last_kept = -1;
+    last_pick = -1;
+    why = "";
+    configure(16, 3, 8'hFF, 1000);
+    reg_write(ADDR_TIMEOUT + 4 * 6, 4);
+    for (int offset = 40; offset < 120; offset++) begin
+      traffic_defaults();
+      xp_auto = 0;
+      log_on = 1;
+      clear_logs();
+      if (flood) begin
+        flood_on = 1;
+        cpl_gap = 1;
+        fork
+          while (flood_on) begin
+            while (cpl_fifo.size() < 4) send_cpl({4'($urandom), 8'hFF, 4'hF}, 3'($urandom_range(7, 0)));
+            @(posedge core_clk);
+          end
+        join_none
+      end
+      directed_one(-1, 8'hFF, 3'd6, k.at, k.cid, k.tag);
+      while (cycle < k.at + offset) @(posedge core_clk);
+      cpl_fifo.push_front(status_word(k.cid, 3'd6, 1));
+      cycles(200);
+      flood_on = 0;
+      cycles(2);
+      a1_observe(k, k.at, 0);
+      if (k.requests != 1 || k.reissue_at < 0 || k.ret_at >= 0) begin
+        bad++;
+        if (why == "") why = $sformatf("offset %0d: %0d requests, %s", offset, k.requests, said(k.ret_at >= 0, "retired", "not retired"));
+      end else begin
+        // A second hand-off of one command would move the round-robin pointer twice.
+        expect_pick = -1;
+        if (last_pick >= 0)
+          for (int step = 1; step <= 8 && expect_pick < 0; step++)
+            if ((last_pick + step) % 8 != 6) expect_pick = (last_pick + step) % 8;
+        if (expect_pick >= 0 && int'(k.reissue_path) != expect_pick) begin
+          bad++;
+          if (why == "") why = $sformatf("offset %0d: reissue on path %0d, round robin after %0d expects %0d",
+                                         offset, k.reissue_path, last_pick, expect_pick);
+        end
+        last_pick = k.reissue_path;
+        answer = status_word(k.cid, k.reissue_path, 0);
+        t = cycle;
+        cpl_fifo.push_back(answer);
+        a1_observe(k, t, 40);
+        if (k.ret_at < 0 || k.ret_data != retired_cqe(answer, k.tag)) begin
+          bad++;
+          if (why == "") why = $sformatf("offset %0d: the reissued path's answer did not retire", offset);
+        end else if (find_req(k.cid, 2'b10, t) >= 0) begin
+          kept++;
+          if (first_kept < 0) first_kept = offset;
+          last_kept = offset;
+        end else begin
+          dropped++;
+        end
+      end
+      reg_write(ADDR_PATH_HEALTH, 32'hFF);
+      drain(name);
+    end
+    if (why != "") why = {", first: ", why};
+    scenario(name, bad == 0 && kept > 0 && dropped > 0,
+             $sformatf("80 offsets: %0d with the copy kept (expired entry, offsets %0d to %0d), %0d with it dropped, %0d wrong%s",
+                       kept, first_kept, last_kept, dropped, bad, why));
+    log_on = 0;
+  endtask
+
+  // ---- late-completion flag -------------------------------------------
+  task automatic scenario_a1_late_flag();
+    a1_case_t  k;
+    bit [31:0] value;
+    bit        ok;
+    string     why;
+    configure(16, 3, 8'hFF, 1000);
+    traffic_defaults();
+    xp_auto = 0;
+    log_on = 1;
+    clear_logs();
+    ok = 1;
+    why = "";
+    reg_read(ADDR_STATUS, value);
+    if (value != 32'h1) begin
+      ok = 0;
+      why = $sformatf("STATUS %08h before any late response", value);
+    end
+
+    // a valid response does not set it
+    directed_one(-1, 8'hFF, 3'd0, k.at, k.cid, k.tag);
+    send_cpl(k.cid, 3'd0);
+    wait_live(0, 200);
+    cycles(20);
+    reg_read(ADDR_STATUS, value);
+    if (ok && value != 32'h1) begin
+      ok = 0;
+      why = $sformatf("STATUS %08h after a valid response", value);
+    end
+
+    // set by a response for the retired command, and held
+    send_cpl(k.cid, 3'd0);
+    cycles(30);
+    reg_read(ADDR_STATUS, value);
+    if (ok && value != 32'h3) begin
+      ok = 0;
+      why = $sformatf("STATUS %08h after a late response", value);
+    end
+    cycles(500);
+    reg_read(ADDR_STATUS, value);
+    if (ok && value != 32'h3) begin
+      ok = 0;
+      why = $sformatf("STATUS %08h 500 cycles later", value);
+    end
+
+    // a write of zero, and a write of 1 without its byte strobe, keep it
+    reg_write(ADDR_STATUS, 32'h0);
+    reg_read(ADDR_STATUS, value);
+    if (ok && value != 32'h3) begin
+      ok = 0;
+      why = $sformatf("STATUS %08h after writing 0", value);
+    end
+    reg_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hE);
+    reg_read(ADDR_STATUS, value);
+    if (ok && value != 32'h3) begin
+      ok = 0;
+      why = $sformatf("STATUS %08h after writing 1 with byte 0 not strobed", value);
+    end
+
+    // a write of 1 clears it
+    reg_write(ADDR_STATUS, 32'h2, 4'h1);
+    reg_read(ADDR_STATUS, value);
+    if (ok && value != 32'h1) begin
+      ok = 0;
+      why = $sformatf("STATUS %08h after writing 1 to bit 1", value);
+    end
+
+    // a stale response of a never-used index sets it again, a core reset clears it
+    send_cpl({4'h7, 12'hFFF}, 3'd1);
+    cycles(30);
+    reg_read(ADDR_STATUS, value);
+    if (ok && value != 32'h3) begin
+      ok = 0;
+      why = $sformatf("STATUS %08h after a response for a never-used index", value);
+    end
+    drain("a1 late flag");
+    core_reset(CORE_RESET_MIN);
+    wait_ready();
+    reg_read(ADDR_STATUS, value);
+    if (ok && value != 32'h1) begin
+      ok = 0;
+      why = $sformatf("STATUS %08h after a core reset", value);
+    end
+    log_on = 0;
+    scenario("a1_late_flag", ok, said(ok, "set by a late response, held, kept by writes of 0, cleared by 1 and by a core reset", why));
+  endtask
+
+  task automatic test_a1();
+    if (!model.a1) model.fail(cycle, "the a1 test needs +a1");
+    model.exact = 0;
+    scenario_a1_late_flag();
+    scenario_a1_last_copy();
+    scenario_a1_two_copies();
+    scenario_a1_expiry_race(0);
+    scenario_a1_expiry_race(1);
+  endtask
+
+  // ======================================================================
   // Main
   // ======================================================================
 
@@ -3471,6 +3952,7 @@
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("trace=%h", trace_cid)) trace_cid = -1;
+    model.a1 = $test$plusargs("a1");
     void'($urandom(seed));
     tag_next = 16'($urandom);
     watchdog_cycles = 400000;
@@ -3493,6 +3975,7 @@
       "regs":         test_regs();
       "resets":       test_resets();
       "jointreset":   test_jointreset();
+      "a1":           test_a1();
       default:        model.fail(cycle, $sformatf("unknown test %s", test_name));
     endcase
 
