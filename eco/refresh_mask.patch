diff --git a/rtl/rru_cfg.sv b/rtl/rru_cfg.sv
index c229c6a..0bcb093 100644
--- a/rtl/rru_cfg.sv
+++ b/rtl/rru_cfg.sv
@@ -21,22 +21,27 @@ module rru_cfg
   output logic [NUM_CH-1:0]     port_open,
   output logic [15:0]           std_interval,
   output logic [15:0]           relaxed_interval,
-  output logic                  relaxed_enable
+  output logic [NUM_CH-1:0]     channel_relaxed    // relaxed enable of each channel's rest counter
 );
   // DECODE
   logic [OP_W-1:0] op;
   logic [2:0]      cmd;
   logic            refresh_write;
+  logic            settings_write;
+  logic            mask_write;
   logic            enable_write;
 
-  assign op            = s0_data[REQ_OP_HI -: OP_W];
-  assign cmd           = s0_data[36:34];
-  assign refresh_write = s0_valid && op == OP_CONFIG && cmd == CMD_REFRESH;
-  assign enable_write  = s0_valid && op == OP_CONFIG && cmd == CMD_ENABLE;
+  assign op             = s0_data[REQ_OP_HI -: OP_W];
+  assign cmd            = s0_data[36:34];
+  assign refresh_write  = s0_valid && op == OP_CONFIG && cmd == CMD_REFRESH;
+  assign settings_write = refresh_write && !s0_data[0];
+  assign mask_write     = refresh_write && s0_data[0];
+  assign enable_write   = s0_valid && op == OP_CONFIG && cmd == CMD_ENABLE;
 
   // REFRESH SETTINGS
   // An interval below 2 is stored as 2.
   logic        settings_clk;
+  logic        relaxed_enable;
   logic [15:0] std_in;
   logic [15:0] relaxed_in;
 
@@ -45,7 +50,7 @@ module rru_cfg
 
   rru_clock_gate u_settings_gate (
     .clk       (clk),
-    .enable    (refresh_write || !rst_n_q),
+    .enable    (settings_write || !rst_n_q),
     .scan_en   (scan_en),
     .gated_clk (settings_clk)
   );
@@ -62,6 +67,19 @@ module rru_cfg
     end
   end
 
+  // CHANNEL MASK
+  // A channel whose bit is clear refreshes its whole array at the standard interval.
+  logic [NUM_CH-1:0] channel_mask;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n_q)
+      channel_mask <= '1;
+    else if (mask_write)
+      channel_mask <= s0_data[NUM_CH:1];
+  end
+
+  assign channel_relaxed = {NUM_CH{relaxed_enable}} & channel_mask;
+
   // ENABLE
   always_ff @(posedge clk) begin
     if (!rst_n_q)
diff --git a/rtl/rru_top.sv b/rtl/rru_top.sv
index 8417e9b..65efe19 100644
--- a/rtl/rru_top.sv
+++ b/rtl/rru_top.sv
@@ -71,7 +71,7 @@ module rru_top
   logic [NUM_CH-1:0]                     port_open;
   logic [15:0]                           std_interval;
   logic [15:0]                           relaxed_interval;
-  logic                                  relaxed_enable;
+  logic [NUM_CH-1:0]                     channel_relaxed;
 
   // Only port 0's register is decoded by the configuration.
   // verilator lint_off UNUSEDSIGNAL
@@ -170,7 +170,7 @@ module rru_top
       .rst_n_q          (rst_n_q_north),
       .std_interval     (std_interval),
       .relaxed_interval (relaxed_interval),
-      .relaxed_enable   (relaxed_enable),
+      .relaxed_enable   (channel_relaxed[c]),
       .ref_valid        (ref_valid[c]),
       .ref_data         (ref_data[c*REF_W +: REF_W])
     );
@@ -190,7 +190,7 @@ module rru_top
     .port_open        (port_open),
     .std_interval     (std_interval),
     .relaxed_interval (relaxed_interval),
-    .relaxed_enable   (relaxed_enable)
+    .channel_relaxed  (channel_relaxed)
   );
 
   always_ff @(posedge clk) begin
diff --git a/tb/rru_model_pkg.sv b/tb/rru_model_pkg.sv
index a960e8e..8e8c6d1 100644
--- a/tb/rru_model_pkg.sv
+++ b/tb/rru_model_pkg.sv
@@ -123,6 +123,11 @@ package rru_model_pkg;
     return {3'd4, 3'd5, relaxed_en, std_int, rel_int, 1'b0};
   endfunction
 
+  // The mask form; p[33:9] carry whatever the caller gives, which the unit ignores
+  function automatic bit [39:0] cfg_refresh_mask(bit [7:0] mask, bit [24:0] ignored = '0);
+    return {3'd4, 3'd5, ignored, mask, 1'b1};
+  endfunction
+
   // REQUEST
   class rru_req;
     int unsigned id;
@@ -216,6 +221,8 @@ package rru_model_pkg;
     bit [15:0] rf_std[$];
     bit [15:0] rf_rel[$];
     bit        rf_en[$];
+    bit        rf_mask_form[$];
+    bit [7:0]  rf_mask[$];
 
     // data path
     int unsigned phys    [bit [27:0]];
@@ -480,6 +487,7 @@ package rru_model_pkg;
         end
         3'd5: begin
           rf_grant.push_back(g); rf_en.push_back(p[33]); rf_std.push_back(p[32:17]); rf_rel.push_back(p[16:1]);
+          rf_mask_form.push_back(p[0]); rf_mask.push_back(p[8:1]);
         end
         3'd6: enabled = 1;
         3'd7: code = RESP_BAD_COMMAND;
@@ -777,10 +785,13 @@ package rru_model_pkg;
     int        spare_bank, rest_bank;
     bit        spare_at_prev;
     int        spare_cmds, rest_cmds, deferred;
+    int        rest_relaxed, rest_standard;  // rest commands that loaded one interval where the two differ
     longint    first_high;
     longint    rf_grant[$];
     bit [15:0] rf_std[$], rf_rel[$];
     bit        rf_en[$];
+    bit        rf_mask_form[$];
+    bit [7:0]  rf_mask[$];
 
     function new(int c);
       ch = c;
@@ -798,10 +809,12 @@ package rru_model_pkg;
       spare_bank = 0; rest_bank = 0;
       spare_at_prev = 0;
       rf_grant.delete(); rf_std.delete(); rf_rel.delete(); rf_en.delete();
+      rf_mask_form.delete(); rf_mask.delete();
     endfunction
 
-    function void add_setting(longint g, bit en, bit [15:0] s, bit [15:0] r);
+    function void add_setting(longint g, bit en, bit [15:0] s, bit [15:0] r, bit mask_form, bit [7:0] mask);
       rf_grant.push_back(g); rf_en.push_back(en); rf_std.push_back(s); rf_rel.push_back(r);
+      rf_mask_form.push_back(mask_form); rf_mask.push_back(mask);
     endfunction
 
     // Intervals that a command at edge t may load
@@ -813,13 +826,23 @@ package rru_model_pkg;
       if (b != a) out.push_back(b);
     endfunction
 
-    function int interval_after(longint t, bit rest);
-      int s = REF_DEFAULT, r = REF_DEFAULT;
-      bit en = 0;
-      foreach (rf_grant[i]) if (rf_grant[i] <= t) begin s = rf_std[i]; r = rf_rel[i]; en = rf_en[i]; end
+    // The mask form keeps the intervals and the enable, the interval form keeps the mask.
+    function void settings_after(longint t, output int s, output int r, output bit en, output bit [7:0] mask);
+      s = REF_DEFAULT; r = REF_DEFAULT; en = 0; mask = '1;
+      foreach (rf_grant[i]) if (rf_grant[i] <= t) begin
+        if (rf_mask_form[i]) mask = rf_mask[i];
+        else begin s = rf_std[i]; r = rf_rel[i]; en = rf_en[i]; end
+      end
       if (s < 2) s = 2;
       if (r < 2) r = 2;
-      return (rest && en) ? r : s;
+    endfunction
+
+    function int interval_after(longint t, bit rest);
+      int       s, r;
+      bit       en;
+      bit [7:0] mask;
+      settings_after(t, s, r, en, mask);
+      return (rest && en && mask[ch]) ? r : s;
     endfunction
 
     function void push_unique(ref longint q[$], input longint v);
@@ -876,6 +899,16 @@ package rru_model_pkg;
         rest_bank = (rest_bank + 1) % 32;
         rest_cmds++;
         intervals(t, 1, iv);
+        begin
+          int       s, r;
+          bit       en;
+          bit [7:0] mask;
+          settings_after(t, s, r, en, mask);
+          if (iv.size() == 1 && r != s) begin
+            if (iv[0] == r) rest_relaxed++;
+            else rest_standard++;
+          end
+        end
         foreach (keep[j]) foreach (iv[i]) push_unique(nxt, keep[j] + iv[i]);
         rest_next = nxt;
       end else begin
diff --git a/tb/rru_tb.sv b/tb/rru_tb.sv
index 29ecbeb..c514565 100644
--- a/tb/rru_tb.sv
+++ b/tb/rru_tb.sv
@@ -396,7 +396,8 @@ module rru_tb;
     longint t = e - REF_DELAY;
     while (rf_forwarded < model.rf_grant.size()) begin
       foreach (rchk[c]) rchk[c].add_setting(model.rf_grant[rf_forwarded], model.rf_en[rf_forwarded],
-                                            model.rf_std[rf_forwarded], model.rf_rel[rf_forwarded]);
+                                            model.rf_std[rf_forwarded], model.rf_rel[rf_forwarded],
+                                            model.rf_mask_form[rf_forwarded], model.rf_mask[rf_forwarded]);
       rf_forwarded++;
     end
     if (t < 2) return;
@@ -2196,6 +2197,99 @@ module rru_tb;
     check(rchk[0].deferred > 0, "refresh_deferral_seen", "no refresh of the rest was deferred behind the spare region");
   endtask
 
+  // RELAXED RATE PER CHANNEL
+  task automatic wait_rest_command(int c, int limit = 400);
+    int n = 0;
+    do begin tick(); n++; end
+    while (!(ref_valid[c] === 1'b1 && ref_data[c*REF_W + REF_W - 1] === 1'b0) && n < limit);
+    check(n < limit, "refresh_mask_rest_command", $sformatf("no refresh of the rest on ch %0d within %0d edges", c, limit));
+  endtask
+
+  // The channels in relaxed_set must load only the relaxed interval over the next edges, the others only the
+  // standard one. Counting starts once the checker, which runs REF_DELAY behind, is past the setting's lag.
+  task automatic mask_phase(string what, bit [7:0] relaxed_set, int edges);
+    int relaxed_from[NUM_CH], standard_from[NUM_CH];
+    tick(REF_DELAY + REFRESH_LAG + 2);
+    foreach (rchk[c]) begin
+      relaxed_from[c] = rchk[c].rest_relaxed;
+      standard_from[c] = rchk[c].rest_standard;
+    end
+    tick(edges);
+    tick(REF_DELAY + 2);
+    foreach (rchk[c]) begin
+      int relaxed = rchk[c].rest_relaxed - relaxed_from[c];
+      int standard = rchk[c].rest_standard - standard_from[c];
+      check(relaxed_set[c] ? (relaxed > 0 && standard == 0) : (standard > 0 && relaxed == 0), "refresh_mask_rate",
+            $sformatf("%s: ch %0d loaded %0d relaxed and %0d standard intervals, expected %s only", what, c, relaxed,
+                      standard, relaxed_set[c] ? "relaxed" : "standard"));
+    end
+  endtask
+
+  task automatic refresh_cfg(bit [39:0] data, string label);
+    rru_req q;
+    do_cfg(data, q, 0, 0, label);
+    expect_code(q, RESP_OK, "refresh_ok");
+  endtask
+
+  task automatic test_refresh_mask();
+    model.data_check = 0;
+    bring_up();
+    enable_unit();
+
+    // mask form alone, relaxed rate still off
+    refresh_cfg(cfg_refresh_mask(8'h5a), "mask");
+    tick(300);
+
+    // interval form keeps the mask; p[8:1] of it is 8'h38
+    refresh_cfg(cfg_refresh(1, 16'd24, 16'd56), "refresh");
+    mask_phase("mask 5a", 8'h5a, 240);
+
+    refresh_cfg(cfg_refresh_mask(8'ha5), "mask");
+    mask_phase("mask a5", 8'ha5, 240);
+
+    refresh_cfg(cfg_refresh(1, 16'd20, 16'd47), "refresh");
+    mask_phase("intervals 20 and 47 under mask a5", 8'ha5, 200);
+
+    // the mask form with p[33:9] set as an interval write would read them: enable 0, standard 3, relaxed 255
+    refresh_cfg(cfg_refresh_mask(8'h3c, {1'b0, 16'd3, 8'hff}), "mask");
+    mask_phase("mask 3c, other bits set", 8'h3c, 200);
+
+    refresh_cfg(cfg_refresh(0, 16'd30, 16'd70), "refresh");
+    mask_phase("relaxed rate off under mask 3c", 8'h00, 200);
+    refresh_cfg(cfg_refresh(1, 16'd30, 16'd70), "refresh");
+    mask_phase("relaxed rate back on under mask 3c", 8'h3c, 240);
+
+    // masks written in mid-count; the count that runs keeps its interval
+    refresh_cfg(cfg_refresh(1, 16'd20, 16'd150), "refresh");
+    refresh_cfg(cfg_refresh_mask(8'hff), "mask");
+    tick(200);
+    wait_rest_command(3);
+    tick(60);
+    refresh_cfg(cfg_refresh_mask(8'h00), "mask");
+    mask_phase("mask 00 written in mid-count", 8'h00, 200);
+    wait_rest_command(6);
+    tick(8);
+    refresh_cfg(cfg_refresh_mask(8'hf0), "mask");
+    refresh_cfg(cfg_refresh_mask(8'h0f), "mask");
+    mask_phase("masks f0 then 0f within one count", 8'h0f, 400);
+
+    // reset in mid-count with the mask at 0f; the mask is all ones again
+    wait_rest_command(1);
+    tick(40);
+    reset_unit(10);
+    while (port0_open < 0) tick();
+    tick();
+    enable_unit();
+    refresh_cfg(cfg_refresh(1, 16'd22, 16'd52), "refresh");
+    mask_phase("after a reset in mid-count", 8'hff, 240);
+    refresh_cfg(cfg_refresh_mask(8'h81), "mask");
+    mask_phase("mask 81 after the reset", 8'h81, 240);
+
+    foreach (rchk[c])
+      $display("COVER refresh mask ch %0d: %0d rest commands, %0d at the relaxed and %0d at the standard interval",
+               c, rchk[c].rest_cmds, rchk[c].rest_relaxed, rchk[c].rest_standard);
+  endtask
+
   // PASS-THROUGH
   task automatic test_passthrough();
     model.data_check = 0;
@@ -2253,6 +2347,7 @@ module rru_tb;
       "parity":      test_parity();
       "reset":       test_reset();
       "refresh":     test_refresh();
+      "refresh_mask": test_refresh_mask();
       "passthrough": test_passthrough();
       "bank_copies": test_bank_copies();
       default:       fail("bench", {"unknown test ", name});
