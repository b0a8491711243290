// Unit test of vdec_unpack and vdec_dequant on generated packet streams
module tb_unpack;

  localparam int DEPTH = 1 << 17;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic abort = 1'b0;
  logic [10:0] pic_width;

  always #4 clk = ~clk;

  // Stimulus and expected streams
  logic [63:0] desc_mem [DEPTH];
  logic [63:0] cw_mem [DEPTH];
  logic [64:0] dr_mem [DEPTH];
  logic [81:0] gr_mem [DEPTH];
  logic [80:0] dq_mem [DEPTH];
  logic [31:0] meta [6];

  int n_desc;
  int n_cw;
  int n_dr;
  int n_gr;
  int n_dq;
  int fault_kind;

  // Unpacker ports
  logic        pk_valid = 1'b0;
  logic        pk_ready;
  logic [2:0]  pk_index;
  logic        pk_mode;
  logic        pk_sig;
  logic [15:0] pk_lcnt;
  logic [15:0] pk_ldat;
  logic [23:0] pk_trunc;
  logic        pk_slice_first;
  logic        pk_first_pic;
  logic        pk_last_pic;
  logic        cw_valid = 1'b0;
  logic [63:0] cw_data;
  logic        cw_ready;
  logic        dr_valid = 1'b0;
  logic [63:0] dr_data;
  logic        dr_last;
  logic        dr_ready;
  logic        gr_valid;
  logic        gr_ready;
  logic [59:0] gr_mag;
  logic [3:0]  gr_sign;
  logic [3:0]  gr_trunc;
  logic        gr_line;
  logic [9:0]  gr_word;
  logic        gr_last;
  logic        gr_first_pic;
  logic        gr_last_pic;
  logic        err_count;
  logic        err_length;
  logic        bist_en = 1'b0;
  logic [3:0]  bist_sel = 4'd15;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [8:0]  bist_addr = '0;
  logic [31:0] bist_din = '0;
  logic [31:0] bist_bm = '0;
  logic [63:0] bist_rdata;

  // Dequantizer ports
  logic        dq_req;
  logic        dq_half;
  logic [10:0] dq_addr;
  logic [63:0] dq_wdata;
  logic        dq_last0;
  logic        dq_last;
  logic        dq_role;
  logic        dq_first_pic;
  logic        dq_last_pic;
  logic        dq_ready = 1'b0;
  logic        ev_sat;

  vdec_unpack u_unpack (.*);

  vdec_dequant u_dequant (.*);

  // Knobs
  int seed = 1;
  int stall = 1;
  int word_rate = 85;
  int errors = 0;
  int phase;
  string dir;

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  // Stream drivers
  int desc_next;
  int cw_next;
  int dr_next;
  bit feeding;

  always @(posedge clk) begin
    if (abort || !feeding) begin
      pk_valid <= 1'b0;
      cw_valid <= 1'b0;
      dr_valid <= 1'b0;
    end else begin
      if (!pk_valid || pk_ready) begin
        if (pk_valid) desc_next = desc_next + 1;
        pk_valid <= desc_next < n_desc && (!stall || chance(70));
        {pk_last_pic, pk_first_pic, pk_slice_first, pk_trunc, pk_ldat, pk_lcnt, pk_sig, pk_mode, pk_index} <= desc_mem[desc_next];
      end
      if (!cw_valid || cw_ready) begin
        if (cw_valid) cw_next = cw_next + 1;
        cw_valid <= cw_next < n_cw && (!stall || chance(word_rate - 15));
        cw_data <= cw_mem[cw_next];
      end
      if (!dr_valid || dr_ready) begin
        if (dr_valid) dr_next = dr_next + 1;
        dr_valid <= dr_next < n_dr && (!stall || chance(word_rate));
        {dr_last, dr_data} <= dr_mem[dr_next];
      end
    end
  end

  // Buffer side
  always @(posedge clk) begin
    dq_ready <= !stall || chance(80);
  end

  // The vectors start from half 0 with both roles 0, which is also where an
  // abort leaves the dequantizer, wherever the prelude stream stopped.
  int prelude_precincts = 0;

  always @(posedge clk) begin
    if (phase == 1 && dq_req && dq_ready && dq_last) prelude_precincts++;
  end

  // Group and word checks
  int gr_seen;
  int dq_seen;

  always @(posedge clk) begin
    if (phase == 2 && rst_n) begin
      if (gr_valid && gr_ready) begin
        if (gr_seen >= n_gr) begin
          $display("FAIL extra group %0d", gr_seen);
          errors++;
        end else if ({gr_last_pic, gr_first_pic, gr_last, gr_word, gr_line, gr_trunc, gr_sign, gr_mag} != gr_mem[gr_seen]) begin
          if (errors < 10) $display("FAIL group %0d: got %021x expected %021x", gr_seen,
            {gr_last_pic, gr_first_pic, gr_last, gr_word, gr_line, gr_trunc, gr_sign, gr_mag}, gr_mem[gr_seen]);
          errors++;
        end
        gr_seen++;
      end
      if (dq_req && dq_ready) begin
        if (dq_seen >= n_dq) begin
          $display("FAIL extra word %0d", dq_seen);
          errors++;
        end else if ({dq_last0, dq_last_pic, dq_first_pic, dq_last, dq_role, dq_half, dq_addr, dq_wdata} != dq_mem[dq_seen]) begin
          if (errors < 10) $display("FAIL word %0d: got %021x expected %021x", dq_seen,
            {dq_last0, dq_last_pic, dq_first_pic, dq_last, dq_role, dq_half, dq_addr, dq_wdata}, dq_mem[dq_seen]);
          errors++;
        end
        dq_seen++;
      end
      if (ev_sat) begin
        $display("FAIL saturation event");
        errors++;
      end
      if (err_count || err_length) begin
        $display("FAIL unexpected error count=%0b length=%0b after %0d groups", err_count, err_length, gr_seen);
        errors++;
      end
    end
  end

  // BIST takeover in mid-traffic, reads only; data must stay zero unless the
  // store was selected when the read was sampled
  bit         bist_traffic;
  logic [3:0] sel_was_store = '0;

  always @(posedge clk) begin
    sel_was_store <= {sel_was_store[2:0], bist_sel == 4'd10};
    if (rst_n && !sel_was_store[3] && bist_rdata != 64'd0) begin
      $display("FAIL bist_rdata not zero while another macro is selected");
      errors++;
    end
  end

  task automatic bist_burst();
    bist_sel <= 4'($urandom % 16);
    bist_en <= 1'b1;
    repeat (2 + $urandom % 30) begin
      @(posedge clk);
      bist_men <= 1'b1;
      bist_ren <= chance(50);
      bist_addr <= 9'($urandom);
    end
    bist_men <= 1'b0;
    bist_ren <= 1'b0;
    @(posedge clk);
    bist_en <= 1'b0;
    @(posedge clk);
    bist_sel <= 4'd15;
  endtask

  initial begin
    forever begin
      repeat (200 + $urandom % 400) @(posedge clk);
      if (bist_traffic) bist_burst();
    end
  end

  task automatic load(string name);
    $readmemh({dir, "/", name, "_meta.hex"}, meta);
    n_desc = meta[0];
    n_cw = meta[1];
    n_dr = meta[2];
    n_gr = meta[3];
    n_dq = meta[4];
    fault_kind = meta[5];
    $readmemh({dir, "/", name, "_desc.hex"}, desc_mem);
    $readmemh({dir, "/", name, "_cw.hex"}, cw_mem);
    $readmemh({dir, "/", name, "_dr.hex"}, dr_mem);
    $readmemh({dir, "/", name, "_gr.hex"}, gr_mem);
    $readmemh({dir, "/", name, "_dq.hex"}, dq_mem);
    desc_next = 0;
    cw_next = 0;
    dr_next = 0;
  endtask

  // BIST write and read back through the store, driven on the falling edge. The
  // select moves away with the last cycle of the read, which must not change the
  // data of that read.
  task automatic bist_check();
    logic [31:0] pattern;
    pattern = $urandom;
    @(negedge clk);
    bist_sel <= 4'd10;
    bist_en <= 1'b1;
    repeat (3) @(negedge clk);
    bist_men <= 1'b1;
    bist_wen <= 1'b1;
    bist_addr <= 9'd300;
    bist_din <= pattern;
    bist_bm <= '1;
    @(negedge clk);
    bist_wen <= 1'b0;
    bist_ren <= 1'b1;
    @(negedge clk);
    bist_men <= 1'b0;
    bist_ren <= 1'b0;
    bist_sel <= 4'd3;
    repeat (3) @(negedge clk);
    if (bist_rdata !== {32'd0, pattern}) begin
      $display("FAIL bist read back %016x expected %08x", bist_rdata, pattern);
      errors++;
    end
    repeat (2) @(negedge clk);
    if (bist_rdata !== 64'd0) begin
      $display("FAIL bist_rdata %016x with the store not selected", bist_rdata);
      errors++;
    end
    bist_en <= 1'b0;
    bist_sel <= 4'd15;
    repeat (3) @(negedge clk);
  endtask

  int cycles;
  int first_group;
  int last_group;

  always @(posedge clk) begin
    cycles++;
    if (phase == 2 && gr_valid && gr_ready) begin
      if (gr_seen == 0) first_group = cycles;
      last_group = cycles;
    end
  end

  initial begin
    int width;
    int limit;
    int prelude;
    int prelude_width;
    bit seen;
    if (!$value$plusargs("dir=%s", dir)) $fatal(1, "FAIL no +dir");
    if (!$value$plusargs("width=%d", width)) $fatal(1, "FAIL no +width");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall=%d", stall));
    void'($value$plusargs("word_rate=%d", word_rate));
    prelude = $test$plusargs("prelude");
    if ($test$plusargs("trace")) begin
      $dumpfile({dir, "/trace.vcd"});
      $dumpvars(0, tb_unpack);
    end
    bist_traffic = $test$plusargs("bist");
    void'($urandom(seed));
    pic_width = 11'(width);
    phase = 0;
    feeding = 0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // Prelude stream, aborted on its error or at a random cycle
    if (prelude) begin
      load("prelude");
      if ($value$plusargs("prelude_width=%d", prelude_width)) pic_width = 11'(prelude_width);
      phase = 1;
      feeding = 1;
      seen = 0;
      limit = 0;
      if (fault_kind == 0) begin
        repeat (200 + $urandom % 3000) @(posedge clk);
        seen = 1;
      end
      while (!seen && limit < 200000) begin
        @(posedge clk);
        limit++;
        if (err_count || err_length) begin
          seen = 1;
          if (err_count == err_length || (fault_kind == 1) != err_count) begin
            $display("FAIL wrong error: count=%0b length=%0b expected kind %0d", err_count, err_length, fault_kind);
            errors++;
          end
        end
      end
      if (!seen) begin
        $display("FAIL no error raised by the prelude stream");
        errors++;
      end
      repeat ($urandom % 4) @(posedge clk);
      abort <= 1'b1;
      feeding = 0;
      @(posedge clk);
      abort <= 1'b0;
      pic_width = 11'(width);
      repeat (4) @(posedge clk);
    end

    // Clean stream
    if (prelude) $display("prelude stream completed %0d precincts before the abort", prelude_precincts);
    load("main");
    gr_seen = 0;
    dq_seen = 0;
    phase = 2;
    feeding = 1;
    limit = 0;
    while ((gr_seen < n_gr || dq_seen < n_dq) && limit < 4000000) begin
      @(posedge clk);
      limit++;
    end
    repeat (50) @(posedge clk);
    if (gr_seen != n_gr || dq_seen != n_dq) begin
      $display("FAIL stalled: %0d of %0d groups, %0d of %0d words", gr_seen, n_gr, dq_seen, n_dq);
      errors++;
    end
    if (pk_valid || cw_valid || dr_valid || desc_next != n_desc || cw_next != n_cw || dr_next != n_dr) begin
      $display("FAIL input left over: desc %0d/%0d cw %0d/%0d dr %0d/%0d", desc_next, n_desc, cw_next, n_cw, dr_next, n_dr);
      errors++;
    end
    bist_traffic = 0;
    repeat (40) @(posedge clk);
    bist_check();
    $display("groups %0d cycles %0d", n_gr, last_group - first_group + 1);
    if (errors == 0) $display("PASS tb_unpack");
    else $display("FAIL tb_unpack with %0d errors", errors);
    $finish;
  end

endmodule
