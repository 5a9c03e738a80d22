{
  "top": "lajes_pmi",
  "files": [
    "build/eco/rtl/pmi_pkg.sv",
    "build/eco/rtl/lajes_pmi.sv",
    "build/eco/rtl/pmi_capacity.sv",
    "build/eco/rtl/pmi_capacity_adj.sv",
    "build/eco/rtl/pmi_capacity_booth.sv",
    "build/eco/rtl/pmi_capacity_det2.sv",
    "build/eco/rtl/pmi_capacity_digits.sv",
    "build/eco/rtl/pmi_capacity_forms.sv",
    "build/eco/rtl/pmi_capacity_lane.sv",
    "build/eco/rtl/pmi_capacity_minors.sv",
    "build/eco/rtl/pmi_capacity_radix8.sv",
    "build/eco/rtl/pmi_capacity_rank12.sv",
    "build/eco/rtl/pmi_capacity_rotate.sv",
    "build/eco/rtl/pmi_capacity_round.sv",
    "build/eco/rtl/pmi_clock_gate.sv",
    "build/eco/rtl/pmi_covariance.sv",
    "build/eco/rtl/pmi_covariance_pair.sv",
    "build/eco/rtl/pmi_covariance_tree.sv",
    "build/eco/rtl/pmi_egress.sv",
    "build/eco/rtl/pmi_fft.sv",
    "build/eco/rtl/pmi_fft_beam.sv",
    "build/eco/rtl/pmi_fft_coef.sv",
    "build/eco/rtl/pmi_fft_input.sv",
    "build/eco/rtl/pmi_fft_pair.sv",
    "build/eco/rtl/pmi_fft_scale.sv",
    "build/eco/rtl/pmi_fft_sum.sv",
    "build/eco/rtl/pmi_fft_walk.sv",
    "build/eco/rtl/pmi_ingress.sv",
    "build/eco/rtl/pmi_log2.sv",
    "build/eco/rtl/pmi_power.sv",
    "build/eco/rtl/pmi_power_square.sv",
    "build/eco/rtl/pmi_sequencer.sv",
    "build/eco/rtl/pmi_sram_256x128.sv",
    "build/eco/rtl/pmi_sram_256x32.sv",
    "build/eco/rtl/pmi_sram_64x256.sv",
    "build/eco/rtl/pmi_sram_64x28.sv",
    "build/eco/rtl/pmi_topk.sv",
    "build/eco/rtl/pmi_topk_greater.sv",
    "build/eco/rtl/pmi_topk_network.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lajes_pmi_tb",
    "files": [
      "tb/lajes_pmi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ranks",
      "+test=ties",
      "+test=partners",
      "+test=subbands",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=longstall",
      "+test=malformed",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=extremes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pmi_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_256x32",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/lajes_pmi_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "3GPP TS 38.214, Physical layer procedures for data, section 5.2.2.2.1"
    ]
  }
}
