// Unit test of the BIST path through vdec_bist into vdec_pbuf under core traffic
module tb_bist;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // BIST port
  logic        bist_en = 1'b0;
  logic [3:0]  bist_sel = 4'd15;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [8:0]  bist_addr = '0;
  logic [63:0] bist_din = '0;
  logic [63:0] bist_bm = '0;
  logic [63:0] bist_dout;

  logic        b_en;
  logic [3:0]  b_sel;
  logic        b_men;
  logic        b_wen;
  logic        b_ren;
  logic [8:0]  b_addr;
  logic [63:0] b_din;
  logic [63:0] b_bm;
  logic [63:0] pbuf_bist_rdata;

  vdec_bist u_bist (
    .clk, .rst_n,
    .bist_en, .bist_sel, .bist_men, .bist_wen, .bist_ren, .bist_addr, .bist_din, .bist_bm,
    .bist_dout,
    .b_en, .b_sel, .b_men, .b_wen, .b_ren, .b_addr, .b_din, .b_bm,
    .csin_bist_rdata   (64'd0),
    .unpack_bist_rdata (64'd0),
    .pbuf_bist_rdata,
    .idwt_bist_rdata   (32'd0)
  );

  // Core clients: hl_wa writes, hl_lo reads
  logic        write_req = 1'b0;
  logic        write_half = 1'b0;
  logic [10:0] write_addr = '0;
  logic [63:0] write_data = '0;
  logic [3:0]  write_mask = '0;
  logic        write_ready;
  logic        read_req = 1'b0;
  logic        read_half = 1'b0;
  logic [10:0] read_addr = '0;
  logic        read_ready;
  logic        read_valid;
  logic [63:0] read_data;

  vdec_pbuf u_pbuf (
    .clk, .rst_n,
    .abort        (1'b0),
    .dq_req       (1'b0),
    .dq_half      (1'b0),
    .dq_addr      (11'd0),
    .dq_wdata     (64'd0),
    .dq_last0     (1'b0),
    .dq_last      (1'b0),
    .dq_role      (1'b0),
    .dq_first_pic (1'b0),
    .dq_last_pic  (1'b0),
    .dq_ready     (),
    .hl_lo_req    (read_req),
    .hl_lo_half   (read_half),
    .hl_lo_addr   (read_addr),
    .hl_lo_ready  (read_ready),
    .hl_lo_rvalid (read_valid),
    .hl_lo_rdata  (read_data),
    .hl_hi_req    (1'b0),
    .hl_hi_half   (1'b0),
    .hl_hi_addr   (11'd0),
    .hl_hi_ready  (),
    .hl_hi_rvalid (),
    .hl_hi_rdata  (),
    .hl_wa_req    (write_req),
    .hl_wa_half   (write_half),
    .hl_wa_addr   (write_addr),
    .hl_wa_wdata  (write_data),
    .hl_wa_wmask  (write_mask),
    .hl_wa_ready  (write_ready),
    .hl_wa_idle   (),
    .hl_wb_req    (1'b0),
    .hl_wb_half   (1'b0),
    .hl_wb_addr   (11'd0),
    .hl_wb_wdata  (64'd0),
    .hl_wb_wmask  (4'd0),
    .hl_wb_ready  (),
    .hl_wb_idle   (),
    .vl_lo_req    (1'b0),
    .vl_lo_half   (1'b0),
    .vl_lo_addr   (11'd0),
    .vl_lo_ready  (),
    .vl_lo_rvalid (),
    .vl_lo_rdata  (),
    .vl_hi_req    (1'b0),
    .vl_hi_half   (1'b0),
    .vl_hi_addr   (11'd0),
    .vl_hi_ready  (),
    .vl_hi_rvalid (),
    .vl_hi_rdata  (),
    .vl_xp_req    (1'b0),
    .vl_xp_half   (1'b0),
    .vl_xp_addr   (11'd0),
    .vl_xp_ready  (),
    .vl_xp_rvalid (),
    .vl_xp_rdata  (),
    .vl_wl_req    (1'b0),
    .vl_wl_half   (1'b0),
    .vl_wl_addr   (11'd0),
    .vl_wl_wdata  (64'd0),
    .vl_wl_wmask  (4'd0),
    .vl_wl_ready  (),
    .vl_wl_idle   (),
    .vl_wh_req    (1'b0),
    .vl_wh_half   (1'b0),
    .vl_wh_addr   (11'd0),
    .vl_wh_wdata  (64'd0),
    .vl_wh_wmask  (4'd0),
    .vl_wh_ready  (),
    .vl_wh_idle   (),
    .fm_rd_req    (1'b0),
    .fm_rd_half   (1'b0),
    .fm_rd_addr   (11'd0),
    .fm_rd_ready  (),
    .fm_rd_rvalid (),
    .fm_rd_rdata  (),
    .pq_valid     (),
    .pq_ready     (1'b1),
    .pq_half      (),
    .pq_role      (),
    .pq_first     (),
    .pq_last      (),
    .l1_done      (),
    .l1_done_half (),
    .ret_valid    (1'b0),
    .ret_half     (1'b0),
    .ret_keep     (1'b0),
    .xp_busy      (1'b0),
    .xp_half      (1'b0),
    .xp_word      (10'd0),
    .xp_ret       (1'b0),
    .xp_ret_half  (1'b0),
    .rq_valid     (1'b0),
    .rq_ready     (1'b0),
    .rq_half      (1'b0),
    .rq_region    (1'b0),
    .row_done     (1'b0),
    .row_done_half   (1'b0),
    .row_done_region (1'b0),
    .bist_en      (b_en),
    .bist_sel     (b_sel),
    .bist_men     (b_men),
    .bist_wen     (b_wen),
    .bist_ren     (b_ren),
    .bist_addr    (b_addr),
    .bist_din     (b_din),
    .bist_bm      (b_bm),
    .bist_rdata   (pbuf_bist_rdata)
  );

  // Macro pins, indexed by bist_sel
  logic [7:0]  pin_men;
  logic [7:0]  pin_wen;
  logic [7:0]  pin_ren;
  logic [8:0]  pin_addr [8];
  logic [63:0] pin_din [8];
  logic [63:0] pin_bm [8];

  for (genvar p = 0; p < 4; p++) begin : g_pins
    assign pin_men[p]     = u_pbuf.g_pair[p].u_pair.u_sram_a.u_macro.A_MEN;
    assign pin_wen[p]     = u_pbuf.g_pair[p].u_pair.u_sram_a.u_macro.A_WEN;
    assign pin_ren[p]     = u_pbuf.g_pair[p].u_pair.u_sram_a.u_macro.A_REN;
    assign pin_addr[p]    = u_pbuf.g_pair[p].u_pair.u_sram_a.u_macro.A_ADDR;
    assign pin_din[p]     = u_pbuf.g_pair[p].u_pair.u_sram_a.u_macro.A_DIN;
    assign pin_bm[p]      = u_pbuf.g_pair[p].u_pair.u_sram_a.u_macro.A_BM;
    assign pin_men[4+p]   = u_pbuf.g_pair[p].u_pair.u_sram_b.u_macro.A_MEN;
    assign pin_wen[4+p]   = u_pbuf.g_pair[p].u_pair.u_sram_b.u_macro.A_WEN;
    assign pin_ren[4+p]   = u_pbuf.g_pair[p].u_pair.u_sram_b.u_macro.A_REN;
    assign pin_addr[4+p]  = u_pbuf.g_pair[p].u_pair.u_sram_b.u_macro.A_ADDR;
    assign pin_din[4+p]   = u_pbuf.g_pair[p].u_pair.u_sram_b.u_macro.A_DIN;
    assign pin_bm[4+p]    = u_pbuf.g_pair[p].u_pair.u_sram_b.u_macro.A_BM;
  end

  int errors = 0;
  longint cycle = 0;

  task automatic fail(string what);
    errors++;
    if (errors <= 30) $display("FAIL at cycle %0d: %s", cycle, what);
  endtask

  task automatic step(int cycles = 1);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  // Word model of the eight macros
  logic [63:0] mem [8][512];
  logic        known [8][512];

  initial begin
    for (int m = 0; m < 8; m++)
      for (int a = 0; a < 512; a++) known[m][a] = 1'b0;
  end

  function automatic logic [63:0] lane_mask(logic [3:0] l);
    for (int i = 0; i < 4; i++) lane_mask[16*i +: 16] = {16{l[i]}};
  endfunction

  // Address map of the test, in macro words. The core stays below 256, so a
  // macro access at 256 or above can only come from BIST.
  localparam int STABLE = 0;     // read by the core and BIST, never written after the fill
  localparam int CORE = 16;      // written by the core during traffic
  localparam int SHARED = 32;    // written by BIST, read back by the core at the end
  localparam int SPARE = 256;    // BIST only
  localparam int POISON = 496;   // BIST only; guard-cycle writes aim here
  localparam int SET = 16;

  // Port history, one entry a sampling edge
  localparam int DEPTH = 8;
  logic        sampled_en [DEPTH];
  logic [3:0]  sampled_sel [DEPTH];
  logic        sampled_wen [DEPTH];
  logic        sampled_ren [DEPTH];
  logic [8:0]  sampled_addr [DEPTH];
  logic [63:0] sampled_din [DEPTH];
  logic [63:0] sampled_bm [DEPTH];
  logic        changed [DEPTH];
  logic        performed [DEPTH];
  logic        due [DEPTH];
  logic [63:0] due_data [DEPTH];
  logic        due_known [DEPTH];

  initial begin
    for (int i = 0; i < DEPTH; i++) begin
      sampled_en[i] = 1'b0;
      sampled_sel[i] = 4'd15;
      changed[i] = 1'b0;
      performed[i] = 1'b0;
      due[i] = 1'b0;
    end
  end

  logic [63:0] expected_dout = '0;
  logic        dout_known = 1'b0;
  int          accesses = 0;
  int          dropped = 0;
  int          bist_reads = 0;

  // Port sampling, the BIST side of the model and the bist_dout schedule
  always @(posedge clk) begin
    int e;
    int m;
    cycle++;
    e = int'(cycle) % DEPTH;

    if (due[e]) begin
      expected_dout = due_data[e];
      dout_known = due_known[e];
      due[e] = 1'b0;
    end

    sampled_en[e] = rst_n && bist_en;
    sampled_sel[e] = bist_sel;
    sampled_wen[e] = bist_wen;
    sampled_ren[e] = bist_ren;
    sampled_addr[e] = bist_addr;
    sampled_din[e] = bist_din;
    sampled_bm[e] = bist_bm;
    changed[e] = sampled_en[e] != sampled_en[(e + DEPTH - 1) % DEPTH] ||
                 sampled_sel[e] != sampled_sel[(e + DEPTH - 1) % DEPTH];
    performed[e] = sampled_en[e] && bist_men && !changed[e] && !changed[(e + DEPTH - 1) % DEPTH];
    if (sampled_en[e] && bist_men && !performed[e]) dropped++;

    if (performed[e]) begin
      m = int'(bist_sel);
      accesses++;
      if (m < 8 && bist_wen) begin
        mem[m][bist_addr] = (mem[m][bist_addr] & ~bist_bm) | (bist_din & bist_bm);
        known[m][bist_addr] = known[m][bist_addr] || bist_bm == '1;
      end
      if (bist_ren) begin
        due[(e + 5) % DEPTH] = 1'b1;
        due_data[(e + 5) % DEPTH] = m < 8 ? mem[m][bist_addr] : 64'd0;
        due_known[(e + 5) % DEPTH] = m < 8 ? known[m][bist_addr] : 1'b1;
        bist_reads++;
      end
    end
  end

  // Pins of every macro, mid-cycle. The pins before edge n carry the port
  // sample of edge n-2.
  typedef enum logic [1:0] {OWNER_NONE, OWNER_CORE, OWNER_BIST} owner_t;
  owner_t owner [8] = '{default: OWNER_NONE};
  owner_t earlier [8] = '{default: OWNER_NONE};
  int     last_core_requests = 0;
  int     turnarounds = 0;

  always @(negedge clk) begin
    int s;
    logic stalled;
    logic guard;
    owner_t now;
    s = (int'(cycle) + DEPTH - 1) % DEPTH;

    // A core request may still reach the pins in the first guard cycle of a
    // rise, and none may until the banks have seen bist_en low.
    stalled = sampled_en[s] && sampled_en[(s + DEPTH - 1) % DEPTH];
    guard = changed[s] || changed[(s + DEPTH - 1) % DEPTH];

    for (int m = 0; m < 8; m++) begin
      if (cycle >= 4 && performed[s] && int'(sampled_sel[s]) == m) begin
        now = OWNER_BIST;
        if (pin_men[m] !== 1'b1 || pin_wen[m] !== sampled_wen[s] || pin_ren[m] !== sampled_ren[s] ||
            pin_addr[m] !== sampled_addr[s])
          fail($sformatf("macro %0d: BIST access to %0d (wen %b ren %b) not on the pins, MEN %b WEN %b REN %b address %0d",
                         m, sampled_addr[s], sampled_wen[s], sampled_ren[s], pin_men[m], pin_wen[m],
                         pin_ren[m], pin_addr[m]));
        else if (sampled_wen[s] && (pin_din[m] !== sampled_din[s] || pin_bm[m] !== sampled_bm[s]))
          fail($sformatf("macro %0d: BIST write to %0d with DIN %h BM %h, want %h and %h", m,
                         sampled_addr[s], pin_din[m], pin_bm[m], sampled_din[s], sampled_bm[s]));
      end else if (pin_men[m] === 1'b1) begin
        now = OWNER_CORE;
        if (pin_addr[m] >= 9'(SPARE))
          fail($sformatf("macro %0d: BIST address %0d at the pins in a %s cycle", m, pin_addr[m],
                         guard ? string'("guard") : string'("dropped or unselected")));
        else if (stalled)
          fail($sformatf("macro %0d: core access to %0d while BIST owns the banks", m, pin_addr[m]));
        else if (guard && sampled_en[s])
          last_core_requests++;
      end else begin
        now = OWNER_NONE;
        if (pin_men[m] !== 1'b0) fail($sformatf("macro %0d: MEN is %b", m, pin_men[m]));
      end
      if (now == OWNER_BIST && owner[m] == OWNER_CORE || now == OWNER_CORE && owner[m] == OWNER_BIST)
        fail($sformatf("macro %0d: no MEN-low cycle between core and BIST", m));
      if (now != OWNER_NONE && owner[m] == OWNER_NONE && earlier[m] != OWNER_NONE && earlier[m] != now)
        turnarounds++;
      earlier[m] = owner[m];
      owner[m] = now;
    end

    if (dout_known && bist_dout !== expected_dout)
      fail($sformatf("bist_dout %h, want %h", bist_dout, expected_dout));
  end

  // Core side of the model. Requests are held until accepted, and ready comes
  // from a flop, so it is read after the edge for the whole cycle.
  int core_writes = 0;
  int core_reads = 0;
  int core_returns = 0;
  int reads_out = 0;
  logic [2:0] read_macro [64];
  logic [8:0] read_word [64];

  task automatic core_write(int m, int a, logic [63:0] d, logic [3:0] l);
    bit accepted;
    write_req = 1'b1;
    write_half = m >= 4;
    write_addr = 11'(a * 4 + m % 4);
    write_data = d;
    write_mask = l;
    do begin
      accepted = write_ready;
      step();
    end while (!accepted);
    write_req = 1'b0;
    mem[m][a] = (mem[m][a] & ~lane_mask(l)) | (d & lane_mask(l));
    known[m][a] = known[m][a] || l == 4'hf;
    core_writes++;
  endtask

  task automatic core_read(int m, int a);
    bit accepted;
    read_req = 1'b1;
    read_half = m >= 4;
    read_addr = 11'(a * 4 + m % 4);
    do begin
      accepted = read_ready;
      step();
    end while (!accepted);
    read_req = 1'b0;
    read_macro[core_reads % 64] = 3'(m);
    read_word[core_reads % 64] = 9'(a);
    core_reads++;
    reads_out++;
  endtask

  always @(negedge clk) begin
    int m;
    int a;
    if (read_valid) begin
      if (reads_out == 0) begin
        fail("hl_lo returned a read that was never accepted");
      end else begin
        m = int'(read_macro[core_returns % 64]);
        a = int'(read_word[core_returns % 64]);
        if (known[m][a] && read_data !== mem[m][a])
          fail($sformatf("core read of macro %0d word %0d: %h, want %h", m, a, read_data, mem[m][a]));
        core_returns++;
        reads_out--;
      end
    end
  end

  bit traffic = 1'b0;

  initial begin
    wait (traffic);
    while (1) begin
      if (traffic) core_write($urandom % 8, CORE + $urandom % SET, {$urandom, $urandom}, 4'($urandom % 15 + 1));
      else step();
    end
  end

  initial begin
    wait (traffic);
    while (1) begin
      if (traffic) core_read($urandom % 8, STABLE + $urandom % SET);
      else step();
    end
  end

  // BIST port drivers, one sampled cycle each
  task automatic port(logic men, logic wen, logic ren, int a, logic [63:0] d = '0, logic [63:0] m = '1);
    bist_men = men;
    bist_wen = wen;
    bist_ren = ren;
    bist_addr = 9'(a);
    bist_din = d;
    bist_bm = m;
    step();
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
  endtask

  task automatic poison();
    port(1'b1, 1'b1, 1'($urandom), POISON + $urandom % SET, {$urandom, $urandom}, {$urandom, $urandom} | 64'd1);
  endtask

  // A change of bist_en or bist_sel, with an access attempted in both guard cycles
  task automatic enter(int sel);
    bist_en = 1'b1;
    bist_sel = 4'(sel);
    poison();
    poison();
  endtask

  task automatic select(int sel);
    bist_sel = 4'(sel);
    poison();
    poison();
  endtask

  task automatic leave();
    bist_en = 1'b0;
    poison();
    poison();
  endtask

  // Read with the five-edge latency spelt out
  task automatic read_latency(int a, logic [63:0] want, string what);
    logic [63:0] previous;
    previous = bist_dout;
    port(1'b1, 1'b0, 1'b1, a);
    for (int edge_count = 1; edge_count < 5; edge_count++) begin
      step();
      if (bist_dout !== previous) fail($sformatf("%s: bist_dout moved %0d edges after the sample", what, edge_count));
    end
    step();
    if (bist_dout !== want) fail($sformatf("%s: bist_dout %h, want %h", what, bist_dout, want));
  endtask

  function automatic int known_word(int m, int base);
    int a;
    for (int tries = 0; tries < 64; tries++) begin
      a = base + $urandom % SET;
      if (known[m][a]) return a;
    end
    return -1;
  endfunction

  // One cycle of random BIST work on the selected macro
  task automatic bist_work(int sel);
    int a;
    int m;
    m = sel % 8;
    case ($urandom % 6)
      0: port(1'b1, 1'b1, 1'b0, SHARED + $urandom % SET, {$urandom, $urandom});
      1: port(1'b1, 1'b1, 1'b0, SPARE + $urandom % SET, {$urandom, $urandom}, {$urandom, $urandom});
      2: begin
        a = known_word(m, STABLE);
        port(1'b1, 1'b0, 1'b1, a < 0 ? STABLE : a);
      end
      3: begin
        a = known_word(m, SHARED);
        port(1'b1, 1'b1, 1'b1, a < 0 ? SHARED : a, {$urandom, $urandom}, $urandom % 2 ? '1 : {$urandom, $urandom});
      end
      4: begin
        a = known_word(m, POISON);
        port(1'b1, 1'b0, 1'b1, a < 0 ? POISON : a);
      end
      default: port(1'b0, 1'b0, 1'b0, 0);
    endcase
  endtask

  initial begin
    step(3);
    rst_n = 1'b1;
    step(2);

    // Fill through the core, lane masks on the core words, and a first read-back
    for (int m = 0; m < 8; m++)
      for (int a = 0; a < 3 * SET; a++) core_write(m, a, {32'(m), 32'(a)} ^ 64'h5a5a_0000_a5a5_0000, 4'hf);
    for (int m = 0; m < 8; m++)
      for (int a = CORE; a < CORE + SET; a++) core_write(m, a, '1, 4'($urandom % 15 + 1));
    step(20);
    for (int m = 0; m < 8; m++)
      for (int a = 0; a < 2 * SET; a++) core_read(m, a);
    step(20);

    // First session under traffic sets the BIST-only words of every macro
    traffic = 1'b1;
    step(30);
    enter(0);
    for (int m = 0; m < 8; m++) begin
      if (m > 0) select(m);
      for (int a = SPARE; a < SPARE + SET; a++) port(1'b1, 1'b1, 1'b0, a, {16'hb000 + 16'(m), 48'(a)});
      for (int a = POISON; a < POISON + SET; a++) port(1'b1, 1'b1, 1'b0, a, {16'hbeef, 16'(m), 32'(a)});
    end
    read_latency(POISON + 3, {16'hbeef, 16'd7, 32'(POISON + 3)}, "read of macro 7");
    port(1'b1, 1'b1, 1'b0, SPARE, '0, 64'h0000_ffff_0000_00ff);
    read_latency(SPARE, {16'hb007, 48'(SPARE)} & 64'hffff_0000_ffff_ff00, "read after a bist_bm write");
    port(1'b1, 1'b1, 1'b1, SPARE + 1, 64'h0123_4567_89ab_cdef);
    step(5);
    if (bist_dout !== 64'h0123_4567_89ab_cdef) fail($sformatf("write-through read: bist_dout %h", bist_dout));
    select(15);
    read_latency(SPARE, 64'd0, "no macro selected");
    select(3);
    port(1'b1, 1'b0, 1'b1, SPARE + 2);
    bist_sel = 4'd4;
    step(5);
    if (bist_dout !== {16'hb003, 48'(SPARE + 2)}) fail($sformatf("read with bist_sel moved after it: bist_dout %h", bist_dout));
    port(1'b1, 1'b0, 1'b1, SPARE + 2);
    port(1'b1, 1'b1, 1'b0, SPARE + 2, '0);
    step(4);
    if (bist_dout !== {16'hb004, 48'(SPARE + 2)}) fail($sformatf("read followed by a write: bist_dout %h", bist_dout));
    leave();

    // Sessions at random points of the traffic, ending with an access right before the fall
    for (int session = 0; session < 120; session++) begin
      int sel;
      step(5 + $urandom % 40);
      sel = $urandom % 8;
      enter(sel);
      repeat (1 + $urandom % 3) begin
        repeat (2 + $urandom % 10) bist_work(sel);
        sel = $urandom % 10 == 0 ? 8 + $urandom % 8 : $urandom % 8;
        select(sel);
      end
      repeat (1 + $urandom % 6) bist_work(sel);
      port(1'b1, $urandom, 1'b1, STABLE + $urandom % SET, '0, '0);
      leave();
    end

    // Drain, then read back every word the core or BIST wrote
    step(20);
    traffic = 1'b0;
    step(64);
    for (int m = 0; m < 8; m++)
      for (int a = 0; a < 3 * SET; a++) core_read(m, a);
    step(20);
    if (reads_out != 0) fail($sformatf("%0d core reads never returned", reads_out));

    enter(0);
    for (int m = 0; m < 8; m++) begin
      if (m > 0) select(m);
      for (int a = POISON; a < POISON + SET; a++) port(1'b1, 1'b0, 1'b1, a);
      for (int a = SPARE; a < SPARE + SET; a++) port(1'b1, 1'b0, 1'b1, a);
    end
    step(6);
    leave();
    step(10);

    $display("tb_bist: %0d BIST accesses (%0d reads), %0d dropped in guard cycles, %0d core writes, %0d core reads, %0d last core requests in a first guard cycle, %0d hand-overs with a single MEN-low cycle",
             accesses, bist_reads, dropped, core_writes, core_reads, last_core_requests, turnarounds);
    if (errors == 0) $display("PASS tb_bist");
    else $fatal(1, "tb_bist: %0d errors", errors);
    $finish;
  end

endmodule
