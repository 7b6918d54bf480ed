{
  "top": "kamakura_bds",
  "files": [
    "rtl/bds_pkg.sv",
    "rtl/bds_sync.sv",
    "rtl/bds_reset_sync.sv",
    "rtl/bds_clock_gate.sv",
    "rtl/bds_crc32.sv",
    "rtl/bds_async_fifo.sv",
    "rtl/bds_desc_queue.sv",
    "rtl/bds_prefetch.sv",
    "rtl/bds_word_buffer.sv",
    "rtl/bds_drain.sv",
    "rtl/bds_packer.sv",
    "rtl/bds_lane_tx.sv",
    "rtl/bds_port.sv",
    "rtl/bds_clock_mux.sv",
    "rtl/bds_clk_fwd.sv",
    "rtl/bds_sram_256x64.sv",
    "rtl/bds_sram_256x32.sv",
    "rtl/bds_sram_64x28.sv",
    "rtl/bds_clk_div.sv",
    "rtl/bds_shift_queue.sv",
    "rtl/bds_stream_in.sv",
    "rtl/bds_bank_group.sv",
    "rtl/bds_read_xbar.sv",
    "rtl/bds_desc_store.sv",
    "rtl/bds_voq_table.sv",
    "rtl/bds_slot_seq.sv",
    "rtl/bds_event_counters.sv",
    "rtl/bds_regs.sv",
    "rtl/bds_lane_out.sv",
    "rtl/kamakura_bds.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "port_clk0",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "port_clk1",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "port_clk2",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "port_clk3",
      "period_ns": 1.28,
      "target_ns": 1.28
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kamakura_bds_tb",
    "files": [
      "tb/bds_ref_pkg.sv",
      "tb/kamakura_bds_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 13,
    "plusargs": [
      "+test=workload",
      "+test=credits",
      "+test=sizes",
      "+test=samegroup",
      "+test=portreset",
      "+test=resets +verilator+rand+reset+2",
      "+test=guard",
      "+test=conflict",
      "+test=latetail",
      "+test=counters",
      "+test=registers",
      "+test=random +seed=1"
    ]
  },
  "spec": null,
  "model": null,
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x28",
    "bds_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kamakura_bds/config.mk",
    "sdc": [
      "constraints/kamakura_bds_func.sdc"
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
