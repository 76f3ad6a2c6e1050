--- a/rtl/uft_hit_select.sv
+++ b/rtl/uft_hit_select.sv
@@ -35,17 +35,21 @@
   output logic                             refresh_request
 );
 
-  // lowest-numbered hit
+  // a static hit first, then the lowest-numbered hit
   logic [BANKS_PER_GROUP-1:0] candidate;
+  logic [BANKS_PER_GROUP-1:0] static_candidate;
+  logic [BANKS_PER_GROUP-1:0] preferred;
   logic [BANKS_PER_GROUP-1:0] select;
 
-  assign candidate = hit & {BANKS_PER_GROUP{lookup_read}};
+  assign candidate        = hit & {BANKS_PER_GROUP{lookup_read}};
+  assign static_candidate = candidate & entry_static;
+  assign preferred        = (static_candidate != '0) ? static_candidate : candidate;
 
   always_comb begin
     for (int b = 0; b < BANKS_PER_GROUP; b++) begin
-      select[b] = candidate[b];
+      select[b] = preferred[b];
       for (int lower = 0; lower < b; lower++) begin
-        select[b] = select[b] & ~candidate[lower];
+        select[b] = select[b] & ~preferred[lower];
       end
     end
   end
