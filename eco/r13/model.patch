--- a/model/sgpm_model.py
+++ b/model/sgpm_model.py
@@ -9,7 +9,7 @@
 # ============================================================================
 
 # Release 1.3 sets 1: results carry ncand - 1 in bits 63:61
-REVISION = 0
+REVISION = 1
 
 SAMPLE_MAX = 1023
 MID = 512
