{
  "top": "tomelloso_mc",
  "files": [
    "rtl/tmc_sync.sv",
    "rtl/tmc_reset_sync.sv",
    "rtl/tmc_clock_gate.sv",
    "rtl/tmc_sram_256x32.sv",
    "rtl/tmc_sram_512x32.sv",
    "rtl/tmc_secded_enc.sv",
    "rtl/tmc_secded_dec.sv",
    "rtl/tmc_cmd_queue.sv",
    "rtl/tmc_client_head.sv",
    "rtl/tmc_regulator.sv",
    "rtl/tmc_frame_table.sv",
    "rtl/tmc_arbiter.sv",
    "rtl/tmc_bank_tracker.sv",
    "rtl/tmc_axi_front.sv",
    "rtl/tmc_write_buffer.sv",
    "rtl/tmc_read_buffer.sv",
    "rtl/tmc_config.sv",
    "rtl/tmc_ring_node.sv",
    "rtl/tomelloso_mc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tmc_tb",
    "files": [
      "tb/tmc_tb_pkg.sv",
      "tb/tmc_sdram_model.sv",
      "tb/tmc_ref_model.sv",
      "tb/tmc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=rowhit_read",
      "+test=rowhit_write",
      "+test=workload",
      "+test=idle_latency",
      "+test=random_mix +seed=7",
      "+test=ecc",
      "+test=malformed",
      "+test=slow_clients +seed=7",
      "+test=row_conflict",
      "+test=core_reset +seed=4",
      "+test=ring_reset",
      "+test=both_resets +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/tmc_ref_model.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_rowhit_bus_busy_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}