{
 "top": "ulrx_part",
 "files": [
  "rtl/ulrx_pkg.sv",
  "rtl/ulrx_icg.sv",
  "rtl/ulrx_part.sv",
  "rtl/ulrx_part_cmul.sv",
  "rtl/ulrx_part_coef_bank.sv",
  "rtl/ulrx_part_correlator.sv",
  "rtl/ulrx_part_divider.sv",
  "rtl/ulrx_part_equalizer.sv",
  "rtl/ulrx_part_mbist.sv",
  "rtl/ulrx_part_result.sv",
  "rtl/ulrx_part_square.sv",
  "rtl/ulrx_part_tile_store.sv",
  "rtl/ulrx_sram_256x128.sv",
  "rtl/ulrx_sram_256x64.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "ulrx_tb",
  "files": [
   "rtl/ulrx.sv",
   "rtl/ulrx_bank_manager.sv",
   "rtl/ulrx_coef_gen.sv",
   "rtl/ulrx_core_regs.sv",
   "rtl/ulrx_corr_sum.sv",
   "rtl/ulrx_dealer.sv",
   "rtl/ulrx_fabric.sv",
   "rtl/ulrx_gold.sv",
   "rtl/ulrx_hub.sv",
   "rtl/ulrx_mbist_seq.sv",
   "rtl/ulrx_merger.sv",
   "rtl/ulrx_parser.sv",
   "rtl/ulrx_reciprocal.sv",
   "rtl/ulrx_record_fifo.sv",
   "rtl/ulrx_reset.sv",
   "rtl/ulrx_solver.sv",
   "rtl/ulrx_solver_mult.sv",
   "rtl/ulrx_solver_operands.sv",
   "rtl/ulrx_solver_phasor.sv",
   "rtl/ulrx_spine.sv",
   "rtl/ulrx_spine_fanout.sv",
   "rtl/ulrx_spine_reset.sv",
   "rtl/ulrx_spine_stage.sv",
   "rtl/ulrx_sync.sv",
   "tb/ulrx_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=resets",
   "+test=resets +seed=2",
   "+test=egress_resets",
   "+test=stall",
   "+test=truncate",
   "+test=edges",
   "+test=solver",
   "+test=banks",
   "+test=registers",
   "+test=mbist",
   "+test=mbist +stuck_macro=u_part5.u_tile_store.g_bank[1].g_macro[0] +stuck_bit=37 +stuck_fail_bit=43"
  ],
  "instance": "dut.u_part0"
 },
 "spec": "doc/spec.rst",
 "model": "model/ulrx_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/ulrx_part/config.mk",
  "sdc": [
   "flow/ulrx_part/constraints/func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}