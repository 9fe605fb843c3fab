{
 "top": "cbr_top",
 "files": [
  "rtl/cbr_clock_gate.v",
  "rtl/cbr_control.v",
  "rtl/cbr_decoder.v",
  "rtl/cbr_distribution.v",
  "rtl/cbr_ingest.v",
  "rtl/cbr_merge.v",
  "rtl/cbr_reset_pipe.v",
  "rtl/cbr_sram_64x256.v",
  "rtl/cbr_strip_buffer.v",
  "rtl/cbr_tile.v",
  "rtl/cbr_tile_alloc.v",
  "rtl/cbr_tile_clamp.v",
  "rtl/cbr_tile_history.v",
  "rtl/cbr_tile_luma.v",
  "rtl/cbr_tile_minmax.v",
  "rtl/cbr_tile_outbuf.v",
  "rtl/cbr_tile_regfile.v",
  "rtl/cbr_tile_resolve.v",
  "rtl/cbr_tile_sched.v",
  "rtl/cbr_top.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.888889,
   "target_ns": 0.888889
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "cbr_tb",
  "files": [
   "tb/cbr_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 20,
  "plusargs": [
   "+test=workload",
   "+test=frame512",
   "+test=edges",
   "+test=frames",
   "+test=gaps +seed=1",
   "+test=gaps +seed=2",
   "+test=tready +seed=3",
   "+test=stress +seed=4",
   "+test=framegap",
   "+test=small",
   "+test=reset",
   "+test=runahead"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/cbr_model.py",
 "macros": [
  "fakeram7_64x256",
  "cbr_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/top/config.mk",
  "sdc": [
   "flow/top/cbr_top_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_cycles_per_16_rows",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
