{
  "top": "sce_array",
  "files": [
    "build/eco/src/rtl/sce_pkg.sv",
    "build/eco/src/rtl/tile/sce_alu.sv",
    "build/eco/src/rtl/tile/sce_regfile.sv",
    "build/eco/src/rtl/tile/sce_cluster.sv",
    "build/eco/src/rtl/tile/sce_decode.sv",
    "build/eco/src/rtl/tile/sce_exchange.sv",
    "build/eco/src/rtl/tile/sce_keygen.sv",
    "build/eco/src/rtl/tile/sce_mailbox.sv",
    "build/eco/src/rtl/tile/sce_result.sv",
    "build/eco/src/rtl/tile/sce_sbox.sv",
    "build/eco/src/rtl/tile/sce_tables.sv",
    "build/eco/src/rtl/tile/sce_tile.sv",
    "build/eco/src/rtl/top/sce_ucode_ram.sv",
    "build/eco/src/rtl/top/sce_control_regs.sv",
    "build/eco/src/rtl/top/sce_sequencer.sv",
    "build/eco/src/rtl/top/sce_stream_in.sv",
    "build/eco/src/rtl/top/sce_load_select.sv",
    "build/eco/src/rtl/top/sce_stream_out.sv",
    "build/eco/src/rtl/top/sce_column_port.sv",
    "build/eco/src/rtl/top/sce_array.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "lite_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sce_array_tb",
    "files": [
      "build/eco/src/tb/aes128_reference_pkg.sv",
      "build/eco/src/tb/sce_array_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=aria",
      "+test=backpressure +seed=1,2",
      "+test=batches",
      "+test=registers",
      "+test=resets",
      "+test=preload",
      "+test=stop",
      "+test=ops",
      "+test=refusals,refusal_irq",
      "+test=recovery_batch +seed=1,2",
      "+test=recovery_store +seed=1,2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/array.py",
  "macros": [
    "fakeram_256x128",
    "sce_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sce_array_eco/config.mk",
    "sdc": [
      "constraints/sce_array.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_aes_batch_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
