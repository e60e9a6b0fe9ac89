{
 "top": "bayeux_tce",
 "files": [
  "rtl/bayeux_tce.v",
  "rtl/tce_ahb_regs.v",
  "rtl/tce_capture_buffer.v",
  "rtl/tce_clock_gate.v",
  "rtl/tce_corr_array.v",
  "rtl/tce_ingress.v",
  "rtl/tce_lag_cell.v",
  "rtl/tce_lsq.v",
  "rtl/tce_mbist.v",
  "rtl/tce_pattern_gen.v",
  "rtl/tce_peak.v",
  "rtl/tce_profile_store.v",
  "rtl/tce_record_store.v",
  "rtl/tce_reset_sync.v",
  "rtl/tce_sram_256x32.v",
  "rtl/tce_sram_256x64.v",
  "rtl/tce_sync.v",
  "rtl/tce_ted.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_sample",
   "period_ns": 0.714,
   "target_ns": 0.714
  },
  {
   "port": "hclk",
   "period_ns": 2.0,
   "target_ns": 2.0
  }
 ],
 "reset": {
  "port": "rst_sample_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "bayeux_tce_tb",
  "files": [
   "tb/bayeux_tce_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=scan",
   "+test=lock",
   "+test=config",
   "+test=regs",
   "+test=resets +phase_ps=0 +verilator+rand+reset+2 +verilator+seed+1",
   "+test=resets +phase_ps=667 +verilator+rand+reset+2 +verilator+seed+2",
   "+test=resets +phase_ps=1333 +verilator+rand+reset+2 +verilator+seed+3",
   "+test=bist",
   "+test=fit",
   "+test=peak",
   "+test=scanrestart",
   "+test=virus"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/tce_model.py",
 "macros": [
  "fakeram7_256x32",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/bayeux_tce/setup.tcl",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_record_cycles",
  "claimed": 4096
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}