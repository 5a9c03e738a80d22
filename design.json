{
  "top": "lajes_pmi",
  "files": [
    "rtl/pmi_pkg.sv",
    "rtl/lajes_pmi.sv",
    "rtl/pmi_capacity.sv",
    "rtl/pmi_capacity_adj.sv",
    "rtl/pmi_capacity_booth.sv",
    "rtl/pmi_capacity_csa.sv",
    "rtl/pmi_capacity_forms.sv",
    "rtl/pmi_capacity_lane.sv",
    "rtl/pmi_capacity_product.sv",
    "rtl/pmi_capacity_rank12.sv",
    "rtl/pmi_clock_gate.sv",
    "rtl/pmi_covariance.sv",
    "rtl/pmi_covariance_pair.sv",
    "rtl/pmi_covariance_tree.sv",
    "rtl/pmi_egress.sv",
    "rtl/pmi_fft.sv",
    "rtl/pmi_fft_beam.sv",
    "rtl/pmi_fft_coef.sv",
    "rtl/pmi_fft_input.sv",
    "rtl/pmi_fft_pair.sv",
    "rtl/pmi_fft_scale.sv",
    "rtl/pmi_fft_sum.sv",
    "rtl/pmi_fft_walk.sv",
    "rtl/pmi_ingress.sv",
    "rtl/pmi_log2.sv",
    "rtl/pmi_power.sv",
    "rtl/pmi_power_square.sv",
    "rtl/pmi_sequencer.sv",
    "rtl/pmi_sram_256x128.sv",
    "rtl/pmi_sram_256x32.sv",
    "rtl/pmi_sram_64x256.sv",
    "rtl/pmi_sram_64x28.sv",
    "rtl/pmi_topk.sv",
    "rtl/pmi_topk_greater.sv",
    "rtl/pmi_topk_network.sv"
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
