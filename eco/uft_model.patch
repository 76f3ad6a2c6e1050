--- a/model/uft_model.py
+++ b/model/uft_model.py
@@ -241,7 +241,9 @@
         decoded = [self.read(group, bank, rows[bank // 2]) for bank in range(BANKS)]
         error = any(bad for _, _, bad in decoded)
         result = Lookup(error=error)
-        for bank in range(BANKS):
+        # static hits first, each kind in bank order
+        order = sorted(range(BANKS), key=lambda bank: not field(decoded[bank][0], F_STATIC, 1))
+        for bank in order:
             data, _, bad = decoded[bank]
             if is_double(key_type):
                 if bank % 2 or bad or decoded[bank + 1][2]:
