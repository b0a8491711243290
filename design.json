{
 "top": "vdec_top",
 "files": [
  "rtl/vdec_pkg.sv",
  "rtl/vdec_bist.sv",
  "rtl/vdec_clkgate.sv",
  "rtl/vdec_csin.sv",
  "rtl/vdec_dequant.sv",
  "rtl/vdec_fmt.sv",
  "rtl/vdec_fmt_fifo.sv",
  "rtl/vdec_hdr.sv",
  "rtl/vdec_hdr_trunc.sv",
  "rtl/vdec_hlift.sv",
  "rtl/vdec_hlift_pack.sv",
  "rtl/vdec_idwt.sv",
  "rtl/vdec_idwt_even.sv",
  "rtl/vdec_idwt_fifo.sv",
  "rtl/vdec_idwt_odd.sv",
  "rtl/vdec_idwt_reader.sv",
  "rtl/vdec_idwt_rowstore.sv",
  "rtl/vdec_idwt_rstpipe.sv",
  "rtl/vdec_pbuf.sv",
  "rtl/vdec_pbuf_arb.sv",
  "rtl/vdec_pbuf_pair.sv",
  "rtl/vdec_pbuf_queue.sv",
  "rtl/vdec_pbuf_score.sv",
  "rtl/vdec_regs.sv",
  "rtl/vdec_rstsync.sv",
  "rtl/vdec_sram_1p512x64.sv",
  "rtl/vdec_sram_2p256x32.sv",
  "rtl/vdec_sram_2p512x32.sv",
  "rtl/vdec_sync2.sv",
  "rtl/vdec_top.sv",
  "rtl/vdec_unpack.sv",
  "rtl/vdec_unpack_count.sv",
  "rtl/vdec_unpack_data.sv",
  "rtl/vdec_unpack_fetch.sv",
  "rtl/vdec_vlift.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.333,
   "target_ns": 8.333
  },
  {
   "port": "axil_clk",
   "period_ns": 16.666,
   "target_ns": 16.666
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "axil_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "vdec_tb",
  "files": [
   "tb/vdec_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=basic",
   "+test=backpressure",
   "+test=core_reset",
   "+test=axil_reset",
   "+test=errors",
   "+test=event",
   "+test=bist",
   "+test=stall",
   "+test=largest",
   "+test=fullrange",
   "+test=registers"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/vdec_model.py",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_2P_512x32_c2_bm_bist",
  "RM_IHPSG13_2P_256x32_c2_bm_bist",
  "vdec_idwt"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/vdec_top/config.mk",
  "sdc": [
   "sdc/vdec_top.sdc"
  ]
 },
 "goal": {
  "figure": "bench_out_samples_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
