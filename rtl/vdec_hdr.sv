// Header parser. It walks the picture, slice, precinct and packet headers on the
// front reader, checks markers and lengths, sends one descriptor and the count words of
// each packet to the unpacker and queues the packet's data words as a segment in csin.
// Any error but saturation ends in a one-cycle abort, after which we wait for the next
// marked word that csin presents.
module vdec_hdr
  import vdec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        fr_valid,
  input  logic [63:0] fr_data,
  input  logic        fr_sop,
  output logic        fr_ready,

  output logic        seg_valid,
  output logic [15:0] seg_len,
  input  logic        seg_ready,
  input  logic        mark_fault,

  output logic        cfg_req,
  input  logic        cfg_done,
  input  logic [15:0] cfg_width,
  input  logic [15:0] cfg_height,
  output logic [10:0] pic_width,
  input  logic        pic_done,

  output logic        pk_valid,
  input  logic        pk_ready,
  output logic [2:0]  pk_index,
  output logic        pk_mode,
  output logic        pk_sig,
  output logic [15:0] pk_lcnt,
  output logic [15:0] pk_ldat,
  output logic [23:0] pk_trunc,
  output logic        pk_slice_first,
  output logic        pk_first_pic,
  output logic        pk_last_pic,

  output logic        cw_valid,
  output logic [63:0] cw_data,
  input  logic        cw_ready,

  input  logic        err_count,
  input  logic        err_length,

  output logic        abort,
  output logic        ev_marker,
  output logic        ev_size,
  output logic        ev_length,
  output logic        ev_count,
  output logic        ev_sign
);

  typedef enum logic [3:0] {
    IDLE,
    WEIGHTS,
    SIZE,
    SLICE,
    PRECINCT,
    PACKET,
    COUNT,
    SEGMENT,
    FINISH
  } state_t;

  state_t state;

  logic        pic_busy;
  logic        cfg_pending;
  logic [15:0] head_width;
  logic [15:0] head_height;
  logic [7:0]  slice_height;
  logic [2:0]  weight_index;
  logic [8:0]  groups_luma;
  logic [8:0]  groups_chroma;
  logic [9:0]  precincts_left;
  logic [7:0]  slice_left;
  logic [9:0]  slice_index;
  logic        first_precinct;
  logic        slice_start;
  logic        precinct_first_pic;
  logic        precinct_last_pic;
  logic        precinct_slice_first;
  logic [4:0]  quant;
  logic [7:0]  refine;
  logic [1:0]  trunc_wait;
  logic [95:0] trunc;
  logic [23:0] precinct_len;
  logic [15:0] packet_lsgn;
  logic [23:0] len_sum;
  logic        len_add;
  logic        len_check;
  logic [2:0]  packet_index;
  logic [15:0] count_left;

  // Header fields
  logic [15:0] marker;
  logic [15:0] field_lcnt;
  logic [15:0] field_ldat;
  logic [15:0] field_lsgn;

  assign marker = fr_data[63:48];
  assign field_lcnt = fr_data[63:48];
  assign field_ldat = fr_data[47:32];
  assign field_lsgn = fr_data[31:16];

  // Word handshake. Unmarked words between pictures are taken and ignored. A word
  // taken in the abort cycle is dropped by csin, and nothing the parser did with it
  // survives the abort.
  logic reading;
  logic take;

  always_comb begin
    case (state)
      IDLE: fr_ready = !fr_sop || (!pic_busy && !cfg_pending);
      WEIGHTS, SLICE, PRECINCT, FINISH: fr_ready = !fr_sop;
      PACKET: fr_ready = !fr_sop && trunc_wait == 2'd0 && !pk_valid;
      COUNT: fr_ready = !fr_sop && !cw_valid;
      default: fr_ready = 1'b0;
    endcase
  end

  assign take = fr_valid && fr_ready;
  assign reading = state inside {WEIGHTS, SLICE, PRECINCT, PACKET, COUNT, FINISH};

  // Size check
  logic width_legal;
  logic height_legal;
  logic size_ok;

  assign width_legal = head_width[5:0] == 6'd0 && head_width != 16'd0 && head_width <= 16'd1920;
  assign height_legal = !head_height[0] && head_height != 16'd0 && head_height <= 16'd2046;
  assign size_ok = width_legal && height_legal && slice_height != 8'd0
                   && head_width == cfg_width && head_height == cfg_height;

  // Largest data subpacket of a packet, one word a group
  logic [8:0] group_limit;

  always_comb begin
    case (packet_index)
      3'd0: group_limit = groups_luma;
      3'd1, 3'd2: group_limit = groups_chroma;
      3'd3: group_limit = pic_width[10:2];
      default: group_limit = {1'b0, pic_width[10:3]};
    endcase
  end

  // Errors
  logic marker_error;
  logic size_error;
  logic length_error;
  logic count_error;
  logic sign_error;
  logic fire;

  always_comb begin
    marker_error = reading && fr_valid && fr_sop;
    if (take && state == IDLE) marker_error = fr_sop && marker != 16'hFF10;
    if (take && state == SLICE) marker_error = marker != 16'hFF20 || fr_data[47:32] != {6'd0, slice_index};
    if (take && state == FINISH) marker_error = marker != 16'hFF11;
    if (pic_busy && mark_fault) marker_error = 1'b1;
  end

  assign size_error = state == SIZE && !cfg_pending && !size_ok;
  assign sign_error = take && state == PACKET && field_lsgn != 16'd0;
  assign length_error = (take && state == PACKET && (field_lcnt == 16'd0 || field_ldat > {7'd0, group_limit}))
                        || (len_check && len_sum != precinct_len)
                        || (pic_busy && err_length);
  assign count_error = pic_busy && err_count;
  // Besides the abort and event flops, only the output valids see the error logic, so
  // no new valid rises with the abort. The parser state may run one more cycle on a
  // bad word, and whatever it did then is dropped with the abort.
  assign fire = !abort && (marker_error || size_error || length_error || count_error || sign_error);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort <= 1'b0;
      ev_marker <= 1'b0;
      ev_size <= 1'b0;
      ev_length <= 1'b0;
      ev_count <= 1'b0;
      ev_sign <= 1'b0;
    end else begin
      abort <= fire;
      ev_marker <= fire && marker_error;
      ev_size <= fire && size_error;
      ev_length <= fire && length_error;
      ev_count <= fire && count_error;
      ev_sign <= fire && sign_error;
    end
  end

  // Picture size request
  logic pic_start;

  assign pic_start = take && state == IDLE && fr_sop && !marker_error && !abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_req <= 1'b0;
      cfg_pending <= 1'b0;
      pic_busy <= 1'b0;
    end else begin
      cfg_req <= pic_start;
      if (pic_start) cfg_pending <= 1'b1;
      else if (cfg_done) cfg_pending <= 1'b0;
      if (abort) pic_busy <= 1'b0;
      else if (pic_start) pic_busy <= 1'b1;
      else if (pic_done) pic_busy <= 1'b0;
    end
  end

  // Parser state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      head_width <= '0;
      head_height <= '0;
      slice_height <= '0;
      weight_index <= '0;
      pic_width <= '0;
      groups_luma <= '0;
      groups_chroma <= '0;
      precincts_left <= '0;
      slice_left <= '0;
      slice_index <= '0;
      first_precinct <= 1'b0;
      slice_start <= 1'b0;
      precinct_first_pic <= 1'b0;
      precinct_last_pic <= 1'b0;
      precinct_slice_first <= 1'b0;
      quant <= '0;
      refine <= '0;
      trunc_wait <= '0;
      precinct_len <= '0;
      len_sum <= '0;
      len_add <= 1'b0;
      len_check <= 1'b0;
      packet_index <= '0;
      count_left <= '0;
    end else begin
      // The precinct check is armed by the take of packet 5, which can also
      // start an abort. It is dropped in the abort cycle so that it never
      // judges a precinct that has already ended.
      len_add <= 1'b0;
      len_check <= len_add && pk_index == 3'd5 && !abort;
      if (len_add) len_sum <= len_sum + 24'(pk_lcnt) + 24'(pk_ldat) + 24'(packet_lsgn) + 24'd1;
      if (trunc_wait != 2'd0) trunc_wait <= trunc_wait - 2'd1;

      if (abort) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            if (take && fr_sop) begin
              head_width <= fr_data[47:32];
              head_height <= fr_data[31:16];
              slice_height <= fr_data[15:8];
              weight_index <= '0;
              state <= WEIGHTS;
            end
          end

          WEIGHTS: begin
            if (take) begin
              weight_index <= weight_index + 3'd1;
              if (weight_index == 3'd5) state <= SIZE;
            end
          end

          SIZE: begin
            if (!cfg_pending && size_ok) begin
              pic_width <= head_width[10:0];
              groups_luma <= 9'(comp_size({2'd0, head_width[10:0]}) >> 2);
              groups_chroma <= 9'(comp_size({3'd0, head_width[10:1]}) >> 2);
              precincts_left <= head_height[10:1];
              slice_index <= '0;
              first_precinct <= 1'b1;
              state <= SLICE;
            end
          end

          SLICE: begin
            if (take) begin
              slice_left <= slice_height;
              slice_index <= slice_index + 10'd1;
              slice_start <= 1'b1;
              state <= PRECINCT;
            end
          end

          PRECINCT: begin
            if (take) begin
              precinct_len <= fr_data[63:40];
              quant <= fr_data[39:35];
              refine <= fr_data[34:27];
              trunc_wait <= 2'd2;
              len_sum <= '0;
              packet_index <= '0;
              precinct_first_pic <= first_precinct;
              precinct_last_pic <= precincts_left == 10'd1;
              precinct_slice_first <= slice_start;
              first_precinct <= 1'b0;
              slice_start <= 1'b0;
              precincts_left <= precincts_left - 10'd1;
              slice_left <= slice_left - 8'd1;
              state <= PACKET;
            end
          end

          PACKET: begin
            if (take) begin
              count_left <= field_lcnt;
              len_add <= 1'b1;
              state <= COUNT;
            end
          end

          COUNT: begin
            if (take) begin
              count_left <= count_left - 16'd1;
              if (count_left == 16'd1) state <= SEGMENT;
            end
          end

          SEGMENT: begin
            if (seg_valid && seg_ready) begin
              packet_index <= packet_index + 3'd1;
              if (packet_index != 3'd5) state <= PACKET;
              else if (precincts_left == 10'd0) state <= FINISH;
              else if (slice_left == 8'd0) state <= SLICE;
              else state <= PRECINCT;
            end
          end

          FINISH: begin
            if (take) state <= IDLE;
          end

          default: state <= IDLE;
        endcase
      end
    end
  end

  // Packet descriptor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pk_valid <= 1'b0;
      pk_index <= '0;
      pk_mode <= 1'b0;
      pk_sig <= 1'b0;
      pk_lcnt <= '0;
      pk_ldat <= '0;
      packet_lsgn <= '0;
      pk_trunc <= '0;
      pk_slice_first <= 1'b0;
      pk_first_pic <= 1'b0;
      pk_last_pic <= 1'b0;
    end else if (abort) begin
      pk_valid <= 1'b0;
    end else if (take && state == PACKET) begin
      pk_valid <= !fire;
      pk_index <= packet_index;
      pk_mode <= fr_data[15];
      pk_sig <= fr_data[14];
      pk_lcnt <= field_lcnt;
      pk_ldat <= field_ldat;
      packet_lsgn <= field_lsgn;
      pk_slice_first <= precinct_slice_first;
      pk_first_pic <= precinct_first_pic;
      pk_last_pic <= precinct_last_pic;
      case (packet_index)
        3'd0: pk_trunc <= trunc[23:0];
        3'd1: pk_trunc <= trunc[55:32];
        3'd2: pk_trunc <= trunc[87:64];
        3'd3: pk_trunc <= {16'd0, trunc[31:24]};
        3'd4: pk_trunc <= {16'd0, trunc[63:56]};
        default: pk_trunc <= {16'd0, trunc[95:88]};
      endcase
    end else if (pk_ready) begin
      pk_valid <= 1'b0;
    end
  end

  // Count words and the data segment
  assign seg_len = pk_ldat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cw_valid <= 1'b0;
      cw_data <= '0;
      seg_valid <= 1'b0;
    end else if (abort) begin
      cw_valid <= 1'b0;
      seg_valid <= 1'b0;
    end else begin
      if (take && state == COUNT) begin
        cw_valid <= !fire;
        cw_data <= fr_data;
      end else if (cw_ready) begin
        cw_valid <= 1'b0;
      end
      if (take && state == COUNT && count_left == 16'd1) seg_valid <= !fire;
      else if (seg_ready) seg_valid <= 1'b0;
    end
  end

  // Truncations, ready two cycles after quant and refine are loaded
  vdec_hdr_trunc u_trunc (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .weight_load (take && state == WEIGHTS),
    .weight_word (fr_data),
    .quant       (quant),
    .refine      (refine),
    .trunc       (trunc)
  );

endmodule
