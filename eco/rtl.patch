diff -ru a/rtl/bpe.sv b/rtl/bpe.sv
--- a/rtl/bpe.sv
+++ b/rtl/bpe.sv
@@ -62,6 +62,7 @@
   logic [2:0] half_window;
   logic [2:0] passes;
   logic [3:0] llr_shift;
+  logic [4:0] app_timeout;
 
   // events and reports
   logic ev_runt;
@@ -251,6 +252,7 @@
     .half_window        (half_window),
     .passes             (passes),
     .llr_shift          (llr_shift),
+    .app_timeout        (app_timeout),
     .ev_runt            (ev_runt),
     .ev_overrun         (ev_overrun),
     .ev_unmatched       (ev_unmatched),
@@ -335,6 +337,7 @@
     .clk                (clk),
     .rst_n              (core_rst_n),
     .llr_shift          (llr_shift),
+    .app_timeout        (app_timeout),
     .bist_busy          (bist_busy),
     .claim              (claim),
     .accept             (accept),
diff -ru a/rtl/bpe_regs.sv b/rtl/bpe_regs.sv
--- a/rtl/bpe_regs.sv
+++ b/rtl/bpe_regs.sv
@@ -20,6 +20,7 @@
   output logic [2:0]            half_window,
   output logic [2:0]            passes,
   output logic [3:0]            llr_shift,
+  output logic [4:0]            app_timeout,
 
   // events and slot state
   input  logic                  ev_runt,
@@ -64,6 +65,7 @@
   localparam logic [7:0] ADDR_BIST_START    = 8'h0B;
   localparam logic [7:0] ADDR_BIST_RESULT   = 8'h0C;
   localparam logic [7:0] ADDR_FRAGMENTS     = 8'h0D;
+  localparam logic [7:0] ADDR_APP_TIMEOUT   = 8'h0E;
 
   localparam int ENTRY_W = 51;
 
@@ -146,12 +148,14 @@
       half_window <= 3'd2;
       passes <= 3'd4;
       llr_shift <= 4'd8;
+      app_timeout <= 5'(WATCHDOG_CYCLES / 128 - 1);
     end else if (write_strobe) begin
       case (access_addr)
         ADDR_CONTROL:   input_enable <= access_wdata[0];
         ADDR_WINDOW:    half_window <= access_wdata[2:0];
         ADDR_PASSES:    passes <= passes_written;
         ADDR_LLR_SHIFT: llr_shift <= access_wdata[3:0];
+        ADDR_APP_TIMEOUT: app_timeout <= access_wdata[4:0];
         default:        ;
       endcase
     end
@@ -226,6 +230,7 @@
       ADDR_LENGTH_ERRORS: read_value[7:0] = length_count;
       ADDR_BIST_RESULT:   read_value[SRAM_COUNT-1:0] = bist_fail;
       ADDR_FRAGMENTS:     read_value[7:0] = fragment_count;
+      ADDR_APP_TIMEOUT:   read_value[4:0] = app_timeout;
       default:            ;
     endcase
   end
diff -ru a/rtl/bpe_sequencer.sv b/rtl/bpe_sequencer.sv
--- a/rtl/bpe_sequencer.sv
+++ b/rtl/bpe_sequencer.sv
@@ -8,6 +8,7 @@
 
   // registers
   input  logic [3:0]                   llr_shift,
+  input  logic [4:0]                   app_timeout,
   input  logic                         bist_busy,
 
   // writer
@@ -94,7 +95,6 @@
 );
 
   localparam int READS = 4 / LANES;
-  localparam logic [11:0] WATCHDOG_LAST = 12'(WATCHDOG_CYCLES - 1);
   localparam logic [4:0] CREDITS = 5'(LLR_FIFO_DEPTH);
 
   // slot state
@@ -113,6 +113,7 @@
   logic [SLOTS-1:0][2:0] next_pass;
   logic [SLOTS-1:0][7:0] slot_carrier;
   logic [SLOTS-1:0][11:0] watchdog;
+  logic [11:0] watchdog_last;
   logic [SLOTS-1:0][15:0] final_phase;
   logic [SLOTS-1:0][15:0] slot_residual;
 
@@ -375,10 +376,14 @@
     end
   end
 
+  // The limit is 128 x (T + 1) cycles. A count at or past it fires, so a limit
+  // lowered below a running count ends that pass at once instead of wrapping.
+  assign watchdog_last = {app_timeout, 7'h7F};
+
   // watchdog expiry, one slot a cycle
   always_comb begin
     for (int s = 0; s < SLOTS; s++) begin
-      expired[s] = app_open[s] && watchdog[s] == WATCHDOG_LAST && !app_match[s];
+      expired[s] = app_open[s] && watchdog[s] >= watchdog_last && !app_match[s];
     end
     abandon_now = expired & ~(expired - SLOTS'(1));
   end
@@ -510,7 +515,7 @@
         end
         if (app_match[s] || app_wait[s]) begin
           watchdog[s] <= 12'd0;
-        end else if (app_open[s] && watchdog[s] != WATCHDOG_LAST) begin
+        end else if (app_open[s] && watchdog[s] < watchdog_last) begin
           watchdog[s] <= watchdog[s] + 12'd1;
         end
 
