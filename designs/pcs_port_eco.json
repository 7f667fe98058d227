{
  "top": "pcs_port",
  "files": [
    "build/eco/a/src/rtl/pcs_pkg.sv",
    "build/eco/a/src/rtl/clk_gate.sv",
    "build/eco/a/src/rtl/dec_buffer.sv",
    "build/eco/a/src/rtl/dec_chien_forney.sv",
    "build/eco/a/src/rtl/dec_fec.sv",
    "build/eco/a/src/rtl/dec_kes.sv",
    "build/eco/a/src/rtl/dec_syndrome.sv",
    "build/eco/a/src/rtl/gf_const_mul.sv",
    "build/eco/a/src/rtl/gf_inv.sv",
    "build/eco/a/src/rtl/pcs_port.sv",
    "build/eco/a/src/rtl/ram_2p_128x64.sv",
    "build/eco/a/src/rtl/ram_2p_32x46.sv",
    "build/eco/a/src/rtl/ram_2p_64x64.sv",
    "build/eco/a/src/rtl/rm_compactor.sv",
    "build/eco/a/src/rtl/rm_matcher.sv",
    "build/eco/a/src/rtl/rm_writer.sv",
    "build/eco/a/src/rtl/rx_deinterleave.sv",
    "build/eco/a/src/rtl/rx_deskew.sv",
    "build/eco/a/src/rtl/rx_lane_align.sv",
    "build/eco/a/src/rtl/rx_lane_buffer.sv",
    "build/eco/a/src/rtl/rx_unpack.sv",
    "build/eco/a/src/rtl/tx_framer.sv",
    "build/eco/a/src/rtl/tx_lane_dist.sv",
    "build/eco/a/src/rtl/tx_path.sv",
    "build/eco/a/src/rtl/tx_rs_encode.sv",
    "build/eco/a/src/rtl/tx_transcode.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9697,
      "target_ns": 0.9697
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pcs_port_tb",
    "files": [
      "build/eco/a/src/models/fakeregfile_128x64.v",
      "build/eco/a/src/models/fakeregfile_32x46.v",
      "build/eco/a/src/models/fakeregfile_64x64.v",
      "build/eco/a/src/tb/pcs_port_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/a/src/tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=uncorrectable",
      "+test=long_frames +then=rm_ppm_long,rm_ppm_slow",
      "+test=small_frames +then=rm_ppm_short",
      "+test=burst +then=rm_paced",
      "+test=skew",
      "+test=marker_loss +then=hunt",
      "+test=random_errors",
      "+test=reset +then=spacing_relock",
      "+test=rm_off +then=rm_off_equal",
      "+test=tx_marker_frames",
      "+test=lane_loss"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/a/src/model/port.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pcs_port.mk",
    "sdc": [
      "flow/pcs_port.sdc"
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
