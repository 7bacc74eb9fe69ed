{
  "top": "upwind_fec",
  "files": [
    "rtl/fec_pkg.sv",
    "rtl/common/fec_clock_gate.sv",
    "rtl/common/fec_ram_256x256.sv",
    "rtl/common/fec_rf_128x64.sv",
    "rtl/common/fec_sync.sv",
    "rtl/fec_arq/fec_arq.sv",
    "rtl/fec_arq/fec_arq_crc.sv",
    "rtl/fec_arq/fec_arq_peer.sv",
    "rtl/fec_arq/fec_arq_request.sv",
    "rtl/fec_chanstore/fec_chanstore.sv",
    "rtl/fec_clkrst/fec_clkrst.sv",
    "rtl/fec_decoder/fec_check_memory.sv",
    "rtl/fec_decoder/fec_cnu.sv",
    "rtl/fec_decoder/fec_cnu_array.sv",
    "rtl/fec_decoder/fec_decoder.sv",
    "rtl/fec_decoder/fec_decoder_sequencer.sv",
    "rtl/fec_decoder/fec_drain.sv",
    "rtl/fec_decoder/fec_magnitude_select.sv",
    "rtl/fec_decoder/fec_phase1.sv",
    "rtl/fec_decoder/fec_posterior.sv",
    "rtl/fec_decoder/fec_rotator.sv",
    "rtl/fec_decoder/fec_syndrome.sv",
    "rtl/fec_decoder/fec_vn_memory.sv",
    "rtl/fec_flitbuf/fec_flitbuf.sv",
    "rtl/fec_ingress/fec_ingress.sv",
    "rtl/fec_regs/fec_axi_slave.sv",
    "rtl/fec_regs/fec_counters.sv",
    "rtl/fec_regs/fec_regs.sv",
    "rtl/upwind_fec.sv",
    "rtl/macros/fakeram7_256x256.sv",
    "rtl/macros/fakeregfile_128x64.sv"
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "upwind_fec_tb",
    "files": [
      "tb/fec_tb_pkg.sv",
      "tb/upwind_fec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=decode_heavy",
      "+test=overload",
      "+test=failure",
      "+test=slot_race",
      "+test=stall",
      "+test=peer_field",
      "+test=resets",
      "+test=registers",
      "+test=control",
      "+test=directed +script=tests/cases/directed_rules.hex",
      "+test=receive_path"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fec_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/clocks.sdc",
      "constraints/core_ports.sdc",
      "constraints/axi_ports.sdc",
      "constraints/reset_test.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
