{
  "top": "pcs_top",
  "files": [
    "rtl/pcs_pkg.sv",
    "rtl/clk_gate.sv",
    "rtl/dec_buffer.sv",
    "rtl/dec_chien_forney.sv",
    "rtl/dec_fec.sv",
    "rtl/dec_kes.sv",
    "rtl/dec_syndrome.sv",
    "rtl/gf_const_mul.sv",
    "rtl/gf_inv.sv",
    "rtl/pcs_port.sv",
    "rtl/pcs_top.sv",
    "rtl/ram_2p_128x64.sv",
    "rtl/ram_2p_32x46.sv",
    "rtl/ram_2p_64x64.sv",
    "rtl/rm_compactor.sv",
    "rtl/rm_matcher.sv",
    "rtl/rm_writer.sv",
    "rtl/rst_sync.sv",
    "rtl/rx_deinterleave.sv",
    "rtl/rx_deskew.sv",
    "rtl/rx_lane_align.sv",
    "rtl/rx_lane_buffer.sv",
    "rtl/rx_unpack.sv",
    "rtl/sync_2ff.sv",
    "rtl/top_ahb.sv",
    "rtl/top_cfg_cdc.sv",
    "rtl/top_stats.sv",
    "rtl/top_stats_bank.sv",
    "rtl/top_stats_events.sv",
    "rtl/top_status_cdc.sv",
    "rtl/tx_framer.sv",
    "rtl/tx_lane_dist.sv",
    "rtl/tx_path.sv",
    "rtl/tx_rs_encode.sv",
    "rtl/tx_transcode.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9697,
      "target_ns": 0.9697
    },
    {
      "port": "clk_fabric",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pcs_top_tb",
    "files": [
      "models/fakeregfile_128x64.v",
      "models/fakeregfile_32x46.v",
      "models/fakeregfile_64x64.v",
      "tb/pcs_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=regs",
      "+test=workload +then=serdes_latency",
      "+test=stats",
      "+test=interrupts",
      "+test=core_reset +then=core_relock",
      "+test=fabric_reset +then=fabric_glitch",
      "+test=fabric_release",
      "+test=port_reset",
      "+test=config",
      "+test=skew",
      "+test=rate_match +then=rm_offsets",
      "+test=counter_clear"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/port.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "pcs_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pcs_top.mk",
    "sdc": [
      "flow/pcs_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
