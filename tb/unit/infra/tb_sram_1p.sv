// Unit test of vdec_sram_1p512x64: request register, write masks and read timing
module tb_sram_1p;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        men = 1'b0;
  logic        wen = 1'b0;
  logic        ren = 1'b0;
  logic [8:0]  addr = '0;
  logic [63:0] wdata = '0;
  logic [3:0]  lanes = '0;
  logic        bist = 1'b0;
  logic [63:0] bist_bm = '0;
  logic [63:0] rdata;

  vdec_sram_1p512x64 dut (.*);

  always #5 clk = ~clk;

  int errors = 0;
  longint cycle = 0;

  task automatic check(bit ok, string what);
    if (!ok) begin
      errors++;
      if (errors <= 30) $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  function automatic logic [63:0] lane_mask(logic [3:0] l);
    for (int i = 0; i < 4; i++) lane_mask[16*i +: 16] = {16{l[i]}};
  endfunction

  // Request model
  typedef struct packed {
    logic        men;
    logic        wen;
    logic        ren;
    logic [8:0]  addr;
    logic [63:0] wdata;
    logic [3:0]  lanes;
    logic        bist;
  } request_t;

  // The request of cycle t reaches the pins in t+1, and bist_bm is taken in t+1
  // because the pair registers it alongside the wrapper's request register.
  request_t    pending = '0;
  logic [63:0] mem [512];
  logic [511:0] known = '0;
  logic [63:0] expected_macro = '0;
  logic        macro_known = 1'b0;
  logic [63:0] expected_rdata = '0;
  logic        rdata_known = 1'b0;
  int          writes = 0;
  int          reads = 0;
  int          checked = 0;

  always @(posedge clk) begin
    logic [63:0] mask;
    cycle++;

    mask = pending.bist ? bist_bm : lane_mask(pending.lanes);
    if (rst_n && pending.men && pending.wen) begin
      mem[pending.addr] = (mem[pending.addr] & ~mask) | (pending.wdata & mask);
      if (mask != '1 && !known[pending.addr]) mem[pending.addr] = 'x;
      known[pending.addr] = known[pending.addr] || mask == '1;
      writes++;
    end
    expected_rdata = expected_macro;
    rdata_known = macro_known;
    if (rst_n && pending.men && pending.ren) begin
      expected_macro = mem[pending.addr];
      macro_known = known[pending.addr];
      reads++;
      if (rdata_known) checked++;
    end

    pending = rst_n ? '{men, wen, ren, addr, wdata, lanes, bist} : '0;
  end

  // Pins and rdata, mid-cycle
  always @(negedge clk) begin
    logic [63:0] mask;
    mask = pending.bist ? bist_bm : lane_mask(pending.lanes);
    check(dut.u_macro.A_MEN === pending.men,
          $sformatf("macro MEN %b, request of the cycle before %b", dut.u_macro.A_MEN, pending.men));
    if (pending.men) begin
      check(dut.u_macro.A_WEN === pending.wen && dut.u_macro.A_REN === pending.ren,
            $sformatf("macro WEN/REN %b%b, request %b%b", dut.u_macro.A_WEN, dut.u_macro.A_REN,
                      pending.wen, pending.ren));
      check(dut.u_macro.A_ADDR === pending.addr,
            $sformatf("macro address %0d, request %0d", dut.u_macro.A_ADDR, pending.addr));
    end
    if (pending.men && pending.wen) begin
      check(dut.u_macro.A_DIN === pending.wdata,
            $sformatf("macro DIN %h, request %h", dut.u_macro.A_DIN, pending.wdata));
      check(dut.u_macro.A_BM === mask,
            $sformatf("macro BM %h, want %h (bist %b, lanes %b)", dut.u_macro.A_BM, mask,
                      pending.bist, pending.lanes));
    end
    if (rdata_known) check(rdata === expected_rdata, $sformatf("rdata %h, want %h", rdata, expected_rdata));
  end

  task automatic step(int cycles = 1);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  task automatic idle();
    men = 1'b0;
    wen = 1'b0;
    ren = 1'b0;
    bist = 1'b0;
  endtask

  task automatic write(logic [8:0] a, logic [63:0] d, logic [3:0] l = 4'hf);
    men = 1'b1;
    wen = 1'b1;
    ren = 1'b0;
    addr = a;
    wdata = d;
    lanes = l;
    bist = 1'b0;
    step();
    idle();
  endtask

  // bist_bm follows one cycle behind the request, as from the pair's register
  task automatic bist_write(logic [8:0] a, logic [63:0] d, logic [63:0] m);
    men = 1'b1;
    wen = 1'b1;
    ren = 1'b0;
    addr = a;
    wdata = d;
    lanes = 4'hf;
    bist = 1'b1;
    bist_bm = ~m;
    step();
    idle();
    bist_bm = m;
    lanes = 4'h0;
  endtask

  // Read with its data checked on rdata in t+3 and not before
  task automatic read(logic [8:0] a, logic [63:0] want, string what);
    logic [63:0] previous;
    previous = rdata;
    men = 1'b1;
    wen = 1'b0;
    ren = 1'b1;
    addr = a;
    step();
    idle();
    check(rdata === previous, $sformatf("%s: rdata moved in the cycle after the request", what));
    step();
    check(rdata === previous, $sformatf("%s: rdata moved two cycles after the request", what));
    step();
    @(negedge clk);
    check(rdata === want, $sformatf("%s: rdata %h, want %h", what, rdata, want));
    @(posedge clk);
    #1;
  endtask

  initial begin
    step(3);
    rst_n = 1'b1;
    step(2);

    // Whole words, then reads of the same address back to back
    write(9'd5, 64'h0123_4567_89ab_cdef);
    write(9'd6, 64'h1111_2222_3333_4444);
    read(9'd5, 64'h0123_4567_89ab_cdef, "first read");
    read(9'd6, 64'h1111_2222_3333_4444, "second read");
    step(4);
    check(rdata === 64'h1111_2222_3333_4444, "rdata did not hold while idle");

    // Write followed at once by a read of the same word
    men = 1'b1;
    wen = 1'b1;
    addr = 9'd7;
    wdata = 64'hfeed_f00d_0bad_cafe;
    lanes = 4'hf;
    step();
    wen = 1'b0;
    ren = 1'b1;
    step();
    idle();
    step(2);
    @(negedge clk);
    check(rdata === 64'hfeed_f00d_0bad_cafe, $sformatf("read after write: rdata %h", rdata));
    step();

    // A write leaves rdata alone
    write(9'd8, 64'h0);
    step(2);
    check(rdata === 64'hfeed_f00d_0bad_cafe, "rdata changed on a write");

    // Enables low, or MEN low, perform nothing
    men = 1'b0;
    wen = 1'b1;
    ren = 1'b1;
    addr = 9'd5;
    wdata = '1;
    step();
    men = 1'b1;
    wen = 1'b0;
    ren = 1'b0;
    step();
    idle();
    read(9'd5, 64'h0123_4567_89ab_cdef, "write with MEN low");

    // Every lane pattern
    for (int l = 0; l < 16; l++) begin
      write(9'(32 + l), 64'h0);
      write(9'(32 + l), 64'hffff_ffff_ffff_ffff, 4'(l));
      read(9'(32 + l), lane_mask(4'(l)), $sformatf("lanes %b", 4'(l)));
    end

    // bist takes the mask from bist_bm, lanes ignored
    write(9'd60, 64'h0);
    bist_write(9'd60, 64'hffff_ffff_ffff_ffff, 64'h8000_0001_0f0f_00f0);
    read(9'd60, 64'h8000_0001_0f0f_00f0, "bist_bm mask");
    bist_write(9'd60, 64'h0, 64'h0);
    read(9'd60, 64'h8000_0001_0f0f_00f0, "empty bist_bm");
    write(9'd61, 64'h0);
    men = 1'b1;
    wen = 1'b1;
    addr = 9'd61;
    wdata = '1;
    lanes = 4'h0;
    bist = 1'b0;
    step();
    idle();
    bist_bm = '1;
    step();
    read(9'd61, 64'h0, "bist_bm with bist low");

    // Write-through returns the merged word
    write(9'd62, 64'haaaa_bbbb_cccc_dddd);
    men = 1'b1;
    wen = 1'b1;
    ren = 1'b1;
    addr = 9'd62;
    wdata = 64'h1234_5678_9abc_def0;
    lanes = 4'b0101;
    step();
    idle();
    step(2);
    @(negedge clk);
    check(rdata === 64'haaaa_5678_cccc_def0, $sformatf("write-through: rdata %h", rdata));
    step();

    // Random traffic against the model, a new request every cycle
    for (int n = 0; n < 20000; n++) begin
      men = ($urandom % 8) != 0;
      wen = $urandom;
      ren = $urandom;
      addr = 9'($urandom % 24);
      wdata = {$urandom, $urandom};
      lanes = $urandom;
      bist = ($urandom % 4) == 0;
      bist_bm = {$urandom, $urandom} & {$urandom, $urandom};
      step();
    end
    idle();
    step(4);

    $display("tb_sram_1p: %0d writes and %0d reads performed, %0d reads of known words", writes, reads, checked);
    if (errors == 0) $display("PASS tb_sram_1p");
    else $fatal(1, "tb_sram_1p: %0d errors", errors);
    $finish;
  end

endmodule
