{
  "top": "bdec",
  "files": [
    "rtl/bdec.v",
    "rtl/bdec_bit_unpacker.v",
    "rtl/bdec_block_switch.v",
    "rtl/bdec_clock_gate.v",
    "rtl/bdec_command_decoder.v",
    "rtl/bdec_command_queue.v",
    "rtl/bdec_control.v",
    "rtl/bdec_copy_engine.v",
    "rtl/bdec_dict_port.v",
    "rtl/bdec_header_loader.v",
    "rtl/bdec_line_buffer.v",
    "rtl/bdec_line_rotator.v",
    "rtl/bdec_literal_context.v",
    "rtl/bdec_literal_queue.v",
    "rtl/bdec_output_packer.v",
    "rtl/bdec_prefix_decoder.v",
    "rtl/bdec_regs.v",
    "rtl/bdec_sram_256x128.v",
    "rtl/bdec_sram_64x256.v",
    "rtl/bdec_symbol_decoder.v",
    "rtl/bdec_transform.v",
    "rtl/bdec_transform_info.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "m_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bdec_tb",
    "files": [
      "tb/bdec_tb_dict_memory.sv",
      "tb/bdec_tb_stream_checker.sv",
      "tb/bdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "build/dictionary",
      "build/workload"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=normal",
      "+test=errors",
      "+test=context",
      "+test=core_reset",
      "+test=lite_reset",
      "+test=abort",
      "+test=job_end",
      "+test=dict_reset",
      "+test=registers",
      "+test=status_poll",
      "+test=workload",
      "+test=normal +seed=2 +stress=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bdec_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/bdec.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
