{
  "top": "gemm_tile",
  "files": ["rtl/gemm_pkg.sv", "rtl/gemm_icg.sv", "rtl/gemm_tile_column.sv", "rtl/gemm_tile.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.68, "target_ns": 0.68}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/gemm_tile/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
