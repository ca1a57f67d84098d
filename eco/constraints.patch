--- a/constraints/sgpm_common.sdc
+++ b/constraints/sgpm_common.sdc
@@ -128,10 +128,21 @@
 # Clock domain crossings
 # ============================================================================
 
-# Every first stage of a two-flop synchroniser samples the other clock's domain,
-# so only the wire and gate delay into it is bounded.
-set_max_delay 1000 -ignore_clock_latency -to [get_cells {*.meta*}]
-set_false_path -hold -to [get_cells {*.meta*}]
+# Every first stage of a two-flop synchroniser samples the other clock's domain
+# at its data input, so only the wire and gate delay from that clock into the
+# data pin is bounded. The stages of ENABLE and the snapshot request lie in
+# u_status_xfer on clk and sample hclk registers.
+set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_pins {u_status_xfer.*.meta*/D}]
+# The same crossings into clk have no hold relation between the two clocks.
+set_false_path -hold -from [get_clocks hclk] -to [get_pins {u_status_xfer.*.meta*/D}]
+
+# The stages of the acknowledge and the status levels lie in u_regs on hclk
+# and sample clk registers: the same bound from clk into their data pins.
+set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_pins {u_regs.*.meta*/D}]
+# The same crossings into hclk have no hold relation between the two clocks.
+set_false_path -hold -from [get_clocks clk] -to [get_pins {u_regs.*.meta*/D}]
+# The scan input and scan enable of each first stage, and any path into its
+# data pin from its own clock, are timed as every other path in the mode.
 
 # The status snapshot holds still while the hclk side loads it behind the
 # synchronised acknowledge, so its paths into hclk are bounded, not timed.
