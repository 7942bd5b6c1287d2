--- a/flow/scripts/cts_top.tcl
+++ b/flow/scripts/cts_top.tcl
@@ -421,6 +421,10 @@
     incr fed
   }
   if {$fed == 0} break
+
+  # The moved gates can put a spine net over the fanout limit, and buffers
+  # inserted on stale estimates stop with EST-0104.
+  estimate_parasitics -placement
   split_clock_fanout 8 sg13g2_buf_16
 }
 
--- a/flow/scripts/eco.tcl
+++ b/flow/scripts/eco.tcl
@@ -150,11 +150,13 @@
 # Rerouting the touched nets costs a few tens of ps; with a margin of 0.05 ns
 # sign-off's extraction of the patched top still found two ports 17 and 9 ps
 # short at slow, so the margin is 0.15 ns.
-# The second round keeps the nets as they are.
+# The second round keeps the nets as they are. Its reroute took 0.108 ns
+# from a path that a pin swap had just lifted over a 0.1 ns margin (release
+# 1.2), so its margin is 0.2 ns.
 if {$round == 1} {
   repair_timing -setup -setup_margin 0.15 -repair_tns 100 -skip_buffer_removal
 } else {
-  repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal -skip_buffering -skip_gate_cloning
+  repair_timing -setup -setup_margin 0.2 -repair_tns 100 -skip_buffer_removal -skip_buffering -skip_gate_cloning
 }
 
 # scan data hold
