{
  "top": "cfg_lane",
  "files": [
    "rtl/majority.sv",
    "rtl/cfg_replica.sv",
    "rtl/cfg_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "upland_cfg_tb",
    "files": [
      "rtl/clock_gate.sv",
      "rtl/sync2.sv",
      "rtl/reset_sync.sv",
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
      "rtl/upland_cfg.sv",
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
    "instance": "dut.u_lane_nw",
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
      "+test=rate +seed=11",
      "+test=resets +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/cfg_model.sv",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cfg_lane.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}