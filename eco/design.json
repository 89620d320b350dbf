{
  "top": "oatmeal_vqa",
  "files": [
    "build/eco2/src/rtl/oatmeal_clock_gate.sv",
    "build/eco2/src/rtl/oatmeal_sync.sv",
    "build/eco2/src/rtl/oatmeal_reset_sync.sv",
    "build/eco2/src/rtl/oatmeal_sram.sv",
    "build/eco2/src/rtl/oatmeal_intake.sv",
    "build/eco2/src/rtl/oatmeal_sequencer.sv",
    "build/eco2/src/rtl/oatmeal_act_feed.sv",
    "build/eco2/src/rtl/oatmeal_weight_feed.sv",
    "build/eco2/src/rtl/oatmeal_pe.sv",
    "build/eco2/src/rtl/oatmeal_array.sv",
    "build/eco2/src/rtl/oatmeal_carry_save_adder.sv",
    "build/eco2/src/rtl/oatmeal_requant_lane.sv",
    "build/eco2/src/rtl/oatmeal_requant.sv",
    "build/eco2/src/rtl/oatmeal_act_mem.sv",
    "build/eco2/src/rtl/oatmeal_weight_mem.sv",
    "build/eco2/src/rtl/oatmeal_pool.sv",
    "build/eco2/src/rtl/oatmeal_apb.sv",
    "build/eco2/src/rtl/oatmeal_counter.sv",
    "build/eco2/src/rtl/oatmeal_regs.sv",
    "build/eco2/src/rtl/oatmeal_vqa.sv"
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
      "build/eco2/src/tb/oatmeal_port_checks.sv",
      "build/eco2/src/tb/oatmeal_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco2/src/tests/cases",
      "+test=stalls +seed=2 +cases=build/eco2/src/tests/cases",
      "+test=held +cases=build/eco2/src/tests/cases",
      "+test=requant +cases=build/eco2/src/tests/cases",
      "+test=apb +cases=build/eco2/src/tests/cases",
      "+test=core_reset +seed=3 +cases=build/eco2/src/tests/cases",
      "+test=apb_reset +seed=4 +cases=build/eco2/src/tests/cases",
      "+test=both_reset +seed=5 +cases=build/eco2/src/tests/cases",
      "+test=reset_sweep +seed=6 +cases=build/eco2/src/tests/cases",
      "+test=scan_reset +seed=7 +cases=build/eco2/src/tests/cases",
      "+test=zero_mean +seed=8 +cases=build/eco2/src/tests/cases",
      "+test=zero_cycles +cases=build/eco2/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco2/src/model/oatmeal_model.py",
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
