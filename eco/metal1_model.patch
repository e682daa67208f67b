--- a/model/pollux_model.py
+++ b/model/pollux_model.py
@@ -40,7 +40,7 @@
 ADDRESS_ID = 0x0000
 ADDRESS_REVISION = 0x001C
 VERSION = 1
-METAL_REVISION = 0x0
+METAL_REVISION = 0x1
 METAL_REVISION_BITS = 4
 
 
