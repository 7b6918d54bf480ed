{
  "top": "kamakura_bds",
  "files": [
    "build/eco/src_axil_last_edge/rtl/bds_pkg.sv",
    "build/eco/src_axil_last_edge/rtl/bds_sync.sv",
    "build/eco/src_axil_last_edge/rtl/bds_reset_sync.sv",
    "build/eco/src_axil_last_edge/rtl/bds_clock_gate.sv",
    "build/eco/src_axil_last_edge/rtl/bds_crc32.sv",
    "build/eco/src_axil_last_edge/rtl/bds_async_fifo.sv",
    "build/eco/src_axil_last_edge/rtl/bds_desc_queue.sv",
    "build/eco/src_axil_last_edge/rtl/bds_prefetch.sv",
    "build/eco/src_axil_last_edge/rtl/bds_word_buffer.sv",
    "build/eco/src_axil_last_edge/rtl/bds_drain.sv",
    "build/eco/src_axil_last_edge/rtl/bds_packer.sv",
    "build/eco/src_axil_last_edge/rtl/bds_lane_tx.sv",
    "build/eco/src_axil_last_edge/rtl/bds_port.sv",
    "build/eco/src_axil_last_edge/rtl/bds_clock_mux.sv",
    "build/eco/src_axil_last_edge/rtl/bds_clk_fwd.sv",
    "build/eco/src_axil_last_edge/rtl/bds_sram_256x64.sv",
    "build/eco/src_axil_last_edge/rtl/bds_sram_256x32.sv",
    "build/eco/src_axil_last_edge/rtl/bds_sram_64x28.sv",
    "build/eco/src_axil_last_edge/rtl/bds_clk_div.sv",
    "build/eco/src_axil_last_edge/rtl/bds_shift_queue.sv",
    "build/eco/src_axil_last_edge/rtl/bds_stream_in.sv",
    "build/eco/src_axil_last_edge/rtl/bds_bank_group.sv",
    "build/eco/src_axil_last_edge/rtl/bds_read_xbar.sv",
    "build/eco/src_axil_last_edge/rtl/bds_desc_store.sv",
    "build/eco/src_axil_last_edge/rtl/bds_voq_table.sv",
    "build/eco/src_axil_last_edge/rtl/bds_slot_seq.sv",
    "build/eco/src_axil_last_edge/rtl/bds_event_counters.sv",
    "build/eco/src_axil_last_edge/rtl/bds_regs.sv",
    "build/eco/src_axil_last_edge/rtl/bds_lane_out.sv",
    "build/eco/src_axil_last_edge/rtl/kamakura_bds.sv"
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
      "build/eco/src_axil_last_edge/tb/bds_ref_pkg.sv",
      "build/eco/src_axil_last_edge/tb/kamakura_bds_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 37,
    "plusargs": [
      "+test=workload",
      "+test=credits,sizes",
      "+test=samegroup",
      "+test=portreset,seqstop,seqcases",
      "+test=resets,guard,conflict +verilator+rand+reset+2",
      "+test=coreidle +verilator+rand+reset+2",
      "+test=corecut +verilator+rand+reset+2",
      "+test=seqscan,latetail +verilator+rand+reset+2",
      "+test=counters,remnants,remnantsizes",
      "+test=registers,seqstate +seed=9",
      "+test=random,spacing +seed=1",
      "+test=powerup,handshakes,portstop,lastedge,earlymaster +verilator+rand+reset+2"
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
      "build/eco/src_axil_last_edge/constraints/kamakura_bds_func.sdc"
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
