--- a/model/tsr_model_pkg.sv
+++ b/model/tsr_model_pkg.sv
@@ -26,6 +26,7 @@
 
   localparam logic [47:0] PTP_GROUP_MAC  = 48'h01005E000181;
   localparam logic [31:0] PTP_GROUP_IPV4 = 32'hE0000181;
+  localparam logic [31:0] KOD_REFID      = 32'h52415445;   // "RATE"
   localparam longint      NS_PER_SEC     = 64'd1000000000;
 
   class tsr_model;
@@ -291,6 +292,13 @@
       return OUT_REPLY;
     endfunction
 
+    // An over-limit NTP request, plain or authenticated, is answered with a kiss-of-death while
+    // at most four of its port's eight reply slots are taken at its decision. An authenticated
+    // one is then checked for its key and digest as if it were within the limit.
+    static function bit kiss_of_death(int kind, bit over_rate, int taken);
+      return over_rate && (kind == KIND_NTP || kind == KIND_NTP_AUTH) && taken <= 4;
+    endfunction
+
     // FIELDS
 
     static function logic [15:0] get16(bytes_t data, int offset);
@@ -756,8 +764,11 @@
 
     // REPLY FRAMES
 
+    // A kiss-of-death (kod) is an NTP reply with LI 3, stratum 0 and reference ID RATE. An
+    // authenticated one is signed over that header.
     static function bytes_t expected_reply(tsr_request request, tsr_config configuration, int port,
-                                              time_t t2, time_t t3, logic [127:0] key, logic [127:0] k1);
+                                              time_t t2, time_t t3, logic [127:0] key, logic [127:0] k1,
+                                              bit kod = 1'b0);
       bytes_t frame;
       bytes_t body;
       bit group = request.kind == KIND_PTP && request.dst_ip == PTP_GROUP_IPV4;
@@ -794,13 +805,16 @@
       end else begin
         logic [63:0] receive = tsr_model::ntp_form(t2, configuration.ntp_sec_offset);
         logic [63:0] transmit = tsr_model::ntp_form(t3, configuration.ntp_sec_offset);
-        body.push_back({configuration.ntp_cfg[1:0], request.ntp[0][5:3], 3'd4});
-        body.push_back(configuration.ntp_cfg[15:8]);
+        logic [1:0]  leap = kod ? 2'd3 : configuration.ntp_cfg[1:0];
+        logic [7:0]  stratum = kod ? 8'd0 : configuration.ntp_cfg[15:8];
+        logic [31:0] refid = kod ? KOD_REFID : configuration.refid;
+        body.push_back({leap, request.ntp[0][5:3], 3'd4});
+        body.push_back(stratum);
         body.push_back(request.ntp[2]);
         body.push_back(configuration.ntp_cfg[23:16]);
         for (int i = 0; i < 4; i++) body.push_back(configuration.root_delay[31-8*i -: 8]);
         for (int i = 0; i < 4; i++) body.push_back(configuration.root_disp[31-8*i -: 8]);
-        for (int i = 0; i < 4; i++) body.push_back(configuration.refid[31-8*i -: 8]);
+        for (int i = 0; i < 4; i++) body.push_back(refid[31-8*i -: 8]);
         for (int i = 0; i < 4; i++) body.push_back(configuration.ref_sec[31-8*i -: 8]);
         for (int i = 0; i < 4; i++) body.push_back(configuration.ref_frac[31-8*i -: 8]);
         for (int i = 40; i < 48; i++) body.push_back(request.ntp[i]);
--- a/tb/tsr_tb.sv
+++ b/tb/tsr_tb.sv
@@ -211,6 +211,9 @@
     bit           use_sign_key;
     bit           no_room;     // finds no free reply slot or scheduler entry at its decision
     bytes_t       reply;
+    bit           kod;
+    bit           kod_free;    // a KoD or an ordinary reply may be sent
+    bit           kod_sent;
 
     function new();
       id = 0;
@@ -256,6 +259,9 @@
       latency = 0;
       use_sign_key = 1'b0;
       no_room = 1'b0;
+      kod = 1'b0;
+      kod_free = 1'b0;
+      kod_sent = 1'b0;
     endfunction
   endclass
 
@@ -1429,6 +1435,47 @@
     events[port].push_back(event_record);
   endfunction
 
+  // KISS-OF-DEATH OCCUPANCY
+  // Bounds on the reply slots of the port that a request finds taken at its decision, which
+  // comes within admit_window cycles after its last beat, or for an authenticated request once
+  // the engine can take it. A slot counts from the second cycle after its own decision. A sent
+  // reply's slot stops counting in the cycle before its last beat, and a reply dropped at its
+  // launch from L + 1.
+
+  function automatic int reply_beats(rx_item item);
+    return (tsr_model::reply_bytes(item.kind, item.request.vlan) + 3) / 4;
+  endfunction
+
+  function automatic void occupancy_bounds(int port, rx_item item, output int low, output int high);
+    longint first = item.c_last + 1;
+    longint last = item.kind == KIND_NTP_AUTH ? max64(item.c_last + admit_window, engine_high + 66) :
+                   item.c_last + admit_window;
+    longint never = 64'h7FFF_FFFF_FFFF_FFFF;
+    bit on_wire = tx_in_frame[port] || tx_hold[port];
+    low = 0;
+    high = 0;
+    foreach (pending[port][i]) begin
+      rx_item other = pending[port][i];
+      longint release_low;
+      longint release_high;
+      if (other == item || (other.mask & OUT_ADMITTED) == 0) continue;
+      if (on_wire && (other.mask & (1 << OUT_REPLY)) != 0) begin
+        // replies leave in admission order, so the oldest one is on the wire
+        release_low = tx_launch[port] + reply_beats(other) - 2;
+        release_high = tx_hold[port] ? never : release_low;
+        on_wire = 1'b0;
+      end else if (other.mask == (1 << OUT_REPLY)) begin
+        release_low = other.e_lo + reply_beats(other) - 2;
+        release_high = never;
+      end else begin
+        release_low = other.c_last + 1;
+        release_high = never;
+      end
+      if (other.c_last + 3 <= last && release_high > first) high++;
+      if (other.mask == (1 << OUT_REPLY) && other.c_last + admit_window + 2 <= first && release_low > last) low++;
+    end
+  endfunction
+
   // RECEIVE SIDE SCOREBOARD
 
   function automatic void port_known(rx_item item, longint cycle);
@@ -1506,6 +1553,7 @@
       item.mask = 1 << OUT_SLOT;
     end else if (item.force_mask >= 0) begin
       item.mask = item.force_mask;
+      item.kod = cfg.ctrl[4] && item.limiter_checked && !item.limiter_pass && item.kind != KIND_PTP;
       if (item.use_sign_key) begin
         item.fetch_key = item.request.key;
         item.fetch_k1 = item.request.k1;
@@ -1521,6 +1569,15 @@
                      tsr_model::cmac_tag(item.fetch_key, item.fetch_k1, item.request.ntp_header()) != item.request.digest();
       end
       item.mask = 1 << tsr_model::request_outcome(item.kind, over_rate, key_unknown, digest_bad, item.no_room);
+      if (over_rate && item.kind != KIND_PTP) begin
+        int answered = 1 << tsr_model::request_outcome(item.kind, 1'b0, key_unknown, digest_bad);
+        int low;
+        int high;
+        occupancy_bounds(port, item, low, high);
+        item.kod = 1'b1;
+        if (tsr_model::kiss_of_death(item.kind, over_rate, high)) item.mask = answered;
+        else if (tsr_model::kiss_of_death(item.kind, over_rate, low)) item.mask = answered | (1 << OUT_RATE);
+      end
     end
     pending[port].push_back(item);
     note_admission(port, item);
@@ -1838,12 +1895,17 @@
     foreach (readings[i]) begin
       foreach (offsets[k]) begin
         foreach (egresses[j]) begin
-          if (!matched) begin
+          for (int form = 0; form < (item.kod_free ? 2 : 1) && !matched; form++) begin
+            bit kod = form == 0 ? item.kod : !item.kod;
             time_t t2 = tsr_model::time_add_ns(time_at(readings[i], item.c_sof), -longint'(cfg.ingress[port]));
             time_t t3 = tsr_model::time_add_ns(time_at(readings[i], launch), longint'(egresses[j]));
             reply_cfg.ntp_sec_offset = offsets[k];
-            expected = tsr_frames::expected_reply(item.request, reply_cfg, port, t2, t3, item.fetch_key, item.fetch_k1);
-            if (same_bytes(expected, frame, compared)) matched = 1'b1;
+            expected = tsr_frames::expected_reply(item.request, reply_cfg, port, t2, t3, item.fetch_key, item.fetch_k1,
+                                                  kod);
+            if (same_bytes(expected, frame, compared)) begin
+              matched = 1'b1;
+              item.kod_sent = kod;
+            end
           end
         end
       end
@@ -1852,7 +1914,8 @@
       time_t t2 = tsr_model::time_add_ns(time_at(readings[0], item.c_sof), -longint'(cfg.ingress[port]));
       time_t t3 = tsr_model::time_add_ns(time_at(readings[0], launch), longint'(cfg.egress[port]));
       reply_cfg.ntp_sec_offset = cfg.ntp_sec_offset;
-      expected = tsr_frames::expected_reply(item.request, reply_cfg, port, t2, t3, item.fetch_key, item.fetch_k1);
+      expected = tsr_frames::expected_reply(item.request, reply_cfg, port, t2, t3, item.fetch_key, item.fetch_k1,
+                                            item.kod);
       if (expected.size() != frame.size()) begin
         fail($sformatf("port %0d reply to request %0d has %0d bytes, expected %0d", port, item.id, frame.size(),
                        expected.size()));
@@ -2281,7 +2344,7 @@
     if (order != 2) begin
       // fabric register in the first cycle after the fabric reset
       host_access(1'b0, A_ID, 32'h0, 3'd2, 1'b0, status, value);
-      if (status != AHB_OKAY || value !== 32'h54535201)
+      if (status != AHB_OKAY || value !== 32'h54535202)
         fail($sformatf("ID read in the first cycle after reset: response %0d value 0x%08x", status, value));
     end
     reg_access_expect(1'b0, A_CTRL, 3'd2, AHB_ERROR, "core register during the clear walk");
@@ -2650,7 +2713,7 @@
   endfunction
 
   task automatic check_reset_values();
-    reg_expect(A_ID, 32'h54535201, "ID");
+    reg_expect(A_ID, 32'h54535202, "ID");
     reg_expect(A_STATUS, 32'h1, "STATUS");
     foreach (rw_registers[i]) reg_expect(rw_registers[i], mirror_value(rw_registers[i]), "reset value");
     foreach (ro_registers[i]) reg_expect(ro_registers[i], 32'h0, "reset value");
@@ -3185,11 +3248,13 @@
     wait_replies();
     settle();
     check_counters("bursts");
-    if (drops_of(0, OUT_RATE) != 2 || drops_of(1, OUT_RATE) != 2) fail("bench: burst case expected other drops");
+    // the over-limit NTP requests get a kiss-of-death, port 1's PTP one is dropped
+    if (drops_of(0, OUT_RATE) != 0 || drops_of(1, OUT_RATE) != 1) fail("bench: burst case expected other drops");
 
     // OVER THE RATE WITH AN UNKNOWN KEY
-    // The limiter decides first, so these count as rate drops. Within the limit an unknown
-    // key counts as a key drop and uses its credit.
+    // With free reply slots the over-limit authenticated requests are checked for their keys as
+    // if within the limit, so all four count as key drops. Within the limit an unknown key uses
+    // its credit. The last plain request is over the limit and gets a kiss-of-death.
     begin
       int rate_before = drops_of(0, OUT_RATE);
       int key_before = drops_of(0, OUT_KEY);
@@ -3202,7 +3267,7 @@
       wait_replies();
       settle();
       check_counters("rate and key");
-      if (drops_of(0, OUT_RATE) - rate_before != 3 || drops_of(0, OUT_KEY) - key_before != 2)
+      if (drops_of(0, OUT_RATE) - rate_before != 0 || drops_of(0, OUT_KEY) - key_before != 4)
         fail("bench: rate and key case expected other drops");
     end
 
@@ -4178,6 +4243,495 @@
     check_counters("commit reset");
   endtask
 
+  // RUN: KISS-OF-DEATH
+
+  // After one request from each client the next one from it is over the limit
+  task automatic prime_clients(int port, int first, int count);
+    for (int i = 0; i < count; i++) void'(send(port, make_ntp(port, first + i, KIND_NTP, 0), KIND_NTP));
+    wait_replies();
+    settle();
+  endtask
+
+  // The bench's own outcome for the request must be the one that the case sets up.
+  task automatic expect_outcome(rx_item item, int mask, string name);
+    while (!item.done) @(negedge clk_core);
+    if (item.mask != mask)
+      fail($sformatf("bench: %s set up outcome mask 0x%02x, expected 0x%02x", name, item.mask, mask));
+  endtask
+
+  task automatic expect_rate_drops(int port, longint earlier, longint added, string name);
+    if (drops_of(port, OUT_RATE) - earlier != added)
+      fail($sformatf("%s port %0d: %0d over-limit requests dropped, expected %0d", name, port,
+                     drops_of(port, OUT_RATE) - earlier, added));
+  endtask
+
+  // Cycles from a request's last beat to its decision, and from an authenticated request's last
+  // beat to the start of its exchange, taken from launches on an idle port
+  int decision_delay = 0;
+  int exchange_delay = 0;
+
+  task automatic measure_delays(int plain_client, int auth_client);
+    rx_item plain = send(0, make_ntp(0, plain_client, KIND_NTP, 0), KIND_NTP);
+    rx_item auth;
+    wait_replies();
+    settle();
+    auth = send(0, make_ntp(0, auth_client, KIND_NTP_AUTH, 9), KIND_NTP_AUTH);
+    wait_replies();
+    settle();
+    decision_delay = plain.latency - int'(cfg.lat_plain) - 1;
+    exchange_delay = auth.latency - int'(cfg.lat_auth) + 1;
+    $display("kod: decision %0d cycles after the last beat, exchange start %0d cycles after it", decision_delay,
+             exchange_delay);
+  endtask
+
+  // Four replies hold their slots while an authenticated request takes the fifth, and an
+  // over-limit plain request ends gap cycles after it. In variant 0 the authenticated request
+  // fails its digest check. In variant 1 a flush has set F to the present, so with a short
+  // LAT_AUTH it is dropped at its launch while its exchange runs. The over-limit request gets a
+  // KoD exactly when its decision comes at or after the release.
+  task automatic auth_release_trial(int variant, int gap, int client);
+    longint start = core_cycle + 50;
+    longint auth_start = start + 600;
+    longint slot_released = auth_start + 177 + exchange_delay + (variant == 0 ? 37 : 67);
+    longint decision = auth_start + 177 + gap + decision_delay;
+    rx_item held[$];
+    rx_item auth;
+    rx_item over;
+    tsr_request r;
+    for (int k = 0; k < 4; k++) begin
+      rx_item item = send(0, make_ntp(0, client + k, KIND_NTP, 0), KIND_NTP, 1'b0, start + 122 * k);
+      if (variant == 1) item.force_mask = 1 << OUT_FLUSH;
+      held.push_back(item);
+    end
+    r = make_ntp(0, client + 4, KIND_NTP_AUTH, 9);
+    r.digest_bad = variant == 0;
+    auth = send(0, r, KIND_NTP_AUTH, 1'b0, auth_start);
+    auth.lead = 150;
+    if (variant == 1) auth.force_mask = 1 << OUT_LAUNCH;
+    // the stamp comes one wire time after the other's, the beats gap cycles after its last
+    over = send(0, make_ntp(0, 3008, KIND_NTP, 0), KIND_NTP, 1'b0, auth_start + 143);
+    over.lead = 12 + gap;
+    over.force_mask = decision >= slot_released ? 1 << OUT_REPLY : 1 << OUT_RATE;
+    if (variant == 1) begin
+      foreach (held[i]) while (!held[i].done) @(negedge clk_core);
+      wait_cycles(20);
+      reg_write(A_LINK_SPEED, 32'd0);
+    end
+    wait_replies();
+    settle(1300);
+    if (auth.c_last != auth_start + 177 || over.c_last != auth.c_last + gap)
+      fail("bench: kod_auth_release requests did not end in the chosen cycles");
+  endtask
+
+  // As link_write_trial, with an over-limit request admitted as a KoD in the launch cycle of a
+  // passing one
+  task automatic kod_write_trial(int offset, longint admission_delay, int client, output bit launched,
+                                 output bit kept);
+    longint f0;
+    longint c0;
+    longint cycle;
+    real negedge_time;
+    rx_item first;
+    rx_item second;
+    f0 = fabric_cycle + 400;
+    f0 += (3 - f0 % 3) % 3;
+    negedge_time = 1.8 + real'(f0 - 1) * fabric_period + fabric_period / 2.0;
+    c0 = longint'($floor((negedge_time - 0.5) / core_period)) + 1;
+    cycle = c0 + offset;
+
+    first = send(0, make_ntp(0, client, KIND_NTP, 0), KIND_NTP, 1'b0, cycle - 300 - admission_delay - 23);
+    second = send(0, make_ntp(0, 3009, KIND_NTP, 0), KIND_NTP, 1'b0, cycle - admission_delay - 23);
+    first.force_mask = (1 << OUT_REPLY) | (1 << OUT_FLUSH);
+    second.force_mask = (1 << OUT_REPLY) | (1 << OUT_FLUSH);
+    while (fabric_cycle < f0 - 1) @(negedge clk_fabric);
+    reg_write(A_LINK_SPEED, 32'd0);
+    if (xfer_fabric_start != f0) fail("bench: the LINK_SPEED write did not start in the chosen cycle");
+    settle(800);
+
+    if (first.c_last != cycle - 300 - admission_delay || second.c_last != cycle - admission_delay)
+      fail("bench: the requests around the LINK_SPEED write did not end in the chosen cycles");
+    if (!second.kod) fail("bench: the request admitted with the launch is not taken as a KoD");
+    launched = first.replied;
+    kept = second.replied;
+    if (launched && first.launch != cycle)
+      fail($sformatf("bench: reply launched in cycle %0d instead of %0d", first.launch, cycle));
+    if (kept && second.launch != cycle + 300)
+      fail($sformatf("bench: KoD launched in cycle %0d instead of %0d", second.launch, cycle + 300));
+  endtask
+
+  task automatic run_kod();
+    rx_item item;
+    rx_item held[$];
+    longint rate_before[2];
+    int definite_kod;
+    int definite_drop;
+    configure(1'b1);
+    provision(9, key_for(9, 1));
+    provision(300, key_for(300, 1));
+    reg_write(A_LIM_INTERVAL, 32'd1000);
+    reg_write(A_LIM_TOLERANCE, 32'd0);
+    for (int p = 0; p < 2; p++) prime_clients(p, 3000 + 100 * p, 10);
+    measure_delays(3004, 4000);
+
+    // FIELDS OF A KISS-OF-DEATH
+    // The configured leap, stratum and reference ID must not show in it.
+    reg_write(A_NTP_CFG, 32'h00EC0F02);
+    for (int p = 0; p < 2; p++) rate_before[p] = drops_of(p, OUT_RATE);
+    for (int p = 0; p < 2; p++) begin
+      for (int v = 0; v < 2; v++) begin
+        item = send(p, make_ntp(p, 3000 + 100 * p, KIND_NTP, 0, v), KIND_NTP);
+        expect_outcome(item, 1 << OUT_REPLY, "kod_fields");
+        wait_replies();
+      end
+    end
+    settle();
+    check_counters("kod_fields");
+    for (int p = 0; p < 2; p++) expect_rate_drops(p, rate_before[p], 0, "kod_fields");
+
+    // HALF FULL, ON EACH PORT
+    // Passing replies wait in their slots for LAT_PLAIN, so four or five slots are taken when the
+    // over-limit request is decided.
+    reg_write(A_LAT_PLAIN, 32'd3000);
+    for (int p = 0; p < 2; p++) begin
+      for (int taken = 4; taken <= 5; taken++) begin
+        rate_before[p] = drops_of(p, OUT_RATE);
+        for (int k = 0; k < taken; k++)
+          void'(send(p, make_ntp(p, 3200 + 100 * p + 10 * taken + k, KIND_NTP, 0), KIND_NTP));
+        item = send(p, make_ntp(p, 3001 + 100 * p, KIND_NTP, 0), KIND_NTP);
+        expect_outcome(item, taken == 4 ? 1 << OUT_REPLY : 1 << OUT_RATE, "kod_half_full");
+        wait_replies();
+        settle(3600);
+        expect_rate_drops(p, rate_before[p], taken == 4 ? 0 : 1, "kod_half_full");
+      end
+    end
+    check_counters("kod_half_full");
+
+    // EACH PORT COUNTS ITS OWN SLOTS
+    // Port 0 holds five replies and port 1 two, at the same time. The scheduler's eight entries
+    // leave room for one more reply.
+    for (int p = 0; p < 2; p++) rate_before[p] = drops_of(p, OUT_RATE);
+    for (int k = 0; k < 5; k++) begin
+      void'(send(0, make_ntp(0, 3400 + k, KIND_NTP, 0), KIND_NTP));
+      if (k < 2) void'(send(1, make_ntp(1, 3410 + k, KIND_NTP, 0), KIND_NTP));
+    end
+    held.delete();
+    for (int p = 0; p < 2; p++) held.push_back(send(p, make_ntp(p, 3002 + 100 * p, KIND_NTP, 0), KIND_NTP));
+    expect_outcome(held[0], 1 << OUT_RATE, "kod_ports");
+    expect_outcome(held[1], 1 << OUT_REPLY, "kod_ports");
+    wait_replies();
+    settle(3600);
+    expect_rate_drops(0, rate_before[0], 1, "kod_ports");
+    expect_rate_drops(1, rate_before[1], 0, "kod_ports");
+    check_counters("kod_ports");
+
+    // TWO OVER-LIMIT REQUESTS AT FOUR
+    // The first takes the fifth slot, so the second is dropped.
+    rate_before[0] = drops_of(0, OUT_RATE);
+    for (int k = 0; k < 4; k++) void'(send(0, make_ntp(0, 3420 + k, KIND_NTP, 0), KIND_NTP));
+    held.delete();
+    for (int k = 0; k < 2; k++) held.push_back(send(0, make_ntp(0, 3003 + k, KIND_NTP, 0), KIND_NTP));
+    expect_outcome(held[0], 1 << OUT_REPLY, "kod_two_at_four");
+    expect_outcome(held[1], 1 << OUT_RATE, "kod_two_at_four");
+    wait_replies();
+    settle(3600);
+    expect_rate_drops(0, rate_before[0], 1, "kod_two_at_four");
+
+    // A PASSING AND AN OVER-LIMIT REQUEST AT FOUR
+    // Passing first: the over-limit one finds five. Over-limit first: both are answered.
+    for (int order = 0; order < 2; order++) begin
+      rate_before[1] = drops_of(1, OUT_RATE);
+      for (int k = 0; k < 4; k++) void'(send(1, make_ntp(1, 3430 + 10 * order + k, KIND_NTP, 0), KIND_NTP));
+      held.delete();
+      if (order == 0) void'(send(1, make_ntp(1, 3434 + 10 * order, KIND_NTP, 0), KIND_NTP));
+      held.push_back(send(1, make_ntp(1, 3105 + order, KIND_NTP, 0), KIND_NTP));
+      if (order == 1) void'(send(1, make_ntp(1, 3434 + 10 * order, KIND_NTP, 0), KIND_NTP));
+      expect_outcome(held[0], order == 0 ? 1 << OUT_RATE : 1 << OUT_REPLY, "kod_pass_and_over");
+      wait_replies();
+      settle(3600);
+      expect_rate_drops(1, rate_before[1], order == 0 ? 1 : 0, "kod_pass_and_over");
+    end
+    check_counters("kod_races");
+
+    // SIGNED KISS-OF-DEATH AND THE OTHER CLASSES
+    // An over-limit authenticated request with a known key and a valid digest gets a KoD signed
+    // over the KoD header, while an unknown key or a bad digest counts as it would within the
+    // limit. PTP over the limit is still dropped.
+    reset_latency(A_LAT_PLAIN);
+    for (int p = 0; p < 2; p++) begin
+      int key_before = drops_of(p, OUT_KEY);
+      int auth_before = drops_of(p, OUT_AUTH);
+      tsr_request r;
+      rate_before[p] = drops_of(p, OUT_RATE);
+      void'(send(p, make_ntp(p, 3500 + p, KIND_NTP_AUTH, 9), KIND_NTP_AUTH));
+      void'(send(p, make_ntp(p, 3502 + p, KIND_NTP_AUTH, 300, 1'b1), KIND_NTP_AUTH));
+      void'(send(p, make_ptp(p, 3510 + p, 1'b0), KIND_PTP));
+      wait_replies();
+      settle();
+      held.delete();
+      held.push_back(send(p, make_ntp(p, 3500 + p, KIND_NTP_AUTH, 9), KIND_NTP_AUTH));
+      held.push_back(send(p, make_ntp(p, 3502 + p, KIND_NTP_AUTH, 300, 1'b1), KIND_NTP_AUTH));
+      r = make_ntp(p, 3500 + p, KIND_NTP_AUTH, 9);
+      r.digest_bad = 1'b1;
+      held.push_back(send(p, r, KIND_NTP_AUTH));
+      held.push_back(send(p, make_ntp(p, 3500 + p, KIND_NTP_AUTH, 7), KIND_NTP_AUTH));
+      held.push_back(send(p, make_ntp(p, 3502 + p, KIND_NTP_AUTH, 600), KIND_NTP_AUTH));
+      held.push_back(send(p, make_ptp(p, 3510 + p, 1'b0), KIND_PTP));
+      expect_outcome(held[0], 1 << OUT_REPLY, "kod_classes");
+      expect_outcome(held[1], 1 << OUT_REPLY, "kod_classes");
+      expect_outcome(held[2], 1 << OUT_AUTH, "kod_classes");
+      expect_outcome(held[3], 1 << OUT_KEY, "kod_classes");
+      expect_outcome(held[4], 1 << OUT_KEY, "kod_classes");
+      expect_outcome(held[5], 1 << OUT_RATE, "kod_classes");
+      wait_replies();
+      settle();
+      for (int i = 0; i < 2; i++)
+        if (!held[i].replied || !held[i].kod_sent)
+          fail($sformatf("kod_classes port %0d: request %0d got no signed KoD", p, held[i].id));
+      expect_rate_drops(p, rate_before[p], 1, "kod_classes");
+      if (drops_of(p, OUT_KEY) - key_before != 2 || drops_of(p, OUT_AUTH) - auth_before != 1)
+        fail($sformatf("kod_classes port %0d: %0d key drops and %0d digest drops, expected 2 and 1", p,
+                       drops_of(p, OUT_KEY) - key_before, drops_of(p, OUT_AUTH) - auth_before));
+    end
+    check_counters("kod_classes");
+
+    // AN AUTHENTICATED REQUEST AT FIVE TAKEN SLOTS
+    // The occupancy is judged before the key, so the request counts in DROP_RATE whatever its key.
+    reg_write(A_LAT_PLAIN, 32'd3000);
+    rate_before[0] = drops_of(0, OUT_RATE);
+    for (int k = 0; k < 5; k++) void'(send(0, make_ntp(0, 3520 + k, KIND_NTP, 0), KIND_NTP));
+    item = send(0, make_ntp(0, 3500, KIND_NTP_AUTH, 9), KIND_NTP_AUTH);
+    expect_outcome(item, 1 << OUT_RATE, "kod_classes");
+    item = send(0, make_ntp(0, 3502, KIND_NTP_AUTH, 600), KIND_NTP_AUTH);
+    expect_outcome(item, 1 << OUT_RATE, "kod_classes");
+    wait_replies();
+    settle(3600);
+    reset_latency(A_LAT_PLAIN);
+    expect_rate_drops(0, rate_before[0], 2, "kod_classes");
+    check_counters("kod_classes at five");
+
+    // WITH THE LIMITER OFF THE CLIENT GETS AN ORDINARY REPLY
+    reg_write(A_CTRL, 32'h0F);
+    for (int p = 0; p < 2; p++) begin
+      item = send(p, make_ntp(p, 3000 + 100 * p, KIND_NTP, 0), KIND_NTP);
+      expect_outcome(item, 1 << OUT_REPLY, "kod_limiter_off");
+      wait_replies();
+      if (item.kod) fail("kod_limiter_off: the bench expects a kiss-of-death");
+    end
+    settle();
+    reg_write(A_CTRL, 32'h1F);
+    check_counters("kod_limiter_off");
+
+    // LIM_EN CLEARED AROUND THE LOOKUP
+    // A CTRL write clears LIM_EN at a range of cycles around the beat of an over-limit request's
+    // UDP destination port. In effect by that beat, it keeps the lookup off and the request gets
+    // an ordinary reply. Starting after the decision, it leaves the verdict and the request gets
+    // its KoD. In between either reply is allowed, but a later write never undoes a KoD.
+    begin
+      int first_kod = -100;
+      int ordinary = 0;
+      int kods = 0;
+      for (int offset = -16; offset <= 20; offset += 2) begin
+        longint start = core_cycle + 60;
+        longint write_start;
+        longint write_end;
+        item = send(0, make_ntp(0, 3005, KIND_NTP, 0), KIND_NTP, 1'b0, start);
+        item.force_mask = 1 << OUT_REPLY;
+        wait_until_cycle(start + 10 + offset);
+        reg_write(A_CTRL, 32'h0F);
+        write_start = xfer_core_start;
+        write_end = xfer_core_end;
+        while (!item.done) @(negedge clk_core);
+        if (item.c_dport != start + 10) fail("bench: kod_limiter_write request did not start in the chosen cycle");
+        item.kod = write_start >= item.c_last + decision_delay;
+        item.kod_free = !item.kod && write_end > item.c_dport;
+        wait_replies();
+        settle(200);
+        reg_write(A_CTRL, 32'h1F);
+        if (item.replied && item.kod_sent) begin
+          kods++;
+          if (first_kod == -100) first_kod = offset;
+        end else if (item.replied) begin
+          ordinary++;
+          if (first_kod != -100)
+            fail($sformatf("kod_limiter_write: LIM_EN cleared %0d cycles after the port beat gave an ordinary reply, %0d cycles a KoD",
+                           offset, first_kod));
+        end
+      end
+      $display("kod_limiter_write: %0d ordinary replies, %0d KoDs, first KoD with the write %0d cycles after the port beat",
+               ordinary, kods, first_kod);
+      if (ordinary == 0 || kods == 0) fail("bench: kod_limiter_write reached one side of the lookup only");
+      check_counters("kod_limiter_write");
+    end
+
+    // A FLUSH DROPS A PENDING KISS-OF-DEATH
+    reg_write(A_LAT_PLAIN, 32'd2500);
+    item = send(0, make_ntp(0, 3006, KIND_NTP, 0), KIND_NTP);
+    item.force_mask = 1 << OUT_FLUSH;
+    while (!item.done) @(negedge clk_core);
+    wait_cycles(20);
+    reg_write(A_LINK_SPEED, 32'd0);
+    settle(3200);
+    reset_latency(A_LAT_PLAIN);
+    check_counters("kod_flush");
+
+    // A LINK_SPEED WRITE IN THE ADMISSION CYCLE OF A KISS-OF-DEATH
+    // A passing reply is due to launch in the cycle in which a KoD is admitted. Where the write
+    // takes effect in that cycle, the launch leaves and the KoD is flushed.
+    begin
+      longint admission_delay;
+      int first_flushed = -1;
+      bit launched;
+      bit kept;
+      reg_write(A_LAT_PLAIN, 32'd300);
+      item = send(0, make_ntp(0, 3009, KIND_NTP, 0), KIND_NTP);
+      wait_replies();
+      settle();
+      admission_delay = item.launch - 300 - item.c_last;
+      for (int offset = 0; offset <= 12; offset++) begin
+        kod_write_trial(offset, admission_delay, 4100 + offset, launched, kept);
+        if (launched == kept)
+          fail($sformatf("kod_flush_cycle: LINK_SPEED write starting %0d cycles before a launch and a KoD's admission: %s",
+                         offset, launched ? "neither was flushed" : "both were flushed"));
+        if (!launched && first_flushed < 0) first_flushed = offset;
+        if (launched && first_flushed >= 0)
+          fail($sformatf("kod_flush_cycle: a launch %0d cycles after the write left, one %0d cycles after it was flushed",
+                         offset, first_flushed));
+      end
+      if (first_flushed <= 0) fail("bench: kod_flush_cycle did not meet the cycle of the LINK_SPEED write");
+      $display("kod_flush_cycle: the write takes effect %0d cycles after its transfer starts and flushes the KoD admitted then",
+               first_flushed - 1);
+      reset_latency(A_LAT_PLAIN);
+      check_counters("kod_flush_cycle");
+    end
+
+    // NO SCHEDULER ENTRY
+    // Port 1 holds eight replies, so the scheduler is full when port 0's kiss-of-death is decided.
+    reg_write(A_LAT_PLAIN, 32'd4000);
+    for (int k = 0; k < 8; k++) void'(send(1, make_ntp(1, 3600 + k, KIND_NTP, 0), KIND_NTP));
+    while (source.waiting[1].size() != 0 || rx_deliver[1].size() != 0) @(negedge clk_core);
+    wait_cycles(40);
+    item = send(0, make_ntp(0, 3007, KIND_NTP, 0), KIND_NTP);
+    item.force_mask = 1 << OUT_BUSY;
+    wait_replies();
+    settle(4600);
+    reset_latency(A_LAT_PLAIN);
+    check_counters("kod_busy");
+
+    // KISS-OF-DEATH REPLIES OF ONE PORT TAKE THE SCHEDULER FROM THE OTHER
+    // Five KoDs wait on port 0, which leaves three of the eight scheduler entries to port 1. The
+    // base revision would drop port 0's requests and admit all of port 1's.
+    reg_write(A_LAT_PLAIN, 32'd3000);
+    held.delete();
+    for (int k = 0; k < 5; k++) held.push_back(send(0, make_ntp(0, 3000 + k, KIND_NTP, 0), KIND_NTP));
+    foreach (held[i]) expect_outcome(held[i], 1 << OUT_REPLY, "kod_busy_ports");
+    wait_cycles(20);
+    for (int k = 0; k < 5; k++) begin
+      item = send(1, make_ntp(1, 4200 + k, KIND_NTP, 0), KIND_NTP);
+      if (k >= 3) item.force_mask = 1 << OUT_BUSY;
+    end
+    wait_replies();
+    settle(3600);
+    reset_latency(A_LAT_PLAIN);
+    check_counters("kod_busy_ports");
+
+    // RELEASE OF A SENT SLOT
+    // Five replies wait, then over-limit requests arrive back to back while the replies leave.
+    // Each trial moves the launches by one cycle against the arrivals.
+    definite_kod = 0;
+    definite_drop = 0;
+    for (int trial = 0; trial < 16; trial++) begin
+      reg_write(A_LAT_PLAIN, 32'(700 + trial));
+      held.delete();
+      for (int k = 0; k < 5; k++) void'(send(0, make_ntp(0, 3700 + 10 * trial + k, KIND_NTP, 0), KIND_NTP));
+      for (int k = 0; k < 8; k++) held.push_back(send(0, make_ntp(0, 3008 + k % 2, KIND_NTP, 0), KIND_NTP));
+      foreach (held[i]) while (!held[i].done) @(negedge clk_core);
+      foreach (held[i]) begin
+        if (held[i].mask == (1 << OUT_REPLY)) definite_kod++;
+        if (held[i].mask == (1 << OUT_RATE)) definite_drop++;
+      end
+      wait_replies();
+      settle();
+    end
+    $display("kod_release: %0d definite answers, %0d definite drops", definite_kod, definite_drop);
+    if (definite_kod == 0 || definite_drop == 0) fail("bench: kod_release reached one side of the release only");
+    reset_latency(A_LAT_PLAIN);
+    check_counters("kod_release");
+
+    // RELEASE OF AN AUTHENTICATED SLOT
+    // A reply whose digest check fails stops counting in s + 37, and one dropped at its launch
+    // while its exchange runs in s + 67. Each trial moves an over-limit request's decision by
+    // one cycle against that release.
+    reg_write(A_LAT_PLAIN, 32'd1000);
+    for (int variant = 0; variant < 2; variant++) begin
+      int threshold = exchange_delay + (variant == 0 ? 37 : 67) - decision_delay;
+      if (variant == 1) reg_write(A_LAT_AUTH, 32'd40);
+      for (int gap = threshold - 3; gap <= threshold + 2; gap++)
+        auth_release_trial(variant, gap, 4300 + 100 * variant + 10 * (gap - threshold + 3));
+    end
+    reg_write(A_LAT_AUTH, 32'd74);
+    reset_latency(A_LAT_PLAIN);
+    check_counters("kod_auth_release");
+
+    // LINE RATE ON BOTH PORTS
+    // Every over-limit request of a burst is answered.
+    for (int p = 0; p < 2; p++) rate_before[p] = drops_of(p, OUT_RATE);
+    held.delete();
+    for (int k = 0; k < 60; k++)
+      for (int p = 0; p < 2; p++) held.push_back(send(p, make_ntp(p, 3000 + 100 * p + k % 10, KIND_NTP, 0), KIND_NTP));
+    foreach (held[i]) while (!held[i].done) @(negedge clk_core);
+    foreach (held[i])
+      if (held[i].mask != (1 << OUT_REPLY)) fail("bench: kod_line_rate expects every request answered");
+    wait_replies();
+    settle();
+    for (int p = 0; p < 2; p++) expect_rate_drops(p, rate_before[p], 0, "kod_line_rate");
+    check_counters("kod_line_rate");
+
+    // SIGNED KISS-OF-DEATH REPLIES AT LINE RATE ON BOTH PORTS
+    for (int p = 0; p < 2; p++)
+      for (int k = 0; k < 10; k++) void'(send(p, make_ntp(p, 6000 + 100 * p + k, KIND_NTP_AUTH, 9), KIND_NTP_AUTH));
+    wait_replies();
+    settle();
+    for (int p = 0; p < 2; p++) rate_before[p] = drops_of(p, OUT_RATE);
+    held.delete();
+    for (int k = 0; k < 30; k++)
+      for (int p = 0; p < 2; p++)
+        held.push_back(send(p, make_ntp(p, 6000 + 100 * p + k % 10, KIND_NTP_AUTH, 9), KIND_NTP_AUTH));
+    foreach (held[i]) while (!held[i].done) @(negedge clk_core);
+    foreach (held[i])
+      if (held[i].mask != (1 << OUT_REPLY)) fail("bench: kod_line_rate expects every signed request answered");
+    wait_replies();
+    settle();
+    for (int p = 0; p < 2; p++) expect_rate_drops(p, rate_before[p], 0, "kod_line_rate signed");
+    check_counters("kod_line_rate signed");
+
+    // PTP AND OVER-LIMIT NTP AT LINE RATE ON ONE PORT
+    // Each pair of requests brings 238.4 cycles and its replies need 249.0, so the port backs up
+    // to four or five replies. From then on about 9% of the over-limit requests find five and are
+    // dropped, and a PTP reply waits about four wire times behind the others.
+    begin
+      rx_item ptp[$];
+      int dropped = 0;
+      longint wait_max = 0;
+      held.delete();
+      for (int k = 0; k < 120; k++) begin
+        ptp.push_back(send(0, make_ptp(0, 5000 + k, 1'b0), KIND_PTP));
+        held.push_back(send(0, make_ntp(0, 3000 + k % 10, KIND_NTP, 0), KIND_NTP));
+      end
+      wait_replies(40000);
+      settle();
+      for (int k = 60; k < 120; k++) begin
+        if (!held[k].replied) dropped++;
+        if (ptp[k].replied) wait_max = max64(wait_max, ptp[k].launch - ptp[k].c_last);
+      end
+      $display("kod_ptp_mix: %0d of the last 60 over-limit requests dropped, PTP replies up to %0d cycles after their last beats",
+               dropped, wait_max);
+      if (dropped < 2 || dropped > 10) fail($sformatf("kod_ptp_mix: %0d of 60 over-limit requests dropped, expected about 5",
+                                                      dropped));
+      if (wait_max < 350) fail($sformatf("kod_ptp_mix: PTP replies wait at most %0d cycles, expected about 500", wait_max));
+      check_counters("kod_ptp_mix");
+    end
+  endtask
+
   // RUN: RESETS
 
   task automatic traffic_burst(int count, int key_id);
@@ -4237,7 +4791,7 @@
     wait_cycles(900);
     reset_pulse(1'b1, 1'b0);
     reg_access_expect(1'b0, A_CTRL, 3'd2, AHB_ERROR, "core register in the first cycle after the core reset");
-    reg_expect(A_ID, 32'h54535201, "ID after the core reset");
+    reg_expect(A_ID, 32'h54535202, "ID after the core reset");
     wait_core_ready();
     check_counters("core reset");
     configure(1'b1);
@@ -4265,7 +4819,7 @@
     reg_access_expect(1'b1, A_LAT_AUTH, 3'd2, AHB_ERROR, "core register write during the core reset");
     reg_access_expect(1'b1, A_KEY_COMMIT, 3'd2, AHB_ERROR, "key commit during the core reset");
     reg_expect(A_STATUS, 32'h0, "STATUS during the core reset");
-    reg_expect(A_ID, 32'h54535201, "ID during the core reset");
+    reg_expect(A_ID, 32'h54535202, "ID during the core reset");
     hold_and_release(1'b1, 1'b0);
     wait_core_ready();
     reg_expect(A_LAT_AUTH, 32'd74, "LAT_AUTH after a write during the core reset");
@@ -4995,7 +5549,7 @@
     void'($value$plusargs("seed=%d", seed));
     // three fabric cycles to four core cycles, so that a transfer can start at one phase
     if (test_name == "keys" || test_name == "launch" || test_name == "header" || test_name == "pending_writes" ||
-        test_name == "late_reading")
+        test_name == "late_reading" || test_name == "kod")
       fabric_period = core_period * 4.0 / 3.0;
     void'($urandom(seed));
     cfg = new;
@@ -5026,7 +5580,7 @@
     if (test_name != "workload" && test_name != "latency" && test_name != "frames" && test_name != "limiter" &&
         test_name != "time" && test_name != "launch" && test_name != "keys" && test_name != "resets" &&
         test_name != "header" && test_name != "key_drop" && test_name != "pending_writes" &&
-        test_name != "late_reading")
+        test_name != "late_reading" && test_name != "kod")
     begin
       $display("BENCH FAIL unknown test %s", test_name);
       $finish;
@@ -5126,5 +5680,14 @@
       finish_run();
     end
   end
+  initial begin
+    @(start_run);
+    if (test_name == "kod") begin
+      // the late readings share this run, since the sign-off takes twelve runs at most
+      run_late_reading();
+      run_kod();
+      finish_run();
+    end
+  end
 
 endmodule
--- a/design.json
+++ b/design.json
@@ -72,7 +72,7 @@
       "+test=header",
       "+test=key_drop",
       "+test=pending_writes",
-      "+test=late_reading"
+      "+test=kod"
     ]
   },
   "spec": "doc/interface.rst",
