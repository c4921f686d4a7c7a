{
  "top": "czt_recon",
  "files": [
    "rtl/czt_sync2.sv",
    "rtl/czt_reset_sync.sv",
    "rtl/czt_clock_gate.sv",
    "rtl/czt_sram_256x32.sv",
    "rtl/czt_sram_512x32.sv",
    "rtl/czt_intake.sv",
    "rtl/czt_steering.sv",
    "rtl/czt_match_rank.sv",
    "rtl/czt_match_loop.sv",
    "rtl/czt_match.sv",
    "rtl/czt_correction.sv",
    "rtl/czt_lane.sv",
    "rtl/czt_output.sv",
    "rtl/czt_apb_bridge.sv",
    "rtl/czt_regfile.sv",
    "rtl/czt_recon.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.615,
      "target_ns": 9.615
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "czt_recon_tb",
    "files": [
      "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v",
      "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v",
      "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v",
      "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "tb/czt_tb_pkg.sv",
      "tb/czt_apb_master.sv",
      "tb/czt_recon_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "defines": [
      "FUNCTIONAL",
      "UNIT_DELAY="
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload",
      "+test=random +case=random +seed=1",
      "+test=full_rate +case=heavy",
      "+test=disable +case=heavy +seed=3",
      "+test=registers +case=ties",
      "+test=directed +case=ties,limits,addback,depth,neighbours,window",
      "+test=latency +case=random",
      "+test=reset_core,reset_instant +case=random +seed=5",
      "+test=reset_apb +case=random +seed=6",
      "+test=reset_both +case=random +seed=7",
      "+test=window_write +case=window_write",
      "+test=irq,drops_clear"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/czt_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_event",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
