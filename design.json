{
  "top": "sylvanite_sb",
  "files": [
    "rtl/sb_clock_gate.sv",
    "rtl/sb_reset_sync.sv",
    "rtl/sb_clock_reset.sv",
    "rtl/sb_axil_regs.sv",
    "rtl/sb_desc_entry.sv",
    "rtl/sb_desc_table.sv",
    "rtl/sb_stream_port.sv",
    "rtl/sb_data_sram.sv",
    "rtl/sb_bank.sv",
    "rtl/sb_fill_tracker.sv",
    "rtl/sb_bank_array.sv",
    "rtl/sb_tag_sram.sv",
    "rtl/sb_snoop_queue.sv",
    "rtl/sb_snoop_way_bits.sv",
    "rtl/sb_snoop_refetch.sv",
    "rtl/sb_snoop_tags.sv",
    "rtl/sb_l2_alloc.sv",
    "rtl/sb_l2_link.sv",
    "rtl/sylvanite_sb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sylvanite_sb_tb",
    "files": [
      "tb/sb_tb_pkg.sv",
      "tb/sb_tb_scoreboard.sv",
      "tb/sb_tb_l2.sv",
      "tb/sb_tb_snoop.sv",
      "tb/sb_tb_axil.sv",
      "tb/sb_tb_core.sv",
      "tb/sylvanite_sb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=nofill",
      "+test=latency",
      "+test=snoop_boundary",
      "+test=snoop_outstanding",
      "+test=snoop_rewrite",
      "+test=core_reset",
      "+test=axil_reset",
      "+test=regs",
      "+test=sets",
      "+test=sets_five",
      "+test=idle"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sb_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sylvanite_sb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stream_elements_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
