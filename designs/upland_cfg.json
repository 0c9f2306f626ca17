{
  "top": "upland_cfg",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync2.sv",
    "rtl/reset_sync.sv",
    "rtl/majority.sv",
    "rtl/cfg_replica.sv",
    "rtl/cfg_lane.sv",
    "rtl/xbar_secded_pkg.sv",
    "rtl/xbar_secded_enc.sv",
    "rtl/xbar_secded_dec.sv",
    "rtl/xbar_init.sv",
    "rtl/cfg_bank.sv",
    "rtl/cfg_xbar.sv",
    "rtl/cfg_seq.sv",
    "rtl/cfg_log.sv",
    "rtl/cfg_regs.sv",
    "rtl/cfg_ring_node.sv",
    "rtl/upland_cfg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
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
    "top": "upland_cfg_tb",
    "files": [
      "tb/tb_ports.sv",
      "tb/cfg_model.sv",
      "tb/tb_quadrant.sv",
      "tb/tb_ring.sv",
      "tb/tb_env.sv",
      "tb/upland_cfg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle +seed=2",
      "+test=resets +seed=3",
      "+test=inject +seed=4",
      "+test=flow +seed=5",
      "+test=bank +seed=6",
      "+test=pause +seed=7",
      "+test=partial +seed=8",
      "+test=ring +seed=9",
      "+test=modes +seed=10",
      "+test=testmode +seed=13",
      "+test=resets +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/cfg_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "cfg_lane"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/upland_cfg.sdc"
    ]
  },
  "goal": {
    "figure": "bench_load_gbps",
    "claimed": 9.6
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}