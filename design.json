{
  "top": "gateway_ldpc",
  "files": [
    "rtl/ldpc_clock_gate.v",
    "rtl/ldpc_regfile_64x64.v",
    "rtl/ldpc_regfile_128x64.v",
    "rtl/ldpc_ram_64x256.v",
    "rtl/ldpc_schedule_rom.v",
    "rtl/ldpc_write_order_rom.v",
    "rtl/ldpc_column_rom.v",
    "rtl/ldpc_reset_tree.v",
    "rtl/ldpc_input_loader.v",
    "rtl/ldpc_llr_banks.v",
    "rtl/ldpc_status_queue.v",
    "rtl/ldpc_syndrome.v",
    "rtl/ldpc_output_packer.v",
    "rtl/ldpc_slip_belief_array.v",
    "rtl/ldpc_slip_marginalizer.v",
    "rtl/ldpc_slip_evidence.v",
    "rtl/ldpc_slip_neighbour.v",
    "rtl/ldpc_slip_normalizer.v",
    "rtl/ldpc_slip_unit.v",
    "rtl/ldpc_shifter.v",
    "rtl/ldpc_check_lane.v",
    "rtl/ldpc_lane_group.v",
    "rtl/ldpc_lane_array.v",
    "rtl/ldpc_read_scheduler.v",
    "rtl/ldpc_writeback_scheduler.v",
    "rtl/ldpc_sequencer.v",
    "rtl/ldpc_write_select.v",
    "rtl/gateway_ldpc.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gateway_ldpc_tb",
    "files": [
      "tb/gateway_ldpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=clean",
      "+test=slip",
      "+test=slip_toggle",
      "+test=config_status",
      "+test=extreme",
      "+test=stalls +seed=1 +set=slip",
      "+test=stalls +seed=2 +set=clean",
      "+test=stalls +seed=3 +set=slip_toggle",
      "+test=stalls +seed=4 +set=config_status",
      "+test=reset",
      "+test=workload",
      "+test=half_turns"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/__main__.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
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
