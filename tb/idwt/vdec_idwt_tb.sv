`timescale 1ns/1ps

// Self-checking testbench of vdec_idwt with its neighbours modelled and a reference transform
module vdec_idwt_tb;

  localparam int READERS = 5;
  localparam int WRITERS = 4;
  localparam int HL_LO = 0;
  localparam int HL_HI = 1;
  localparam int VL_LO = 2;
  localparam int VL_HI = 3;
  localparam int VL_XP = 4;
  localparam int HL_WA = 0;
  localparam int HL_WB = 1;
  localparam int VL_WL = 2;
  localparam int VL_WH = 3;

  localparam int MAX_PRECINCTS = 6;
  localparam int MAX_WIDTH = 1920;
  localparam int REGION = 3848;
  localparam int REGION_WORDS = 962;
  localparam int SCRATCH = 7696;
  localparam int PASSES = 18;
  localparam int QUEUE = 16;

  localparam int LOSSLESS = 0;
  localparam int WILD = 1;
  localparam int FULLSCALE = 2;
  localparam int SINGLE_HORIZONTAL = 3;
  localparam int SINGLE_VERTICAL = 4;
  localparam int PADDING = 5;

  // ---------------------------------------------------------------------------
  // Clock and device under test

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic abort = 1'b0;
  realtime half_period = 4.1665ns;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) half_period = period_ns * 0.5ns;
    forever #(half_period) clk = !clk;
  end

  logic [10:0] pic_width = '0;
  logic        pq_valid = 1'b0;
  logic        pq_half = 1'b0;
  logic        pq_role = 1'b0;
  logic        pq_first = 1'b0;
  logic        pq_last = 1'b0;
  logic        l1_done = 1'b0;
  logic        l1_done_half = 1'b0;
  logic        rq_ready = 1'b0;
  logic        row_done = 1'b0;
  logic        row_done_half = 1'b0;
  logic        row_done_region = 1'b0;

  logic [READERS-1:0]       rd_ready = '0;
  logic [READERS-1:0]       rd_rvalid = '0;
  logic [READERS-1:0][63:0] rd_rdata = '0;
  logic [WRITERS-1:0]       wr_ready = '0;
  logic [WRITERS-1:0]       wr_idle = '1;

  logic        bist_en = 1'b0;
  logic [3:0]  bist_sel = 4'd15;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [8:0]  bist_addr = '0;
  logic [31:0] bist_din = '0;
  logic [31:0] bist_bm = '0;

  // Outputs straight from the device
  logic                     dut_pq_ready;
  logic [READERS-1:0]       dut_rd_req;
  logic [READERS-1:0]       dut_rd_half;
  logic [READERS-1:0][10:0] dut_rd_addr;
  logic [WRITERS-1:0]       dut_wr_req;
  logic [WRITERS-1:0]       dut_wr_half;
  logic [WRITERS-1:0][10:0] dut_wr_addr;
  logic [WRITERS-1:0][63:0] dut_wr_data;
  logic [WRITERS-1:0][3:0]  dut_wr_mask;
  logic        dut_ret_valid;
  logic        dut_ret_half;
  logic        dut_ret_keep;
  logic        dut_xp_busy;
  logic        dut_xp_half;
  logic [9:0]  dut_xp_word;
  logic        dut_xp_ret;
  logic        dut_xp_ret_half;
  logic        dut_rq_valid;
  logic        dut_rq_half;
  logic        dut_rq_region;
  logic        dut_rq_first;
  logic        dut_rq_last;
  logic        dut_ev_sat;
  logic [31:0] dut_bist_rdata;
  logic [3:0]  dut_scan_out;

  vdec_idwt dut (
    .clk, .rst_n, .abort, .pic_width,
    .pq_valid, .pq_ready (dut_pq_ready), .pq_half, .pq_role, .pq_first, .pq_last,
    .l1_done, .l1_done_half,
    .hl_lo_req (dut_rd_req[HL_LO]), .hl_lo_half (dut_rd_half[HL_LO]), .hl_lo_addr (dut_rd_addr[HL_LO]),
    .hl_lo_ready (rd_ready[HL_LO]), .hl_lo_rvalid (rd_rvalid[HL_LO]), .hl_lo_rdata (rd_rdata[HL_LO]),
    .hl_hi_req (dut_rd_req[HL_HI]), .hl_hi_half (dut_rd_half[HL_HI]), .hl_hi_addr (dut_rd_addr[HL_HI]),
    .hl_hi_ready (rd_ready[HL_HI]), .hl_hi_rvalid (rd_rvalid[HL_HI]), .hl_hi_rdata (rd_rdata[HL_HI]),
    .hl_wa_req (dut_wr_req[HL_WA]), .hl_wa_half (dut_wr_half[HL_WA]), .hl_wa_addr (dut_wr_addr[HL_WA]),
    .hl_wa_wdata (dut_wr_data[HL_WA]), .hl_wa_wmask (dut_wr_mask[HL_WA]), .hl_wa_ready (wr_ready[HL_WA]),
    .hl_wa_idle (wr_idle[HL_WA]),
    .hl_wb_req (dut_wr_req[HL_WB]), .hl_wb_half (dut_wr_half[HL_WB]), .hl_wb_addr (dut_wr_addr[HL_WB]),
    .hl_wb_wdata (dut_wr_data[HL_WB]), .hl_wb_wmask (dut_wr_mask[HL_WB]), .hl_wb_ready (wr_ready[HL_WB]),
    .hl_wb_idle (wr_idle[HL_WB]),
    .vl_lo_req (dut_rd_req[VL_LO]), .vl_lo_half (dut_rd_half[VL_LO]), .vl_lo_addr (dut_rd_addr[VL_LO]),
    .vl_lo_ready (rd_ready[VL_LO]), .vl_lo_rvalid (rd_rvalid[VL_LO]), .vl_lo_rdata (rd_rdata[VL_LO]),
    .vl_hi_req (dut_rd_req[VL_HI]), .vl_hi_half (dut_rd_half[VL_HI]), .vl_hi_addr (dut_rd_addr[VL_HI]),
    .vl_hi_ready (rd_ready[VL_HI]), .vl_hi_rvalid (rd_rvalid[VL_HI]), .vl_hi_rdata (rd_rdata[VL_HI]),
    .vl_xp_req (dut_rd_req[VL_XP]), .vl_xp_half (dut_rd_half[VL_XP]), .vl_xp_addr (dut_rd_addr[VL_XP]),
    .vl_xp_ready (rd_ready[VL_XP]), .vl_xp_rvalid (rd_rvalid[VL_XP]), .vl_xp_rdata (rd_rdata[VL_XP]),
    .vl_wl_req (dut_wr_req[VL_WL]), .vl_wl_half (dut_wr_half[VL_WL]), .vl_wl_addr (dut_wr_addr[VL_WL]),
    .vl_wl_wdata (dut_wr_data[VL_WL]), .vl_wl_wmask (dut_wr_mask[VL_WL]), .vl_wl_ready (wr_ready[VL_WL]),
    .vl_wl_idle (wr_idle[VL_WL]),
    .vl_wh_req (dut_wr_req[VL_WH]), .vl_wh_half (dut_wr_half[VL_WH]), .vl_wh_addr (dut_wr_addr[VL_WH]),
    .vl_wh_wdata (dut_wr_data[VL_WH]), .vl_wh_wmask (dut_wr_mask[VL_WH]), .vl_wh_ready (wr_ready[VL_WH]),
    .vl_wh_idle (wr_idle[VL_WH]),
    .ret_valid (dut_ret_valid), .ret_half (dut_ret_half), .ret_keep (dut_ret_keep),
    .xp_busy (dut_xp_busy), .xp_half (dut_xp_half), .xp_word (dut_xp_word),
    .xp_ret (dut_xp_ret), .xp_ret_half (dut_xp_ret_half),
    .rq_valid (dut_rq_valid), .rq_ready, .rq_half (dut_rq_half), .rq_region (dut_rq_region),
    .rq_first (dut_rq_first), .rq_last (dut_rq_last),
    .row_done, .row_done_half, .row_done_region,
    .ev_sat (dut_ev_sat),
    .bist_en, .bist_sel, .bist_men, .bist_wen, .bist_ren, .bist_addr, .bist_din, .bist_bm,
    .bist_rdata (dut_bist_rdata),
    .scan_en (1'b0), .scan_mode (1'b0), .scan_in (4'd0), .scan_out (dut_scan_out)
  );

  // Outputs as they stood in the cycle before the last rising edge. The bench
  // works 1 ns after each edge, beside the inputs it drove for that cycle.
  logic                     pq_ready;
  logic [READERS-1:0]       rd_req;
  logic [READERS-1:0]       rd_half;
  logic [READERS-1:0][10:0] rd_addr;
  logic [WRITERS-1:0]       wr_req;
  logic [WRITERS-1:0]       wr_half;
  logic [WRITERS-1:0][10:0] wr_addr;
  logic [WRITERS-1:0][63:0] wr_data;
  logic [WRITERS-1:0][3:0]  wr_mask;
  logic        ret_valid;
  logic        ret_half;
  logic        ret_keep;
  logic        xp_busy;
  logic        xp_half;
  logic [9:0]  xp_word;
  logic        xp_ret;
  logic        xp_ret_half;
  logic        rq_valid;
  logic        rq_half;
  logic        rq_region;
  logic        rq_first;
  logic        rq_last;
  logic        ev_sat;
  logic [31:0] bist_rdata;

  always @(negedge clk) begin
    pq_ready = dut_pq_ready;
    rd_req = dut_rd_req;
    rd_half = dut_rd_half;
    rd_addr = dut_rd_addr;
    wr_req = dut_wr_req;
    wr_half = dut_wr_half;
    wr_addr = dut_wr_addr;
    wr_data = dut_wr_data;
    wr_mask = dut_wr_mask;
    ret_valid = dut_ret_valid;
    ret_half = dut_ret_half;
    ret_keep = dut_ret_keep;
    xp_busy = dut_xp_busy;
    xp_half = dut_xp_half;
    xp_word = dut_xp_word;
    xp_ret = dut_xp_ret;
    xp_ret_half = dut_xp_ret_half;
    rq_valid = dut_rq_valid;
    rq_half = dut_rq_half;
    rq_region = dut_rq_region;
    rq_first = dut_rq_first;
    rq_last = dut_rq_last;
    ev_sat = dut_ev_sat;
    bist_rdata = dut_bist_rdata;
  end

  // ---------------------------------------------------------------------------
  // Run settings

  string test_name = "basic";
  int now = 0;
  int errors = 0;
  int progress = 0;
  int max_cycles = 400000;

  int ready_percent = 85;
  int read_percent [READERS];
  int write_percent [WRITERS];
  int read_extra = 3;
  int write_max = 3;
  int pq_percent = 100;
  int fmt_percent = 70;
  int fmt_min = 10;
  int fmt_max = 120;
  int burst_percent = 0;
  int burst_permille = 0;
  int burst_min = 20;
  int burst_max = 150;
  int line1_delay = 0;
  int bist_permille = 0;

  function automatic int pick(int low, int high);
    return low + int'($urandom % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

  task automatic fail(string text);
    if (errors < 10) $display("BENCH FAIL test=%s cycle %0d: %s", test_name, now, text);
    errors++;
  endtask

  // ---------------------------------------------------------------------------
  // Layout, from the buffer section of the specification

  int width = 64;
  int precincts = 1;
  int total = 0;

  function automatic int pad4(int n);
    return (n + 3) / 4 * 4;
  endfunction

  int comp_width [3];
  int comp_start [3];
  int odd_start [3];
  int band_start [3][6];
  int band_length [3][6];

  // Bands LL5 to HL1 of line 0 of each component, and the component bases
  task automatic set_layout();
    int w;
    int at;
    at = 0;
    for (int c = 0; c < 3; c++) begin
      w = c == 0 ? width : width / 2;
      comp_width[c] = w;
      comp_start[c] = at;
      band_length[c] = '{w / 32, w / 32, w / 16, w / 8, w / 4, w / 2};
      band_start[c][0] = 0;
      for (int b = 1; b < 6; b++) band_start[c][b] = band_start[c][b - 1] + pad4(band_length[c][b - 1]);
      odd_start[c] = band_start[c][5];
      at += odd_start[c] + pad4(w / 2);
    end
    total = at;
  endtask

  // Position of column k of a row in split form, within component c
  function automatic int split_at(int c, int k);
    return k % 2 == 0 ? k / 2 : odd_start[c] + k / 2;
  endfunction

  // ---------------------------------------------------------------------------
  // Reference transform

  int lift_x [MAX_WIDTH];
  int lift_s [MAX_WIDTH / 2];
  int lift_d [MAX_WIDTH / 2];

  function automatic int clip(int value, inout int hits);
    if (value > 32767) begin
      hits++;
      return 32767;
    end
    if (value < -32768) begin
      hits++;
      return -32768;
    end
    return value;
  endfunction

  // lift_x[0 .. 2m-1] into lift_s and lift_d
  task automatic forward_step(int m);
    int next;
    int earlier;
    for (int i = 0; i < m; i++) begin
      next = i + 1 < m ? lift_x[2 * i + 2] : lift_x[2 * i];
      lift_d[i] = lift_x[2 * i + 1] - ((lift_x[2 * i] + next) >>> 1);
    end
    for (int i = 0; i < m; i++) begin
      earlier = i == 0 ? lift_d[0] : lift_d[i - 1];
      lift_s[i] = lift_x[2 * i] + ((earlier + lift_d[i] + 2) >>> 2);
    end
  endtask

  // lift_s and lift_d into lift_x[0 .. 2m-1], every result saturated
  task automatic inverse_step(int m, inout int hits);
    int next;
    int earlier;
    for (int i = 0; i < m; i++) begin
      earlier = i == 0 ? lift_d[0] : lift_d[i - 1];
      lift_x[2 * i] = clip(lift_s[i] - ((earlier + lift_d[i] + 2) >>> 2), hits);
    end
    for (int i = 0; i < m; i++) begin
      next = i + 1 < m ? lift_x[2 * i + 2] : lift_x[2 * i];
      lift_x[2 * i + 1] = clip(lift_d[i] + ((lift_x[2 * i] + next) >>> 1), hits);
    end
  endtask

  int sample [3][2 * MAX_PRECINCTS][MAX_WIDTH];
  int low_row [MAX_PRECINCTS][3][MAX_WIDTH];
  int high_row [MAX_PRECINCTS][3][MAX_WIDTH];
  int band [2][MAX_PRECINCTS][REGION];
  bit in_band [REGION];
  int expect_row [2 * MAX_PRECINCTS][3][MAX_WIDTH];
  int expect_pass [MAX_PRECINCTS][PASSES][MAX_WIDTH];
  int horizontal_sat;
  int vertical_sat;

  // Pass k of a precinct: L5, L4, L3, L2, L1L of each component, then L1H of each
  function automatic int pass_comp(int k);
    return k < 15 ? k / 5 : k - 15;
  endfunction

  function automatic int pass_outputs(int k);
    int w;
    w = comp_width[pass_comp(k)];
    if (k >= 15) return w;
    case (k % 5)
      0: return w / 16;
      1: return w / 8;
      2: return w / 4;
      3: return w / 2;
      default: return w;
    endcase
  endfunction

  // Position in the half of output i of pass k, for a precinct of role r
  function automatic int pass_target(int k, int r, int i);
    int c;
    int w;
    c = pass_comp(k);
    w = comp_width[c];
    if (k >= 15) return REGION * (1 - r) + comp_start[c] + split_at(c, i);
    case (k % 5)
      0, 2: return SCRATCH + i;
      1, 3: return REGION * r + comp_start[c] + i;
      default: return REGION * r + comp_start[c] + split_at(c, i);
    endcase
  endfunction

  task automatic forward_picture();
    int w;
    int at;
    int m;
    for (int c = 0; c < 3; c++) begin
      w = comp_width[c];
      for (int k = 0; k < w; k++) begin
        for (int y = 0; y < 2 * precincts; y++) lift_x[y] = sample[c][y][k];
        forward_step(precincts);
        for (int n = 0; n < precincts; n++) begin
          low_row[n][c][k] = lift_s[n];
          high_row[n][c][k] = lift_d[n];
        end
      end
    end
    for (int n = 0; n < precincts; n++) begin
      for (int p = 0; p < total; p++) begin
        band[0][n][p] = 0;
        band[1][n][p] = 0;
      end
      for (int c = 0; c < 3; c++) begin
        w = comp_width[c];
        at = comp_start[c];
        for (int k = 0; k < w; k++) lift_x[k] = low_row[n][c][k];
        for (int b = 5; b >= 1; b--) begin
          m = band_length[c][b];
          forward_step(m);
          for (int i = 0; i < m; i++) begin
            band[0][n][at + band_start[c][b] + i] = lift_d[i];
            lift_x[i] = lift_s[i];
          end
        end
        for (int i = 0; i < w / 32; i++) band[0][n][at + i] = lift_s[i];
        for (int k = 0; k < w; k++) lift_x[k] = high_row[n][c][k];
        forward_step(w / 2);
        for (int i = 0; i < w / 2; i++) begin
          band[1][n][at + i] = lift_s[i];
          band[1][n][at + odd_start[c] + i] = lift_d[i];
        end
      end
    end
  endtask

  task automatic inverse_picture();
    int w;
    int at;
    int m;
    horizontal_sat = 0;
    vertical_sat = 0;
    for (int n = 0; n < precincts; n++) begin
      for (int c = 0; c < 3; c++) begin
        w = comp_width[c];
        at = comp_start[c];
        for (int i = 0; i < w / 32; i++) lift_x[i] = band[0][n][at + i];
        for (int b = 1; b <= 5; b++) begin
          m = band_length[c][b];
          for (int i = 0; i < m; i++) begin
            lift_s[i] = lift_x[i];
            lift_d[i] = band[0][n][at + band_start[c][b] + i];
          end
          inverse_step(m, horizontal_sat);
          for (int i = 0; i < 2 * m; i++) expect_pass[n][5 * c + b - 1][i] = lift_x[i];
        end
        for (int k = 0; k < w; k++) low_row[n][c][k] = lift_x[k];
        for (int i = 0; i < w / 2; i++) begin
          lift_s[i] = band[1][n][at + i];
          lift_d[i] = band[1][n][at + odd_start[c] + i];
        end
        inverse_step(w / 2, horizontal_sat);
        for (int k = 0; k < w; k++) begin
          expect_pass[n][15 + c][k] = lift_x[k];
          high_row[n][c][k] = lift_x[k];
        end
      end
    end
    for (int c = 0; c < 3; c++) begin
      for (int k = 0; k < comp_width[c]; k++) begin
        for (int n = 0; n < precincts; n++) begin
          lift_s[n] = low_row[n][c][k];
          lift_d[n] = high_row[n][c][k];
        end
        inverse_step(precincts, vertical_sat);
        for (int y = 0; y < 2 * precincts; y++) expect_row[y][c][k] = lift_x[y];
      end
    end
  endtask

  // Samples on the 12-bit scale: noise, flat areas, ramps and full-swing stripes
  task automatic make_samples(bit quiet);
    int style;
    int v;
    for (int c = 0; c < 3; c++) begin
      for (int y = 0; y < 2 * precincts; y++) begin
        style = pick(0, 3);
        v = pick(0, 1023);
        for (int k = 0; k < comp_width[c]; k++) begin
          if (quiet) begin
            v = 512 + pick(-1, 1);
          end else begin
            case (style)
              0: v = pick(0, 1023);
              1: v = chance(10) ? pick(0, 1023) : v;
              2: v = (v + pick(0, 40)) % 1024;
              default: v = ((k + y) % 2 == 0) ? 1023 : 0;
            endcase
          end
          sample[c][y][k] = 4 * (v - 512);
        end
      end
    end
  endtask

  // A coefficient of a real band, chosen at random
  task automatic any_coefficient(output int line, output int n, output int p);
    int c;
    int w;
    int b;
    line = pick(0, 1);
    n = pick(0, precincts - 1);
    c = pick(0, 2);
    w = comp_width[c];
    b = line == 0 ? pick(0, 5) : pick(0, 1);
    if (line == 0) p = comp_start[c] + band_start[c][b] + pick(0, band_length[c][b] - 1);
    else p = comp_start[c] + (b == 0 ? 0 : odd_start[c]) + pick(0, w / 2 - 1);
  endtask

  function automatic int extreme();
    case (pick(0, 5))
      0: return 32767;
      1: return -32768;
      2: return pick(16384, 32767);
      3: return -pick(16384, 32768);
      4: return pick(30000, 32767);
      default: return -pick(30000, 32768);
    endcase
  endfunction

  // Pictures built around a few extreme coefficients, drawn again until the
  // reference saturates in the wanted step alone. The padding kind puts
  // large HL2 values on the line-0 padding positions, where the vertical
  // step saturates, in a picture whose real positions never saturate.
  task automatic make_rare(int kind, int index);
    int n;
    int p;
    int c;
    int w;
    int sign;
    for (int attempt = 0; attempt < 200; attempt++) begin
      make_samples(1'b1);
      forward_picture();
      case (kind)
        SINGLE_HORIZONTAL: begin
          // One output of L1H overflows, at column 2 + 2k + (k & 1) of picture k so that
          // successive pictures meet every lane: x[2i] from a full-scale LH1 value over
          // an HH1 value of the other sign, x[2i+1] from large LH1 values around a
          // full-scale HH1 value of the same sign
          n = pick(0, precincts - 1);
          c = pick(0, 2);
          p = comp_start[c] + 1 + index % 10;
          sign = chance(50) ? 1 : -1;
          if (index % 2 == 0) begin
            band[1][n][p] = sign > 0 ? 32767 - pick(0, 3) : -32768 + pick(0, 3);
            band[1][n][p + odd_start[c]] = -sign * pick(8, 2000);
          end else begin
            band[1][n][p] = sign * pick(20000, 30000);
            band[1][n][p + 1] = sign * pick(20000, 30000);
            band[1][n][p + odd_start[c]] = sign > 0 ? 32767 : -32768;
          end
        end
        SINGLE_VERTICAL: begin
          n = pick(0, precincts - 1);
          c = pick(0, 2);
          w = comp_width[c];
          p = extreme();
          for (int i = 0; i < w / 32; i++) band[0][n][comp_start[c] + i] = p;
          p = pick(0, w / 2 - 1);
          band[1][n][comp_start[c] + p] = extreme();
          if (chance(50)) band[1][n][comp_start[c] + odd_start[c] + p] = extreme() / 2;
        end
        default: begin
          sign = chance(50) ? 1 : -1;
          for (n = 0; n < precincts; n++) begin
            for (c = 0; c < 3; c++) begin
              for (int k = comp_width[c] / 2; k < odd_start[c]; k++) begin
                band[0][n][comp_start[c] + k] = sign * pick(16384, 32767);
              end
            end
          end
        end
      endcase
      inverse_picture();
      case (kind)
        SINGLE_HORIZONTAL: if (horizontal_sat == 1 && vertical_sat == 0) return;
        SINGLE_VERTICAL: if (horizontal_sat == 0 && vertical_sat != 0) return;
        default: if (horizontal_sat == 0 && vertical_sat == 0) return;
      endcase
    end
    fail($sformatf("no picture of kind %0d found", kind));
  endtask

  task automatic make_picture(int kind, int index);
    int line;
    int n;
    int p;
    set_layout();
    for (int k = 0; k < REGION; k++) in_band[k] = 1'b0;
    for (int c = 0; c < 3; c++) begin
      for (int i = 0; i < comp_width[c] / 2; i++) begin
        in_band[comp_start[c] + i] = 1'b1;
        in_band[comp_start[c] + odd_start[c] + i] = 1'b1;
      end
    end
    if (kind == SINGLE_HORIZONTAL || kind == SINGLE_VERTICAL || kind == PADDING) begin
      make_rare(kind, index);
    end else begin
      make_samples(1'b0);
      forward_picture();
      if (kind != LOSSLESS) begin
        for (int k = kind == WILD ? total / 4 : total; k > 0; k--) begin
          any_coefficient(line, n, p);
          band[line][n][p] = kind == FULLSCALE && chance(50) ? extreme() : int'($signed(16'($urandom)));
        end
      end
      inverse_picture();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Precinct buffer: two halves, and a two-entry queue with a registered ready
  // for each client. Reads return five or more cycles after acceptance, in
  // order, and sample the memory three cycles before they return. Writes are
  // performed one to write_max cycles after acceptance.

  logic [15:0] mem [2][8192];

  int read_head [READERS];
  int read_count [READERS];
  int read_unperformed [READERS];
  int read_last [READERS];
  int read_q_half [READERS][QUEUE];
  int read_q_addr [READERS][QUEUE];
  int read_q_return [READERS][QUEUE];
  logic [63:0] read_q_data [READERS][QUEUE];

  int write_head [WRITERS];
  int write_count [WRITERS];
  int write_last [WRITERS];
  int write_q_half [WRITERS][QUEUE];
  int write_q_addr [WRITERS][QUEUE];
  int write_q_perform [WRITERS][QUEUE];
  logic [63:0] write_q_data [WRITERS][QUEUE];
  logic [3:0]  write_q_mask [WRITERS][QUEUE];

  function automatic logic [63:0] memory_word(int h, int a);
    logic [63:0] word;
    for (int q = 0; q < 4; q++) word[16 * q +: 16] = mem[h][4 * a + q];
    return word;
  endfunction

  task automatic clear_buffer();
    for (int r = 0; r < READERS; r++) begin
      read_head[r] = 0;
      read_count[r] = 0;
      read_unperformed[r] = 0;
      read_last[r] = 0;
    end
    for (int w = 0; w < WRITERS; w++) begin
      write_head[w] = 0;
      write_count[w] = 0;
      write_last[w] = 0;
    end
    rd_rvalid = '0;
    rd_ready = '0;
    wr_ready = '0;
    wr_idle = '1;
  endtask

  task automatic buffer_edge(bit stalled);
    int slot;
    int latency;
    logic [READERS-1:0] next_rvalid;

    for (int w = 0; w < WRITERS; w++) begin
      while (write_count[w] > 0 && write_q_perform[w][write_head[w]] <= now) begin
        slot = write_head[w];
        for (int q = 0; q < 4; q++) begin
          if (write_q_mask[w][slot][q]) begin
            mem[write_q_half[w][slot]][4 * write_q_addr[w][slot] + q] = write_q_data[w][slot][16 * q +: 16];
          end
        end
        write_head[w] = (write_head[w] + 1) % QUEUE;
        write_count[w]--;
      end
      if (wr_req[w] && wr_ready[w]) begin
        check_write(w, int'(wr_half[w]), int'(wr_addr[w]), wr_data[w], wr_mask[w]);
        slot = (write_head[w] + write_count[w]) % QUEUE;
        write_q_half[w][slot] = int'(wr_half[w]);
        write_q_addr[w][slot] = int'(wr_addr[w]);
        write_q_data[w][slot] = wr_data[w];
        write_q_mask[w][slot] = wr_mask[w];
        write_q_perform[w][slot] = now + pick(1, write_max);
        if (write_q_perform[w][slot] <= write_last[w]) write_q_perform[w][slot] = write_last[w] + 1;
        write_last[w] = write_q_perform[w][slot];
        write_count[w]++;
        progress = now;
      end
      wr_ready[w] = write_count[w] < 2 && !stalled && chance(write_percent[w]);
      wr_idle[w] = write_count[w] == 0;
    end

    next_rvalid = '0;
    for (int r = 0; r < READERS; r++) begin
      for (int i = 0; i < read_count[r]; i++) begin
        slot = (read_head[r] + i) % QUEUE;
        if (read_q_return[r][slot] - 3 == now) begin
          read_q_data[r][slot] = memory_word(read_q_half[r][slot], read_q_addr[r][slot]);
          read_unperformed[r]--;
        end
      end
      if (read_count[r] > 0 && read_q_return[r][read_head[r]] == now + 1) begin
        slot = read_head[r];
        next_rvalid[r] = 1'b1;
        rd_rdata[r] = read_q_data[r][slot];
        read_returned(r, read_q_half[r][slot], read_q_addr[r][slot], read_q_data[r][slot]);
        read_head[r] = (read_head[r] + 1) % QUEUE;
        read_count[r]--;
      end
      if (rd_req[r] && rd_ready[r]) begin
        check_read(r, int'(rd_half[r]), int'(rd_addr[r]));
        slot = (read_head[r] + read_count[r]) % QUEUE;
        read_q_half[r][slot] = int'(rd_half[r]);
        read_q_addr[r][slot] = int'(rd_addr[r]);
        latency = 5 + pick(0, read_extra);
        read_q_return[r][slot] = now + latency;
        if (read_q_return[r][slot] <= read_last[r]) read_q_return[r][slot] = read_last[r] + 1;
        read_last[r] = read_q_return[r][slot];
        read_count[r]++;
        read_unperformed[r]++;
      end
      rd_ready[r] = read_unperformed[r] < 2 && !stalled && chance(read_percent[r]);
    end
    rd_rvalid = next_rvalid;
  endtask

  // ---------------------------------------------------------------------------
  // Precincts of the current picture, in the order the dequantizer fills them

  int filled = 0;
  int accepted = 0;
  int retired = 0;
  int precinct_half [MAX_PRECINCTS];
  int precinct_role [MAX_PRECINCTS];
  int rows_queued = 0;
  int rows_done = 0;
  int sat_pulses = 0;

  // Scoreboard of the buffer, as the dequantizer sees it
  int occupied [2];
  int role_bit [2];
  int keep [2];
  int keep_region [2];
  int sweep_word [2];
  int open_rows [2][2];
  int line1_pending [2];
  int line1_region [2];

  function automatic bit may_write(int h, int g, int word);
    if (occupied[h] != 0 || open_rows[h][g] != 0) return 1'b0;
    if (keep[h] != 0 && keep_region[h] == g && word >= sweep_word[h]) return 1'b0;
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Horizontal outputs: every lane written must be the next pass's output at
  // that position, and a pass is complete when all its outputs are written

  int h_precinct = -1;
  int h_pass = PASSES;
  int h_left = 0;
  bit h_pending [8192];
  int h_value [8192];

  task automatic load_pass();
    int p;
    h_left = 0;
    if (h_pass >= PASSES) return;
    for (int i = 0; i < pass_outputs(h_pass); i++) begin
      p = pass_target(h_pass, precinct_role[h_precinct], i);
      h_pending[p] = 1'b1;
      h_value[p] = expect_pass[h_precinct][h_pass][i];
      h_left++;
    end
  endtask

  task automatic check_horizontal_write(int w, int h, int a, logic [63:0] data, logic [3:0] mask);
    int p;
    if (h_precinct < 0 || h_pass >= PASSES) begin
      fail($sformatf("horizontal write to word %0d of half %0d with no pass running", a, h));
      return;
    end
    if (h != precinct_half[h_precinct] || mask == 4'b0000) begin
      fail($sformatf("horizontal write to half %0d mask %b during pass %0d of precinct %0d", h, mask, h_pass,
                     h_precinct));
      return;
    end
    for (int q = 0; q < 4; q++) begin
      if (mask[q]) begin
        p = 4 * a + q;
        if (!h_pending[p]) begin
          fail($sformatf("pass %0d of precinct %0d writes position %0d, which is not one of its outputs",
                         h_pass, h_precinct, p));
        end else begin
          if ($signed(data[16 * q +: 16]) != h_value[p]) begin
            fail($sformatf("pass %0d of precinct %0d: position %0d is %0d, expected %0d", h_pass, h_precinct, p,
                           $signed(data[16 * q +: 16]), h_value[p]));
          end
          h_pending[p] = 1'b0;
          h_left--;
        end
      end
    end
    while (h_left == 0 && h_pass < PASSES) begin
      h_pass++;
      load_pass();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Vertical sweeps. A sweep starts with the first read of its word 0, and its
  // writes are checked against the lifting step on the words the buffer
  // returned for it and on the row-store contents that the sweep before left.

  int sweep_q_precinct [2 * MAX_PRECINCTS + 2];
  int sweep_q_second [2 * MAX_PRECINCTS + 2];
  int sweep_q_count = 0;
  int sweeps_started = 0;

  bit v_on = 1'b0;
  int v_precinct;
  bit v_second;
  bit v_first;
  int v_half;
  int v_role;
  int v_next [READERS];
  int v_returned [READERS];
  int v_written [WRITERS];
  logic [63:0] v_low [REGION_WORDS];
  logic [63:0] v_high [REGION_WORDS];
  logic [63:0] v_previous [REGION_WORDS];
  logic [63:0] row_store [REGION_WORDS];
  bit row_store_valid = 1'b0;

  string row_name [2] = '{"x[2n]", "x[2n-1]"};

  function automatic int lane(logic [63:0] word, int q);
    return int'($signed(word[16 * q +: 16]));
  endfunction

  task automatic start_sweep();
    if (v_on && !v_second && v_returned[VL_HI] == total / 4) begin
      for (int j = 0; j < total / 4; j++) row_store[j] = v_high[j];
      row_store_valid = 1'b1;
    end
    if (sweeps_started >= sweep_q_count) begin
      fail("vertical sweep started with no precinct waiting for one");
      v_on = 1'b0;
      return;
    end
    v_on = 1'b1;
    v_precinct = sweep_q_precinct[sweeps_started];
    v_second = sweep_q_second[sweeps_started] != 0;
    v_first = v_precinct == 0;
    v_half = precinct_half[v_precinct];
    v_role = precinct_role[v_precinct];
    sweeps_started++;
    for (int r = 0; r < READERS; r++) begin
      v_next[r] = 0;
      v_returned[r] = 0;
    end
    for (int w = 0; w < WRITERS; w++) v_written[w] = 0;
    if (!v_first && !row_store_valid) fail("sweep needs d[n-1] but no full sweep came before it");
  endtask

  function automatic bit sweep_reads(int r);
    return r == VL_LO || (r == VL_HI && !v_second) || (r == VL_XP && !v_first && !v_second);
  endfunction

  task automatic check_vertical_read(int r, int h, int a);
    int want_half;
    int want_region;
    if (a == REGION_WORDS * (a >= REGION_WORDS) && (!v_on || !sweep_reads(r) || v_next[r] >= total / 4)) begin
      start_sweep();
    end
    if (!v_on) begin
      fail($sformatf("vertical read on client %0d outside a sweep", r));
      return;
    end
    want_half = v_half;
    want_region = r == VL_HI ? 1 - v_role : v_role;
    if (r == VL_XP) begin
      want_half = v_precinct > 0 ? precinct_half[v_precinct - 1] : -1;
      want_region = v_precinct > 0 ? precinct_role[v_precinct - 1] : -1;
    end
    if (!sweep_reads(r)) begin
      fail($sformatf("vertical read on client %0d in a sweep that needs none (first %0d, second %0d)", r,
                     v_first, v_second));
    end else if (h != want_half || a != REGION_WORDS * want_region + v_next[r] || v_next[r] >= total / 4) begin
      fail($sformatf("vertical read on client %0d of half %0d word %0d, expected half %0d word %0d", r, h, a,
                     want_half, REGION_WORDS * want_region + v_next[r]));
    end
    v_next[r]++;
  endtask

  task automatic vertical_returned(int r, logic [63:0] data);
    int j;
    if (!v_on) return;
    j = v_returned[r];
    if (j >= REGION_WORDS) return;
    case (r)
      VL_LO: v_low[j] = data;
      VL_HI: v_high[j] = data;
      default: v_previous[j] = data;
    endcase
    v_returned[r]++;
  endtask

  // x[2n] of lane q of word j
  function automatic int even_result(int j, int q, inout int hits);
    int d;
    int earlier;
    if (v_second) return lane(v_low[j], q);
    d = lane(v_high[j], q);
    earlier = v_first ? d : lane(row_store[j], q);
    return clip(lane(v_low[j], q) - ((earlier + d + 2) >>> 2), hits);
  endfunction

  task automatic check_vertical_write(int w, int h, int a, logic [63:0] data, logic [3:0] mask);
    int j;
    int want;
    int even;
    int hits;
    if (!v_on) begin
      fail($sformatf("vertical write to half %0d word %0d outside a sweep", h, a));
      return;
    end
    j = v_written[w];
    v_written[w]++;
    if (w == VL_WL && v_second) begin
      fail("x[2n] written again in the second sweep");
      return;
    end
    if (w == VL_WH && v_first && !v_second) begin
      fail($sformatf("x[2n-1] written in the first precinct of a picture, word %0d", a));
      return;
    end
    if (h != v_half || a != REGION_WORDS * (w == VL_WL ? v_role : 1 - v_role) + j || j >= total / 4
        || mask != 4'b1111) begin
      fail($sformatf("vertical write on client %0d to half %0d word %0d mask %b, expected half %0d word %0d",
                     w, h, a, mask, v_half, REGION_WORDS * (w == VL_WL ? v_role : 1 - v_role) + j));
      return;
    end
    if (j >= v_returned[VL_LO] || (!v_second && j >= v_returned[VL_HI])
        || (!v_first && !v_second && j >= v_returned[VL_XP])) begin
      fail($sformatf("vertical write of word %0d before its reads returned", j));
      return;
    end
    for (int q = 0; q < 4; q++) begin
      hits = 0;
      even = even_result(j, q, hits);
      if (w == VL_WL) begin
        want = even;
      end else if (v_second) begin
        want = clip(lane(row_store[j], q) + even, hits);
      end else begin
        want = clip(lane(row_store[j], q) + ((lane(v_previous[j], q) + even) >>> 1), hits);
      end
      if (lane(data, q) != want) begin
        fail($sformatf("sweep %0d of precinct %0d: %s word %0d lane %0d is %0d, expected %0d", v_second + 1,
                       v_precinct, row_name[w == VL_WH], j, q, lane(data, q), want));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Client checks

  task automatic check_read(int r, int h, int a);
    if (r == HL_LO || r == HL_HI) begin
      if (line1_pending[h] != 0 && a >= REGION_WORDS * line1_region[h]
          && a < REGION_WORDS * (line1_region[h] + 1)) begin
        fail($sformatf("horizontal read of word %0d in half %0d before its line 1 is in", a, h));
      end
      if (h_precinct < 0 || h_pass >= PASSES || h != precinct_half[h_precinct]) begin
        fail($sformatf("horizontal read of half %0d word %0d with no pass running there", h, a));
      end
    end else begin
      check_vertical_read(r, h, a);
    end
  endtask

  task automatic read_returned(int r, int h, int a, logic [63:0] data);
    if (r == VL_LO || r == VL_HI || r == VL_XP) vertical_returned(r, data);
  endtask

  task automatic check_write(int w, int h, int a, logic [63:0] data, logic [3:0] mask);
    if (w == HL_WA || w == HL_WB) check_horizontal_write(w, h, a, data, mask);
    else check_vertical_write(w, h, a, data, mask);
  endtask

  // A request or row, once offered, stays with its data until it is taken
  logic [READERS-1:0]       held_rd_req = '0;
  logic [READERS-1:0][11:0] held_rd = '0;
  logic [WRITERS-1:0]       held_wr_req = '0;
  logic [WRITERS-1:0][79:0] held_wr = '0;
  logic                     held_rq = 1'b0;
  logic [3:0]               held_row = '0;

  task automatic check_held();
    for (int r = 0; r < READERS; r++) begin
      if (held_rd_req[r] && (!rd_req[r] || held_rd[r] != {rd_half[r], rd_addr[r]})) begin
        fail($sformatf("read client %0d dropped or changed its request before it was taken", r));
      end
      held_rd_req[r] = rd_req[r] && !rd_ready[r] && !abort;
      held_rd[r] = {rd_half[r], rd_addr[r]};
    end
    for (int w = 0; w < WRITERS; w++) begin
      if (held_wr_req[w] && (!wr_req[w] || held_wr[w] != {wr_half[w], wr_addr[w], wr_mask[w], wr_data[w]})) begin
        fail($sformatf("write client %0d dropped or changed its request before it was taken", w));
      end
      held_wr_req[w] = wr_req[w] && !wr_ready[w] && !abort;
      held_wr[w] = {wr_half[w], wr_addr[w], wr_mask[w], wr_data[w]};
    end
    if (held_rq && (!rq_valid || held_row != {rq_half, rq_region, rq_first, rq_last})) begin
      fail("rq_valid dropped or its row changed before rq_ready");
    end
    held_rq = rq_valid && !rq_ready && !abort;
    held_row = {rq_half, rq_region, rq_first, rq_last};
  endtask

  function automatic bit quiet_outputs();
    return rd_req == '0 && wr_req == '0 && !rq_valid && !ret_valid && !xp_busy && !xp_ret;
  endfunction

  // ---------------------------------------------------------------------------
  // Retirement and progress on x[2n-2]

  task automatic scoreboard_edge();
    if (ret_valid) begin
      if (retired >= accepted || ret_half !== 1'(precinct_half[retired])
          || ret_keep !== (retired != precincts - 1)) begin
        fail($sformatf("retirement %0d: half %0d keep %0d", retired, ret_half, ret_keep));
      end else if (rows_queued < (retired == precincts - 1 ? 2 * precincts : 2 * retired + 1)) begin
        fail($sformatf("precinct %0d retired with %0d rows queued", retired, rows_queued));
      end
      occupied[ret_half] = 0;
      if (ret_keep) begin
        keep[ret_half] = 1;
        keep_region[ret_half] = role_bit[ret_half];
        sweep_word[ret_half] = 0;
      end
      retired++;
    end
    // xp_word rises only within a sweep that reads x[2n-2]
    if (xp_busy && xp_word != '0) begin
      if (!v_on || v_first || v_second || xp_half !== 1'(precinct_half[v_precinct - 1])) begin
        fail($sformatf("xp_word %0d for half %0d outside a sweep that reads x[2n-2]", xp_word, xp_half));
      end else if (int'(xp_word) > v_returned[VL_XP]) begin
        fail($sformatf("xp_word %0d ahead of the %0d words of x[2n-2] returned", xp_word, v_returned[VL_XP]));
      end
      sweep_word[xp_half] = int'(xp_word);
    end
    if (xp_ret) begin
      if (keep[xp_ret_half] == 0 || int'(xp_word) != total / 4) begin
        fail($sformatf("x[2n-2] of half %0d released at word %0d of %0d", xp_ret_half, xp_word, total / 4));
      end
      keep[xp_ret_half] = 0;
    end
    if (ev_sat) sat_pulses++;
  endtask

  // ---------------------------------------------------------------------------
  // Dequantizer: line 0 in one go, which queues the precinct, then line 1 a
  // word a cycle behind the sweep on x[2n-2], which ends in l1_done

  int dq_half = 1;
  int dq_role = 0;
  int dq_phase = 0;
  int dq_word = 0;
  int dq_wait = 0;
  int pq_count = 0;
  int pq_q_precinct [MAX_PRECINCTS];

  function automatic bit band_word(int word);
    for (int q = 0; q < 4; q++) begin
      if (in_band[4 * word + q]) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic dequant_edge();
    if (filled >= precincts) return;
    if (dq_phase == 0) begin
      dq_half = 1 - dq_half;
      dq_role = role_bit[dq_half] < 0 ? 0 : 1 - role_bit[dq_half];
      dq_phase = 1;
    end
    if (dq_phase == 1) begin
      for (int word = 0; word < total / 4; word++) begin
        if (!may_write(dq_half, dq_role, word)) return;
      end
      for (int p = 0; p < total; p++) mem[dq_half][REGION * dq_role + p] = 16'(band[0][filled][p]);
      precinct_half[filled] = dq_half;
      precinct_role[filled] = dq_role;
      pq_q_precinct[pq_count] = filled;
      pq_count++;
      line1_pending[dq_half] = 1;
      line1_region[dq_half] = 1 - dq_role;
      dq_wait = pick(line1_delay / 2, line1_delay);
      dq_word = 0;
      dq_phase = 2;
    end
    if (dq_phase == 2) begin
      if (dq_wait > 0) begin
        dq_wait--;
        return;
      end
      while (dq_word < total / 4 && !band_word(dq_word)) dq_word++;
      if (dq_word < total / 4) begin
        if (!may_write(dq_half, 1 - dq_role, dq_word)) return;
        for (int q = 0; q < 4; q++) begin
          mem[dq_half][REGION * (1 - dq_role) + 4 * dq_word + q] = 16'(band[1][filled][4 * dq_word + q]);
        end
        dq_word++;
        return;
      end
      // Line 1 has no band between LH1 and HH1, so those positions keep stale values
      for (int p = 0; p < total; p++) begin
        if (!in_band[p]) mem[dq_half][REGION * (1 - dq_role) + p] = 16'($urandom);
      end
      occupied[dq_half] = 1;
      role_bit[dq_half] = dq_role;
      line1_pending[dq_half] = 0;
      l1_done = 1'b1;
      l1_done_half = 1'(dq_half);
      filled++;
      dq_phase = 0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Formatter: takes rows, sometimes then holding rq_ready low for a while,
  // and checks each row when it is taken and again just before row_done

  int fm_count = 0;
  int fm_q_half [8];
  int fm_q_region [8];
  int fm_q_row [8];
  int fm_wait = 0;
  int fm_burst = 0;
  bit fm_offered = 1'b0;

  task automatic check_row(int h, int g, int row, string when);
    int bad;
    int got;
    int at;
    bad = 0;
    for (int c = 0; c < 3; c++) begin
      for (int k = 0; k < comp_width[c]; k++) begin
        at = REGION * g + comp_start[c] + split_at(c, k);
        got = int'($signed(mem[h][at]));
        if (got != expect_row[row][c][k]) begin
          if (bad == 0) begin
            fail($sformatf("row %0d %s: component %0d column %0d is %0d, expected %0d", row, when, c, k, got,
                           expect_row[row][c][k]));
          end
          bad++;
        end
      end
    end
  endtask

  function automatic int row_precinct(int row);
    return row == 2 * precincts - 1 ? precincts - 1 : (row + 1) / 2;
  endfunction

  task automatic formatter_edge();
    int n;
    int region;
    row_done = 1'b0;
    if (rq_valid && rq_ready) begin
      n = rows_queued < 2 * precincts ? row_precinct(rows_queued) : 0;
      region = rows_queued % 2 == 0 ? precinct_role[n] : 1 - precinct_role[n];
      if (rows_queued >= 2 * precincts || n >= accepted) begin
        fail("row queued that the picture does not have");
      end else if (rq_half !== 1'(precinct_half[n]) || rq_region !== 1'(region)
                   || rq_first !== (rows_queued == 0) || rq_last !== (rows_queued == 2 * precincts - 1)) begin
        fail($sformatf("row %0d queued as half %0d region %0d first %0d last %0d, expected %0d %0d %0d %0d",
                       rows_queued, rq_half, rq_region, rq_first, rq_last, precinct_half[n], region,
                       rows_queued == 0, rows_queued == 2 * precincts - 1));
      end else begin
        if (v_on && (v_written[VL_WL] != (v_second ? 0 : total / 4)
                     || v_written[VL_WH] != (v_first && !v_second ? 0 : total / 4))) begin
          fail($sformatf("row %0d queued after %0d and %0d of %0d vertical writes", rows_queued,
                         v_written[VL_WL], v_written[VL_WH], total / 4));
        end
        check_row(precinct_half[n], region, rows_queued, "when queued");
        open_rows[precinct_half[n]][region]++;
        fm_q_half[fm_count] = precinct_half[n];
        fm_q_region[fm_count] = region;
        fm_q_row[fm_count] = rows_queued;
        fm_count++;
      end
      rows_queued++;
      progress = now;
      if (chance(burst_percent)) fm_burst = pick(burst_min, burst_max);
    end
    if (fm_count > 0) begin
      if (fm_wait == 0) begin
        fm_wait = pick(fmt_min, fmt_max);
      end else if (fm_wait == 1) begin
        check_row(fm_q_half[0], fm_q_region[0], fm_q_row[0], "when done");
        row_done = 1'b1;
        row_done_half = 1'(fm_q_half[0]);
        row_done_region = 1'(fm_q_region[0]);
        open_rows[fm_q_half[0]][fm_q_region[0]]--;
        rows_done++;
        progress = now;
        for (int i = 1; i < fm_count; i++) begin
          fm_q_half[i - 1] = fm_q_half[i];
          fm_q_region[i - 1] = fm_q_region[i];
          fm_q_row[i - 1] = fm_q_row[i];
        end
        fm_count--;
        fm_wait = 0;
      end else begin
        fm_wait--;
      end
    end
    if (rq_valid && !fm_offered && chance(burst_percent)) fm_burst = pick(burst_min, burst_max);
    fm_offered = rq_valid;
    if (fm_burst > 0) fm_burst--;
    else if (int'($urandom % 1000) < burst_permille) fm_burst = pick(burst_min, burst_max);
    rq_ready = fm_count < 4 && fm_burst == 0 && chance(fmt_percent);
  endtask

  // ---------------------------------------------------------------------------
  // Precinct queue to the partition

  task automatic queue_edge();
    int n;
    if (pq_valid && pq_ready) begin
      n = pq_q_precinct[0];
      if (h_pass < PASSES) fail($sformatf("precinct %0d taken before pass %0d of the one before", n, h_pass));
      if (n != accepted) fail($sformatf("precinct %0d taken out of order", n));
      h_precinct = n;
      h_pass = 0;
      load_pass();
      sweep_q_precinct[sweep_q_count] = n;
      sweep_q_second[sweep_q_count] = 0;
      sweep_q_count++;
      if (n == precincts - 1) begin
        sweep_q_precinct[sweep_q_count] = n;
        sweep_q_second[sweep_q_count] = 1;
        sweep_q_count++;
      end
      accepted++;
      for (int i = 1; i < pq_count; i++) pq_q_precinct[i - 1] = pq_q_precinct[i];
      pq_count--;
      progress = now;
    end
    if (!pq_valid || pq_ready) pq_valid = pq_count > 0 && (ready_percent < 0 || chance(pq_percent));
    if (pq_valid) begin
      n = pq_q_precinct[0];
      pq_half = 1'(precinct_half[n]);
      pq_role = 1'(precinct_role[n]);
      pq_first = n == 0;
      pq_last = n == precincts - 1;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Picture sequence

  // Clears the bench's view of the partition, as an abort or a reset does
  task automatic restart();
    clear_buffer();
    for (int h = 0; h < 2; h++) begin
      occupied[h] = 0;
      role_bit[h] = -1;
      keep[h] = 0;
      sweep_word[h] = 0;
      open_rows[h][0] = 0;
      open_rows[h][1] = 0;
      line1_pending[h] = 0;
    end
    for (int p = 0; p < 8192; p++) h_pending[p] = 1'b0;
    h_precinct = -1;
    h_pass = PASSES;
    v_on = 1'b0;
    row_store_valid = 1'b0;
    sweep_q_count = 0;
    sweeps_started = 0;
    dq_half = 1;
    dq_phase = 0;
    pq_count = 0;
    fm_count = 0;
    fm_wait = 0;
    fm_burst = 0;
    pq_valid = 1'b0;
    l1_done = 1'b0;
    rq_ready = 1'b0;
    row_done = 1'b0;
    held_rd_req = '0;
    held_wr_req = '0;
    held_rq = 1'b0;
  endtask

  int bist_low = 3;

  task automatic cycle();
    @(posedge clk);
    #1ns;
    now++;
  endtask

  // One cycle of every model, with interrupted set when the picture's abort or reset is due
  task automatic run_cycle(int interrupt, int interrupt_at, output bit interrupted);
    bit stalled;
    interrupted = 1'b0;
    cycle();
    check_held();
    stalled = bist_en || bist_low < 2;
    buffer_edge(stalled);
    scoreboard_edge();
    formatter_edge();
    queue_edge();
    l1_done = 1'b0;
    dequant_edge();

    // BIST stalls, mostly while the vertical engine works
    if (bist_en) begin
      bist_en = chance(70);
      bist_low = 0;
    end else begin
      if (bist_low < 3) bist_low++;
      if (bist_permille > 0 && (rd_req[VL_LO] || wr_req[VL_WL] || wr_req[VL_WH] || chance(5))
          && int'($urandom % 1000) < bist_permille) begin
        bist_en = 1'b1;
      end
    end

    case (interrupt)
      1, 5: interrupted = now >= interrupt_at;
      2: interrupted = h_written() >= interrupt_at;
      3: interrupted = v_on && v_written[VL_WL] + v_written[VL_WH] >= interrupt_at;
      4: interrupted = rows_queued > 0 && rq_valid && !rq_ready;
      default: interrupted = 1'b0;
    endcase

    if (now - progress > 20000) begin
      fail($sformatf("no progress for 20000 cycles: %0d of %0d precincts taken, %0d rows queued, %0d done",
                     accepted, precincts, rows_queued, rows_done));
    end
    if (now > max_cycles) fail("run longer than its cycle budget");
    if (errors > 0) finish();
  endtask

  function automatic int h_written();
    int count;
    count = 0;
    if (h_precinct >= 0) begin
      for (int k = 0; k < h_pass && k < PASSES; k++) count += pass_outputs(k);
      if (h_pass < PASSES) count += pass_outputs(h_pass) - h_left;
    end
    return count;
  endfunction

  // After an abort or reset every port must fall quiet until the next precinct
  task automatic settle_after(int cycles);
    for (int i = 0; i < cycles; i++) begin
      cycle();
      if (!quiet_outputs() || pq_valid && pq_ready) begin
        fail($sformatf("port busy %0d cycles after the abort: reads %b writes %b rq %0d ret %0d xp %0d/%0d",
                       i, rd_req, wr_req, rq_valid, ret_valid, xp_busy, xp_ret));
      end
    end
  endtask

  task automatic apply_reset(int cycles);
    #(half_period / 2);
    rst_n = 1'b0;
    for (int i = 0; i < cycles; i++) begin
      cycle();
      if (pq_ready || !quiet_outputs() || ev_sat) fail("a port is busy while rst_n is low");
    end
    rst_n = 1'b1;
  endtask

  // Interrupt kinds: 0 none, 1 abort at a cycle, 2 abort after some horizontal
  // outputs, 3 abort after some vertical writes, 4 abort while a row waits,
  // 5 reset at a cycle
  task automatic run_picture(int kind, int index, int w, int n, int interrupt);
    int interrupt_at;
    bit interrupted;
    width = w;
    precincts = n;
    make_picture(kind, index);
    pic_width = 11'(width);
    filled = 0;
    accepted = 0;
    retired = 0;
    rows_queued = 0;
    rows_done = 0;
    sat_pulses = 0;
    sweep_q_count = 0;
    sweeps_started = 0;
    v_on = 1'b0;
    progress = now;
    case (interrupt)
      1, 5: interrupt_at = now + pick(20, 2 * total * precincts / 4 + 200);
      2: interrupt_at = pick(1, 12 * width / 5);
      3: interrupt_at = pick(1, total / 2 - 1);
      4: interrupt_at = 0;
      default: interrupt_at = 0;
    endcase

    // Until the last row is done and retired, then a few idle cycles for the last flags
    for (int idle = 0; idle < 12; ) begin
      run_cycle(interrupt, interrupt_at, interrupted);
      if (interrupted) begin
        $display("NOTE %s in a picture of %0d precincts, %0d taken, %0d rows queued",
                 interrupt == 5 ? "reset" : "abort", precincts, accepted, rows_queued);
        restart();
        if (interrupt == 5) begin
          apply_reset(pick(1, 4));
        end else begin
          abort = 1'b1;
          cycle();
          abort = 1'b0;
        end
        settle_after(pick(2, 30));
        return;
      end
      if (rows_done == 2 * precincts && retired == precincts) begin
        if (!quiet_outputs()) fail("port busy after the last row of the picture was done");
        interrupt = 0;
        idle++;
      end
    end
    if ((sat_pulses != 0) != (horizontal_sat + vertical_sat != 0)) begin
      fail($sformatf("SATURATE seen in %0d cycles, the reference saturates %0d times", sat_pulses,
                     horizontal_sat + vertical_sat));
    end
    $display("NOTE picture %0dx%0d kind %0d done at cycle %0d, saturation %0d/%0d", width, 2 * precincts, kind, now,
             horizontal_sat, vertical_sat);
  endtask

  // BIST path to the row store: write and read back each macro, with the
  // select already moved on in the cycle after each read
  task automatic bist_check();
    logic [31:0] pattern;
    cycle();
    bist_en = 1'b1;
    bist_bm = '1;
    repeat (3) cycle();
    for (int m = 0; m < 4; m++) begin
      pattern = $urandom;
      bist_sel = 4'(11 + m);
      repeat (3) cycle();
      bist_men = 1'b1;
      bist_wen = 1'b1;
      bist_addr = 9'(m * 37 + 5);
      bist_din = pattern;
      cycle();
      bist_wen = 1'b0;
      bist_ren = 1'b1;
      cycle();
      bist_men = 1'b0;
      bist_ren = 1'b0;
      bist_sel = 4'(11 + (m + 1) % 4);
      repeat (4) cycle();
      if (bist_rdata !== pattern) fail($sformatf("BIST macro %0d read %h, wrote %h", 11 + m, bist_rdata, pattern));
    end
    bist_sel = 4'd15;
    repeat (5) cycle();
    if (bist_rdata !== '0) fail($sformatf("BIST read data %h with no row-store macro selected", bist_rdata));
    bist_en = 1'b0;
    repeat (4) cycle();
  endtask

  task automatic finish();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test=%s: %0d checks failed", test_name, errors);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Runs: each is a list of pictures, with the ready percentage of the buffer
  // clients for each. With 0 each client draws its own, from 35 to 95. With -1
  // the vertical clients are slow, the horizontal ones fast and precincts are
  // offered at once, so the horizontal engine finishes a precinct while the
  // vertical engine still waits on the rows of the one before.

  int plan_count = 0;
  int plan_kind [40];
  int plan_width [40];
  int plan_precincts [40];
  int plan_interrupt [40];
  int plan_ready [40];

  function automatic void plan(int kind, int w, int n, int interrupt = 0, int ready = 85);
    plan_kind[plan_count] = kind;
    plan_width[plan_count] = w;
    plan_precincts[plan_count] = n;
    plan_interrupt[plan_count] = interrupt;
    plan_ready[plan_count] = ready;
    plan_count++;
  endfunction

  initial begin
    int seed;

    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    for (int h = 0; h < 2; h++) begin
      for (int p = 0; p < 8192; p++) mem[h][p] = 16'($urandom);
    end

    case (test_name)
      "basic": begin
        plan(LOSSLESS, 64, 3);
        plan(LOSSLESS, 128, 1);
        plan(WILD, 64, 4);
        plan(LOSSLESS, 1920, 2);
        plan(LOSSLESS, 192, 2);
        plan(WILD, 256, 3);
      end
      "saturate": begin
        for (int i = 0; i < 10; i++) plan(SINGLE_HORIZONTAL, 64, pick(1, 3), 0, 75);
        for (int i = 0; i < 4; i++) plan(SINGLE_VERTICAL, 64 * (1 + i % 2), pick(1, 3), 0, 75);
        plan(FULLSCALE, 64, 3, 0, 75);
        plan(FULLSCALE, 128, 2, 0, 75);
        plan(WILD, 64, 2, 0, 75);
        for (int i = 0; i < 3; i++) plan(PADDING, 64 * (1 + i % 2), pick(2, 4), 0, 75);
      end
      "stall": begin
        read_extra = 6;
        write_max = 6;
        pq_percent = 20;
        fmt_percent = 50;
        fmt_min = 2;
        fmt_max = 40;
        burst_percent = 60;
        burst_permille = 3;
        burst_max = 500;
        line1_delay = 300;
        bist_permille = 40;
        for (int i = 0; i < 6; i++) plan(i % 3 == 1 ? WILD : LOSSLESS, 64 * (1 + i % 2), pick(2, 5), 0, i % 2 * 45);
        for (int i = 0; i < 5; i++) plan(LOSSLESS, 64, 5, 0, -1);
        for (int i = 0; i < 2; i++) plan(LOSSLESS, 64, pick(3, 5), 0, 95);
      end
      "abort": begin
        fmt_min = 4;
        fmt_max = 60;
        burst_percent = 20;
        bist_permille = 10;
        for (int i = 1; i <= 5; i++) begin
          plan(LOSSLESS, 64 * (1 + i % 3), pick(2, 4), i);
          plan(i % 2 == 0 ? WILD : LOSSLESS, 64 * (1 + i % 2), pick(1, 3));
        end
        plan(LOSSLESS, 64, 3, 2);
        plan(LOSSLESS, 64, 3, 3);
        plan(LOSSLESS, 64, 2);
      end
      default: fail($sformatf("no run named %s", test_name));
    endcase

    restart();
    repeat (4) cycle();
    rst_n = 1'b1;
    cycle();
    for (int i = 0; i < plan_count; i++) begin
      ready_percent = plan_ready[i];
      for (int r = 0; r < READERS; r++) begin
        read_percent[r] = ready_percent > 0 ? ready_percent : ready_percent < 0 ? (r < VL_LO ? 95 : 15)
                        : pick(1, 3) * 30 + 5;
      end
      for (int w = 0; w < WRITERS; w++) begin
        write_percent[w] = ready_percent > 0 ? ready_percent : ready_percent < 0 ? (w < VL_WL ? 95 : 15)
                         : pick(1, 3) * 30 + 5;
      end
      run_picture(plan_kind[i], i, plan_width[i], plan_precincts[i], plan_interrupt[i]);
    end
    if (test_name == "abort") bist_check();
    finish();
  end

endmodule
