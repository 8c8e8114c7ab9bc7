--- a/flow/constraints/func.sdc
+++ b/flow/constraints/func.sdc
@@ -35,14 +35,14 @@
 set core_edge [at_mean_arrival clk_core]
 set ring_edge [at_mean_arrival clk_ring]
 
-# Stub bus
+# Stub bus, at the revision B budget
 set stub_ports [get_ports {stub_valid stub_marker stub_data*}]
-set_input_delay {*}$core_edge -max 450 $stub_ports
+set_input_delay {*}$core_edge -max 550 $stub_ports
 set_input_delay {*}$core_edge -min 0 $stub_ports
 
-# Candidate bus
+# Candidate bus, at the revision B budget
 set cand_ports [get_ports {cand_valid cand_first cand_data*}]
-set_output_delay {*}$core_edge -max 400 $cand_ports
+set_output_delay {*}$core_edge -max 500 $cand_ports
 set_output_delay {*}$core_edge -min 0 $cand_ports
 
 # Core scan ports
