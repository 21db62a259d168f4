diff --git a/Makefile b/Makefile
index 01aee0e..961994c 100644
--- a/Makefile
+++ b/Makefile
@@ -165,18 +165,30 @@ check-floorplan: place
 check-floorplan-final: final
 	CHECK_ODB=$(BUILD)/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl
 
-# the constraints time each corner at the tap that the calibration picks in
-# the routed layout, with the sign-off command's own extraction
+# the constraints time each corner at the replica count that the routed
+# layout gives on the sign-off command's own extraction, and the calibration
+# must put each corner's position within the specification's fit residual of
+# the balance that the raster budget finds
 SIGNOFF_OUT ?= build/signoff/wre_chip
-TAP_CHECK = TAP_ODB=$(BUILD)/6_final.odb TAP_SDC=$(SDC_FUNC) $(OPENROAD) scripts/calibrated_taps.tcl
-check-taps: final
-	TAP_CORNER=slow_1p08V_125C TAP_LIBS="$(LIBS_SLOW)" TAP_SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef $(TAP_CHECK)
-	TAP_CORNER=typ_1p20V_25C TAP_LIBS="$(LIBS_TYP)" TAP_SPEF=$(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef $(TAP_CHECK)
-	TAP_CORNER=fast_1p32V_m40C TAP_LIBS="$(LIBS_FAST)" TAP_SPEF=$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef $(TAP_CHECK)
-
-# the raster window at each corner's calibrated tap and the taps on either
-# side, where drift between two measurements can leave the line, one corner
-# a session
+TAP_RESIDUAL_NS := 0.020
+TAP_CHECK = TAP_ODB=$(BUILD)/6_final.odb TAP_SDC=$(SDC_FUNC) TAP_RESIDUAL_NS=$(TAP_RESIDUAL_NS) \
+	$(OPENROAD) scripts/calibrated_taps.tcl
+check-taps: final raster-budget
+	status=0; \
+	$(foreach corner,$(WINDOW_CORNERS),TAP_CORNER=$(corner) TAP_LIBS="$(LIBS_$(corner))" \
+		TAP_SPEF=$(SIGNOFF_OUT)/parasitics/$(corner).spef TAP_BUDGET=$(REPORT_DIR)/raster_budget_$(corner).txt \
+		$(TAP_CHECK) | tee $(REPORT_DIR)/calibrated_taps_$(corner).txt || status=1;) \
+	counts=""; \
+	for corner in $(WINDOW_CORNERS); do \
+		count=$$(sed -n 's/^replica count //p' $(REPORT_DIR)/calibrated_taps_$$corner.txt); \
+		counts="$$counts $$corner $${count:-none}"; \
+	done; \
+	echo "measured: set calibrated_counts {$${counts# }}"; \
+	exit $$status
+
+# the raster window at the codes of every replica count from 5% below each
+# corner's calibrated count less one to 5% above it plus one, and at every
+# fine tap of its coarse tap, one corner a session
 WINDOW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
 LIBS_slow_1p08V_125C = $(LIBS_SLOW)
 LIBS_typ_1p20V_25C = $(LIBS_TYP)
@@ -184,15 +196,21 @@ LIBS_fast_1p32V_m40C = $(LIBS_FAST)
 window_corner = WINDOW_ODB=$(BUILD)/6_final.odb WINDOW_CORNER=$(1) WINDOW_LIBS="$(LIBS_$(1))" \
 	WINDOW_SPEF=$(SIGNOFF_OUT)/parasitics/$(1).spef $(OPENROAD)
 check-raster-window: final
+	@mkdir -p $(REPORT_DIR)
 	status=0; \
-	$(foreach corner,$(WINDOW_CORNERS),$(call window_corner,$(corner)) scripts/raster_window.tcl || status=1;) \
+	$(foreach corner,$(WINDOW_CORNERS),$(call window_corner,$(corner)) scripts/raster_window.tcl \
+		| tee $(REPORT_DIR)/raster_window_$(corner).txt || status=1;) \
 	exit $$status
 
-# the stages of the worst raster paths at each calibrated tap
+# the stages of the worst raster paths at each calibrated code, the balance
+# of setup and hold and the fine taps' steps
 raster-budget: final
 	@mkdir -p $(REPORT_DIR)
+	status=0; \
 	$(foreach corner,$(WINDOW_CORNERS),$(call window_corner,$(corner)) scripts/raster_budget.tcl \
-		> $(REPORT_DIR)/raster_budget_$(corner).txt &&) true
+		> $(REPORT_DIR)/raster_budget_$(corner).txt || status=1; \
+		grep -E '^(FAIL|$(corner):|balance|mean fine step|code [0-9])' $(REPORT_DIR)/raster_budget_$(corner).txt;) \
+	exit $$status
 
 # the worst core_clk path and the node SRAM read and address paths at the
 # slow corner on the sign-off extraction, with the Liberty files that the
diff --git a/scripts/calibrated_taps.tcl b/scripts/calibrated_taps.tcl
index 2ef7627..65c9ec1 100644
--- a/scripts/calibrated_taps.tcl
+++ b/scripts/calibrated_taps.tcl
@@ -1,7 +1,11 @@
 # usage: openroad -exit -no_init scripts/calibrated_taps.tcl
 # with TAP_ODB, TAP_LIBS (one corner's Liberty files), optionally TAP_SPEF;
 # with TAP_CORNER and TAP_SDC it fails unless the constraints time that
-# corner at the tap that the calibration chooses in this layout
+# corner at the replica count that this layout gives, and with TAP_BUDGET
+# (that corner's raster budget) and TAP_RESIDUAL_NS unless the calibration's
+# position lies that close to the balance of setup and hold
+source [file join [file dirname [info script]] calibration.tcl]
+
 read_lef $::env(TECH_LEF)
 foreach lef $::env(CELL_LEFS) {
     read_lef $lef
@@ -13,6 +17,10 @@ read_db $::env(TAP_ODB)
 create_clock -name out_clk -period 20.0 [get_ports out_clk]
 set_propagated_clock [all_clocks]
 if {[info exists ::env(TAP_SPEF)] && $::env(TAP_SPEF) ne ""} {
+    if {![file isfile $::env(TAP_SPEF)]} {
+        puts "FAIL: no extraction at $::env(TAP_SPEF)"
+        exit 1
+    }
     read_spef $::env(TAP_SPEF)
 } else {
     source $::env(PLATFORM_DIR)/setRC.tcl
@@ -20,56 +28,85 @@ if {[info exists ::env(TAP_SPEF)] && $::env(TAP_SPEF) ne ""} {
 }
 
 # the replica's edge leaves replica_launch at a rising edge and is sampled
-# by replica_sample[k] at the next falling edge, so tap k has passed when
-# its half-cycle path has setup slack
+# by replica_sample[k] at the next rising edge, so cell k has passed when
+# its one-period path has setup slack; an edge that passes all 96 counts 95
 set launch [get_cells {u_core.u_output_link.replica_launch*}]
 if {[llength $launch] != 1} {
-    error "replica launch register not found"
+    puts "FAIL: replica launch register not found"
+    exit 1
 }
 set samples [dict create]
 foreach cell [get_cells {u_core.u_output_link.replica_sample*}] {
-    if {[regexp {replica_sample\\?\[([0-9]+)\\?\]} [get_full_name $cell] -> position]} {
-        dict set samples $position $cell
+    if {[regexp {replica_sample\\?\[([0-9]+)\\?\]} [get_full_name $cell] -> index]} {
+        dict set samples $index $cell
     }
 }
 set count 0
 set passed_run 1
-for {set position 0} {$position < 64} {incr position} {
-    if {![dict exists $samples $position]} {
-        error "replica sample register $position not found"
+for {set index 0} {$index < 96} {incr index} {
+    if {![dict exists $samples $index]} {
+        puts "FAIL: replica sample register $index not found"
+        exit 1
     }
-    set path [lindex [find_timing_paths -from $launch -to [dict get $samples $position] -path_delay max] 0]
+    set path [lindex [find_timing_paths -from $launch -to [dict get $samples $index] -path_delay max] 0]
     if {$path eq ""} {
-        error "no path to replica sample register $position"
+        puts "FAIL: no path to replica sample register $index"
+        exit 1
     }
-    set slack [$path slack]
-    if {$slack >= 0 && $passed_run} {
+    if {[$path slack] >= 0 && $passed_run} {
         incr count
     } else {
         set passed_run 0
     }
 }
-set scaled [expr {35 * $count + 64}]
-set tap [expr {min(15, $scaled >> 7)}]
+set count [expr {min(95, $count)}]
+lassign [calibration_setting] slope offset
+lassign [calibration_code $count $slope $offset] position coarse fine
 puts "replica count $count"
-puts "calibrated tap $tap"
+puts "calibration slope $slope, offset $offset"
+puts "calibrated code $coarse/$fine at position $position"
 
+set failures {}
 if {[info exists ::env(TAP_SDC)]} {
-    set handle [open $::env(TAP_SDC)]
-    set text [read $handle]
-    close $handle
-    if {![regexp -line {^set calibrated_taps \{(.*)\}$} $text -> table]} {
-        puts "FAIL: no calibrated_taps table in $::env(TAP_SDC)"
+    set timed [calibrated_count $::env(TAP_SDC) $::env(TAP_CORNER)]
+    if {$timed != $count} {
+        lassign [calibration_code $timed $slope $offset] - timed_coarse timed_fine
+        lappend failures "$::env(TAP_CORNER) is timed at count $timed (code $timed_coarse/$timed_fine),\
+            the replica counts $count (code $coarse/$fine)"
+    }
+}
+
+# balance from the raster budget, in 1/256 of a coarse tap
+if {[info exists ::env(TAP_BUDGET)]} {
+    if {![info exists ::env(TAP_RESIDUAL_NS)]} {
+        puts "FAIL: TAP_BUDGET needs TAP_RESIDUAL_NS"
         exit 1
     }
-    if {![dict exists $table $::env(TAP_CORNER)]} {
-        puts "FAIL: $::env(TAP_SDC) gives no tap for $::env(TAP_CORNER)"
+    if {![file isfile $::env(TAP_BUDGET)]} {
+        puts "FAIL: no raster budget at $::env(TAP_BUDGET)"
         exit 1
     }
-    set timed [dict get $table $::env(TAP_CORNER)]
-    if {$timed != $tap} {
-        puts "FAIL: $::env(TAP_CORNER) is timed at tap $timed, the calibration picks $tap"
+    set handle [open $::env(TAP_BUDGET)]
+    set text [read $handle]
+    close $handle
+    set number {(-?[0-9]+\.[0-9]+)}
+    if {![regexp -line "^balance position $number, coarse step $number ns\$" $text -> balance step]} {
+        puts "FAIL: $::env(TAP_BUDGET) gives no balance position"
         exit 1
     }
-    puts "ok: $::env(TAP_CORNER) is timed at the calibrated tap $tap"
+    set residual [expr {$position - $balance}]
+    set residual_ns [expr {$residual / 256.0 * $step}]
+    puts [format "balance position %.1f, residual %+.1f/256 of a coarse tap, %+.4f ns" $balance $residual $residual_ns]
+    if {abs($residual_ns) > $::env(TAP_RESIDUAL_NS)} {
+        lappend failures [format "position %d lies %+.4f ns from the balance, %.3f ns allowed" \
+            $position $residual_ns $::env(TAP_RESIDUAL_NS)]
+    }
+}
+
+foreach failure $failures {
+    puts "FAIL: $failure"
+}
+if {[llength $failures]} {
+    exit 1
 }
+puts "ok: replica count $count, code $coarse/$fine"
diff --git a/scripts/calibration.tcl b/scripts/calibration.tcl
new file mode 100644
index 0000000..22a3f3d
--- /dev/null
+++ b/scripts/calibration.tcl
@@ -0,0 +1,60 @@
+# slope and offset as the calibration's tie cells hold them, {slope offset}
+proc calibration_setting {} {
+    set setting [dict create slope 0 offset 0]
+    foreach {field width} {slope 6 offset 12} {
+        set ties [get_cells -quiet u_core.u_output_link.u_calibration_setting.g_${field}*]
+        if {[llength $ties] != $width} {
+            puts "FAIL: expected $width $field tie cells, found [llength $ties]"
+            exit 1
+        }
+        foreach tie $ties {
+            if {![regexp {g_[a-z]+\\?\[([0-9]+)\\?\]} [get_full_name $tie] -> bit]} {
+                puts "FAIL: tie cell [get_full_name $tie] has no bit index"
+                exit 1
+            }
+            switch -- [get_property $tie ref_name] {
+                sg13g2_tiehi { dict set setting $field [expr {[dict get $setting $field] | (1 << $bit)}] }
+                sg13g2_tielo {}
+                default {
+                    puts "FAIL: [get_full_name $tie] is a [get_property $tie ref_name], not a tie cell"
+                    exit 1
+                }
+            }
+        }
+    }
+    set offset [dict get $setting offset]
+    if {$offset >= 2048} {
+        set offset [expr {$offset - 4096}]
+    }
+    return [list [dict get $setting slope] $offset]
+}
+
+# the RTL's fine steps to a coarse step, times 16; the window and budget
+# checks stop where the constraints hold another code than this gives
+set fine_ratio 96
+
+# position in 1/256 of a coarse tap and the code of one replica count,
+# {position coarse fine}
+proc calibration_code {count slope offset} {
+    set position [expr {$slope * $count - $offset}]
+    if {$position < 0} {
+        return [list $position 0 0]
+    }
+    if {$position >= 4096} {
+        return [list $position 15 7]
+    }
+    return [list $position [expr {$position >> 8}] [expr {(($position & 255) * $::fine_ratio + 2048) >> 12}]]
+}
+
+# the replica count that the constraints give one corner
+proc calibrated_count {sdc corner} {
+    set handle [open $sdc]
+    set text [read $handle]
+    close $handle
+    if {![regexp -line {^set calibrated_counts \{(.*)\}$} $text -> table] ||
+        ![dict exists $table $corner]} {
+        puts "FAIL: no calibrated count for $corner in $sdc"
+        exit 1
+    }
+    return [dict get $table $corner]
+}
diff --git a/scripts/io.mk b/scripts/io.mk
index 3a0c191..6947503 100644
--- a/scripts/io.mk
+++ b/scripts/io.mk
@@ -29,8 +29,8 @@ sensor-arcs:
 	tail -n 24 $(SENSOR_ARCS_DIR)/$(mode)_$(corner).log;)) \
 	exit $$status
 
-# raster window at each corner's calibrated tap and the taps either side,
-# then every port in both modes; the summary fails on any miss
+# raster window at the codes around each corner's calibrated count and at
+# every fine tap, then every port in both modes; the summary fails on any miss
 IO_RUN = IO_ODB=$(BUILD)/6_final.odb $(OPENROAD) scripts/io_timing.tcl
 io-timing:
 	@mkdir -p $(IO_DIR)
diff --git a/scripts/io_summary.py b/scripts/io_summary.py
index 2c4f471..29ffb5a 100644
--- a/scripts/io_summary.py
+++ b/scripts/io_summary.py
@@ -6,8 +6,9 @@ from pathlib import Path
 
 GROUP_ROW = re.compile(r"^(?P<group>[a-z][a-z ]*?)\s+(?P<ports>\d+)\s+(?P<setup_count>\d+)\s+(?P<hold_count>\d+)"
                        r"\s+(?P<setup>-?\d+\.\d+|-)\s+(?P<hold>-?\d+\.\d+|-)$")
-TAP_HEADER = re.compile(r"^tap\s+setup_ns\s+hold_ns$")
-TAP_ROW = re.compile(r"^(?P<tap>\d+)\s+(?P<setup>-?\d+\.\d+)\s+(?P<hold>-?\d+\.\d+)$")
+CODE_HEADER = re.compile(r"^count\s+code\s+setup_ns\s+hold_ns\s+case$")
+CODE_ROW = re.compile(r"^(?P<count>\d+|-)\s+(?P<code>\d+/\d)\s+(?P<setup>-?\d+\.\d+)\s+(?P<hold>-?\d+\.\d+)"
+                      r"\s+(?P<case>\S.*)$")
 SLACK_MISS = re.compile(r"^(?P<port>\S+) (?P<side>setup|hold) slack (?P<slack>-\d+\.\d+) ns$")
 
 
@@ -39,22 +40,22 @@ def read_groups(path):
     return groups, misses
 
 
-def read_taps(path):
+def read_codes(path):
     if not path.is_file():
         raise ReportError(f"{path} is missing")
     lines = [line.strip() for line in path.read_text().splitlines()]
-    headers = [number for number, line in enumerate(lines) if TAP_HEADER.match(line)]
+    headers = [number for number, line in enumerate(lines) if CODE_HEADER.match(line)]
     if len(headers) != 1:
-        raise ReportError(f"{path.name}: no tap table")
-    taps = []
+        raise ReportError(f"{path.name}: no code table")
+    codes = []
     for line in lines[headers[0] + 1:]:
-        match = TAP_ROW.match(line)
+        match = CODE_ROW.match(line)
         if not match:
             break
-        taps.append((int(match["tap"]), float(match["setup"]), float(match["hold"])))
-    if not taps:
-        raise ReportError(f"{path.name}: the tap table is empty")
-    return taps
+        codes.append((match["count"], match["code"], float(match["setup"]), float(match["hold"]), match["case"]))
+    if not codes:
+        raise ReportError(f"{path.name}: the code table is empty")
+    return codes
 
 
 def main():
@@ -77,11 +78,12 @@ def main():
             worst = min(slacks, key=lambda match: float(match["slack"]))
             misses.append(f"{name}: {len(slacks)} port sides miss, worst {worst['port']} {worst['side']} "
                           f"{worst['slack']} ns")
-    windows = {corner: read_taps(options.dir / f"raster_window_{corner}.log") for corner in options.corners}
-    for corner, taps in windows.items():
-        for tap, setup, hold in taps:
+    windows = {corner: read_codes(options.dir / f"raster_window_{corner}.log") for corner in options.corners}
+    for corner, codes in windows.items():
+        for count, code, setup, hold, case in codes:
             if setup < 0 or hold < 0:
-                misses.append(f"raster window {corner}: tap {tap} setup {setup:.3f} ns, hold {hold:.3f} ns")
+                misses.append(f"raster window {corner}: count {count}, code {code} ({case}) setup {setup:.3f} ns, "
+                              f"hold {hold:.3f} ns")
 
     order = []
     for groups in results.values():
@@ -100,11 +102,12 @@ def main():
             cells.append("untimed" if setup == hold == "-" else f"{setup} / {hold}")
         lines.append(f"{group:<20}" + "".join(f"{cell:>{width}}" for cell in cells))
 
-    lines += ["", "raster window at the calibrated tap and the taps either side, func mode", ""]
-    lines.append(f"{'corner':<18}{'tap':>5}{'setup':>9}{'hold':>9}")
-    for corner, taps in windows.items():
-        for tap, setup, hold in taps:
-            lines.append(f"{corner:<18}{tap:>5}{setup:>9.3f}{hold:>9.3f}")
+    lines += ["", "raster window at the codes of the counts around each calibrated count and at every fine tap,",
+              "func mode", ""]
+    lines.append(f"{'corner':<18}{'count':>6}{'code':>6}{'setup':>9}{'hold':>9}  case")
+    for corner, codes in windows.items():
+        for count, code, setup, hold, case in codes:
+            lines.append(f"{corner:<18}{count:>6}{code:>6}{setup:>9.3f}{hold:>9.3f}  {case}")
 
     lines.append("")
     if misses:
diff --git a/scripts/raster_budget.tcl b/scripts/raster_budget.tcl
index 62c3a9e..11b83b0 100644
--- a/scripts/raster_budget.tcl
+++ b/scripts/raster_budget.tcl
@@ -1,9 +1,9 @@
 # usage: openroad -exit -no_init scripts/raster_budget.tcl
 # with WINDOW_ODB, WINDOW_LIBS, WINDOW_CORNER, optionally WINDOW_SPEF and
 # WINDOW_PORTS (some raster ports alone); breaks the worst setup and hold
-# paths to the raster pads at the corner's calibrated tap into their stages,
-# splits the window into what each takes, and finds where setup and hold
-# balance over the taps
+# paths to the raster pads at the corner's calibrated code into their stages,
+# splits the window into what each takes, finds where setup and hold balance
+# over the coarse taps at fine tap 0, and measures the fine taps' steps
 source [file join [file dirname [info script]] raster_corner.tcl]
 
 # the constraints derate every cell and net of these paths by 5%
@@ -14,6 +14,9 @@ proc fail {message} {
     exit 1
 }
 
+# the select tree is every out_clk buffer ahead of the DDR muxes' and the
+# clock mux's selects, numbered from the pad by read_path; the wires into
+# it and into the selects are stages of their own
 proc stage_of {pin cell} {
     if {$cell eq "in"} {
         return "out_clk port"
@@ -22,24 +25,33 @@ proc stage_of {pin cell} {
     if {[llength $lib_pin] != 1} {
         fail "no Liberty pin for $pin ($cell)"
     }
-    if {[get_property $lib_pin direction] eq "input"} {
-        return routing
-    }
     set inst [file dirname $pin]
+    set stage ""
     switch -glob -- $inst {
-        u_pad_out_clk { return "out_clk pad" }
-        *u_ddr_mux - *u_clock_mux { return "DDR mux select" }
-        *u_delay_line.*g_cell* { return "delay cells" }
-        *u_delay_line.* { return "tap muxes" }
-        scan_select* - pad_match* { return "test-mode mux" }
-        *.rise_hold* - *.fall_hold* { return "half register" }
-        u_pad_raster*_driver { return "pad driver" }
-        u_pad_raster* { return "output pad" }
+        u_pad_out_clk { set stage "out_clk pad" }
+        *u_ddr_mux - *u_clock_mux { set stage "DDR mux select" }
+        *u_delay_line.*g_fine_cell* { set stage "fine line" }
+        *u_delay_line.*g_cell* { set stage "delay cells" }
+        *u_delay_line.*fine_* { set stage "fine muxes" }
+        *u_delay_line.* { set stage "tap muxes" }
+        scan_select* - pad_match* { set stage "test-mode mux" }
+        *.rise_hold* - *.fall_hold* { set stage "half register" }
+        u_pad_raster*_driver { set stage "pad driver" }
+        u_pad_raster* { set stage "output pad" }
+    }
+    if {$stage eq "" && ([string match {sg13g2_buf_*} $cell] || [string match {sg13g2_inv_*} $cell])} {
+        set stage "select tree"
     }
-    if {[string match {sg13g2_buf_*} $cell] || [string match {sg13g2_inv_*} $cell]} {
-        return "clock tree"
+    if {$stage eq ""} {
+        fail "no stage for $pin ($cell)"
     }
-    fail "no stage for $pin ($cell)"
+    if {[get_property $lib_pin direction] eq "input"} {
+        if {$stage eq "select tree" || ($stage eq "DDR mux select" && [file tail $pin] eq "S")} {
+            return "select tree wires"
+        }
+        return routing
+    }
+    return $stage
 }
 
 # worst path of one side, as the timer reports it
@@ -50,6 +62,7 @@ proc read_path {side} {
     set text [sta::redirect_string_end]
 
     set path [dict create data {} clock {} terms {}]
+    set levels [dict create data 0 clock 0]
     set part ""
     set number {(-?[0-9]+\.[0-9]+)}
     foreach line [split $text \n] {
@@ -63,7 +76,12 @@ proc read_path {side} {
                 dict set path $part.edge [expr {$edge eq "^" ? "rise" : "fall"}]
                 continue
             }
-            dict lappend path $part [list $pin $edge [stage_of $pin $cell] $delay]
+            set stage [stage_of $pin $cell]
+            if {$stage eq "select tree"} {
+                dict incr levels $part
+                set stage "select tree [dict get $levels $part]"
+            }
+            dict lappend path $part [list $pin $edge $stage $delay]
         } elseif {[regexp "^$number $number clock (\\S+) \\((rise|fall) edge\\)\$" $line -> delay time clock edge]} {
             set part [expr {$clock eq "raster_clk" ? "clock" : "data"}]
         } elseif {[regexp "^$number $number (clock uncertainty|clock reconvergence pessimism|output external delay)\$" $line -> delay time term]} {
@@ -79,6 +97,7 @@ proc read_path {side} {
             fail "unparsed report line: $line"
         }
     }
+    dict set path levels [tcl::mathfunc::max {*}[dict values $levels]]
     foreach key {data clock data.port clock.port slack} {
         if {![dict exists $path $key] || [dict get $path $key] eq ""} {
             fail "the $side report has no $key"
@@ -141,9 +160,10 @@ proc derate_group {place stage} {
     if {$place eq "common"} {
         return common
     }
-    switch -- $stage {
+    switch -glob -- $stage {
         "output pad" { return pads }
-        "delay cells" { return line }
+        "delay cells" - "fine line" { return line }
+        "select tree*" { return select }
     }
     return other
 }
@@ -161,23 +181,30 @@ if {[info exists ::env(WINDOW_PORTS)]} {
 }
 
 set corner $::env(WINDOW_CORNER)
-set calibrated [calibrated_tap $corner]
-set_tap $calibrated
+set count [calibrated_count $::env(SDC_FUNC) $corner]
+lassign [count_code $count] position calibrated calibrated_fine
+set code $calibrated/$calibrated_fine
+puts "$corner: count $count, slope $slope, offset $offset, position $position, code $code"
+set_code $calibrated $calibrated_fine
 
-set stages {"out_clk port" "out_clk pad" "clock tree" "half register" "DDR mux select" "delay cells"
-    "tap muxes" "test-mode mux" "pad driver" "output pad" routing}
 set results [dict create]
 foreach side {max min} {
     set path [read_path $side]
+    set stages [list "out_clk port" "out_clk pad"]
+    for {set level 1} {$level <= [dict get $path levels]} {incr level} {
+        lappend stages "select tree $level"
+    }
+    lappend stages "select tree wires" "half register" "DDR mux select" "delay cells" "tap muxes" \
+        "fine line" "fine muxes" "test-mode mux" "pad driver" "output pad" routing
     set sums [budget $side $path]
     dict set results $side $sums
     set name [expr {$side eq "max" ? "setup" : "hold"}]
 
-    puts [format "%s at tap %d: %s %s against %s %s, common point %s, slack %.3f ns" $name $calibrated \
+    puts [format "%s at code %s: %s %s against %s %s, common point %s, slack %.3f ns" $name $code \
         [dict get $path data.port] [dict get $path data.edge] \
         [dict get $path clock.port] [dict get $path clock.edge] \
         [dict get $sums common_point] [dict get $path slack]]
-    puts [format "  %-8s %-16s %9s %9s %9s %9s" part stage data_nom derate clock_nom derate]
+    puts [format "  %-8s %-18s %9s %9s %9s %9s" part stage data_nom derate clock_nom derate]
     foreach place {common data clock} {
         foreach stage $stages {
             set row {}
@@ -189,7 +216,7 @@ foreach side {max min} {
             if {[tcl::mathop::+ {*}$row] == 0} {
                 continue
             }
-            puts [format "  %-8s %-16s %9.4f %9.4f %9.4f %9.4f" $place $stage {*}$row]
+            puts [format "  %-8s %-18s %9.4f %9.4f %9.4f %9.4f" $place $stage {*}$row]
         }
     }
 
@@ -223,12 +250,13 @@ set offset_spread [expr {[dict get $results max.offset_nominal] - [dict get $res
 set pad_spread [expr {[dict get $results max.pads_nominal] - [dict get $results min.pads_nominal]}]
 set items [list \
     "derate, common path" [expr {[value $setup derate|common] + [value $hold derate|common]}] \
+    "derate, select tree after it" [expr {[value $setup derate|select] + [value $hold derate|select]}] \
     "derate, output pads" [expr {[value $setup derate|pads] + [value $hold derate|pads]}] \
-    "derate, delay cells" [expr {[value $setup derate|line] + [value $hold derate|line]}] \
+    "derate, delay and fine lines" [expr {[value $setup derate|line] + [value $hold derate|line]}] \
     "derate, other stages" [expr {[value $setup derate|other] + [value $hold derate|other]}] \
     "output pads, rise and fall" $pad_spread \
     "other stages, bits and edges" [expr {$offset_spread - $pad_spread}]]
-puts [format "window at tap %d" $calibrated]
+puts "window at code $code"
 puts [format "  %-32s %8.3f" "window after uncertainty" $window]
 set left $window
 foreach {item amount} $items {
@@ -251,27 +279,57 @@ foreach side {max min} name {setup hold} {
     }
 }
 
-# every tap, for the balance of setup and hold
-puts [format "%-4s %10s %10s" tap setup_ns hold_ns]
-set sweep {}
+# every coarse tap at fine tap 0 for the balance of setup and hold. Their
+# difference moves by twice the nominal step, since the data is derated
+# late for setup and early for hold.
+puts [format "%-6s %10s %10s" code setup_ns hold_ns]
+set gaps {}
+set setups {}
 for {set tap 0} {$tap < 16} {incr tap} {
-    set slacks [tap_slacks $tap]
-    lappend sweep $slacks
-    puts [format "%-4d %10.3f %10.3f" $tap {*}$slacks]
+    lassign [code_slacks $tap 0] setup_slack hold_slack
+    lappend gaps [expr {$setup_slack - $hold_slack}]
+    lappend setups $setup_slack
+    puts [format "%-6s %10.3f %10.3f" $tap/0 $setup_slack $hold_slack]
 }
 set balance ""
 for {set tap 0} {$tap < 15} {incr tap} {
-    lassign [lindex $sweep $tap] setup_here hold_here
-    lassign [lindex $sweep [expr {$tap + 1}]] setup_next hold_next
-    set gap_here [expr {$setup_here - $hold_here}]
-    set gap_next [expr {$setup_next - $hold_next}]
+    set gap_here [lindex $gaps $tap]
+    set gap_next [lindex $gaps [expr {$tap + 1}]]
     if {$gap_here >= 0 && $gap_next < 0} {
         set fraction [expr {$gap_here / ($gap_here - $gap_next)}]
         set balance [expr {$tap + $fraction}]
-        set margin [expr {$setup_here + $fraction * ($setup_next - $setup_here)}]
+        set step [expr {($gap_here - $gap_next) / 2}]
+        set setup_here [lindex $setups $tap]
+        set margin [expr {$setup_here + $fraction * ([lindex $setups [expr {$tap + 1}]] - $setup_here)}]
     }
 }
 if {$balance eq ""} {
     fail "setup and hold slack do not cross between taps 0 and 15"
 }
-puts [format "balance at tap %.2f, %.3f ns of setup and hold slack each" $balance $margin]
+puts [format "balance at tap %.3f, %.3f ns of setup and hold slack each" $balance $margin]
+puts [format "balance position %.1f, coarse step %.4f ns" [expr {256 * $balance}] $step]
+
+# every fine tap at the calibrated coarse tap; the calibration's ratio
+# constant is 16 times the coarse step in fine steps
+if {$calibrated < 15} {
+    set coarse_step [expr {([lindex $gaps $calibrated] - [lindex $gaps [expr {$calibrated + 1}]]) / 2}]
+} else {
+    set coarse_step [expr {([lindex $gaps 14] - [lindex $gaps 15]) / 2}]
+}
+puts [format "fine taps at coarse tap %d, coarse step %.4f ns" $calibrated $coarse_step]
+puts [format "%-6s %10s %10s %10s %10s" code setup_ns hold_ns line_ns step_ns]
+set line_delays {}
+for {set fine 0} {$fine < 8} {incr fine} {
+    lassign [code_slacks $calibrated $fine] setup_slack hold_slack
+    set line [expr {([lindex $gaps $calibrated] - ($setup_slack - $hold_slack)) / 2}]
+    set fine_step [expr {$fine == 0 ? 0.0 : $line - [lindex $line_delays end]}]
+    lappend line_delays $line
+    puts [format "%-6s %10.3f %10.3f %10.4f %10.4f" $calibrated/$fine $setup_slack $hold_slack $line $fine_step]
+}
+set mean_step [expr {[lindex $line_delays 7] / 7}]
+puts [format "mean fine step %.4f ns, a coarse step is %.2f fine steps (ratio constant %.1f)" \
+    $mean_step [expr {$coarse_step / $mean_step}] [expr {16 * $coarse_step / $mean_step}]]
+set code_position [expr {256 * ($calibrated + [lindex $line_delays $calibrated_fine] / $coarse_step)}]
+puts [format "code %s lies at position %.1f, %+.1f/256 of a coarse tap from the calibration's %d, %+.4f ns" \
+    $code $code_position [expr {$code_position - $position}] $position \
+    [expr {($code_position - $position) / 256 * $coarse_step}]]
diff --git a/scripts/raster_corner.tcl b/scripts/raster_corner.tcl
index 91f2313..0ad4f99 100644
--- a/scripts/raster_corner.tcl
+++ b/scripts/raster_corner.tcl
@@ -1,5 +1,7 @@
 # one corner of the routed chip, as the raster window scripts read it:
 # WINDOW_ODB, WINDOW_LIBS (that corner's Liberty files), optionally WINDOW_SPEF
+source [file join [file dirname [info script]] calibration.tcl]
+
 read_lef $::env(TECH_LEF)
 foreach lef $::env(CELL_LEFS) {
     read_lef $lef
@@ -9,9 +11,16 @@ foreach lib $::env(WINDOW_LIBS) {
 }
 read_db $::env(WINDOW_ODB)
 set ::clock_tree_built 1
+if {[info exists ::env(WINDOW_CORNER)]} {
+    set ::env(SIGNOFF_CORNER) $::env(WINDOW_CORNER)
+}
 read_sdc $::env(SDC_FUNC)
 set_propagated_clock [all_clocks]
 if {[info exists ::env(WINDOW_SPEF)] && $::env(WINDOW_SPEF) ne ""} {
+    if {![file isfile $::env(WINDOW_SPEF)]} {
+        puts "FAIL: no extraction at $::env(WINDOW_SPEF)"
+        exit 1
+    }
     read_spef $::env(WINDOW_SPEF)
 } else {
     source $::env(PLATFORM_DIR)/setRC.tcl
@@ -19,44 +28,75 @@ if {[info exists ::env(WINDOW_SPEF)] && $::env(WINDOW_SPEF) ne ""} {
 }
 
 set raster_ports [get_ports {raster_data[*] raster_valid}]
-set tap_pins [get_pins {u_core.u_output_link.tap_active*/Q}]
-if {[llength $tap_pins] != 4} {
-    puts "FAIL: expected four tap register outputs, found [llength $tap_pins]"
+set code_pins [dict create \
+    coarse [get_pins {u_core.u_output_link.tap_active*/Q}] \
+    fine [get_pins {u_core.u_output_link.fine_tap_active*/Q}]]
+if {[llength [dict get $code_pins coarse]] != 4 || [llength [dict get $code_pins fine]] != 3} {
+    puts "FAIL: expected four coarse and three fine tap register outputs,\
+        found [llength [dict get $code_pins coarse]] and [llength [dict get $code_pins fine]]"
     exit 1
 }
+lassign [calibration_setting] slope offset
 
-proc set_tap {tap} {
-    foreach pin $::tap_pins {
-        regexp {tap_active\\?\[([0-3])\\?\]} [get_full_name $pin] -> bit
-        set_case_analysis [expr {($tap >> $bit) & 1}] $pin
+# the constraints compute the code of their own count; it must be the one
+# that these scripts compute, or the two formulas have drifted apart
+proc held_value {part} {
+    set value 0
+    foreach pin [dict get $::code_pins $part] {
+        regexp {_active\\?\[([0-3])\\?\]} [get_full_name $pin] -> bit
+        set bit_value [sta::pin_case_logic_value $pin]
+        if {$bit_value ni {0 1}} {
+            puts "FAIL: the constraints hold no value on [get_full_name $pin]"
+            exit 1
+        }
+        set value [expr {$value | ($bit_value << $bit)}]
     }
+    return $value
 }
 
-# the tap that the constraints give the corner
-proc calibrated_tap {corner} {
-    set handle [open $::env(SDC_FUNC)]
-    set text [read $handle]
-    close $handle
-    if {![regexp -line {^set calibrated_taps \{(.*)\}$} $text -> table] ||
-        ![dict exists $table $corner]} {
-        puts "FAIL: no calibrated tap for $corner in $::env(SDC_FUNC)"
+if {[info exists ::env(WINDOW_CORNER)]} {
+    set count [calibrated_count $::env(SDC_FUNC) $::env(WINDOW_CORNER)]
+    lassign [calibration_code $count $slope $offset] - coarse fine
+    set held [held_value coarse]/[held_value fine]
+    if {$held ne "$coarse/$fine"} {
+        puts "FAIL: the constraints hold code $held at count $count, the calibration gives $coarse/$fine"
         exit 1
     }
-    return [dict get $table $corner]
 }
 
-# worst setup and hold slack to the raster ports at one tap, in ns; each
-# search frees the paths of the one before, so slacks are read at once
-proc tap_slacks {tap} {
-    set_tap $tap
+proc set_code {coarse fine} {
+    foreach {part value} [list coarse $coarse fine $fine] {
+        foreach pin [dict get $::code_pins $part] {
+            regexp {_active\\?\[([0-3])\\?\]} [get_full_name $pin] -> bit
+            set_case_analysis [expr {($value >> $bit) & 1}] $pin
+        }
+    }
+}
+
+# the code of a replica count with the tie cells' slope and offset,
+# {position coarse fine}
+proc count_code {count} {
+    return [calibration_code $count $::slope $::offset]
+}
+
+# worst setup and hold slack to the raster ports at one code, in ns; each
+# search frees the paths of the one before, so slacks are read at once.
+# Codes already timed are taken from the table.
+set timed_codes [dict create]
+proc code_slacks {coarse fine} {
+    if {[dict exists $::timed_codes $coarse/$fine]} {
+        return [dict get $::timed_codes $coarse/$fine]
+    }
+    set_code $coarse $fine
     set slacks {}
     foreach side {max min} {
         set path [lindex [find_timing_paths -to $::raster_ports -path_delay $side -group_path_count 1] 0]
         if {$path eq ""} {
-            puts "FAIL: no raster output path at tap $tap"
+            puts "FAIL: no raster output path at code $coarse/$fine"
             exit 1
         }
         lappend slacks [expr {[$path slack] * 1e9}]
     }
+    dict set ::timed_codes $coarse/$fine $slacks
     return $slacks
 }
diff --git a/scripts/raster_window.tcl b/scripts/raster_window.tcl
index e3dbbbf..c9c1fec 100644
--- a/scripts/raster_window.tcl
+++ b/scripts/raster_window.tcl
@@ -1,34 +1,115 @@
 # usage: openroad -exit -no_init scripts/raster_window.tcl
 # with WINDOW_ODB, WINDOW_LIBS (one corner's Liberty files), WINDOW_CORNER
-# or WINDOW_TAPS, optionally WINDOW_SPEF; times the raster outputs at each
-# tap in turn and fails if any tap misses its setup or hold budget. With
-# WINDOW_CORNER the taps are the constraints' calibrated tap and the taps on
-# either side of it, where drift between two measurements can leave the line.
+# or WINDOW_CODES (coarse/fine), optionally WINDOW_SPEF; fails if any code
+# misses the raster window. With WINDOW_CORNER the codes are those of every
+# replica count from 5% below the constraints' count less one to 5% above it
+# plus one, for drift and for a replica 5% apart from the lines. Every fine
+# tap at the coarse tap of the count itself is timed too and held to its
+# place on the line, within half a fine step of what the ratio constant
+# gives, since eight fine taps span more than the window.
 source [file join [file dirname [info script]] raster_corner.tcl]
 
-if {[info exists ::env(WINDOW_TAPS)]} {
-    set taps $::env(WINDOW_TAPS)
+# rows are {count code case}
+set rows {}
+if {[info exists ::env(WINDOW_CODES)]} {
+    foreach code $::env(WINDOW_CODES) {
+        lappend rows [list - $code given]
+    }
 } else {
-    set calibrated [calibrated_tap $::env(WINDOW_CORNER)]
-    set taps {}
-    foreach tap [list [expr {$calibrated - 1}] $calibrated [expr {$calibrated + 1}]] {
-        if {$tap >= 0 && $tap <= 15} {
-            lappend taps $tap
+    set count [calibrated_count $::env(SDC_FUNC) $::env(WINDOW_CORNER)]
+    set low [expr {max(0, int(floor(0.95 * $count)))}]
+    set high [expr {min(95, int(ceil(1.05 * $count)))}]
+    set first [expr {max(0, $low - 1)}]
+    set last [expr {min(95, $high + 1)}]
+    set cases [list \
+        "c - 1 to c + 1" [expr {max(0, $count - 1)}] [expr {min(95, $count + 1)}] \
+        "5%" $low $high \
+        "5% and drift" $first $last]
+    for {set drifted $first} {$drifted <= $last} {incr drifted} {
+        if {$drifted == $count} {
+            set name c
+        } elseif {abs($drifted - $count) == 1} {
+            set name drift
+        } elseif {$drifted >= $low && $drifted <= $high} {
+            set name 5%
+        } else {
+            set name "5% and drift"
         }
+        lassign [count_code $drifted] - coarse fine
+        lappend rows [list $drifted $coarse/$fine $name]
+    }
+    lassign [count_code $count] position calibrated
+    for {set fine 0} {$fine < 8} {incr fine} {
+        lappend rows [list - $calibrated/$fine "fine tap"]
     }
+    puts "$::env(WINDOW_CORNER): count c $count, position $position, slope $slope, offset $offset"
 }
 
-set misses 0
-puts [format "%-4s %10s %10s" tap setup_ns hold_ns]
-foreach tap $taps {
-    lassign [tap_slacks $tap] setup_slack hold_slack
-    puts [format "%-4d %10.3f %10.3f" $tap $setup_slack $hold_slack]
-    if {$setup_slack < 0 || $hold_slack < 0} {
-        incr misses
+set misses [dict create]
+puts [format "%-5s %-6s %10s %10s  %s" count code setup_ns hold_ns case]
+foreach row $rows {
+    lassign $row count code name
+    lassign [code_slacks {*}[split $code /]] setup_slack hold_slack
+    puts [format "%-5s %-6s %10.3f %10.3f  %s" $count $code $setup_slack $hold_slack $name]
+    if {$name ne "fine tap" && ($setup_slack < 0 || $hold_slack < 0)} {
+        dict incr misses $name
     }
 }
-if {$misses} {
-    puts "FAIL: $misses of [llength $taps] taps miss the raster window"
+
+# fine taps against the ratio constant
+# The line delay of each fine tap, from the setup slack at fine tap 0, is
+# compared with its share of the coarse step to the next coarse tap.
+if {![info exists ::env(WINDOW_CODES)]} {
+    set base_setup [lindex [code_slacks $calibrated 0] 0]
+    set coarse_step [expr {$base_setup - [lindex [code_slacks [expr {$calibrated + 1}] 0] 0]}]
+    set fine_step [expr {$coarse_step * 16.0 / $fine_ratio}]
+    puts ""
+    puts [format "coarse step %.3f ns, fine step by the ratio constant %.3f ns" $coarse_step $fine_step]
+    puts [format "%-6s %10s %10s %10s" code line_ns ratio_ns error_ns]
+    for {set fine 0} {$fine < 8} {incr fine} {
+        set line [expr {$base_setup - [lindex [code_slacks $calibrated $fine] 0]}]
+        set error [expr {$line - $fine * $fine_step}]
+        puts [format "%-6s %10.3f %10.3f %+10.3f" $calibrated/$fine $line [expr {$fine * $fine_step}] $error]
+        if {abs($error) > $fine_step / 2} {
+            dict incr misses "fine tap"
+        }
+    }
+}
+
+# worst of each case
+proc print_worst {label slacks} {
+    set setups [lmap pair $slacks {lindex $pair 0}]
+    set holds [lmap pair $slacks {lindex $pair 1}]
+    puts [format "%-26s %10.3f %10.3f" $label [tcl::mathfunc::min {*}$setups] [tcl::mathfunc::min {*}$holds]]
+}
+
+if {![info exists ::env(WINDOW_CODES)]} {
+    puts ""
+    puts [format "%-26s %10s %10s" case setup_ns hold_ns]
+    foreach {name first last} $cases {
+        set slacks [lmap row $rows {
+            lassign $row count code
+            if {$count eq "-" || $count < $first || $count > $last} {
+                continue
+            }
+            code_slacks {*}[split $code /]
+        }]
+        print_worst "$name ($first to $last)" $slacks
+    }
+    set slacks [lmap row $rows {
+        lassign $row count code
+        if {$count ne "-"} {
+            continue
+        }
+        code_slacks {*}[split $code /]
+    }]
+    print_worst "fine taps at coarse $calibrated" $slacks
+}
+
+if {[dict size $misses]} {
+    set total [tcl::mathop::+ {*}[dict values $misses]]
+    set parts [lmap {name number} $misses {string cat "$number $name"}]
+    puts "FAIL: $total of [llength $rows] rows miss the raster window ([join $parts {, }])"
     exit 1
 }
-puts "ok: every tap meets the raster window"
+puts "ok: every code meets the raster window"
