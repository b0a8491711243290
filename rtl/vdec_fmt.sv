// Output formatter: turns finished rows of the precinct buffer into AXI4-Stream beats.
// A row is read as six split sub-streams (Y even, Y odd, Cb even, Cb odd,
// Cr even, Cr odd) in a fixed eight-word pattern that matches the beat order,
// one word a cycle, and each returning word is converted to 10 bits and parked
// in its sub-stream's FIFO. Reads are issued only against free FIFO space, and
// beats leave through a two-entry skid buffer.
module vdec_fmt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic [10:0] pic_width,

  // Rows from the transform
  input  logic        rq_valid,
  output logic        rq_ready,
  input  logic        rq_half,
  input  logic        rq_region,
  input  logic        rq_first,
  input  logic        rq_last,

  // Buffer reads
  output logic        fm_rd_req,
  output logic        fm_rd_half,
  output logic [10:0] fm_rd_addr,
  input  logic        fm_rd_ready,
  input  logic        fm_rd_rvalid,
  input  logic [63:0] fm_rd_rdata,

  output logic        row_done,
  output logic        row_done_half,
  output logic        row_done_region,
  output logic        pic_done,

  // Pixel port
  output logic [39:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser
);

  import vdec_pkg::*;

  // A Y word lasts four beats and a chroma word eight. These depths keep one
  // beat a cycle for read latencies up to 10 cycles, five more than the
  // buffer's best case, to ride out bank conflicts.
  localparam int Y_DEPTH = 5;
  localparam int C_DEPTH = 3;

  // Sub-stream of each slot of the eight-word read pattern
  function automatic logic [2:0] stream_of(input logic [2:0] slot);
    return (slot >= 3'd6) ? slot - 3'd6 : slot;
  endfunction

  // Sub-stream offsets in a region, in words. The width is registered first
  // because the layout sums take most of a cycle and pic_width arrives from afar.
  logic [10:0]     width_q;
  logic [12:0]     width;
  logic [12:0]     cb_base;
  logic [12:0]     cr_base;
  logic [12:0]     chroma_odd;
  logic [5:1][9:0] offset_q;
  logic [5:0][9:0] stream_offset;
  logic [6:0]      last_group_q;
  logic [9:0]      last_beat_q;

  assign width = {2'b00, width_q};
  assign cb_base = comp_base(width, 2'd1);
  assign cr_base = comp_base(width, 2'd2);
  assign chroma_odd = o1(width >> 1);
  assign stream_offset = {offset_q, 10'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      width_q <= '0;
      offset_q <= '0;
      last_group_q <= '0;
      last_beat_q <= '0;
    end else begin
      width_q <= pic_width;
      offset_q[1] <= 10'(o1(width) >> 2);
      offset_q[2] <= 10'(cb_base >> 2);
      offset_q[3] <= 10'((cb_base + chroma_odd) >> 2);
      offset_q[4] <= 10'(cr_base >> 2);
      offset_q[5] <= 10'((cr_base + chroma_odd) >> 2);
      last_group_q <= width_q[10:4] - 7'd1;
      last_beat_q <= width_q[10:1] - 10'd1;
    end
  end

  // Row descriptors, held from acceptance to the last beat
  logic [3:0]      row_half_q;
  logic [3:0]      row_region_q;
  logic [3:0]      row_first_q;
  logic [3:0]      row_last_q;
  logic [2:0]      take_q;
  logic [2:0]      start_q;
  logic [2:0]      return_q;
  logic [2:0]      beat_row_q;
  logic            take;
  logic            start;
  logic            return_end;
  logic            beat_end;
  logic [2:0]      take_next;
  logic [2:0]      beat_row_next;

  assign take = rq_valid && rq_ready && !abort;
  assign take_next = take_q + 3'(take);
  assign beat_row_next = beat_row_q + 3'(beat_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_half_q <= '0;
      row_region_q <= '0;
      row_first_q <= '0;
      row_last_q <= '0;
    end else if (take) begin
      row_half_q[take_q[1:0]] <= rq_half;
      row_region_q[take_q[1:0]] <= rq_region;
      row_first_q[take_q[1:0]] <= rq_first;
      row_last_q[take_q[1:0]] <= rq_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_q <= '0;
      start_q <= '0;
      return_q <= '0;
      beat_row_q <= '0;
      rq_ready <= 1'b0;
    end else if (abort) begin
      take_q <= '0;
      start_q <= '0;
      return_q <= '0;
      beat_row_q <= '0;
      rq_ready <= 1'b1;
    end else begin
      take_q <= take_next;
      start_q <= start_q + 3'(start);
      return_q <= return_q + 3'(return_end);
      beat_row_q <= beat_row_next;
      rq_ready <= (take_next - beat_row_next) != 3'd4;
    end
  end

  // Read credits per sub-stream
  logic [5:0]      issue_stream;
  logic [5:0]      pop;
  logic [5:0][2:0] credit_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 6; s++) begin
        credit_q[s] <= (s < 2) ? 3'(Y_DEPTH) : 3'(C_DEPTH);
      end
    end else if (abort) begin
      for (int s = 0; s < 6; s++) begin
        credit_q[s] <= (s < 2) ? 3'(Y_DEPTH) : 3'(C_DEPTH);
      end
    end else begin
      for (int s = 0; s < 6; s++) begin
        credit_q[s] <= credit_q[s] + 3'(pop[s]) - 3'(issue_stream[s]);
      end
    end
  end

  // Read issue
  logic            issuing_q;
  logic            issue_half_q;
  logic [2:0]      issue_slot_q;
  logic [6:0]      issue_group_q;
  logic [5:0][10:0] pointer_q;
  logic [2:0]      slot_stream;
  logic            slot_free;
  logic            issue;
  logic            issue_end;

  assign slot_stream = stream_of(issue_slot_q);
  assign slot_free = !fm_rd_req || fm_rd_ready;
  assign issue = issuing_q && slot_free && credit_q[slot_stream] != '0 && !abort;
  assign issue_end = issue && issue_slot_q == 3'd7 && issue_group_q == last_group_q;
  assign start = (!issuing_q || issue_end) && start_q != take_q && !abort;

  always_comb begin
    for (int s = 0; s < 6; s++) begin
      issue_stream[s] = issue && slot_stream == s[2:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing_q <= 1'b0;
      issue_half_q <= 1'b0;
      issue_slot_q <= '0;
      issue_group_q <= '0;
      pointer_q <= '0;
    end else if (abort) begin
      issuing_q <= 1'b0;
      issue_slot_q <= '0;
      issue_group_q <= '0;
    end else if (start) begin
      issuing_q <= 1'b1;
      issue_half_q <= row_half_q[start_q[1:0]];
      issue_slot_q <= '0;
      issue_group_q <= '0;
      for (int s = 0; s < 6; s++) begin
        pointer_q[s] <= 11'(stream_offset[s])
                      + (row_region_q[start_q[1:0]] ? 11'(REGION_WORDS) : 11'd0);
      end
    end else begin
      if (issue_end) begin
        issuing_q <= 1'b0;
      end
      if (issue) begin
        issue_slot_q <= issue_slot_q + 3'd1;
        if (issue_slot_q == 3'd7) begin
          issue_group_q <= issue_group_q + 7'd1;
        end
        pointer_q[slot_stream] <= pointer_q[slot_stream] + 11'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fm_rd_req <= 1'b0;
      fm_rd_half <= 1'b0;
      fm_rd_addr <= '0;
    end else if (abort) begin
      fm_rd_req <= 1'b0;
    end else if (issue) begin
      fm_rd_req <= 1'b1;
      fm_rd_half <= issue_half_q;
      fm_rd_addr <= pointer_q[slot_stream];
    end else if (fm_rd_ready) begin
      fm_rd_req <= 1'b0;
    end
  end

  // Conversion to 10 bits: ((x + 2) >>> 2) + 512 is (x + 2050) >>> 2, then clip
  logic [39:0] converted;

  always_comb begin
    logic [16:0] sum;
    for (int lane = 0; lane < 4; lane++) begin
      sum = {fm_rd_rdata[16*lane+15], fm_rd_rdata[16*lane +: 16]} + 17'd2050;
      if (sum[16]) begin
        converted[10*lane +: 10] = 10'd0;
      end else if (sum[15:12] != 4'd0) begin
        converted[10*lane +: 10] = 10'd1023;
      end else begin
        converted[10*lane +: 10] = sum[11:2];
      end
    end
  end

  // Read returns, in the issue pattern
  logic [2:0] return_slot_q;
  logic [6:0] return_group_q;
  logic [2:0] return_stream;
  logic       returned;

  assign returned = fm_rd_rvalid && !abort;
  assign return_stream = stream_of(return_slot_q);
  assign return_end = returned && return_slot_q == 3'd7 && return_group_q == last_group_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_slot_q <= '0;
      return_group_q <= '0;
      row_done <= 1'b0;
      row_done_half <= 1'b0;
      row_done_region <= 1'b0;
    end else if (abort) begin
      return_slot_q <= '0;
      return_group_q <= '0;
      row_done <= 1'b0;
    end else begin
      if (returned) begin
        return_slot_q <= return_slot_q + 3'd1;
        if (return_end) begin
          return_group_q <= '0;
        end else if (return_slot_q == 3'd7) begin
          return_group_q <= return_group_q + 7'd1;
        end
      end
      row_done <= return_end;
      row_done_half <= row_half_q[return_q[1:0]];
      row_done_region <= row_region_q[return_q[1:0]];
    end
  end

  // Sub-stream FIFOs
  logic [5:0]       have;
  logic [5:0][39:0] word;

  generate
    for (genvar s = 0; s < 6; s++) begin : g_stream
      vdec_fmt_fifo #(.DEPTH(s < 2 ? Y_DEPTH : C_DEPTH), .WIDTH(40)) u_fifo (
        .clk   (clk),
        .rst_n (rst_n),
        .abort (abort),
        .push  (returned && return_stream == s),
        .data  (converted),
        .valid (have[s]),
        .head  (word[s]),
        .pop   (pop[s])
      );
    end
  endgenerate

  // Beat assembly: beat k takes Y 2k and 2k+1 from lane k%4 of the Y words,
  // and Cb k and Cr k from lane (k/2)%4 of the even or odd chroma words
  logic [9:0]  beat_q;
  logic [2:0]  phase;
  logic        beat_ready;
  logic        skid_ready_q;
  logic        fire;
  logic [39:0] beat_data;
  logic        beat_last;
  logic        beat_user;
  logic        beat_pic_end;

  assign phase = beat_q[2:0];
  assign beat_ready = have[0] && have[1] && (phase[0] ? have[3] && have[5] : have[2] && have[4]);
  assign fire = beat_ready && skid_ready_q && !abort;
  assign beat_last = beat_q == last_beat_q;
  assign beat_user = beat_q == '0 && row_first_q[beat_row_q[1:0]];
  assign beat_pic_end = beat_last && row_last_q[beat_row_q[1:0]];
  assign beat_end = fire && beat_last;

  assign pop[0] = fire && phase[1:0] == 2'd3;
  assign pop[1] = pop[0];
  assign pop[2] = fire && phase == 3'd6;
  assign pop[3] = fire && phase == 3'd7;
  assign pop[4] = pop[2];
  assign pop[5] = pop[3];

  always_comb begin
    logic [39:0] cb_word;
    logic [39:0] cr_word;
    cb_word = phase[0] ? word[3] : word[2];
    cr_word = phase[0] ? word[5] : word[4];
    beat_data[9:0] = cb_word[10*phase[2:1] +: 10];
    beat_data[19:10] = word[0][10*phase[1:0] +: 10];
    beat_data[29:20] = cr_word[10*phase[2:1] +: 10];
    beat_data[39:30] = word[1][10*phase[1:0] +: 10];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_q <= '0;
    end else if (abort) begin
      beat_q <= '0;
    end else if (fire) begin
      beat_q <= beat_last ? '0 : beat_q + 10'd1;
    end
  end

  // Skid buffer: m_axis_tready only enables flops
  logic        skid_valid_q;
  logic [39:0] skid_data_q;
  logic        skid_last_q;
  logic        skid_user_q;
  logic        skid_pic_end_q;
  logic        out_pic_end_q;
  logic        out_load;

  assign out_load = !m_axis_tvalid || m_axis_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= '0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 1'b0;
      out_pic_end_q <= 1'b0;
    end else if (out_load) begin
      m_axis_tvalid <= skid_valid_q || fire;
      if (skid_valid_q) begin
        m_axis_tdata <= skid_data_q;
        m_axis_tlast <= skid_last_q;
        m_axis_tuser <= skid_user_q;
        out_pic_end_q <= skid_pic_end_q;
      end else begin
        m_axis_tdata <= beat_data;
        m_axis_tlast <= beat_last;
        m_axis_tuser <= beat_user;
        out_pic_end_q <= beat_pic_end;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid_q <= 1'b0;
      skid_ready_q <= 1'b1;
      skid_data_q <= '0;
      skid_last_q <= 1'b0;
      skid_user_q <= 1'b0;
      skid_pic_end_q <= 1'b0;
    end else begin
      skid_valid_q <= !out_load && (skid_valid_q || fire);
      skid_ready_q <= out_load || !(skid_valid_q || fire);
      if (!out_load && fire) begin
        skid_data_q <= beat_data;
        skid_last_q <= beat_last;
        skid_user_q <= beat_user;
        skid_pic_end_q <= beat_pic_end;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pic_done <= 1'b0;
    end else begin
      pic_done <= m_axis_tvalid && m_axis_tready && out_pic_end_q;
    end
  end

endmodule
