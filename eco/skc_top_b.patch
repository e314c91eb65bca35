# ============================================================================
# skc_top_b.patch  Revision B sticky parity bit STATUS.KPERR
# ============================================================================

--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -36,11 +36,18 @@
   // CTRL and STATUS, free clock
   // --------------------------------------------------------------------------
 
-  // These stay on the free clock so that a flop beside them can hold a sticky
-  // status bit that is set by an acknowledgement and cleared by a write.
+  // These stay on the free clock, because the sticky parity bit must catch an
+  // acknowledgement while every gated unit is idle. Its flop and gates are
+  // spare cells beside the others. A set wins over a clear in the same cycle.
   logic [2:0] status_outstanding;
   logic       status_commit_wait;
   logic [7:0] status_kperr_last;
+  logic       status_kperr;
+  logic       kperr_set;
+  logic       kperr_clear;
+
+  assign kperr_set   = perr_valid & (|perr_flags);
+  assign kperr_clear = access & write & write_bit & (address == ADDRESS_STATUS);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -48,6 +55,7 @@
       status_outstanding <= 3'd0;
       status_commit_wait <= 1'b0;
       status_kperr_last  <= '0;
+      status_kperr       <= 1'b0;
     end else begin
       if (access & write & (address == ADDRESS_CTRL)) begin
         hold <= write_bit;
@@ -57,6 +65,7 @@
       if (perr_valid) begin
         status_kperr_last <= perr_flags;
       end
+      status_kperr <= kperr_set | (status_kperr & !kperr_clear);
     end
   end
 
@@ -93,7 +102,7 @@
     case (address)
       ADDRESS_ID:      read_data = ID_VALUE;
       ADDRESS_CTRL:    read_data = {31'd0, hold};
-      ADDRESS_STATUS:  read_data = {16'd0, status_kperr_last, 3'd0, status_commit_wait, status_outstanding, 1'b0};
+      ADDRESS_STATUS:  read_data = {16'd0, status_kperr_last, 3'd0, status_commit_wait, status_outstanding, status_kperr};
       ADDRESS_KSCOUNT: read_data = kscount;
       default:         read_data = 32'd0;
     endcase
