// Precinct buffer: two halves of four 512x64 banks shared by eleven clients.
// Each client has a two-entry queue performed in order, and every bank takes
// one queue head a cycle in round-robin order. The macro wrappers register
// the granted request before the pins, so a read issued in cycle t reaches
// the client's rdata flops in cycle t+4. The dequantizer's head also
// waits on the scoreboard. Its last write of line 0 queues the precinct to the
// transform, and its last write of line 1 releases the line-1 passes.
module vdec_pbuf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,

  // Dequantizer
  input  logic        dq_req,
  input  logic        dq_half,
  input  logic [10:0] dq_addr,
  input  logic [63:0] dq_wdata,
  input  logic        dq_last0,
  input  logic        dq_last,
  input  logic        dq_role,
  input  logic        dq_first_pic,
  input  logic        dq_last_pic,
  output logic        dq_ready,

  // Horizontal engine
  input  logic        hl_lo_req,
  input  logic        hl_lo_half,
  input  logic [10:0] hl_lo_addr,
  output logic        hl_lo_ready,
  output logic        hl_lo_rvalid,
  output logic [63:0] hl_lo_rdata,

  input  logic        hl_hi_req,
  input  logic        hl_hi_half,
  input  logic [10:0] hl_hi_addr,
  output logic        hl_hi_ready,
  output logic        hl_hi_rvalid,
  output logic [63:0] hl_hi_rdata,

  input  logic        hl_wa_req,
  input  logic        hl_wa_half,
  input  logic [10:0] hl_wa_addr,
  input  logic [63:0] hl_wa_wdata,
  input  logic [3:0]  hl_wa_wmask,
  output logic        hl_wa_ready,
  output logic        hl_wa_idle,

  input  logic        hl_wb_req,
  input  logic        hl_wb_half,
  input  logic [10:0] hl_wb_addr,
  input  logic [63:0] hl_wb_wdata,
  input  logic [3:0]  hl_wb_wmask,
  output logic        hl_wb_ready,
  output logic        hl_wb_idle,

  // Vertical engine
  input  logic        vl_lo_req,
  input  logic        vl_lo_half,
  input  logic [10:0] vl_lo_addr,
  output logic        vl_lo_ready,
  output logic        vl_lo_rvalid,
  output logic [63:0] vl_lo_rdata,

  input  logic        vl_hi_req,
  input  logic        vl_hi_half,
  input  logic [10:0] vl_hi_addr,
  output logic        vl_hi_ready,
  output logic        vl_hi_rvalid,
  output logic [63:0] vl_hi_rdata,

  input  logic        vl_xp_req,
  input  logic        vl_xp_half,
  input  logic [10:0] vl_xp_addr,
  output logic        vl_xp_ready,
  output logic        vl_xp_rvalid,
  output logic [63:0] vl_xp_rdata,

  input  logic        vl_wl_req,
  input  logic        vl_wl_half,
  input  logic [10:0] vl_wl_addr,
  input  logic [63:0] vl_wl_wdata,
  input  logic [3:0]  vl_wl_wmask,
  output logic        vl_wl_ready,
  output logic        vl_wl_idle,

  input  logic        vl_wh_req,
  input  logic        vl_wh_half,
  input  logic [10:0] vl_wh_addr,
  input  logic [63:0] vl_wh_wdata,
  input  logic [3:0]  vl_wh_wmask,
  output logic        vl_wh_ready,
  output logic        vl_wh_idle,

  // Formatter
  input  logic        fm_rd_req,
  input  logic        fm_rd_half,
  input  logic [10:0] fm_rd_addr,
  output logic        fm_rd_ready,
  output logic        fm_rd_rvalid,
  output logic [63:0] fm_rd_rdata,

  // Precincts, retirement and rows
  output logic        pq_valid,
  input  logic        pq_ready,
  output logic        pq_half,
  output logic        pq_role,
  output logic        pq_first,
  output logic        pq_last,
  output logic        l1_done,
  output logic        l1_done_half,

  input  logic        ret_valid,
  input  logic        ret_half,
  input  logic        ret_keep,

  input  logic        xp_busy,
  input  logic        xp_half,
  input  logic [9:0]  xp_word,
  input  logic        xp_ret,
  input  logic        xp_ret_half,

  input  logic        rq_valid,
  input  logic        rq_ready,
  input  logic        rq_half,
  input  logic        rq_region,

  input  logic        row_done,
  input  logic        row_done_half,
  input  logic        row_done_region,

  // BIST
  input  logic        bist_en,
  input  logic [3:0]  bist_sel,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  output logic [63:0] bist_rdata
);

  import vdec_pkg::*;

  localparam int CLIENTS = 11;
  localparam int READERS = 6;
  localparam int WRITERS = 5;

  // Client numbers, and where readers and writers sit among them
  localparam int DQ = 0;
  localparam int READER [READERS] = '{1, 2, 5, 6, 7, 10};
  localparam int WRITER [WRITERS] = '{0, 3, 4, 8, 9};

  // Client ports as arrays
  logic [CLIENTS-1:0]        req;
  logic [CLIENTS-1:0]        half;
  logic [CLIENTS-1:0][10:0]  addr;
  logic [CLIENTS-1:0]        ready;
  logic [WRITERS-1:1][63:0]  wdata;
  logic [WRITERS-1:1][3:0]   wmask;
  logic [WRITERS-1:1]        idle;
  logic [READERS-1:0]        rvalid;
  logic [READERS-1:0][63:0]  rdata;

  assign req = {fm_rd_req, vl_wh_req, vl_wl_req, vl_xp_req, vl_hi_req, vl_lo_req,
                hl_wb_req, hl_wa_req, hl_hi_req, hl_lo_req, dq_req};
  assign half = {fm_rd_half, vl_wh_half, vl_wl_half, vl_xp_half, vl_hi_half, vl_lo_half,
                 hl_wb_half, hl_wa_half, hl_hi_half, hl_lo_half, dq_half};
  assign addr = {fm_rd_addr, vl_wh_addr, vl_wl_addr, vl_xp_addr, vl_hi_addr, vl_lo_addr,
                 hl_wb_addr, hl_wa_addr, hl_hi_addr, hl_lo_addr, dq_addr};
  assign {fm_rd_ready, vl_wh_ready, vl_wl_ready, vl_xp_ready, vl_hi_ready, vl_lo_ready,
          hl_wb_ready, hl_wa_ready, hl_hi_ready, hl_lo_ready, dq_ready} = ready;

  assign wdata = {vl_wh_wdata, vl_wl_wdata, hl_wb_wdata, hl_wa_wdata};
  assign wmask = {vl_wh_wmask, vl_wl_wmask, hl_wb_wmask, hl_wa_wmask};
  assign {vl_wh_idle, vl_wl_idle, hl_wb_idle, hl_wa_idle} = idle;

  assign {fm_rd_rvalid, vl_xp_rvalid, vl_hi_rvalid, vl_lo_rvalid, hl_hi_rvalid, hl_lo_rvalid} = rvalid;
  assign {fm_rd_rdata, vl_xp_rdata, vl_hi_rdata, vl_lo_rdata, hl_hi_rdata, hl_lo_rdata} = rdata;

  // Queue heads
  logic [CLIENTS-1:0]        head_valid;
  logic [CLIENTS-1:0][8:0]   head_word;
  logic [WRITERS-1:0][63:0]  head_wdata;
  logic [WRITERS-1:0][3:0]   head_wmask;
  logic [CLIENTS-1:0][2:0]   head_macro;
  logic [CLIENTS-1:0]        pop;

  generate
    for (genvar r = 0; r < READERS; r++) begin : g_read_queue
      vdec_pbuf_queue #(.WIDTH(9)) u_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .abort      (abort),
        .req        (req[READER[r]]),
        .key        ({half[READER[r]], addr[READER[r]][1:0]}),
        .payload    (addr[READER[r]][10:2]),
        .ready      (ready[READER[r]]),
        .idle       (),
        .head_valid (head_valid[READER[r]]),
        .head_key   (head_macro[READER[r]]),
        .head       (head_word[READER[r]]),
        .tail       (),
        .advance    (),
        .pop        (pop[READER[r]])
      );
    end

    for (genvar w = 1; w < WRITERS; w++) begin : g_write_queue
      vdec_pbuf_queue #(.WIDTH(77)) u_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .abort      (abort),
        .req        (req[WRITER[w]]),
        .key        ({half[WRITER[w]], addr[WRITER[w]][1:0]}),
        .payload    ({addr[WRITER[w]][10:2], wmask[w], wdata[w]}),
        .ready      (ready[WRITER[w]]),
        .idle       (idle[w]),
        .head_valid (head_valid[WRITER[w]]),
        .head_key   (head_macro[WRITER[w]]),
        .head       ({head_word[WRITER[w]], head_wmask[w], head_wdata[w]}),
        .tail       (),
        .advance    (),
        .pop        (pop[WRITER[w]])
      );
    end
  endgenerate

  // Dequantizer queue, with the region and word offset worked out on entry
  typedef struct packed {
    logic        half;
    logic [10:0] addr;
    logic [63:0] wdata;
    logic        region;
    logic [9:0]  offset;
    logic        last0;
    logic        last;
    logic        role;
    logic        first_pic;
    logic        last_pic;
  } dq_entry_t;

  dq_entry_t dq_in;
  dq_entry_t dq_head;
  dq_entry_t dq_tail;
  logic      dq_advance;

  always_comb begin
    dq_in.half = dq_half;
    dq_in.addr = dq_addr;
    dq_in.wdata = dq_wdata;
    dq_in.region = dq_addr >= 11'(REGION_WORDS);
    dq_in.offset = dq_in.region ? 10'(dq_addr - 11'(REGION_WORDS)) : dq_addr[9:0];
    dq_in.last0 = dq_last0;
    dq_in.last = dq_last;
    dq_in.role = dq_role;
    dq_in.first_pic = dq_first_pic;
    dq_in.last_pic = dq_last_pic;
  end

  vdec_pbuf_queue #(.WIDTH($bits(dq_entry_t))) u_dq_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .abort      (abort),
    .req        (dq_req),
    .key        ({dq_half, dq_addr[1:0]}),
    .payload    (dq_in),
    .ready      (ready[DQ]),
    .idle       (),
    .head_valid (head_valid[DQ]),
    .head_key   (head_macro[DQ]),
    .head       (dq_head),
    .tail       (dq_tail),
    .advance    (dq_advance),
    .pop        (pop[DQ])
  );

  assign head_word[DQ] = dq_head.addr[10:2];
  assign head_wdata[0] = dq_head.wdata;
  assign head_wmask[0] = 4'hf;

  // Scoreboard
  logic dq_blocked;

  vdec_pbuf_score u_score (
    .clk             (clk),
    .rst_n           (rst_n),
    .abort           (abort),
    .head_half       (dq_head.half),
    .head_region     (dq_head.region),
    .head_offset     (dq_head.offset),
    .advance         (dq_advance),
    .from_tail       (!ready[DQ]),
    .tail_half       (dq_tail.half),
    .tail_region     (dq_tail.region),
    .tail_offset     (dq_tail.offset),
    .in_half         (dq_in.half),
    .in_region       (dq_in.region),
    .in_offset       (dq_in.offset),
    .blocked         (dq_blocked),
    .line0_done      (pop[DQ] && dq_head.last0),
    .precinct_done   (pop[DQ] && dq_head.last),
    .head_role       (dq_head.role),
    .head_first_pic  (dq_head.first_pic),
    .head_last_pic   (dq_head.last_pic),
    .pq_valid        (pq_valid),
    .pq_ready        (pq_ready),
    .pq_half         (pq_half),
    .pq_role         (pq_role),
    .pq_first        (pq_first),
    .pq_last         (pq_last),
    .l1_done         (l1_done),
    .l1_done_half    (l1_done_half),
    .ret_valid       (ret_valid),
    .ret_half        (ret_half),
    .ret_keep        (ret_keep),
    .xp_busy         (xp_busy),
    .xp_half         (xp_half),
    .xp_word         (xp_word),
    .xp_ret          (xp_ret),
    .xp_ret_half     (xp_ret_half),
    .rq_valid        (rq_valid),
    .rq_ready        (rq_ready),
    .rq_half         (rq_half),
    .rq_region       (rq_region),
    .row_done        (row_done),
    .row_done_half   (row_done_half),
    .row_done_region (row_done_region)
  );

  // Bank hold, from bist_en seen one to three cycles back. The arbiters keep
  // granting in the first cycle of bist_en, so the BIST enable never reaches
  // the request logic combinationally.
  // The hold register is kept in eight copies, one beside each macro's
  // arbiter and request path (the keep attribute stops synthesis from
  // merging them): a single register fanned out to all eight arbiters was
  // the start of the top's worst setup path.
  logic [1:0] bist_en_q;
  logic [7:0] hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q <= '0;
    end else begin
      bist_en_q <= {bist_en_q[0], bist_en};
    end
  end

  for (genvar m = 0; m < 8; m++) begin : g_hold
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hold[m] <= 1'b0;
      end else begin
        hold[m] <= bist_en || bist_en_q[0] || bist_en_q[1];
      end
    end
  end

  // Hold copies check, from the first clock edge that sees the reset
`ifndef SYNTHESIS
  logic hold_armed = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      hold_armed <= 1'b1;

  assert property (@(posedge clk) !hold_armed || hold == 8'h00 || hold == 8'hff)
    else $error("vdec_pbuf: bank hold copies differ (hold %b)", $sampled(hold));
`endif

  // BIST guard. An access in the cycle of a change of bist_en or bist_sel, or
  // in the cycle after, is dropped, so MEN stays low for at least one cycle
  // on either side of a change of source at every macro.
  logic       bist_en_prev;
  logic [3:0] bist_sel_prev;
  logic       bist_changed;
  logic       bist_changed_q;
  logic       bist_go;
  logic [7:0] bist_hit;

  assign bist_changed = (bist_en != bist_en_prev) || (bist_sel != bist_sel_prev);
  assign bist_go = bist_en && bist_men && !bist_changed && !bist_changed_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_prev <= 1'b0;
      bist_sel_prev <= '0;
      bist_changed_q <= 1'b0;
    end else begin
      bist_en_prev <= bist_en;
      bist_sel_prev <= bist_sel;
      bist_changed_q <= bist_changed;
    end
  end

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      bist_hit[m] = bist_en && bist_sel == 4'(m);
    end
  end

  // Bank arbitration; macro m is half m[2], bank m[1:0]
  logic [CLIENTS-1:0]        eligible;
  logic [7:0][CLIENTS-1:0]   want;
  logic [7:0][CLIENTS-1:0]   grant;
  logic [7:0][WRITERS-1:0]   write;

  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      eligible[c] = head_valid[c] && (c != DQ || !dq_blocked);
    end
    for (int m = 0; m < 8; m++) begin
      for (int c = 0; c < CLIENTS; c++) begin
        want[m][c] = eligible[c] && head_macro[c] == m[2:0] && !hold[m];
      end
      for (int w = 0; w < WRITERS; w++) begin
        write[m][w] = grant[m][WRITER[w]];
      end
    end
    pop = '0;
    for (int m = 0; m < 8; m++) begin
      pop = pop | grant[m];
    end
  end

  generate
    for (genvar m = 0; m < 8; m++) begin : g_arb
      vdec_pbuf_arb #(.N(CLIENTS)) u_arb (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (want[m]),
        .grant   (grant[m])
      );
    end
  endgenerate

  // Macro pairs
  logic [7:0][63:0] macro_rdata;

  generate
    for (genvar p = 0; p < 4; p++) begin : g_pair
      vdec_pbuf_pair #(.CLIENTS(CLIENTS), .WRITERS(WRITERS)) u_pair (
        .clk        (clk),
        .rst_n      (rst_n),
        .bist_hit_a (bist_hit[p]),
        .bist_hit_b (bist_hit[4+p]),
        .bist_go    (bist_go),
        .bist_hold_a (hold[p]),
        .bist_hold_b (hold[4+p]),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_din   (bist_din),
        .bist_bm    (bist_bm),
        .grant_a    (grant[p]),
        .grant_b    (grant[4+p]),
        .write_a    (write[p]),
        .write_b    (write[4+p]),
        .word       (head_word),
        .write_data (head_wdata),
        .write_mask (head_wmask),
        .rdata_a    (macro_rdata[p]),
        .rdata_b    (macro_rdata[4+p])
      );
    end
  endgenerate

  // Read returns, three cycles behind the issue
  logic [READERS-1:0]      issued_q;
  logic [READERS-1:0][2:0] issued_macro_q;
  logic [READERS-1:0]      staged_q;
  logic [READERS-1:0][2:0] staged_macro_q;
  logic [READERS-1:0]      captured_q;
  logic [READERS-1:0][2:0] captured_macro_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_q <= '0;
      issued_macro_q <= '0;
      staged_q <= '0;
      staged_macro_q <= '0;
      captured_q <= '0;
      captured_macro_q <= '0;
      rvalid <= '0;
      rdata <= '0;
    end else begin
      for (int r = 0; r < READERS; r++) begin
        issued_q[r] <= pop[READER[r]] && !abort;
        issued_macro_q[r] <= head_macro[READER[r]];
        staged_q[r] <= issued_q[r] && !abort;
        staged_macro_q[r] <= issued_macro_q[r];
        captured_q[r] <= staged_q[r] && !abort;
        captured_macro_q[r] <= staged_macro_q[r];
        rvalid[r] <= captured_q[r] && !abort;
        if (captured_q[r]) begin
          rdata[r] <= macro_rdata[captured_macro_q[r]];
        end
      end
    end
  end

  // BIST read-back. The select travels with the read to the capture cycle, so
  // a change of bist_sel right after a read does not swap the returned macro.
  logic [2:0][3:0] bist_pick_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_pick_q <= '0;
      bist_rdata <= '0;
    end else begin
      bist_pick_q <= {bist_pick_q[1:0], bist_sel};
      bist_rdata <= bist_pick_q[2][3] ? 64'd0 : macro_rdata[bist_pick_q[2][2:0]];
    end
  end

endmodule
