diff --git a/constraints/wre_chip_func.sdc b/constraints/wre_chip_func.sdc
index 3e64480..e761065 100644
--- a/constraints/wre_chip_func.sdc
+++ b/constraints/wre_chip_func.sdc
@@ -37,6 +37,11 @@ set_case_analysis 0 [get_ports scan_enable]
 # board
 set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
 set_load 10.0 [all_outputs]
+# The kit's standard-cell Liberty sets default_max_fanout 8 on every cell,
+# and sign-off holds every net to it, clock nets too. This line gives the
+# flow's repairs the same limit; slew and capacitance limits are the
+# Liberty's own. The reset, scan enable and test mode nets get trees by
+# location in the placement stage, eight loads a buffer.
 set_max_fanout 8 [current_design]
 
 # raster link
@@ -94,33 +99,59 @@ set_false_path -setup -fall_from [get_clocks out_clk] -rise_to [get_clocks raste
 set_false_path -hold -rise_from [get_clocks out_clk] -fall_to [get_clocks raster_clk]
 set_false_path -hold -fall_from [get_clocks out_clk] -rise_to [get_clocks raster_clk]
 
-# raster delay tap
-# The data delay line is timed at the tap that the replica calibration picks
-# at each corner in this layout, as scripts/calibrated_taps.tcl measures it.
-# The flow, which has no corner name, times the slow corner's tap.
-set calibrated_taps {slow_1p08V_125C 4 typ_1p20V_25C 7 fast_1p32V_m40C 10}
-set tap [dict get $calibrated_taps slow_1p08V_125C]
+# raster delay code
+# The data delay line is timed at the code that the replica calibration picks
+# at each corner in this layout, from the replica count that
+# scripts/calibrated_taps.tcl measures. Slope and offset are read from the
+# calibration's tie cells, so the code follows the netlist. The flow, which
+# has no corner name, times the slow corner's code.
+set calibrated_counts {slow_1p08V_125C 29 typ_1p20V_25C 47 fast_1p32V_m40C 72}
+set count [dict get $calibrated_counts slow_1p08V_125C]
 if {[info exists ::env(SIGNOFF_CORNER)]} {
-    set tap [dict get $calibrated_taps $::env(SIGNOFF_CORNER)]
+    set count [dict get $calibrated_counts $::env(SIGNOFF_CORNER)]
 }
-set tap_pins [get_pins {u_core.u_output_link.tap_active*/Q}]
-if {[llength $tap_pins] != 4} {
-    error "expected four tap register outputs, found [llength $tap_pins]"
+set calibration [dict create slope 0 offset 0]
+foreach {field width} {slope 6 offset 12} {
+    set ties [get_cells u_core.u_output_link.u_calibration_setting.g_${field}*]
+    if {[llength $ties] != $width} {
+        error "expected $width $field tie cells, found [llength $ties]"
+    }
+    foreach tie $ties {
+        regexp {g_[a-z]+\\?\[([0-9]+)\\?\]} [get_full_name $tie] -> bit
+        if {[get_property $tie ref_name] eq "sg13g2_tiehi"} {
+            dict set calibration $field [expr {[dict get $calibration $field] | (1 << $bit)}]
+        }
+    }
 }
-foreach pin $tap_pins {
-    if {![regexp {tap_active\\?\[([0-3])\\?\]} [get_full_name $pin] -> bit]} {
-        error "tap register output [get_full_name $pin] has no bit index"
+set offset [dict get $calibration offset]
+if {$offset >= 2048} {
+    set offset [expr {$offset - 4096}]
+}
+set position [expr {[dict get $calibration slope] * $count - $offset}]
+set code [dict create \
+    tap_active [expr {$position < 0 ? 0 : ($position >= 4096 ? 15 : $position >> 8)}] \
+    fine_tap_active [expr {$position < 0 ? 0 : ($position >= 4096 ? 7 : (($position & 255) * 96 + 2048) >> 12)}]]
+foreach {register width} {tap_active 4 fine_tap_active 3} {
+    set code_pins [get_pins u_core.u_output_link.${register}*/Q]
+    if {[llength $code_pins] != $width} {
+        error "expected $width $register outputs, found [llength $code_pins]"
+    }
+    foreach pin $code_pins {
+        if {![regexp {_active\\?\[([0-9])\\?\]} [get_full_name $pin] -> bit]} {
+            error "code register output [get_full_name $pin] has no bit index"
+        }
+        # the code registers hold the calibrated code through every record
+        set_case_analysis [expr {([dict get $code $register] >> $bit) & 1}] $pin
     }
-    # the tap register holds the calibrated tap through every record
-    set_case_analysis [expr {($tap >> $bit) & 1}] $pin
 }
 
 # calibration replica
-# The replica measures how far an edge travels in half a period, so each
+# The replica measures how far an edge travels in one out_clk period, so each
 # sample register beyond the count misses setup by design. Only the count
-# register reads the samples, half a period later, and the testbench's
-# calibration run (test=reset_output) checks the count and tap that follow.
-set_false_path -from [get_cells {u_core.u_output_link.replica_launch*}] \
+# register reads the samples, a period later, and the testbench's
+# calibration run (test=reset_output) checks the count and code that follow.
+# Hold stays timed: the launch pulse ends at the sampling edge.
+set_false_path -setup -from [get_cells {u_core.u_output_link.replica_launch*}] \
     -to [get_cells {u_core.u_output_link.replica_sample*}]
 
 # host update port
diff --git a/constraints/wre_chip_scan.sdc b/constraints/wre_chip_scan.sdc
index e3f19a3..4dd312e 100644
--- a/constraints/wre_chip_scan.sdc
+++ b/constraints/wre_chip_scan.sdc
@@ -33,6 +33,11 @@ set_case_analysis 1 [get_ports rst_n]
 # board
 set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
 set_load 10.0 [all_outputs]
+# The kit's standard-cell Liberty sets default_max_fanout 8 on every cell,
+# and sign-off holds every net to it, clock nets too. This line gives the
+# flow's repairs the same limit; slew and capacitance limits are the
+# Liberty's own. The reset, scan enable and test mode nets get trees by
+# location in the placement stage, eight loads a buffer.
 set_max_fanout 8 [current_design]
 
 # scan ports
@@ -92,8 +97,8 @@ foreach launch $source_clocks {
 
 # calibration replica
 # each replica sample register beyond the count misses setup by design, as
-# in the func mode
-set_false_path -from [get_cells {u_core.u_output_link.replica_launch*}] \
+# in the func mode, and hold stays timed
+set_false_path -setup -from [get_cells {u_core.u_output_link.replica_launch*}] \
     -to [get_cells {u_core.u_output_link.replica_sample*}]
 
 # raster half-registers
