diff --git a/scripts/gatesim.py b/scripts/gatesim.py
index 48e420e..e14a528 100644
--- a/scripts/gatesim.py
+++ b/scripts/gatesim.py
@@ -17,7 +17,8 @@ PADS = KIT / "sg13g2_io/verilog/sg13g2_io.v"
 SRAM = KIT / "sg13g2_sram/verilog"
 SRAM_CORES = {SRAM / "RM_IHPSG13_1P_core_behavioral_bm_bist.v": "memory",
               SRAM / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v": "mem_arr"}
-OWN_MODELS = [ROOT / "tb/delay_cell_model.v", ROOT / "tb/models/sg13g2_IOPadAnalog.v",
+# the fine line's buffer stand-in follows the delay cell's, whose package sets its delay
+OWN_MODELS = [ROOT / "tb/delay_cell_model.v", ROOT / "tb/buffer_model.v", ROOT / "tb/models/sg13g2_IOPadAnalog.v",
               ROOT / "tb/models/bondpad_70x70.v"]
 PROBE = ROOT / "scripts/gatesim_probe.sv"
 
