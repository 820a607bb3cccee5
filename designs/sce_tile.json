{
  "top": "sce_tile",
  "files": [
    "rtl/sce_pkg.sv",
    "rtl/tile/sce_alu.sv",
    "rtl/tile/sce_regfile.sv",
    "rtl/tile/sce_cluster.sv",
    "rtl/tile/sce_decode.sv",
    "rtl/tile/sce_exchange.sv",
    "rtl/tile/sce_keygen.sv",
    "rtl/tile/sce_mailbox.sv",
    "rtl/tile/sce_result.sv",
    "rtl/tile/sce_sbox.sv",
    "rtl/tile/sce_tables.sv",
    "rtl/tile/sce_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "sce_tile_tb",
    "files": ["tb/sce_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+case=aes128",
      "+case=aes128_bubbles",
      "+case=aria128_enc",
      "+case=aria256_dec",
      "+case=tables",
      "+case=chains"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tile.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/sce_tile/config.mk", "sdc": ["constraints/sce_tile.func.sdc"]},
  "goal": {"figure": "core_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
