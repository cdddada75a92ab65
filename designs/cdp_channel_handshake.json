{
  "top": "cdp_channel",
  "files": [
    "build/eco_handshake/src/rtl/cdp_pkg.sv",
    "build/eco_handshake/src/rtl/cdp_channel.sv",
    "build/eco_handshake/src/rtl/cdp_clock_mux.sv",
    "build/eco_handshake/src/rtl/cdp_ring_mux.sv",
    "build/eco_handshake/src/rtl/cdp_icg.sv",
    "build/eco_handshake/src/rtl/cdp_reset_sync.sv",
    "build/eco_handshake/src/rtl/cdp_ring_node.sv",
    "build/eco_handshake/src/rtl/cdp_sram_256x32.sv",
    "build/eco_handshake/src/rtl/cdp_sync.sv",
    "build/eco_handshake/src/rtl/cdp_sync_clear.sv",
    "build/eco_handshake/src/rtl/chan_cds_clamp.sv",
    "build/eco_handshake/src/rtl/chan_code_asm.sv",
    "build/eco_handshake/src/rtl/chan_correct.sv",
    "build/eco_handshake/src/rtl/chan_lane_rx.sv",
    "build/eco_handshake/src/rtl/chan_packer.sv",
    "build/eco_handshake/src/rtl/chan_regs.sv",
    "build/eco_handshake/src/rtl/chan_tap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_fast",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_std",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "greiz_cdp_tb",
    "files": [
      "build/eco_handshake/src/rtl/cal_divider.sv",
      "build/eco_handshake/src/rtl/cal_engine.sv",
      "build/eco_handshake/src/rtl/cal_histogram.sv",
      "build/eco_handshake/src/rtl/cal_lane_select.sv",
      "build/eco_handshake/src/rtl/cal_regs.sv",
      "build/eco_handshake/src/rtl/cdp_sram_256x128.sv",
      "build/eco_handshake/src/rtl/greiz_cdp.sv",
      "build/eco_handshake/src/tb/greiz_cdp_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco_handshake/src/tests/cases"
    ],
    "instance": "dut.u_channel0",
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco_handshake/src/tests/cases",
      "+test=modes +cases=build/eco_handshake/src/tests/cases",
      "+test=calibrate +cases=build/eco_handshake/src/tests/cases",
      "+test=tables +cases=build/eco_handshake/src/tests/cases",
      "+test=ring +cases=build/eco_handshake/src/tests/cases",
      "+test=resets +seed=1 +cases=build/eco_handshake/src/tests/cases",
      "+test=resets +seed=2 +cases=build/eco_handshake/src/tests/cases",
      "+test=transfer +cases=build/eco_handshake/src/tests/cases",
      "+test=errors +cases=build/eco_handshake/src/tests/cases",
      "+test=directed +cases=build/eco_handshake/src/tests/cases",
      "+test=ring_mux,abort_spacing,status_done,reset_access_standard +cases=build/eco_handshake/src/tests/cases",
      "+test=ring_restart,reset_access_fast +cases=build/eco_handshake/src/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cdp_model.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "build/eco_handshake/src/flow/cdp_channel/config.mk",
    "sdc": [
      "build/eco_handshake/src/constraints/cdp_channel_fast.sdc",
      "build/eco_handshake/src/constraints/cdp_channel_standard.sdc",
      "build/eco_handshake/src/constraints/cdp_channel_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
