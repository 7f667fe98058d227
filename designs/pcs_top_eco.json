{
  "top": "pcs_top",
  "files": [
    "build/eco/ab/src/rtl/pcs_pkg.sv",
    "build/eco/ab/src/rtl/clk_gate.sv",
    "build/eco/ab/src/rtl/dec_buffer.sv",
    "build/eco/ab/src/rtl/dec_chien_forney.sv",
    "build/eco/ab/src/rtl/dec_fec.sv",
    "build/eco/ab/src/rtl/dec_kes.sv",
    "build/eco/ab/src/rtl/dec_syndrome.sv",
    "build/eco/ab/src/rtl/gf_const_mul.sv",
    "build/eco/ab/src/rtl/gf_inv.sv",
    "build/eco/ab/src/rtl/pcs_port.sv",
    "build/eco/ab/src/rtl/pcs_top.sv",
    "build/eco/ab/src/rtl/ram_2p_128x64.sv",
    "build/eco/ab/src/rtl/ram_2p_32x46.sv",
    "build/eco/ab/src/rtl/ram_2p_64x64.sv",
    "build/eco/ab/src/rtl/rm_compactor.sv",
    "build/eco/ab/src/rtl/rm_matcher.sv",
    "build/eco/ab/src/rtl/rm_writer.sv",
    "build/eco/ab/src/rtl/rst_sync.sv",
    "build/eco/ab/src/rtl/rx_deinterleave.sv",
    "build/eco/ab/src/rtl/rx_deskew.sv",
    "build/eco/ab/src/rtl/rx_lane_align.sv",
    "build/eco/ab/src/rtl/rx_lane_buffer.sv",
    "build/eco/ab/src/rtl/rx_unpack.sv",
    "build/eco/ab/src/rtl/sync_2ff.sv",
    "build/eco/ab/src/rtl/top_ahb.sv",
    "build/eco/ab/src/rtl/top_cfg_cdc.sv",
    "build/eco/ab/src/rtl/top_stats.sv",
    "build/eco/ab/src/rtl/top_stats_bank.sv",
    "build/eco/ab/src/rtl/top_stats_events.sv",
    "build/eco/ab/src/rtl/top_status_cdc.sv",
    "build/eco/ab/src/rtl/tx_framer.sv",
    "build/eco/ab/src/rtl/tx_lane_dist.sv",
    "build/eco/ab/src/rtl/tx_path.sv",
    "build/eco/ab/src/rtl/tx_rs_encode.sv",
    "build/eco/ab/src/rtl/tx_transcode.sv"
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
      "build/eco/ab/src/models/fakeregfile_128x64.v",
      "build/eco/ab/src/models/fakeregfile_32x46.v",
      "build/eco/ab/src/models/fakeregfile_64x64.v",
      "build/eco/ab/src/tb/pcs_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/ab/src/tests/cases"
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
  "model": "build/eco/ab/src/model/port.py",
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
