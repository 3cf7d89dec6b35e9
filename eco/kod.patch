--- a/rtl/tsr.sv
+++ b/rtl/tsr.sv
@@ -237,6 +237,7 @@
 
   logic [NUM_PORTS-1:0][BUF_SLOTS-1:0] buf_free;
   logic [NUM_PORTS-1:0][3:0]  buf_used;
+  logic [NUM_PORTS-1:0]       buf_over_half;
   logic [NUM_PORTS-1:0]       leave;
   logic [NUM_PORTS-1:0][1:0]  leave_cls;
   logic [NUM_PORTS-1:0]       leave_vlan;
@@ -370,6 +371,7 @@
       .leave_vlan       (leave_vlan[p]),
       .buf_free         (buf_free[p]),
       .buf_used         (buf_used[p]),
+      .buf_over_half    (buf_over_half[p]),
       .tx_tdata         (tx_tdata[p]),
       .tx_tkeep         (tx_tkeep[p]),
       .tx_tvalid        (tx_tvalid[p]),
@@ -484,6 +486,7 @@
     .ex_ready       (ex_ready),
     .eng_wait       (eng_wait),
     .buf_free       (buf_free),
+    .buf_over_half  (buf_over_half),
     .bc_valid       (bc_valid),
     .bc_pslot       (bc_pslot),
     .bc_bslot       (bc_bslot),
--- a/rtl/tsr_dispatch.sv
+++ b/rtl/tsr_dispatch.sv
@@ -31,6 +31,7 @@
 
   // BUILDERS
   input  logic [NUM_PORTS-1:0][BUF_SLOTS-1:0] buf_free,
+  input  logic [NUM_PORTS-1:0]       buf_over_half,
   output logic [NUM_PORTS-1:0]       bc_valid,
   output logic [NUM_PORTS-1:0]       bc_pslot,
   output logic [NUM_PORTS-1:0][2:0]  bc_bslot,
@@ -128,15 +129,17 @@
     for (int p = 0; p < NUM_PORTS; p++) begin
       for (int s = 0; s < REQ_SLOTS; s++) begin
         logic key_here;
+        logic kod;
         logic passed;
         logic bad_key;
         logic no_room;
         is_auth[p][s]   = slot_rec[p][s].cls == CLS_NTP_AUTH;
         key_here        = key_ready[p][s];
-        passed          = slot_rec[p][s].lim_done & ~slot_rec[p][s].lim_over;
+        kod             = (slot_rec[p][s].cls != CLS_PTP) & ~buf_over_half[p];
+        passed          = slot_rec[p][s].lim_done & (~slot_rec[p][s].lim_over | kod);
         bad_key         = is_auth[p][s] & (slot_rec[p][s].key_unknown | (key_here & ~key_known[p][s]));
         no_room         = ~|buf_free[p] | sch_full;
-        drop_rate[p][s] = req_ready[p][s] & slot_rec[p][s].lim_done & slot_rec[p][s].lim_over;
+        drop_rate[p][s] = req_ready[p][s] & slot_rec[p][s].lim_done & slot_rec[p][s].lim_over & ~kod;
         drop_key[p][s]  = req_ready[p][s] & passed & bad_key;
         drop_busy[p][s] = req_ready[p][s] & passed & ~bad_key & no_room & (~is_auth[p][s] | key_here);
         admit[p][s]     = req_ready[p][s] & passed & ~bad_key & ~no_room & ~port_busy[p]
--- a/rtl/tsr_host.sv
+++ b/rtl/tsr_host.sv
@@ -52,7 +52,7 @@
   input  logic [NUM_PORTS-1:0][NUM_EVENTS-1:0] ev
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h5453_5201;
+  localparam logic [31:0] BLOCK_ID = 32'h5453_5202;
 
   // REGISTER MAP
   localparam logic [11:0] A_ID               = 12'h000;
--- a/rtl/tsr_pkg.sv
+++ b/rtl/tsr_pkg.sv
@@ -110,6 +110,25 @@
   } req_t;
 
   // REPLY FORMATS
+  localparam logic [31:0] KOD_REFID = 32'h5241_5445;   // "RATE"
+
+  // A request is admitted over the limit only as a kiss-of-death, so its over-limit flag puts the
+  // KoD's leap, stratum and reference ID in place of the sampled ones. The engine and the builder
+  // both apply it to the same slot, so the digest covers the header that is sent.
+  function automatic ntp_config_t ntp_reply_fields(
+    input ntp_config_t sampled,
+    input logic        kod
+  );
+    ntp_config_t fields;
+    fields = sampled;
+    if (kod) begin
+      fields.leap = 2'b11;
+      fields.stratum = 8'd0;
+      fields.refid = KOD_REFID;
+    end
+    return fields;
+  endfunction
+
   // The 48-byte NTP reply header, byte 0 in bits 383:376.
   function automatic logic [383:0] ntp_reply_header(
     input req_t        rec,
--- a/rtl/tsr_rx_parser.sv
+++ b/rtl/tsr_rx_parser.sv
@@ -714,7 +714,8 @@
 
   assign blk_rec = slot_rec[blk_slot];
   assign header_rec = slot_rec[header_slot];
-  assign blk_header = ntp_reply_header(header_rec, header_rec.ntp_config);
+  assign blk_header = ntp_reply_header(header_rec, ntp_reply_fields(header_rec.ntp_config,
+                                                                   header_rec.lim_over));
 
   always_comb begin
     case (blk_sel)
--- a/rtl/tsr_tx_builder.sv
+++ b/rtl/tsr_tx_builder.sv
@@ -46,6 +46,7 @@
   // SLOT STATE
   output logic [BUF_SLOTS-1:0] buf_free,
   output logic [3:0]  buf_used,
+  output logic        buf_over_half,
 
   // MAC TRANSMIT
   output logic [31:0] tx_tdata,
@@ -171,11 +172,13 @@
       digest_due <= '0;
       buf_free <= '1;
       buf_used <= '0;
+      buf_over_half <= 1'b0;
     end else begin
       busy <= busy_next;
       eng_wait <= wait_next;
       buf_free <= ~taken_next;
       buf_used <= taken_count;
+      buf_over_half <= taken_count > 4'd4;
       for (int b = 0; b < BUF_SLOTS; b++) begin
         if (alloc_mask[b]) begin
           complete[b] <= 1'b0;
@@ -482,9 +485,10 @@
   assign src_port = ptp_w ? 16'd320 : 16'd123;
   assign dst_port = ptp_w ? 16'd320 : rec_w.client_port;
 
-  // The sampled header fields are selected by header_job, which equals w1_job for every NTP
-  // word, because w1_job already sets the slowest path into the buffer.
-  assign ntp_header = ntp_reply_header(rec_w, slot_rec[header_job].ntp_config);
+  // The sampled header fields and the over-limit flag are selected by header_job, which equals
+  // w1_job for every NTP word, because w1_job already sets the slowest path into the buffer.
+  assign ntp_header = ntp_reply_header(rec_w, ntp_reply_fields(slot_rec[header_job].ntp_config,
+                                                               slot_rec[header_job].lim_over));
 
   // Ethernet, IPv4 and UDP, untagged
   assign head = {
