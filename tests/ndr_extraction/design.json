{
  "top": "ndr_case",
  "files": ["tests/ndr_extraction/ndr_case.v"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 10.0, "target_ns": 10.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": null,
  "spec": null,
  "model": null,
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {"config": null, "sdc": ["tests/ndr_extraction/ndr_case.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
