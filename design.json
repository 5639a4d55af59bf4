{
  "top": "shiba_veu",
  "files": [
    "rtl/shiba_veu.sv",
    "rtl/veu_alu.sv",
    "rtl/veu_async_fifo.sv",
    "rtl/veu_clock_gate.sv",
    "rtl/veu_completion.sv",
    "rtl/veu_credit_counter.sv",
    "rtl/veu_extract.sv",
    "rtl/veu_free_tags.sv",
    "rtl/veu_hop_limiter.sv",
    "rtl/veu_host_link.sv",
    "rtl/veu_ingress.sv",
    "rtl/veu_picker.sv",
    "rtl/veu_prefix_adder.sv",
    "rtl/veu_prefix_or.sv",
    "rtl/veu_request_queue.sv",
    "rtl/veu_reset_ctrl.sv",
    "rtl/veu_response.sv",
    "rtl/veu_sequencer.sv",
    "rtl/veu_sram_rb64x64.sv",
    "rtl/veu_sram_rf128x64.sv",
    "rtl/veu_sram_sp256x128.sv",
    "rtl/veu_sync.sv",
    "rtl/veu_tag_table.sv",
    "rtl/veu_wake_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hq_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hq_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "shiba_veu_tb",
    "files": ["tb/veu_tb_pkg.sv", "tb/veu_tb_model_pkg.sv", "tb/veu_transport_model.sv", "tb/shiba_veu_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=chains",
      "+test=two_field",
      "+test=host_mix",
      "+test=stalls +seed=3",
      "+test=long_rtt",
      "+test=hops",
      "+test=strays +seed=5",
      "+test=reset_cpl +seed=7 +host_ratio=1.6072 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_hq +seed=11 +host_ratio=1.5931 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=random +seed=1",
      "+test=random_resets +seed=2 +verilator+rand+reset+2 +verilator+seed+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/shiba_veu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_verbs_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
