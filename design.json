{
  "top": "banteng",
  "files": [
    "rtl/common/assoc_rf.sv",
    "rtl/common/bank_ram.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/pn_ram.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/port/aes_core.sv",
    "rtl/port/aes_sbox.sv",
    "rtl/port/bank_writer.sv",
    "rtl/port/cipher_control.sv",
    "rtl/port/clock_divider.sv",
    "rtl/port/egress_port.sv",
    "rtl/port/frame_composer.sv",
    "rtl/port/frame_parser.sv",
    "rtl/port/frame_queue.sv",
    "rtl/port/frame_reader.sv",
    "rtl/port/frame_store.sv",
    "rtl/port/ghash_unit.sv",
    "rtl/port/ingress_capture.sv",
    "rtl/port/port_registers.sv",
    "rtl/port/stamp_unit.sv",
    "rtl/port/tag_builder.sv",
    "rtl/port/transmit_fifo.sv",
    "rtl/port/transmit_path.sv",
    "rtl/port/transmit_port.sv",
    "rtl/port/transmit_scheduler.sv",
    "rtl/top/assoc_lookup.sv",
    "rtl/top/banteng.sv",
    "rtl/top/cfg_master.sv",
    "rtl/top/core_registers.sv",
    "rtl/top/fabric_ingress.sv",
    "rtl/top/header_builder.sv",
    "rtl/top/reg_block.sv",
    "rtl/top/reg_bridge.sv",
    "rtl/top/register_unit.sv",
    "rtl/top/tod_counter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_1g",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "banteng_tb",
    "files": [
      "tb/msec_reference_pkg.sv",
      "tb/banteng_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=sync",
      "+test=registers",
      "+test=pn_exhaust",
      "+test=idle",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+5",
      "+test=short",
      "+test=oversize",
      "+test=mac_line",
      "+test=fabric_reset",
      "+test=bridge_resets +verilator+rand+reset+2 +verilator+seed+8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/msec_reference_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_128x64",
    "egress_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/banteng.func.sdc"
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