--- a/design.json
+++ b/design.json
@@ -71,8 +71,8 @@
    "+test=resets +seed=8 +verilator+rand+reset+2",
    "+test=handshake +seed=9",
    "+test=reset_access +seed=10 +verilator+rand+reset+2",
-   "+test=reset_access +seed=11",
-   "+test=sigb +seed=12"
+   "+test=sigb +seed=12",
+   "+test=irq_events +seed=13"
   ]
  },
  "spec": "doc/specification.rst",
