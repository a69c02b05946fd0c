{
  "top": "ha_slice",
  "files": [
    "rtl/ha_pkg.sv",
    "rtl/common/ha_clock_gate.sv",
    "rtl/common/ha_ram_64x256.sv",
    "rtl/common/ha_regfile_128x64.sv",
    "rtl/common/ha_regfile_128x64_dual_clock.sv",
    "rtl/common/ha_regfile_64x64.sv",
    "rtl/common/ha_regfile_64x64_dual_clock.sv",
    "rtl/common/ha_reset_sync.sv",
    "rtl/common/ha_sync.sv",
    "rtl/slice/ha_slice.sv",
    "rtl/slice/ha_slice_bucket.sv",
    "rtl/slice/ha_slice_data.sv",
    "rtl/slice/ha_slice_entries.sv",
    "rtl/slice/ha_slice_first_set.sv",
    "rtl/slice/ha_slice_ingress.sv",
    "rtl/slice/ha_slice_issue.sv",
    "rtl/slice/ha_slice_slots.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
      "rtl/ha_pkg.sv",
      "rtl/common/ha_clock_gate.sv",
      "rtl/common/ha_ram_64x256.sv",
      "rtl/common/ha_regfile_128x64.sv",
      "rtl/common/ha_regfile_128x64_dual_clock.sv",
      "rtl/common/ha_regfile_64x64.sv",
      "rtl/common/ha_regfile_64x64_dual_clock.sv",
      "rtl/common/ha_reset_sync.sv",
      "rtl/common/ha_sync.sv",
      "rtl/top/eider_ha.sv",
      "rtl/top/ha_answer_steer.sv",
      "rtl/top/ha_config.sv",
      "rtl/top/ha_core_link.sv",
      "rtl/top/ha_crossing_fifo.sv",
      "rtl/top/ha_fifo.sv",
      "rtl/top/ha_mc_link.sv",
      "rtl/top/ha_mc_request_arbiter.sv",
      "rtl/top/ha_mc_request_sender.sv",
      "rtl/top/ha_read_data_buffer.sv",
      "rtl/top/ha_read_data_receiver.sv",
      "rtl/top/ha_request_input.sv",
      "rtl/top/ha_response_mux.sv",
      "rtl/top/ha_round_robin.sv",
      "rtl/top/ha_snoop_merge.sv",
      "rtl/top/ha_snoop_response_steer.sv",
      "rtl/top/ha_steer_skid.sv",
      "rtl/top/ha_write_data_buffer.sv",
      "rtl/top/ha_write_data_intake.sv",
      "rtl/top/ha_write_data_sender.sv",
      "rtl/top/ha_writeback_steer.sv",
      "tb/ha_tb_pkg.sv",
      "tb/ha_ref_model.sv",
      "tb/ha_mc_agent.sv",
      "tb/ha_mesh_agent.sv",
      "tb/eider_ha_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=chains +seed=3",
      "+test=out_of_order +seed=4",
      "+test=full_slice +seed=5",
      "+test=forward +seed=6",
      "+test=snoop_orders +seed=7",
      "+test=core_reset +seed=8",
      "+test=mc_reset +seed=9",
      "+test=config +seed=10",
      "+test=random +seed=11",
      "+test=entries +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/ha_ref_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/ha_slice.func.sdc"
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
