--- a/tb/uft_tb.sv
+++ b/tb/uft_tb.sv
@@ -325,9 +325,14 @@
   endfunction
 
   // Bank of the returned hit, the even bank for a pair, or -1 for a miss. The lowest-numbered
-  // hit is returned. The static flags go unused in the base revision.
+  // static hit is returned, and without one the lowest-numbered hit.
   function automatic int hit_choice(input logic [BANKS-1:0] hits, input logic [BANKS-1:0] statics);
     for (int bank = 0; bank < BANKS; bank++) begin
+      if (hits[bank] && statics[bank]) begin
+        return bank;
+      end
+    end
+    for (int bank = 0; bank < BANKS; bank++) begin
       if (hits[bank]) begin
         return bank;
       end
