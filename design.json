{
  "top": "oatmeal_vqa",
  "files": [
    "rtl/oatmeal_clock_gate.sv",
    "rtl/oatmeal_sync.sv",
    "rtl/oatmeal_reset_sync.sv",
    "rtl/oatmeal_sram.sv",
    "rtl/oatmeal_intake.sv",
    "rtl/oatmeal_sequencer.sv",
    "rtl/oatmeal_act_feed.sv",
    "rtl/oatmeal_weight_feed.sv",
    "rtl/oatmeal_pe.sv",
    "rtl/oatmeal_array.sv",
    "rtl/oatmeal_carry_save_adder.sv",
    "rtl/oatmeal_requant_lane.sv",
    "rtl/oatmeal_requant.sv",
    "rtl/oatmeal_act_mem.sv",
    "rtl/oatmeal_weight_mem.sv",
    "rtl/oatmeal_pool.sv",
    "rtl/oatmeal_apb.sv",
    "rtl/oatmeal_counter.sv",
    "rtl/oatmeal_regs.sv",
    "rtl/oatmeal_vqa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6734,
      "target_ns": 0.6734
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "oatmeal_tb",
    "files": [
      "tb/oatmeal_port_checks.sv",
      "tb/oatmeal_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=tests/cases",
      "+test=stalls +seed=2 +cases=tests/cases",
      "+test=held +cases=tests/cases",
      "+test=requant +cases=tests/cases",
      "+test=apb +cases=tests/cases",
      "+test=core_reset +seed=3 +cases=tests/cases",
      "+test=apb_reset +seed=4 +cases=tests/cases",
      "+test=both_reset +seed=5 +cases=tests/cases",
      "+test=reset_sweep +seed=6 +cases=tests/cases",
      "+test=scan_reset +seed=7 +cases=tests/cases",
      "+test=zero_mean +seed=8 +cases=tests/cases",
      "+test=zero_cycles +cases=tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/oatmeal_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/oatmeal_vqa.func.sdc"
    ]
  },
  "goal": {
    "figure": "patch_cycles_times_columns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
