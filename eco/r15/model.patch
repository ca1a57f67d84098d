diff -ruN a/model/sgpm_model.py b/model/sgpm_model.py
--- a/model/sgpm_model.py
+++ b/model/sgpm_model.py
@@ -10,7 +10,8 @@
 
 # Release 1.3 sets 1: results carry ncand - 1 in bits 63:61
 # Release 1.4 sets 2, from tie cells, with the results of release 1.3
-REVISION = 2
+# Release 1.5 sets 3 by a metal-only change; the results are those of 1.3
+REVISION = 3
 
 SAMPLE_MAX = 1023
 MID = 512
