// Inverse wavelet partition: horizontal engine, vertical engine and row store.
// The horizontal engine takes a precinct from the buffer once its line 0 is in
// and runs its 18 passes in place, the three line-1 passes only after l1_done.
// The vertical engine then sweeps the precinct, queues its rows to the
// formatter and retires it, while the horizontal engine moves to the next one.
module vdec_idwt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic [10:0] pic_width,

  // Precincts with line 0 in, and line 1 in
  input  logic        pq_valid,
  output logic        pq_ready,
  input  logic        pq_half,
  input  logic        pq_role,
  input  logic        pq_first,
  input  logic        pq_last,
  input  logic        l1_done,
  input  logic        l1_done_half,

  // Horizontal engine clients
  output logic        hl_lo_req,
  output logic        hl_lo_half,
  output logic [10:0] hl_lo_addr,
  input  logic        hl_lo_ready,
  input  logic        hl_lo_rvalid,
  input  logic [63:0] hl_lo_rdata,

  output logic        hl_hi_req,
  output logic        hl_hi_half,
  output logic [10:0] hl_hi_addr,
  input  logic        hl_hi_ready,
  input  logic        hl_hi_rvalid,
  input  logic [63:0] hl_hi_rdata,

  // An idle input is high while the buffer holds no accepted write of that
  // client. A pass or a sweep counts as finished only once both of its
  // write clients are idle.
  output logic        hl_wa_req,
  output logic        hl_wa_half,
  output logic [10:0] hl_wa_addr,
  output logic [63:0] hl_wa_wdata,
  output logic [3:0]  hl_wa_wmask,
  input  logic        hl_wa_ready,
  input  logic        hl_wa_idle,

  output logic        hl_wb_req,
  output logic        hl_wb_half,
  output logic [10:0] hl_wb_addr,
  output logic [63:0] hl_wb_wdata,
  output logic [3:0]  hl_wb_wmask,
  input  logic        hl_wb_ready,
  input  logic        hl_wb_idle,

  // Vertical engine clients
  output logic        vl_lo_req,
  output logic        vl_lo_half,
  output logic [10:0] vl_lo_addr,
  input  logic        vl_lo_ready,
  input  logic        vl_lo_rvalid,
  input  logic [63:0] vl_lo_rdata,

  output logic        vl_hi_req,
  output logic        vl_hi_half,
  output logic [10:0] vl_hi_addr,
  input  logic        vl_hi_ready,
  input  logic        vl_hi_rvalid,
  input  logic [63:0] vl_hi_rdata,

  output logic        vl_xp_req,
  output logic        vl_xp_half,
  output logic [10:0] vl_xp_addr,
  input  logic        vl_xp_ready,
  input  logic        vl_xp_rvalid,
  input  logic [63:0] vl_xp_rdata,

  output logic        vl_wl_req,
  output logic        vl_wl_half,
  output logic [10:0] vl_wl_addr,
  output logic [63:0] vl_wl_wdata,
  output logic [3:0]  vl_wl_wmask,
  input  logic        vl_wl_ready,
  input  logic        vl_wl_idle,

  output logic        vl_wh_req,
  output logic        vl_wh_half,
  output logic [10:0] vl_wh_addr,
  output logic [63:0] vl_wh_wdata,
  output logic [3:0]  vl_wh_wmask,
  input  logic        vl_wh_ready,
  input  logic        vl_wh_idle,

  // Retirement and sweep progress
  output logic        ret_valid,
  output logic        ret_half,
  output logic        ret_keep,
  output logic        xp_busy,
  output logic        xp_half,
  output logic [9:0]  xp_word,
  output logic        xp_ret,
  output logic        xp_ret_half,

  // Rows to the formatter
  output logic        rq_valid,
  input  logic        rq_ready,
  output logic        rq_half,
  output logic        rq_region,
  output logic        rq_first,
  output logic        rq_last,
  input  logic        row_done,
  input  logic        row_done_half,
  input  logic        row_done_region,

  output logic        ev_sat,

  // BIST
  input  logic        bist_en,
  input  logic [3:0]  bist_sel,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din,
  input  logic [31:0] bist_bm,
  output logic [31:0] bist_rdata,

  // Scan, stitched by the flow
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Reset pipeline: one stage for each engine and one for the rest, each
  // releasing one clk edge after the port
  logic rst_core_n;
  logic rst_hlift_n;
  logic rst_vlift_n;

  vdec_idwt_rstpipe u_rst_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_core_n)
  );

  vdec_idwt_rstpipe u_rst_hlift (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_hlift_n)
  );

  vdec_idwt_rstpipe u_rst_vlift (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_vlift_n)
  );

  // W is a multiple of 64, so only its upper bits are kept
  logic [4:0]  width_blocks;
  logic [10:0] width;
  logic        horizontal_sat;
  logic        vertical_sat;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      width_blocks <= '0;
      ev_sat <= 1'b0;
    end else begin
      width_blocks <= pic_width[10:6];
      ev_sat <= horizontal_sat || vertical_sat;
    end
  end

  assign width = {width_blocks, 6'd0};

  assign scan_out = '0;

  // Horizontal engine
  logic done_valid;
  logic done_half;
  logic done_role;
  logic done_first;
  logic done_last;
  logic done_take;

  vdec_hlift u_hlift (
    .clk          (clk),
    .rst_n        (rst_hlift_n),
    .scan_en      (scan_en),
    .abort        (abort),
    .width        (width),
    .pq_valid     (pq_valid),
    .pq_ready     (pq_ready),
    .pq_half      (pq_half),
    .pq_role      (pq_role),
    .pq_first     (pq_first),
    .pq_last      (pq_last),
    .l1_done      (l1_done),
    .l1_done_half (l1_done_half),
    .hl_lo_req    (hl_lo_req),
    .hl_lo_half   (hl_lo_half),
    .hl_lo_addr   (hl_lo_addr),
    .hl_lo_ready  (hl_lo_ready),
    .hl_lo_rvalid (hl_lo_rvalid),
    .hl_lo_rdata  (hl_lo_rdata),
    .hl_hi_req    (hl_hi_req),
    .hl_hi_half   (hl_hi_half),
    .hl_hi_addr   (hl_hi_addr),
    .hl_hi_ready  (hl_hi_ready),
    .hl_hi_rvalid (hl_hi_rvalid),
    .hl_hi_rdata  (hl_hi_rdata),
    .hl_wa_req    (hl_wa_req),
    .hl_wa_half   (hl_wa_half),
    .hl_wa_addr   (hl_wa_addr),
    .hl_wa_wdata  (hl_wa_wdata),
    .hl_wa_wmask  (hl_wa_wmask),
    .hl_wa_ready  (hl_wa_ready),
    .hl_wa_idle   (hl_wa_idle),
    .hl_wb_req    (hl_wb_req),
    .hl_wb_half   (hl_wb_half),
    .hl_wb_addr   (hl_wb_addr),
    .hl_wb_wdata  (hl_wb_wdata),
    .hl_wb_wmask  (hl_wb_wmask),
    .hl_wb_ready  (hl_wb_ready),
    .hl_wb_idle   (hl_wb_idle),
    .done_valid   (done_valid),
    .done_half    (done_half),
    .done_role    (done_role),
    .done_first   (done_first),
    .done_last    (done_last),
    .done_take    (done_take),
    .sat          (horizontal_sat)
  );

  // Row store
  logic        store_hold;
  logic        store_rd_req;
  logic [9:0]  store_rd_word;
  logic [63:0] store_rd_data;
  logic        store_wr_req;
  logic [9:0]  store_wr_word;
  logic [63:0] store_wr_data;

  vdec_idwt_rowstore u_rowstore (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .bist_en    (bist_en),
    .bist_sel   (bist_sel),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_bm    (bist_bm),
    .bist_rdata (bist_rdata),
    .hold       (store_hold),
    .rd_req     (store_rd_req),
    .rd_word    (store_rd_word),
    .rd_data    (store_rd_data),
    .wr_req     (store_wr_req),
    .wr_word    (store_wr_word),
    .wr_data    (store_wr_data)
  );

  // Vertical engine
  vdec_vlift u_vlift (
    .clk             (clk),
    .rst_n           (rst_vlift_n),
    .scan_en         (scan_en),
    .abort           (abort),
    .width           (width),
    .take_valid      (done_valid),
    .take_half       (done_half),
    .take_role       (done_role),
    .take_first      (done_first),
    .take_last       (done_last),
    .take            (done_take),
    .vl_lo_req       (vl_lo_req),
    .vl_lo_half      (vl_lo_half),
    .vl_lo_addr      (vl_lo_addr),
    .vl_lo_ready     (vl_lo_ready),
    .vl_lo_rvalid    (vl_lo_rvalid),
    .vl_lo_rdata     (vl_lo_rdata),
    .vl_hi_req       (vl_hi_req),
    .vl_hi_half      (vl_hi_half),
    .vl_hi_addr      (vl_hi_addr),
    .vl_hi_ready     (vl_hi_ready),
    .vl_hi_rvalid    (vl_hi_rvalid),
    .vl_hi_rdata     (vl_hi_rdata),
    .vl_xp_req       (vl_xp_req),
    .vl_xp_half      (vl_xp_half),
    .vl_xp_addr      (vl_xp_addr),
    .vl_xp_ready     (vl_xp_ready),
    .vl_xp_rvalid    (vl_xp_rvalid),
    .vl_xp_rdata     (vl_xp_rdata),
    .vl_wl_req       (vl_wl_req),
    .vl_wl_half      (vl_wl_half),
    .vl_wl_addr      (vl_wl_addr),
    .vl_wl_wdata     (vl_wl_wdata),
    .vl_wl_wmask     (vl_wl_wmask),
    .vl_wl_ready     (vl_wl_ready),
    .vl_wl_idle      (vl_wl_idle),
    .vl_wh_req       (vl_wh_req),
    .vl_wh_half      (vl_wh_half),
    .vl_wh_addr      (vl_wh_addr),
    .vl_wh_wdata     (vl_wh_wdata),
    .vl_wh_wmask     (vl_wh_wmask),
    .vl_wh_ready     (vl_wh_ready),
    .vl_wh_idle      (vl_wh_idle),
    .rs_hold         (store_hold),
    .rs_rd_req       (store_rd_req),
    .rs_rd_word      (store_rd_word),
    .rs_rd_data      (store_rd_data),
    .rs_wr_req       (store_wr_req),
    .rs_wr_word      (store_wr_word),
    .rs_wr_data      (store_wr_data),
    .rq_valid        (rq_valid),
    .rq_ready        (rq_ready),
    .rq_half         (rq_half),
    .rq_region       (rq_region),
    .rq_first        (rq_first),
    .rq_last         (rq_last),
    .row_done        (row_done),
    .row_done_half   (row_done_half),
    .row_done_region (row_done_region),
    .ret_valid       (ret_valid),
    .ret_half        (ret_half),
    .ret_keep        (ret_keep),
    .xp_busy         (xp_busy),
    .xp_half         (xp_half),
    .xp_word         (xp_word),
    .xp_ret          (xp_ret),
    .xp_ret_half     (xp_ret_half),
    .sat             (vertical_sat)
  );

  // Reset lag check. The top must offer nothing in the cycle after the core
  // reset is released, while the pipeline flops above still hold an engine.
  // The buffer's queues leave reset with ready high, so a ready counts only
  // together with its request. The check waits for a clock edge that sees
  // the reset, because a gate-level run starts its flops at random values.
`ifndef SYNTHESIS
  logic [5:0] lag_control;
  logic [3:0] lag_hl_reads;
  logic [1:0] lag_hl_writes;
  logic [5:0] lag_vl_reads;
  logic [1:0] lag_vl_writes;
  logic       lag_armed = 1'b0;

  assign lag_control = {abort, pq_valid, l1_done, row_done, rq_valid && rq_ready, bist_en};
  assign lag_hl_reads = {hl_lo_req && hl_lo_ready, hl_lo_rvalid, hl_hi_req && hl_hi_ready, hl_hi_rvalid};
  assign lag_hl_writes = {hl_wa_req && hl_wa_ready, hl_wb_req && hl_wb_ready};
  assign lag_vl_reads = {vl_lo_req && vl_lo_ready, vl_lo_rvalid, vl_hi_req && vl_hi_ready, vl_hi_rvalid,
                         vl_xp_req && vl_xp_ready, vl_xp_rvalid};
  assign lag_vl_writes = {vl_wl_req && vl_wl_ready, vl_wh_req && vl_wh_ready};

  always @(posedge clk)
    if (!rst_n)
      lag_armed <= 1'b1;

  assert property (@(posedge clk)
                   !(lag_armed && rst_n && !(rst_core_n && rst_hlift_n && rst_vlift_n)
                     && {lag_control, lag_hl_reads, lag_hl_writes, lag_vl_reads, lag_vl_writes} != '0))
    else $error("vdec_idwt: input event while an engine is held in reset (rst_core_n, rst_hlift_n, rst_vlift_n %b): abort, pq_valid, l1_done, row_done, rq_valid&rq_ready, bist_en %b; hl_lo req&ready, rvalid, hl_hi req&ready, rvalid %b; hl_wa, hl_wb req&ready %b; vl_lo, vl_hi, vl_xp req&ready, rvalid %b; vl_wl, vl_wh req&ready %b",
                $sampled({rst_core_n, rst_hlift_n, rst_vlift_n}), $sampled(lag_control), $sampled(lag_hl_reads),
                $sampled(lag_hl_writes), $sampled(lag_vl_reads), $sampled(lag_vl_writes));
`endif

endmodule
