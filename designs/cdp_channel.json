{
  "top": "cdp_channel",
  "files": [
    "rtl/cdp_pkg.sv",
    "rtl/cdp_channel.sv",
    "rtl/cdp_clock_mux.sv",
    "rtl/cdp_icg.sv",
    "rtl/cdp_reset_sync.sv",
    "rtl/cdp_ring_node.sv",
    "rtl/cdp_sram_256x32.sv",
    "rtl/cdp_sync.sv",
    "rtl/cdp_sync_clear.sv",
    "rtl/chan_cds_clamp.sv",
    "rtl/chan_code_asm.sv",
    "rtl/chan_correct.sv",
    "rtl/chan_lane_rx.sv",
    "rtl/chan_packer.sv",
    "rtl/chan_regs.sv",
    "rtl/chan_tap.sv"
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
      "rtl/cal_divider.sv",
      "rtl/cal_engine.sv",
      "rtl/cal_histogram.sv",
      "rtl/cal_lane_select.sv",
      "rtl/cal_regs.sv",
      "rtl/cdp_sram_256x128.sv",
      "rtl/greiz_cdp.sv",
      "tb/greiz_cdp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_channel0",
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=modes",
      "+test=calibrate",
      "+test=tables",
      "+test=ring",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=transfer",
      "+test=errors",
      "+test=directed"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cdp_model.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cdp_channel/config.mk",
    "sdc": [
      "constraints/cdp_channel_fast.sdc",
      "constraints/cdp_channel_standard.sdc",
      "constraints/cdp_channel_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
