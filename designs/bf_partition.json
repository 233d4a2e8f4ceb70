{
  "top": "bf_partition",
  "files": [
    "rtl/bf_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/bank_ram.sv",
    "rtl/bf_sample_writer.sv",
    "rtl/bf_bank_port.sv",
    "rtl/bf_seed_register.sv",
    "rtl/bf_recurrence.sv",
    "rtl/bf_address.sv",
    "rtl/bf_return_mux.sv",
    "rtl/bf_horner_step.sv",
    "rtl/bf_farrow.sv",
    "rtl/bf_phase_table.sv",
    "rtl/bf_rotator.sv",
    "rtl/bf_accumulator.sv",
    "rtl/bf_psum_output.sv",
    "rtl/bf_lane.sv",
    "rtl/bf_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "whitby_bf_tb",
    "files": [
      "rtl/reset_sync.sv",
      "rtl/core_reset_sync.sv",
      "rtl/table_ram.sv",
      "rtl/bf_capture.sv",
      "rtl/bf_status.sv",
      "rtl/bf_schedule.sv",
      "rtl/bf_access.sv",
      "rtl/bf_table_port.sv",
      "rtl/bf_seed_calc.sv",
      "rtl/bf_seed_gen.sv",
      "rtl/bf_south_port.sv",
      "rtl/bf_combiner.sv",
      "rtl/revision_ties.sv",
      "rtl/bf_axi_regs.sv",
      "rtl/whitby_bf.sv",
      "tb/whitby_bf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=both_resets",
      "+test=delay_limit",
      "+test=drops",
      "+test=clamp",
      "+test=traffic",
      "+test=registers",
      "+test=drop_limit",
      "+test=element_clamps",
      "+test=reset_sweep"
    ],
    "instance": "dut.u_part0"
  },
  "spec": "doc/specification.rst",
  "model": "model/whitby_model.py",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bf_partition/settings.tcl",
    "sdc": [
      "constraints/bf_partition.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beam_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
