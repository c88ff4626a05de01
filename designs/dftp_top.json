{
  "top": "dftp_top",
  "files": [
    "rtl/common/dftp_clock_gate.sv",
    "rtl/common/dftp_sync.sv",
    "rtl/common/dftp_reset_sync.sv",
    "rtl/lane/dftp_lane_buffer_control.sv",
    "rtl/lane/dftp_ram_128x64.sv",
    "rtl/lane/dftp_lane_buffers.sv",
    "rtl/lane/dftp_lane_engine_gather.sv",
    "rtl/lane/dftp_lane_engine_ports.sv",
    "rtl/lane/dftp_lane_engine_scatter.sv",
    "rtl/lane/dftp_lane_size_table.sv",
    "rtl/lane/dftp_lane_engine_sequencer.sv",
    "rtl/lane/dftp_lane_engine_twiddle.sv",
    "rtl/lane/dftp_lane_pe_csa_level.sv",
    "rtl/lane/dftp_lane_pe_constant_multiply.sv",
    "rtl/lane/dftp_lane_pe_peak.sv",
    "rtl/lane/dftp_lane_pe_product_sum.sv",
    "rtl/lane/dftp_lane_pe_round.sv",
    "rtl/lane/dftp_lane_pe_twiddle_recode.sv",
    "rtl/lane/dftp_lane_pe.sv",
    "rtl/lane/dftp_lane_pe_shift_select.sv",
    "rtl/lane/dftp_lane_engine.sv",
    "rtl/lane/dftp_ram_256x32.sv",
    "rtl/lane/dftp_lane_grid.sv",
    "rtl/lane/dftp_lane_input_queue.sv",
    "rtl/lane/dftp_lane_slot_address.sv",
    "rtl/lane/dftp_lane_input_writer.sv",
    "rtl/lane/dftp_lane_output_address.sv",
    "rtl/lane/dftp_lane_mapper.sv",
    "rtl/lane/dftp_lane_registers.sv",
    "rtl/lane/dftp_ram_256x64.sv",
    "rtl/lane/dftp_lane_twiddle.sv",
    "rtl/lane/dftp_lane.sv",
    "rtl/top/dftp_cfg_bus.sv",
    "rtl/top/dftp_grid_ctl.sv",
    "rtl/top/dftp_readout.sv",
    "rtl/top/dftp_reg_core.sv",
    "rtl/top/dftp_reg_host.sv",
    "rtl/top/dftp_stream_channel.sv",
    "rtl/top/dftp_xbar_arbiter.sv",
    "rtl/top/dftp_xbar_queue.sv",
    "rtl/top/dftp_xbar.sv",
    "rtl/top/dftp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dftp_top_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/dftp_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=registers",
      "+test=commit",
      "+test=errors",
      "+test=buffers",
      "+test=core_reset",
      "+test=register_reset",
      "+test=sizes +reg_period_ns=2.5",
      "+test=mapping",
      "+test=contention",
      "+test=workload",
      "+test=lanes +reg_period_ns=2.5"
    ],
    "seconds": 42
  },
  "spec": "doc/interface.rst",
  "model": "model/dftp_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeram7_256x32",
    "dftp_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dftp_top/config.mk",
    "sdc": [
      "constraints/dftp_top_func.sdc"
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
