// Unit test of vdec_sram_1p512x64 for read latency, masks, BIST takeover and release
module tb_sram_1p;

  localparam logic [3:0] ID = 4'd5;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        bist_en;
  logic [3:0]  bist_sel;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic [63:0] bist_din;
  logic [63:0] bist_bm;
  logic        hold;
  logic        req;
  logic        we;
  logic [8:0]  addr;
  logic [63:0] wdata;
  logic [63:0] wmask;
  logic [63:0] rdata;

  vdec_sram_1p512x64 #(.ID(ID)) dut (.*);

  always #5 clk = ~clk;

  int errors = 0;

  task automatic step(int cycles = 1);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  task automatic check(bit ok, string what);
    if (!ok) begin
      errors++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  task automatic core_idle();
    req = 1'b0;
    we = 1'b0;
  endtask

  task automatic core_write(logic [8:0] a, logic [63:0] d, logic [63:0] m = '1);
    req = 1'b1;
    we = 1'b1;
    addr = a;
    wdata = d;
    wmask = m;
  endtask

  task automatic core_read(logic [8:0] a);
    req = 1'b1;
    we = 1'b0;
    addr = a;
  endtask

  task automatic bist_idle();
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
  endtask

  task automatic bist_write(logic [8:0] a, logic [63:0] d, logic [63:0] m = '1);
    bist_men = 1'b1;
    bist_wen = 1'b1;
    bist_ren = 1'b0;
    bist_addr = a;
    bist_din = d;
    bist_bm = m;
  endtask

  task automatic bist_read(logic [8:0] a);
    bist_men = 1'b1;
    bist_wen = 1'b0;
    bist_ren = 1'b1;
    bist_addr = a;
  endtask

  // Core read with the three-cycle latency checked on the way
  task automatic core_expect(logic [8:0] a, logic [63:0] expected, string what);
    logic [63:0] previous;
    previous = rdata;
    core_read(a);
    check(!hold, {what, ": hold during core read"});
    step();
    core_idle();
    check(rdata == previous, {what, ": data two cycles early"});
    step();
    check(rdata == previous, {what, ": data one cycle early"});
    step();
    check(rdata == expected, $sformatf("%s: read %h, expected %h", what, rdata, expected));
  endtask

  // BIST read through the wrapper, three cycles from its inputs
  task automatic bist_expect(logic [8:0] a, logic [63:0] expected, string what);
    bist_read(a);
    step();
    bist_idle();
    step(2);
    check(rdata == expected, $sformatf("%s: BIST read %h, expected %h", what, rdata, expected));
  endtask

  initial begin
    rst_n = 1'b0;
    bist_en = 1'b0;
    bist_sel = 4'd0;
    bist_idle();
    bist_addr = '0;
    bist_din = '0;
    bist_bm = '0;
    core_idle();
    addr = '0;
    wdata = '0;
    wmask = '0;
    step(3);
    rst_n = 1'b1;
    step(2);

    // Read latency and hold of the capture flops
    core_write(9'd5, 64'h0123_4567_89ab_cdef);
    step();
    core_write(9'd6, 64'h1111_2222_3333_4444);
    step();
    core_write(9'd7, 64'h5555_6666_7777_8888);
    step();
    core_idle();
    check(!hold, "hold outside BIST");
    core_expect(9'd5, 64'h0123_4567_89ab_cdef, "first read");
    core_write(9'd5, 64'hdead_beef_dead_beef);
    step();
    core_idle();
    step(3);
    check(rdata == 64'h0123_4567_89ab_cdef, "capture flops changed without a read");

    // Back-to-back reads
    core_read(9'd6);
    step();
    core_read(9'd7);
    step();
    core_idle();
    step();
    check(rdata == 64'h1111_2222_3333_4444, "back-to-back read 1");
    step();
    check(rdata == 64'h5555_6666_7777_8888, "back-to-back read 2");

    // Bit mask
    core_write(9'd7, 64'h0000_0000_ffff_ffff, 64'h0000_0000_ffff_0000);
    step();
    core_idle();
    core_expect(9'd7, 64'h5555_6666_ffff_8888, "masked write");

    // BIST takeover drops two accesses and ignores the core
    for (int i = 0; i < 18; i++) begin
      core_write(9'(16 + i), 64'(16 + i));
      step();
    end
    core_idle();
    bist_en = 1'b1;
    bist_sel = ID;
    for (int i = 0; i < 4; i++) begin
      bist_write(9'(16 + i), 64'(32'hb000 + i));
      core_write(9'(20 + i), 64'(32'hc000 + i));
      #1;
      check(hold == (i > 0), $sformatf("hold in cycle %0d of BIST", i));
      step();
    end
    bist_idle();
    core_idle();
    check(hold, "hold while BIST on");
    bist_expect(9'd16, 64'd16, "dropped first access");
    bist_expect(9'd17, 64'd17, "dropped second access");
    bist_expect(9'd18, 64'hb002, "third access");
    bist_expect(9'd19, 64'hb003, "fourth access");

    // Other wrappers selected
    bist_sel = 4'd9;
    for (int i = 0; i < 4; i++) begin
      bist_write(9'd24, 64'hbad);
      step();
    end

    // Selected again, then away with an access right before the change
    bist_sel = ID;
    bist_write(9'd25, 64'hbad);
    step();
    bist_write(9'd26, 64'hbad);
    step();
    bist_write(9'd27, 64'hb027);
    step();
    bist_sel = 4'd9;
    bist_write(9'd28, 64'hbad);
    step();
    bist_idle();
    step(3);
    bist_sel = ID;
    step(2);
    bist_expect(9'd24, 64'd24, "write for another ID");
    bist_expect(9'd25, 64'd25, "dropped after reselect");
    bist_expect(9'd26, 64'd26, "dropped after reselect");
    bist_expect(9'd27, 64'hb027, "access before deselect");

    // Write and read in one access returns the merged word
    bist_write(9'd27, 64'h1234_0000_0000_5678, 64'hffff_0000_0000_ffff);
    bist_ren = 1'b1;
    step();
    bist_idle();
    step(2);
    check(rdata == 64'h1234_0000_0000_5678, $sformatf("write-through read %h", rdata));
    bist_expect(9'd26, 64'd26, "read after write-through");
    bist_expect(9'd27, 64'h1234_0000_0000_5678, "write-through stored");

    // BIST release and guard cycles
    bist_write(9'd29, 64'hb029);
    step();
    bist_en = 1'b0;
    bist_idle();
    for (int i = 0; i < 3; i++) begin
      check(hold, $sformatf("hold in release cycle %0d", i));
      core_write(9'(30 + i), 64'hbad);
      step();
    end
    check(!hold, "hold after release");
    core_write(9'd33, 64'hc033);
    step();
    core_idle();
    core_expect(9'd20, 64'hc000, "core write in the first BIST cycle");
    core_expect(9'd21, 64'd21, "core write during BIST");
    core_expect(9'd29, 64'hb029, "last BIST access");
    core_expect(9'd30, 64'd30, "core write in release cycle 0");
    core_expect(9'd31, 64'd31, "core write in release cycle 1");
    core_expect(9'd32, 64'd32, "core write in release cycle 2");
    core_expect(9'd33, 64'hc033, "first core write after release");

    if (errors == 0) $display("PASS tb_sram_1p");
    else $fatal(1, "tb_sram_1p: %0d errors", errors);
    $finish;
  end

endmodule
