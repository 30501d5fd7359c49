{
  "top": "kowhai_chip",
  "files": [
    "rtl/kowhai_pkg.sv",
    "rtl/admission.sv",
    "rtl/bank_arbiter.sv",
    "rtl/cell_buffer.sv",
    "rtl/cell_writer.sv",
    "rtl/crc32_checker.sv",
    "rtl/egress_queues.sv",
    "rtl/frame_parser.sv",
    "rtl/frame_reader.sv",
    "rtl/frer.sv",
    "rtl/frer_rollback.sv",
    "rtl/frer_update.sv",
    "rtl/fwd_lookup.sv",
    "rtl/gate_control.sv",
    "rtl/gcl_reader.sv",
    "rtl/kowhai_chip.sv",
    "rtl/kowhai_clock_buffer.sv",
    "rtl/kowhai_clock_gate.sv",
    "rtl/kowhai_clock_inverter.sv",
    "rtl/kowhai_clock_mux.sv",
    "rtl/kowhai_core.sv",
    "rtl/kowhai_pad_in.sv",
    "rtl/kowhai_pad_inout4.sv",
    "rtl/kowhai_pad_iovdd.sv",
    "rtl/kowhai_pad_iovss.sv",
    "rtl/kowhai_pad_out16.sv",
    "rtl/kowhai_pad_out4.sv",
    "rtl/kowhai_pad_vdd.sv",
    "rtl/kowhai_pad_vss.sv",
    "rtl/kowhai_reset_mux.sv",
    "rtl/kowhai_sram_1024x16.sv",
    "rtl/kowhai_sram_1024x32.sv",
    "rtl/kowhai_sram_1024x64.sv",
    "rtl/kowhai_sram_512x64.sv",
    "rtl/kowhai_sync.sv",
    "rtl/link_controller.sv",
    "rtl/mdio_master.sv",
    "rtl/priority_select.sv",
    "rtl/register_decoder.sv",
    "rtl/regs.sv",
    "rtl/reset_sync.sv",
    "rtl/rmii_clock_divider.sv",
    "rtl/rmii_receiver.sv",
    "rtl/rmii_transmitter.sv",
    "rtl/round_robin_arbiter.sv",
    "rtl/rx_port.sv",
    "rtl/spi_slave.sv",
    "rtl/test_clock_controller.sv",
    "rtl/tod.sv",
    "rtl/tx_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "spi_sclk",
      "period_ns": 80,
      "target_ns": 80
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "spi_cs_n",
      "active": "high"
    }
  ],
  "bench": {
    "top": "kowhai_tb",
    "files": [
      "tb/kowhai_tb_pkg.sv",
      "tb/rmii_phy.sv",
      "tb/spi_master.sv",
      "tb/mdio_phy.sv",
      "tb/kowhai_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cutthrough",
      "+test=resets,reset_midframe",
      "+test=spi,rollback_far_restart",
      "+test=recovery,rollback_wrap,rollback_records",
      "+test=buffer,errored_fcs,undo_runt",
      "+test=egress",
      "+test=management,holdoff_ptp",
      "+test=fragment_race,undo_runt_grant",
      "+test=underrun,rollback_restart",
      "+test=release_wait",
      "+test=cutthrough_aligned"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/kowhai_model.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/kowhai_chip_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_byte",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Design of Low-Power 8-bit Microcontroller",
      "Power-Minimized Embedded Core Generation from MDL"
    ]
  }
}