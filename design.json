{
  "top": "wre_chip",
  "files": [
    "rtl/wre_pkg.sv",
    "rtl/clip_resolver.sv",
    "rtl/clock_gate.sv",
    "rtl/csr.sv",
    "rtl/deferred_memory.sv",
    "rtl/delay_line.sv",
    "rtl/frame_control.sv",
    "rtl/gen_bar.sv",
    "rtl/sine_table.sv",
    "rtl/gen_dial.sv",
    "rtl/gen_label.sv",
    "rtl/gen_panel.sv",
    "rtl/gen_polyline.sv",
    "rtl/sync_2ff.sv",
    "rtl/host_receiver.sv",
    "rtl/sram_512x64.sv",
    "rtl/node_memory.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/output_fifo.sv",
    "rtl/calibration_setting.sv",
    "rtl/output_link.sv",
    "rtl/output_packer.sv",
    "rtl/param_fetch.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/param_memory.sv",
    "rtl/prim_generator.sv",
    "rtl/reset_controller.sv",
    "rtl/reset_sync.sv",
    "rtl/secded_decode.sv",
    "rtl/secded_encode.sv",
    "rtl/sensor_control.sv",
    "rtl/set_reset_flop.sv",
    "rtl/spi_bridge.sv",
    "rtl/spi_target.sv",
    "rtl/string_memory.sv",
    "rtl/walk_stack.sv",
    "rtl/widget_queue.sv",
    "rtl/tree_walker.sv",
    "rtl/update_fifo.sv",
    "rtl/update_hazard.sv",
    "rtl/wre_core.sv",
    "rtl/wre_chip.sv",
    "views/temp_supply_sensor.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.6806,
      "target_ns": 8.6806
    },
    {
      "port": "out_clk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "host_clk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "spi_sclk",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "wre_tb",
    "files": [
      "tb/sensor_stimulus.sv",
      "views/temp_supply_sensor_model.sv",
      "tb/wre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=walk",
      "+test=ecc",
      "+test=deferred",
      "+test=spi",
      "+test=reset_core",
      "+test=reset_host",
      "+test=reset_chip",
      "+test=sensor",
      "+test=reset_cycles +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_start +verilator+rand+reset+2 +verilator+seed+7",
      "+test=output_path +calibration_slope=35 +calibration_offset=-37"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/wre_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "temp_supply_sensor"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/wre_chip_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
