# ============================================================================
# skc_part_b.patch  Revision B protection override, RTL and bench reference
# ============================================================================

--- a/rtl/lk_prot.sv
+++ b/rtl/lk_prot.sv
@@ -27,6 +27,7 @@
   logic       store;
   logic       probe;
   logic       fetch_override;
+  logic       storage_override;
   logic [3:0] key;
   logic       fetch_protect;
   logic       held_r;
@@ -39,12 +40,12 @@
   // ---------------------------------------------------------------------------
   // Request fields
   // ---------------------------------------------------------------------------
-  // The override flag request[45] is only covered by the parity check here.
-  assign request_error  = ~^request;
-  assign fetch_override = request[46];
-  assign probe          = request[44];
-  assign store          = request[43];
-  assign access_key     = request[42:39];
+  assign request_error    = ~^request;
+  assign fetch_override   = request[46];
+  assign storage_override = request[45];
+  assign probe            = request[44];
+  assign store            = request[43];
+  assign access_key       = request[42:39];
 
   assign key           = key_byte[6:3];
   assign fetch_protect = key_byte[2];
@@ -54,11 +55,12 @@
   // ---------------------------------------------------------------------------
   // Allow term
   // ---------------------------------------------------------------------------
-  // Keep this cone shallow. The second stepping adds one more OR term here
-  // in spare gates, and the endpoint must keep slack for it.
+  // The override term for storage key 9 is built in spare gates beside the
+  // P registers and ORed in last, so the rest of this cone stays as it was.
   assign allow = (access_key == 4'd0)
                | (access_key == key)
-               | (~store & (~fetch_protect | fetch_override));
+               | (~store & (~fetch_protect | fetch_override))
+               | (storage_override & (key == 4'd9));
 
   // ---------------------------------------------------------------------------
   // Reference and change update
--- a/tb/skc_bench_pkg.sv
+++ b/tb/skc_bench_pkg.sv
@@ -52,7 +52,8 @@
   function automatic bit request_allowed(logic [47:0] request, kbyte_t held);
     logic [3:0] access_key;
     access_key = request[42:39];
-    return (access_key == 4'd0) || (access_key == held[6:3]) || (!request[43] && (!held[2] || request[46]));
+    return (access_key == 4'd0) || (access_key == held[6:3]) || (!request[43] && (!held[2] || request[46]))
+        || (request[45] && held[6:3] == 4'd9);
   endfunction
 
   function automatic string byte_text(kbyte_t value);
