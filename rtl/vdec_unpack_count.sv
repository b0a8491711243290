// The count pass decodes one bitplane count a cycle from the count subpacket
// and writes eight counts a word into the count store. The window holds up to
// 128 bits left-aligned, and a count word is merged in below the valid bits
// whenever at most 64 are left, so one shift by the decoded length moves both.
// Counts are resolved against the prediction one stage later, where the range
// check and the word packing also happen. A vertical code too long for the
// decoder is a count error whatever its prediction, so the loop raises it.
module vdec_unpack_count (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,

  input  logic        pk_valid,
  output logic        pk_ready,
  input  logic [2:0]  pk_index,
  input  logic        pk_mode,
  input  logic        pk_sig,
  input  logic [15:0] pk_lcnt,
  input  logic [15:0] pk_ldat,
  input  logic [23:0] pk_trunc,
  input  logic        pk_slice_first,
  input  logic        pk_first_pic,
  input  logic        pk_last_pic,
  input  logic [8:0]  pk_groups,

  input  logic        cw_valid,
  input  logic [63:0] cw_data,
  output logic        cw_ready,

  output logic        hand_valid,
  output logic [2:0]  hand_index,
  output logic        hand_empty,
  output logic [23:0] hand_trunc,
  output logic        hand_first_pic,
  output logic        hand_last_pic,
  input  logic        hand_full,
  output logic        hand_done,
  output logic [8:0]  hand_base,
  output logic [5:0]  hand_words,

  input  logic        hold,
  output logic        wr_req,
  output logic [8:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic        rd_req,
  output logic [8:0]  rd_addr,
  input  logic        rd_grant,
  input  logic        rd_valid,
  input  logic [31:0] rd_data,

  output logic        err_count,
  output logic        err_length
);

  // First store word of each packet within an area
  function automatic logic [7:0] packet_base(input logic [2:0] index);
    case (index)
      3'd0: return 8'd0;
      3'd1: return 8'd60;
      3'd2: return 8'd91;
      3'd3: return 8'd122;
      3'd4: return 8'd182;
      default: return 8'd212;
    endcase
  endfunction

  // Leading ones of a 32-bit field, as a balanced tree
  function automatic logic [4:0] leading_ones(input logic [31:0] bits);
    logic [31:0] full;
    logic [4:0]  count [32];
    for (int i = 0; i < 32; i++) begin
      full[i] = bits[i];
      count[i] = 5'd0;
    end
    for (int level = 0; level < 5; level++) begin
      for (int node = 0; node < (16 >> level); node++) begin
        count[node] = full[2 * node + 1] ? (count[2 * node] | 5'(1 << level)) : count[2 * node + 1];
        full[node] = full[2 * node + 1] && full[2 * node];
      end
    end
    return count[0];
  endfunction

  logic stop;
  logic stage_free;

  // Packet in the decode loop
  logic         busy;
  logic         mode;
  logic         sig;
  logic         pred_on;
  logic [15:0]  words_left;
  logic [8:0]   groups_left;
  logic [2:0]   nibble;
  logic         run_skip;
  logic [8:0]   store_addr;
  logic [2:0]   index;
  logic         empty;
  logic [23:0]  trunc;
  logic         first_pic;
  logic         last_pic;
  logic         area;
  logic [127:0] window;
  logic [7:0]   fill;

  logic accept;

  assign pk_ready = !busy && !stop;
  assign accept = pk_valid && pk_ready;

  // Word merge
  logic         insert;
  logic [127:0] loaded;

  assign cw_ready = busy && !stop && (words_left != 16'd0) && (fill <= 8'd64);
  assign insert = cw_valid && cw_ready;
  assign loaded = insert ? (window | ({cw_data, 64'd0} >> fill[6:0])) : window;

  // Count decode
  logic        run_start;
  logic        flag;
  logic        coded;
  logic [30:0] code;
  logic [4:0]  ones;
  logic        code_long;

  assign run_start = sig && (nibble == 3'd0);
  assign flag = window[127];
  assign code = run_start ? window[126:96] : window[127:97];
  assign ones = leading_ones({code, 1'b0});
  assign coded = !(run_skip && !run_start) && !(run_start && flag);

  // The leading-ones count stops at 31, so a code of 31 or more ones would be
  // cut at 32 bits and its remaining ones decoded as the next group. Such a
  // code gives a delta of -16 or at least +16, so we raise COUNT on it at
  // once and stop before any length test sees the bits behind it.
  assign code_long = coded && mode && (&code);

  // Length and shifter select
  logic [5:0]   length;
  logic [127:0] shifted;

  always_comb begin
    if (!coded) begin
      length = {5'd0, run_start};
      shifted = run_start ? (loaded << 1) : loaded;
    end else if (!mode) begin
      length = run_start ? 6'd5 : 6'd4;
      shifted = run_start ? (loaded << 5) : (loaded << 4);
    end else begin
      length = {1'b0, ones} + 6'd1 + {5'd0, run_start};
      shifted = (run_start ? (loaded << 2) : (loaded << 1)) << ones;
    end
  end

  // Loop step
  logic        fire;
  logic        last_group;
  logic [7:0]  fill_next;
  logic [15:0] words_next;
  logic        overrun;
  logic        short_end;

  assign last_group = groups_left == 9'd1;
  assign fire = busy && !stop && stage_free && ((fill >= 8'd32) || (words_left == 16'd0)) && !(last_group && hand_full);
  assign fill_next = fill + (insert ? 8'd64 : 8'd0) - (fire ? {2'd0, length} : 8'd0);
  assign words_next = words_left - {15'd0, insert};

  assign overrun = (words_left == 16'd0) && ({2'd0, length} > fill);
  assign short_end = last_group && ((words_next != 16'd0) || (fill_next >= 8'd64));

  assign hand_valid = fire && last_group;
  assign hand_index = index;
  assign hand_empty = empty;
  assign hand_trunc = trunc;
  assign hand_first_pic = first_pic;
  assign hand_last_pic = last_pic;

  // Prediction words
  logic        pred_job;
  logic        pred_valid;
  logic [31:0] pred_word;
  logic        pred_pop;

  assign pred_job = accept && pk_mode && !pk_slice_first;

  vdec_unpack_fetch u_pred (
    .clk        (clk),
    .rst_n      (rst_n),
    .abort      (abort),
    .job_valid  (pred_job),
    .job_base   ({!area, packet_base(pk_index)}),
    .job_words  (6'((pk_groups + 9'd7) >> 3)),
    .rd_req     (rd_req),
    .rd_addr    (rd_addr),
    .rd_grant   (rd_grant),
    .rd_valid   (rd_valid),
    .rd_data    (rd_data),
    .word_valid (pred_valid),
    .word_data  (pred_word),
    .word_pop   (pred_pop)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      mode <= 1'b0;
      sig <= 1'b0;
      pred_on <= 1'b0;
      words_left <= '0;
      groups_left <= '0;
      nibble <= '0;
      run_skip <= 1'b0;
      store_addr <= '0;
      index <= '0;
      empty <= 1'b0;
      trunc <= '0;
      first_pic <= 1'b0;
      last_pic <= 1'b0;
      area <= 1'b0;
      window <= '0;
      fill <= '0;
    end else if (abort) begin
      busy <= 1'b0;
    end else if (accept) begin
      busy <= 1'b1;
      mode <= pk_mode;
      sig <= pk_sig;
      pred_on <= pk_mode && !pk_slice_first;
      words_left <= pk_lcnt;
      groups_left <= pk_groups;
      nibble <= 3'd0;
      run_skip <= 1'b0;
      store_addr <= {area, packet_base(pk_index)};
      index <= pk_index;
      empty <= pk_ldat == 16'd0;
      trunc <= pk_trunc;
      first_pic <= pk_first_pic;
      last_pic <= pk_last_pic;
      if (pk_index == 3'd5) area <= !area;
      window <= '0;
      fill <= '0;
    end else begin
      window <= fire ? shifted : loaded;
      fill <= fill_next;
      words_left <= words_next;
      if (fire) begin
        groups_left <= groups_left - 9'd1;
        nibble <= nibble + 3'd1;
        if (nibble == 3'd7) store_addr <= store_addr + 9'd1;
        if (run_start) run_skip <= flag;
        if (last_group) busy <= 1'b0;
      end
    end
  end

  // Resolve stage
  logic       res_valid;
  logic       res_coded;
  logic       res_mode;
  logic       res_pred_on;
  logic [4:0] res_value;
  logic [2:0] res_nibble;
  logic       res_last;
  logic [8:0] res_addr;
  logic [2:0] res_index;
  logic       res_fire;
  logic       res_writes;
  logic       write_free;

  assign res_writes = (res_nibble == 3'd7) || res_last;
  assign res_fire = res_valid && !stop && (!res_pred_on || pred_valid) && (!res_writes || write_free);
  assign stage_free = !res_valid || res_fire;
  assign pred_pop = res_fire && res_writes && res_pred_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_coded <= 1'b0;
      res_mode <= 1'b0;
      res_pred_on <= 1'b0;
      res_value <= '0;
      res_nibble <= '0;
      res_last <= 1'b0;
      res_addr <= '0;
      res_index <= '0;
    end else if (abort) begin
      res_valid <= 1'b0;
    end else if (fire) begin
      res_valid <= 1'b1;
      res_coded <= coded;
      res_mode <= mode;
      res_pred_on <= pred_on;
      res_value <= mode ? ones : {1'b0, code[30:27]};
      res_nibble <= nibble;
      res_last <= last_group;
      res_addr <= store_addr;
      res_index <= index;
    end else if (res_fire) begin
      res_valid <= 1'b0;
    end
  end

  // Count from prediction and delta
  logic [3:0] pred;
  logic [5:0] zigzag;
  logic [5:0] delta;
  logic [5:0] sum;
  logic [3:0] count;
  logic       bad_count;

  assign pred = res_pred_on ? pred_word[4 * res_nibble +: 4] : 4'd0;
  assign zigzag = {1'b0, res_value} + {5'd0, res_value[0]};
  assign delta = res_value[0] ? -(zigzag >> 1) : (zigzag >> 1);
  assign sum = {2'd0, pred} + delta;
  assign bad_count = res_coded && res_mode && (sum[5:4] != 2'd0);

  always_comb begin
    if (!res_coded) count = res_mode ? pred : 4'd0;
    else if (res_mode) count = sum[3:0];
    else count = res_value[3:0];
  end

  // Word packing and store write
  logic [31:0] packed_counts;
  logic [31:0] merged;
  logic        write_pending;
  logic        write_last;
  logic [2:0]  write_index;
  logic        write_taken;

  // Merge the new count by constant slots: a part-select write at a variable
  // offset comes out of Yosys as a negative-start select that Verilator reads as 0.
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      merged[4 * slot +: 4] = (res_nibble == 3'(slot)) ? count : packed_counts[4 * slot +: 4];
    end
  end

  // A new word waits until the previous write has been taken. Checking the
  // pending flag alone keeps hold, which comes straight from bist_en, out of
  // the loop.
  assign write_taken = write_pending && !hold;
  assign write_free = !write_pending;
  assign wr_req = write_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packed_counts <= '0;
      write_pending <= 1'b0;
      write_last <= 1'b0;
      write_index <= '0;
      wr_addr <= '0;
      wr_data <= '0;
    end else if (abort) begin
      write_pending <= 1'b0;
    end else begin
      if (res_fire) packed_counts <= merged;
      if (res_fire && res_writes) begin
        write_pending <= 1'b1;
        write_last <= res_last;
        write_index <= res_index;
        wr_addr <= res_addr;
        wr_data <= merged;
      end else if (write_taken) begin
        write_pending <= 1'b0;
      end
    end
  end

  // Packet complete once its last word is written
  logic [7:0] write_base;

  assign write_base = packet_base(write_index);
  assign hand_done = write_taken && write_last;
  assign hand_base = {wr_addr[8], write_base};
  assign hand_words = 6'(wr_addr[7:0] - write_base + 8'd1);

  // Errors
  logic count_error;
  logic length_error;

  assign count_error = (fire && code_long) || (res_fire && bad_count);
  assign length_error = fire && !code_long && (overrun || short_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop <= 1'b0;
      err_count <= 1'b0;
      err_length <= 1'b0;
    end else if (abort) begin
      stop <= 1'b0;
      err_count <= 1'b0;
      err_length <= 1'b0;
    end else begin
      stop <= stop || count_error || length_error;
      err_count <= count_error;
      err_length <= length_error;
    end
  end

endmodule
