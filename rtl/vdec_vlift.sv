// Vertical engine: sweeps the regions of a precinct one word, four positions, a cycle.
// A word is reserved once s, d and x[2n-2] are waiting in their FIFOs, and its
// d[n-1] is read from the row store at once; the FIFO heads are taken into flops
// the next cycle, so both arrive together. Both lifting steps end in a register,
// from which x[2n] is written to region r and, a cycle later, x[2n-1] to region
// !r, and d goes to the row store. After the sweep the rows are queued, a
// picture's last precinct gets its second sweep, and the precinct is retired.
module vdec_vlift (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        abort,
  input  logic [10:0] width,

  // Precinct from the horizontal engine
  input  logic        take_valid,
  input  logic        take_half,
  input  logic        take_role,
  input  logic        take_first,
  input  logic        take_last,
  output logic        take,

  // Row reads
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

  // Row writes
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

  // Row store
  input  logic        rs_hold,
  output logic        rs_rd_req,
  output logic [9:0]  rs_rd_word,
  input  logic [63:0] rs_rd_data,
  output logic        rs_wr_req,
  output logic [9:0]  rs_wr_word,
  output logic [63:0] rs_wr_data,

  // Rows, retirement and sweep progress
  output logic        rq_valid,
  input  logic        rq_ready,
  output logic        rq_half,
  output logic        rq_region,
  output logic        rq_first,
  output logic        rq_last,

  input  logic        row_done,
  input  logic        row_done_half,
  input  logic        row_done_region,

  output logic        ret_valid,
  output logic        ret_half,
  output logic        ret_keep,

  output logic        xp_busy,
  output logic        xp_half,
  output logic [9:0]  xp_word,
  output logic        xp_ret,
  output logic        xp_ret_half,

  output logic        sat
);

  import vdec_pkg::*;

  localparam int READ_DEPTH = 9;
  localparam int LOW_DEPTH = 5;
  localparam int HIGH_DEPTH = 7;
  localparam logic [10:0] REGION = 11'(REGION_WORDS);

  typedef enum logic [2:0] {
    IDLE,
    START,
    SWEEP,
    DRAIN,
    ROW_ODD,
    ROW_EVEN,
    WAIT_ROW,
    ROW_LAST
  } state_t;

  // ---------------------------------------------------------------------------
  // Picture layout: sweep length and the padding words between the two halves
  // of each component, which never raise SATURATE

  logic [12:0]     picture_width;
  logic [2:0][9:0] comp_words;
  logic [1:0][9:0] split_words;
  logic [1:0][9:0] odd_words;
  logic [9:0]      chroma_words;
  logic [9:0]      end_words;
  logic [2:0][9:0] gap_start;
  logic [2:0][9:0] gap_end;

  assign picture_width = {2'b00, width};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comp_words <= '0;
      split_words <= '0;
      odd_words <= '0;
      chroma_words <= '0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        comp_words[c] <= 10'(comp_base(picture_width, 2'(c)) >> 2);
      end
      for (int k = 0; k < 2; k++) begin
        split_words[k] <= 10'(band_length(picture_width >> k, 3'd5) >> 2);
        odd_words[k] <= 10'(o1(picture_width >> k) >> 2);
      end
      chroma_words <= 10'(comp_size(picture_width >> 1) >> 2);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_words <= '0;
      gap_start <= '0;
      gap_end <= '0;
    end else begin
      end_words <= comp_words[2] + chroma_words;
      for (int c = 0; c < 3; c++) begin
        gap_start[c] <= comp_words[c] + split_words[c != 0];
        gap_end[c] <= comp_words[c] + odd_words[c != 0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Precinct sequence

  state_t state;
  logic   half;
  logic   role;
  logic   first;
  logic   last;
  logic   second;
  logic   previous_half;
  logic   previous_role;
  logic   odd_done;
  logic   drained;
  logic   sweep_done;

  logic [9:0] reserve_word;
  logic       stage1_valid;
  logic       stage1_gap;
  logic       stage2_valid;
  logic       stage2_gap;
  logic       stage3_valid;
  logic       stage4_valid;

  logic [LOW_DEPTH-1:0]  wl_valid;
  logic [HIGH_DEPTH-1:0] wh_valid;
  logic [1:0]            rs_valid;

  assign take = state == IDLE && take_valid;
  assign sweep_done = reserve_word == end_words && !stage1_valid && !stage2_valid && !stage3_valid
                   && !stage4_valid;
  assign drained = !wl_valid[0] && !wh_valid[0] && !rs_valid[0] && vl_wl_idle && vl_wh_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      half <= 1'b0;
      role <= 1'b0;
      first <= 1'b0;
      last <= 1'b0;
      second <= 1'b0;
      previous_half <= 1'b0;
      previous_role <= 1'b0;
      odd_done <= 1'b0;
      rq_valid <= 1'b0;
      rq_half <= 1'b0;
      rq_region <= 1'b0;
      rq_first <= 1'b0;
      rq_last <= 1'b0;
      ret_valid <= 1'b0;
      ret_half <= 1'b0;
      ret_keep <= 1'b0;
    end else if (abort) begin
      state <= IDLE;
      rq_valid <= 1'b0;
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= 1'b0;

      if (row_done && row_done_half == half && row_done_region == !role
          && (state == ROW_EVEN || state == WAIT_ROW)) begin
        odd_done <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (take_valid) begin
            half <= take_half;
            role <= take_role;
            first <= take_first;
            last <= take_last;
            second <= 1'b0;
            odd_done <= 1'b0;
            state <= START;
          end
        end

        START: begin
          if (!second) begin
            previous_half <= half;
            previous_role <= role;
          end
          state <= SWEEP;
        end

        SWEEP: begin
          if (sweep_done) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (drained) begin
            rq_valid <= 1'b1;
            rq_half <= half;
            rq_region <= !role;
            rq_first <= 1'b0;
            rq_last <= second;
            if (second) begin
              state <= ROW_LAST;
            end else if (first) begin
              rq_region <= role;
              rq_first <= 1'b1;
              state <= ROW_EVEN;
            end else begin
              state <= ROW_ODD;
            end
          end
        end

        ROW_ODD: begin
          if (rq_ready) begin
            rq_region <= role;
            rq_first <= first;
            state <= ROW_EVEN;
          end
        end

        ROW_EVEN: begin
          if (rq_ready) begin
            rq_valid <= 1'b0;
            if (last) begin
              state <= WAIT_ROW;
            end else begin
              ret_valid <= 1'b1;
              ret_half <= half;
              ret_keep <= 1'b1;
              state <= IDLE;
            end
          end
        end

        // The second sweep overwrites x[2n-1], so the formatter must be done with it
        WAIT_ROW: begin
          if (first || odd_done) begin
            second <= 1'b1;
            state <= START;
          end
        end

        default: begin
          if (rq_ready) begin
            rq_valid <= 1'b0;
            ret_valid <= 1'b1;
            ret_half <= half;
            ret_keep <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Progress on x[2n-2], which the buffer compares with the dequantizer's writes

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xp_busy <= 1'b0;
      xp_half <= 1'b0;
      xp_word <= '0;
      xp_ret <= 1'b0;
      xp_ret_half <= 1'b0;
    end else if (abort) begin
      xp_busy <= 1'b0;
      xp_ret <= 1'b0;
    end else begin
      xp_ret <= 1'b0;
      if (state == START && !second && !first) begin
        xp_busy <= 1'b1;
        xp_half <= previous_half;
        xp_word <= '0;
      end else if (xp_busy && vl_xp_rvalid) begin
        xp_word <= xp_word + 10'd1;
        if (xp_word + 10'd1 == end_words) begin
          xp_busy <= 1'b0;
          xp_ret <= 1'b1;
          xp_ret_half <= xp_half;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Row reads

  logic                  sweep_start;
  logic [READ_DEPTH-1:0] lo_valid;
  logic [READ_DEPTH-1:0] hi_valid;
  logic [READ_DEPTH-1:0] xp_valid;
  logic [63:0]           lo_head;
  logic [63:0]           hi_head;
  logic [63:0]           xp_head;
  logic                  reads_high;
  logic                  reads_previous;
  logic                  take_heads;
  logic                  writes_odd;

  assign sweep_start = state == START;
  assign reads_high = !second;
  assign reads_previous = !second && !first;
  assign writes_odd = second || !first;
  assign take_heads = stage1_valid;

  vdec_idwt_reader #(.DEPTH(READ_DEPTH)) u_low (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .abort       (abort),
    .start       (sweep_start),
    .start_half  (half),
    .start_addr  (role ? REGION : 11'd0),
    .start_words (end_words),
    .req         (vl_lo_req),
    .half        (vl_lo_half),
    .addr        (vl_lo_addr),
    .ready       (vl_lo_ready),
    .rvalid      (vl_lo_rvalid),
    .rdata       (vl_lo_rdata),
    .valid       (lo_valid),
    .head        (lo_head),
    .pop         (take_heads)
  );

  vdec_idwt_reader #(.DEPTH(READ_DEPTH)) u_high (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .abort       (abort),
    .start       (sweep_start && reads_high),
    .start_half  (half),
    .start_addr  (role ? 11'd0 : REGION),
    .start_words (end_words),
    .req         (vl_hi_req),
    .half        (vl_hi_half),
    .addr        (vl_hi_addr),
    .ready       (vl_hi_ready),
    .rvalid      (vl_hi_rvalid),
    .rdata       (vl_hi_rdata),
    .valid       (hi_valid),
    .head        (hi_head),
    .pop         (take_heads && reads_high)
  );

  vdec_idwt_reader #(.DEPTH(READ_DEPTH)) u_previous (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .abort       (abort),
    .start       (sweep_start && reads_previous),
    .start_half  (previous_half),
    .start_addr  (previous_role ? REGION : 11'd0),
    .start_words (end_words),
    .req         (vl_xp_req),
    .half        (vl_xp_half),
    .addr        (vl_xp_addr),
    .ready       (vl_xp_ready),
    .rvalid      (vl_xp_rvalid),
    .rdata       (vl_xp_rdata),
    .valid       (xp_valid),
    .head        (xp_head),
    .pop         (take_heads && reads_previous)
  );

  // ---------------------------------------------------------------------------
  // Reservation: a word goes ahead when its inputs wait beyond the ones already
  // reserved and every FIFO after it has room for all words in flight. Row-store
  // writes only queue while the macros are held for BIST, so a word waits for
  // that queue to empty.

  logic [1:0] pending;
  logic [2:0] inflight;
  logic       inputs_ready;
  logic       room;
  logic       reserve;
  logic       gap;

  assign pending = 2'(stage1_valid) + 2'(stage2_valid) + 2'(stage3_valid);
  assign inflight = 3'(pending) + 3'(stage4_valid);
  assign inputs_ready = lo_valid[3'(stage1_valid)]
                     && (!reads_high || hi_valid[3'(stage1_valid)])
                     && (!reads_previous || xp_valid[3'(stage1_valid)]);
  assign room = !wl_valid[LOW_DEPTH - 1 - int'(pending)]
             && !wh_valid[HIGH_DEPTH - 1 - int'(inflight)]
             && !rs_valid[0];
  assign reserve = state == SWEEP && reserve_word != end_words && inputs_ready && room && !rs_hold;

  always_comb begin
    gap = 1'b0;
    for (int c = 0; c < 3; c++) begin
      if (reserve_word >= gap_start[c] && reserve_word < gap_end[c]) begin
        gap = 1'b1;
      end
    end
  end

  assign rs_rd_req = reserve && writes_odd;
  assign rs_rd_word = reserve_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserve_word <= '0;
      stage1_valid <= 1'b0;
      stage1_gap <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_gap <= 1'b0;
    end else begin
      if (sweep_start) begin
        reserve_word <= '0;
      end else if (reserve) begin
        reserve_word <= reserve_word + 10'd1;
      end
      stage1_valid <= reserve && !abort;
      stage1_gap <= gap;
      stage2_valid <= stage1_valid && !abort;
      stage2_gap <= stage1_gap;
    end
  end

  // ---------------------------------------------------------------------------
  // Even step, on the staged heads and the row-store word read two cycles before

  logic [3:0][15:0] low;
  logic [3:0][15:0] high;
  logic [3:0][15:0] previous;
  logic [3:0][15:0] stored;
  logic [3:0][15:0] high_before;
  logic [3:0][15:0] even_value;
  logic [3:0]       even_sat;
  logic [3:0]       use_stored;

  // The second sweep passes x[2n] through the even step with d and d[n-1] at
  // zero, since (4s + 1) >> 2 is s; that keeps a mux off the adder's output.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low <= '0;
      high <= '0;
      previous <= '0;
    end else begin
      low <= lo_head;
      high <= second ? '0 : hi_head;
      previous <= second ? lo_head : xp_head;
    end
  end

  // The row-store select is kept in one register per column (the keep
  // attribute stops synthesis from merging them): a single register fanned
  // out to all 64 mux bits through 3 ns of buffers.
  for (genvar q = 0; q < 4; q++) begin : g_use_stored
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        use_stored[q] <= 1'b0;
      end else begin
        use_stored[q] <= !first && !second;
      end
    end
  end

  // Select copies check, from the first clock edge that sees the reset
`ifndef SYNTHESIS
  logic select_armed = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      select_armed <= 1'b1;

  assert property (@(posedge clk) !select_armed || use_stored == 4'h0 || use_stored == 4'hf)
    else $error("vdec_vlift: row-store select copies differ (use_stored %b)", $sampled(use_stored));
`endif

  assign stored = rs_rd_data;
  for (genvar q = 0; q < 4; q++) begin : g_high_before
    assign high_before[q] = use_stored[q] ? stored[q] : high[q];
  end

  for (genvar q = 0; q < 4; q++) begin : g_even
    vdec_idwt_even u_even (
      .s   (low[q]),
      .d0  (high_before[q]),
      .d1  (high[q]),
      .x   (even_value[q]),
      .sat (even_sat[q])
    );
  end

  logic [63:0] stage3_even;
  logic [63:0] stage3_high;
  logic [63:0] stage3_previous;
  logic        stage3_gap;
  logic        stage3_sat;

  // The second sweep reuses the odd step too: d + ((x + x) >> 1) is d + x
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage3_even <= '0;
      stage3_high <= '0;
      stage3_previous <= '0;
      stage3_gap <= 1'b0;
      stage3_sat <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid && !abort;
      stage3_gap <= stage2_gap;
      stage3_even <= even_value;
      stage3_high <= stored;
      stage3_previous <= previous;
      stage3_sat <= even_sat != '0 && !stage2_gap;
    end
  end

  // ---------------------------------------------------------------------------
  // Odd step

  logic [3:0][15:0] odd_value;
  logic [3:0]       odd_sat;

  for (genvar q = 0; q < 4; q++) begin : g_odd
    vdec_idwt_odd u_odd (
      .d   (stage3_high[16 * q +: 16]),
      .e0  (stage3_previous[16 * q +: 16]),
      .e1  (stage3_even[16 * q +: 16]),
      .x   (odd_value[q]),
      .sat (odd_sat[q])
    );
  end

  logic [63:0] stage4_odd;
  logic        stage4_write;
  logic        stage4_sat;

  // The odd step ends in a register, so neither the write FIFO nor SATURATE
  // sees its adder. writes_odd goes along with the word because it changes
  // between sweeps.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
      stage4_odd <= '0;
      stage4_write <= 1'b0;
      stage4_sat <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid && !abort;
      stage4_odd <= odd_value;
      stage4_write <= writes_odd;
      stage4_sat <= stage3_sat || (odd_sat != '0 && !stage3_gap && writes_odd);
    end
  end

  assign sat = stage4_valid && stage4_sat;

  // ---------------------------------------------------------------------------
  // Writes, each stream in word order from the region start

  logic [63:0] wl_head;
  logic [63:0] wh_head;
  logic [63:0] rs_head;
  logic [10:0] wl_addr;
  logic [10:0] wh_addr;
  logic        store_direct;
  logic        store_queue;

  // x[2n] is pushed from stage 3 so that it stays one cycle ahead of x[2n-1].
  // Pushed from the adder, it would lead by two and meet the reads in the
  // same banks more often.
  vdec_idwt_fifo #(.WIDTH(64), .DEPTH(LOW_DEPTH), .HEAD_FLOP(1'b1)) u_write_low (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (abort),
    .push      (stage3_valid && !second),
    .push_data (stage3_even),
    .pop       (vl_wl_req && vl_wl_ready),
    .valid     (wl_valid),
    .head      (wl_head)
  );

  vdec_idwt_fifo #(.WIDTH(64), .DEPTH(HIGH_DEPTH), .HEAD_FLOP(1'b1)) u_write_high (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (abort),
    .push      (stage4_valid && stage4_write),
    .push_data (stage4_odd),
    .pop       (vl_wh_req && vl_wh_ready),
    .valid     (wh_valid),
    .head      (wh_head)
  );

  // d goes straight to the row store unless it is held or has words waiting
  assign store_direct = stage2_valid && !second && !rs_valid[0] && !rs_hold;
  assign store_queue = stage2_valid && !second && !store_direct;

  vdec_idwt_fifo #(.WIDTH(64), .DEPTH(2)) u_write_store (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (abort),
    .push      (store_queue),
    .push_data (high),
    .pop       (rs_valid[0] && !rs_hold),
    .valid     (rs_valid),
    .head      (rs_head)
  );

  assign rs_wr_req = store_direct || (rs_valid[0] && !rs_hold);
  assign rs_wr_data = rs_valid[0] ? rs_head : high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wl_addr <= '0;
      wh_addr <= '0;
      rs_wr_word <= '0;
    end else if (sweep_start) begin
      wl_addr <= role ? REGION : 11'd0;
      wh_addr <= role ? 11'd0 : REGION;
      rs_wr_word <= '0;
    end else begin
      if (vl_wl_req && vl_wl_ready) begin
        wl_addr <= wl_addr + 11'd1;
      end
      if (vl_wh_req && vl_wh_ready) begin
        wh_addr <= wh_addr + 11'd1;
      end
      if (rs_wr_req) begin
        rs_wr_word <= rs_wr_word + 10'd1;
      end
    end
  end

  assign vl_wl_req = wl_valid[0];
  assign vl_wl_half = half;
  assign vl_wl_addr = wl_addr;
  assign vl_wl_wmask = 4'b1111;
  assign vl_wl_wdata = wl_head;
  assign vl_wh_req = wh_valid[0];
  assign vl_wh_half = half;
  assign vl_wh_addr = wh_addr;
  assign vl_wh_wmask = 4'b1111;
  assign vl_wh_wdata = wh_head;

endmodule
