{
  "top": "ha_slice",
  "files": [
    "build/b0/src/rtl/ha_pkg.sv",
    "build/b0/src/rtl/common/ha_clock_gate.sv",
    "build/b0/src/rtl/common/ha_ram_64x256.sv",
    "build/b0/src/rtl/common/ha_regfile_128x64.sv",
    "build/b0/src/rtl/common/ha_regfile_128x64_dual_clock.sv",
    "build/b0/src/rtl/common/ha_regfile_64x64.sv",
    "build/b0/src/rtl/common/ha_regfile_64x64_dual_clock.sv",
    "build/b0/src/rtl/common/ha_reset_sync.sv",
    "build/b0/src/rtl/common/ha_sync.sv",
    "build/b0/src/rtl/slice/ha_slice.sv",
    "build/b0/src/rtl/slice/ha_slice_bucket.sv",
    "build/b0/src/rtl/slice/ha_slice_data.sv",
    "build/b0/src/rtl/slice/ha_slice_entries.sv",
    "build/b0/src/rtl/slice/ha_slice_first_set.sv",
    "build/b0/src/rtl/slice/ha_slice_ingress.sv",
    "build/b0/src/rtl/slice/ha_slice_issue.sv",
    "build/b0/src/rtl/slice/ha_slice_slots.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "eider_ha_tb",
    "files": [
      "build/b0/src/rtl/ha_pkg.sv",
      "build/b0/src/rtl/common/ha_clock_gate.sv",
      "build/b0/src/rtl/common/ha_ram_64x256.sv",
      "build/b0/src/rtl/common/ha_regfile_128x64.sv",
      "build/b0/src/rtl/common/ha_regfile_128x64_dual_clock.sv",
      "build/b0/src/rtl/common/ha_regfile_64x64.sv",
      "build/b0/src/rtl/common/ha_regfile_64x64_dual_clock.sv",
      "build/b0/src/rtl/common/ha_reset_sync.sv",
      "build/b0/src/rtl/common/ha_sync.sv",
      "build/b0/src/rtl/top/eider_ha.sv",
      "build/b0/src/rtl/top/ha_answer_steer.sv",
      "build/b0/src/rtl/top/ha_config.sv",
      "build/b0/src/rtl/top/ha_core_link.sv",
      "build/b0/src/rtl/top/ha_crossing_fifo.sv",
      "build/b0/src/rtl/top/ha_fifo.sv",
      "build/b0/src/rtl/top/ha_mc_link.sv",
      "build/b0/src/rtl/top/ha_mc_request_arbiter.sv",
      "build/b0/src/rtl/top/ha_mc_request_sender.sv",
      "build/b0/src/rtl/top/ha_read_data_buffer.sv",
      "build/b0/src/rtl/top/ha_read_data_receiver.sv",
      "build/b0/src/rtl/top/ha_request_input.sv",
      "build/b0/src/rtl/top/ha_response_mux.sv",
      "build/b0/src/rtl/top/ha_round_robin.sv",
      "build/b0/src/rtl/top/ha_snoop_merge.sv",
      "build/b0/src/rtl/top/ha_snoop_response_steer.sv",
      "build/b0/src/rtl/top/ha_steer_skid.sv",
      "build/b0/src/rtl/top/ha_write_data_buffer.sv",
      "build/b0/src/rtl/top/ha_write_data_intake.sv",
      "build/b0/src/rtl/top/ha_write_data_sender.sv",
      "build/b0/src/rtl/top/ha_writeback_steer.sv",
      "build/b0/src/tb/ha_tb_pkg.sv",
      "build/b0/src/tb/ha_ref_model.sv",
      "build/b0/src/tb/ha_mc_agent.sv",
      "build/b0/src/tb/ha_mesh_agent.sv",
      "build/b0/src/tb/eider_ha_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/b0/src/tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload +seed=1 +cases=build/b0/src/tests/cases",
      "+test=latency +seed=2 +cases=build/b0/src/tests/cases",
      "+test=chains +seed=3 +cases=build/b0/src/tests/cases",
      "+test=out_of_order +seed=4 +cases=build/b0/src/tests/cases",
      "+test=full_slice +seed=5 +cases=build/b0/src/tests/cases",
      "+test=forward +seed=6 +cases=build/b0/src/tests/cases",
      "+test=snoop_orders +seed=7 +cases=build/b0/src/tests/cases",
      "+test=core_reset +seed=8 +cases=build/b0/src/tests/cases",
      "+test=mc_reset +seed=9 +cases=build/b0/src/tests/cases",
      "+test=config +seed=10 +cases=build/b0/src/tests/cases",
      "+test=random +seed=11 +cases=build/b0/src/tests/cases",
      "+test=entries +seed=12 +cases=build/b0/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/b0/src/tb/ha_ref_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/ha_slice_1ghz.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
