{
  "top": "pcs_port",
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
    "rtl/ram_2p_128x64.sv",
    "rtl/ram_2p_32x46.sv",
    "rtl/ram_2p_64x64.sv",
    "rtl/rm_compactor.sv",
    "rtl/rm_matcher.sv",
    "rtl/rm_writer.sv",
    "rtl/rx_deinterleave.sv",
    "rtl/rx_deskew.sv",
    "rtl/rx_lane_align.sv",
    "rtl/rx_lane_buffer.sv",
    "rtl/rx_unpack.sv",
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
      "models/fakeregfile_128x64.v",
      "models/fakeregfile_32x46.v",
      "models/fakeregfile_64x64.v",
      "tb/pcs_port_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
  "model": "model/port.py",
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
