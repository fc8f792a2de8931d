--- a/rtl/core_registers.sv
+++ b/rtl/core_registers.sv
@@ -13,6 +13,7 @@
   output logic [3:0]   weight_shift,
   output logic [3:0]   reliability_shift,
   input  logic         snapshot_request,
+  input  logic         snapshot_clear,
   output logic         snapshot_acknowledge,
   output logic [211:0] snapshot_bank,
   output logic         core_ready,
@@ -31,6 +32,9 @@
 
   logic                      config_request_sync;
   logic                      snapshot_request_sync;
+  logic                      snapshot_take;
+  logic                      clear_held;
+  logic                      clear_now;
   logic                      copy_now;
   logic                      run_previous;
   logic [COUNTERS-1:0]       events;
@@ -111,11 +115,27 @@
   assign events = {byte_event, frame_event, group_event, drop_event, discard_event, align_error_event,
                    blank_event};
 
-  // saturating status counters
+  // Follow the ring's clear flag until the synchronized request rises, and hold it from then on.
+  // The flag was written with the request, so it has settled by the last load, and the take one
+  // cycle later gives every counter the same decision even if a ring reset changes the flag.
+  assign snapshot_take = snapshot_request_sync && !snapshot_acknowledge;
+  assign clear_now     = snapshot_take && clear_held;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clear_held <= 1'b0;
+    end else if (!snapshot_request_sync) begin
+      clear_held <= snapshot_clear;
+    end
+  end
+
+  // saturating status counters, restarted from the event of the take cycle on a clearing snapshot
   for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
         counters[i] <= '0;
+      end else if (clear_now) begin
+        counters[i] <= {15'd0, events[i] && (run_previous || i == COUNTERS - 1)};
       end else if (events[i] && (run_previous || i == COUNTERS - 1) && counters[i] != 16'hFFFF) begin
         counters[i] <= counters[i] + 16'd1;
       end
@@ -126,7 +146,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       snapshot_bank <= '0;
-    end else if (snapshot_request_sync && !snapshot_acknowledge) begin
+    end else if (snapshot_take) begin
       snapshot_bank <= {frame_open, trained, counters};
     end
   end
--- a/rtl/lohja_demod.sv
+++ b/rtl/lohja_demod.sv
@@ -438,6 +438,7 @@
   logic         config_acknowledge;
   logic         snapshot_request;
   logic         snapshot_acknowledge;
+  logic         snapshot_clear;
   logic [211:0] snapshot_bank;
   logic         core_ready;
 
@@ -454,6 +455,7 @@
     .weight_shift        (weight_shift),
     .reliability_shift   (reliability_shift),
     .snapshot_request    (snapshot_request),
+    .snapshot_clear      (snapshot_clear),
     .snapshot_acknowledge(snapshot_acknowledge),
     .snapshot_bank       (snapshot_bank),
     .core_ready          (core_ready),
@@ -497,6 +499,7 @@
     .staging_bank        (staging_bank),
     .config_acknowledge  (config_acknowledge),
     .snapshot_request    (snapshot_request),
+    .snapshot_clear      (snapshot_clear),
     .snapshot_acknowledge(snapshot_acknowledge),
     .snapshot_bank       (snapshot_bank),
     .core_ready          (core_ready)
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -11,6 +11,7 @@
   output logic [19:0]  staging_bank,
   input  logic         config_acknowledge,
   output logic         snapshot_request,
+  output logic         snapshot_clear,
   input  logic         snapshot_acknowledge,
   input  logic [211:0] snapshot_bank,
   input  logic         core_ready
@@ -19,7 +20,7 @@
   localparam logic [5:0]  NODE         = 6'd5;
   localparam logic [1:0]  OP_READ      = 2'd1;
   localparam logic [1:0]  OP_WRITE     = 2'd2;
-  localparam logic [31:0] IDENTIFIER   = 32'h4C4A0001;
+  localparam logic [31:0] IDENTIFIER   = 32'h4C4A0002;
   localparam logic [31:0] NOT_READY    = 32'h80000000;
   localparam logic [31:0] SNAPSHOTTING = 32'h40000000;
 
@@ -29,6 +30,7 @@
   localparam logic [7:0]  TRACKING        = 8'h02;
   localparam logic [7:0]  COMMIT          = 8'h08;
   localparam logic [7:0]  SNAPSHOT        = 8'h09;
+  localparam logic [7:0]  SNAPSHOT_CLEAR  = 8'h0A;
   localparam logic [7:0]  ID              = 8'h1F;
 
   typedef enum logic [1:0] {
@@ -64,6 +66,7 @@
   logic        core_ready_sync;
   logic        core_ready_previous;
   logic        snapshot_busy;
+  logic        snapshot_write;
 
   logic [7:0]        read_address;
   logic [12:0][15:0] bank_counters;
@@ -206,18 +209,29 @@
   end
 
   // snapshot request
-  assign snapshot_busy = snapshot_request || snapshot_acknowledge_sync;
+  assign snapshot_busy  = snapshot_request || snapshot_acknowledge_sync;
+  assign snapshot_write = write_strobe && (address == SNAPSHOT || address == SNAPSHOT_CLEAR);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       snapshot_request <= 1'b0;
     end else if (snapshot_acknowledge_sync) begin
       snapshot_request <= 1'b0;
-    end else if (write_strobe && address == SNAPSHOT) begin
+    end else if (snapshot_write) begin
       snapshot_request <= 1'b1;
     end
   end
 
+  // The clear flag goes with the request and is held until the next one, so that the core can
+  // read it at any time while the request is up.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      snapshot_clear <= 1'b0;
+    end else if (snapshot_write && !snapshot_busy) begin
+      snapshot_clear <= address == SNAPSHOT_CLEAR;
+    end
+  end
+
   // Select the status value. The bank is read only while no snapshot is in progress, so it is
   // stable whenever it is taken.
   assign read_address  = ring_in_data[7:0];
@@ -243,7 +257,7 @@
       BLANK_THRESHOLD: read_value = {21'd0, blank_threshold};
       TRACKING: read_value = {24'd0, reliability_shift, weight_shift};
       COMMIT: read_value = {30'd0, commit_pending, !bank_free};
-      SNAPSHOT: read_value = {31'd0, snapshot_busy};
+      SNAPSHOT, SNAPSHOT_CLEAR: read_value = {30'd0, snapshot_clear, snapshot_busy};
       8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17, 8'h18, 8'h19, 8'h1A, 8'h1B, 8'h1C,
       8'h1D: read_value = status_value;
       ID: read_value = IDENTIFIER;
