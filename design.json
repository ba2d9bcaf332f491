{
  "top": "elbert_tss",
  "files": [
    "rtl/clk_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/rst_sync.sv",
    "rtl/sram_sp.sv",
    "rtl/cdc_fifo.sv",
    "rtl/ts_rx.sv",
    "rtl/ts_tx.sv",
    "rtl/sys_time.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/spi_slave.sv",
    "rtl/regfile.sv",
    "rtl/ts_parser.sv",
    "rtl/pid_map.sv",
    "rtl/la_writer.sv",
    "rtl/au_index.sv",
    "rtl/front_end.sv",
    "rtl/out_sched.sv",
    "rtl/assembler.sv",
    "rtl/out_fifo.sv",
    "rtl/back_end.sv",
    "rtl/restamper.sv",
    "rtl/splice_ctrl.sv",
    "rtl/pacer.sv",
    "rtl/tss_core.sv",
    "rtl/elbert_tss.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.259,
      "target_ns": 9.259
    },
    {
      "port": "ts_clk",
      "period_ns": 37.037,
      "target_ns": 37.037
    },
    {
      "port": "spi_sclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "elbert_tss_tb",
    "files": [
      "tb/elbert_tss_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=passthrough +next=splice_return_behind,splice_reswitch",
      "+test=idle +next=pcr_pauses,gap_change,output_stop,deadline_cue",
      "+test=cue_stream +next=splice_lead,splice_swap",
      "+test=cue_register +next=output_hold",
      "+test=pacing +next=partial_cue",
      "+test=pes_layouts +next=splice_order,splice_return",
      "+test=resets +next=port_reset",
      "+test=spi +next=input_reenable,duplicates,return_stopped,out_stopped",
      "+test=bist +next=bist_busy,splice_reswitch_wide",
      "+test=errors +next=enable_toggle",
      "+test=timebase +next=insertion_timebase,pacer_discontinuity,splice_return_ahead"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/elbert_tss.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_input_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
