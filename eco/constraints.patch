--- a/constraints/iquitos_cri.common.sdc
+++ b/constraints/iquitos_cri.common.sdc
@@ -19,15 +19,17 @@
 set register_port [at_mean_arrival reg_clk]
 
 # AXI4 read port
+# The host fabric's bridge at the middle of the chip takes 500 ps of the cycle each way.
 set axi_inputs [get_ports -filter "direction == input" axi_*]
-set_input_delay {*}$core -max 400 $axi_inputs
+set_input_delay {*}$core -max 500 $axi_inputs
 set_input_delay {*}$core -min 0 $axi_inputs
 set axi_outputs [get_ports -filter "direction == output" axi_*]
-set_output_delay {*}$core -max 400 $axi_outputs
+set_output_delay {*}$core -max 500 $axi_outputs
 set_output_delay {*}$core -min 0 $axi_outputs
 
 # serializer video
-set_output_delay {*}$core -max 380 [get_ports vid_*]
+# The PHY adapters' retiming mux takes 100 ps more than in the base revision.
+set_output_delay {*}$core -max 480 [get_ports vid_*]
 set_output_delay {*}$core -min 0 [get_ports vid_*]
 
 # register port
