// Unit test of vdec_regs covering registers, strobes, W1C, channel order, events and size loading
module tb_regs;

  import vdec_pkg::*;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] VERSION = 12'h004;
  localparam logic [11:0] WIDTH = 12'h008;
  localparam logic [11:0] HEIGHT = 12'h00c;
  localparam logic [11:0] STATUS = 12'h010;
  localparam logic [11:0] PICTURES = 12'h014;

  logic        clk = 1'b0;
  logic        axil_clk = 1'b0;
  logic        rst_n;
  logic        axil_rst_n;

  logic [11:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;

  logic        cfg_req;
  logic        cfg_done;
  logic [15:0] cfg_width;
  logic [15:0] cfg_height;
  logic        ev_marker;
  logic        ev_size;
  logic        ev_length;
  logic        ev_count;
  logic        ev_sign;
  logic        ev_sat_dequant;
  logic        ev_sat_idwt;
  logic        pic_done;

  vdec_regs dut (.*);

  // Rising edges of both clocks coincide
  always #5 clk = ~clk;

  initial begin
    #5;
    forever begin
      axil_clk = 1'b1;
      #10;
      axil_clk = 1'b0;
      #10;
    end
  end

  int errors = 0;

  task automatic check(bit ok, string what);
    if (!ok) begin
      errors++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  task automatic axil_step(int cycles = 1);
    repeat (cycles) @(posedge axil_clk);
    #1;
  endtask

  task automatic clk_step(int cycles = 1);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  // A set flag never misses an event, even beside a clearing write
  logic [6:0] set_before;
  int         clear_collisions = 0;

  always @(posedge axil_clk) begin
    set_before <= dut.status_set;
    if (axil_rst_n && (dut.status_set & dut.status_clear) != 0) clear_collisions++;
  end

  always @(negedge axil_clk) begin
    if (axil_rst_n && (dut.status & set_before) != set_before)
      check(1'b0, $sformatf("flag lost beside a clear: set %b status %b", set_before, dut.status));
  end

  // Write with AW leading W by lead cycles, or W leading for a negative lead
  task automatic axil_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hf,
                            int lead = 0, int bready_delay = 0);
    bit aw_done;
    bit w_done;
    int cycle;
    aw_done = 1'b0;
    w_done = 1'b0;
    cycle = 0;
    while (!(aw_done && w_done)) begin
      s_axil_awvalid = !aw_done && (cycle >= -lead);
      s_axil_awaddr = addr;
      s_axil_wvalid = !w_done && (cycle >= lead);
      s_axil_wdata = data;
      s_axil_wstrb = strb;
      @(posedge axil_clk);
      if (s_axil_awvalid && s_axil_awready) aw_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready) w_done = 1'b1;
      #1;
      cycle++;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    repeat (bready_delay) begin
      @(posedge axil_clk);
      #1;
    end
    s_axil_bready = 1'b1;
    while (!s_axil_bvalid) begin
      @(posedge axil_clk);
      #1;
    end
    check(s_axil_bresp == 2'b00, "write response not OKAY");
    @(posedge axil_clk);
    #1;
    s_axil_bready = 1'b0;
    check(!s_axil_bvalid, "bvalid stayed high after bready");
  endtask

  task automatic axil_read(logic [11:0] addr, output logic [31:0] data);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = addr;
    @(posedge axil_clk);
    while (!s_axil_arready) @(posedge axil_clk);
    #1;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    while (!s_axil_rvalid) begin
      @(posedge axil_clk);
      #1;
    end
    data = s_axil_rdata;
    check(s_axil_rresp == 2'b00, "read response not OKAY");
    @(posedge axil_clk);
    #1;
    s_axil_rready = 1'b0;
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    axil_read(addr, data);
    check(data == expected, $sformatf("%s: read %h from %h, expected %h", what, data, addr, expected));
  endtask

  // One-cycle clk pulse on an event input
  task automatic fire(int index);
    @(negedge clk);
    case (index)
      0: ev_marker = 1'b1;
      1: ev_size = 1'b1;
      2: ev_length = 1'b1;
      3: ev_count = 1'b1;
      4: ev_sign = 1'b1;
      5: ev_sat_dequant = 1'b1;
      6: ev_sat_idwt = 1'b1;
      default: pic_done = 1'b1;
    endcase
    @(negedge clk);
    ev_marker = 1'b0;
    ev_size = 1'b0;
    ev_length = 1'b0;
    ev_count = 1'b0;
    ev_sign = 1'b0;
    ev_sat_dequant = 1'b0;
    ev_sat_idwt = 1'b0;
    pic_done = 1'b0;
  endtask

  // Picture start, with cfg_done and the new size five cycles after cfg_req
  task automatic load_size(logic [15:0] width, logic [15:0] height, bit expect_load, string what);
    logic [15:0] old_width;
    logic [15:0] old_height;
    old_width = cfg_width;
    old_height = cfg_height;
    @(negedge clk);
    cfg_req = 1'b1;
    @(negedge clk);
    cfg_req = 1'b0;
    for (int i = 1; i < 5; i++) begin
      check(!cfg_done, $sformatf("%s: cfg_done early in cycle %0d", what, i));
      check(cfg_width == old_width && cfg_height == old_height, $sformatf("%s: size moved early", what));
      @(negedge clk);
    end
    check(cfg_done, $sformatf("%s: no cfg_done five cycles after cfg_req", what));
    if (expect_load)
      check(cfg_width == width && cfg_height == height,
            $sformatf("%s: size %0dx%0d, expected %0dx%0d", what, cfg_width, cfg_height, width, height));
    else
      check(cfg_width == old_width && cfg_height == old_height, $sformatf("%s: size changed", what));
    @(negedge clk);
    check(!cfg_done, $sformatf("%s: cfg_done longer than one cycle", what));
  endtask

  logic [31:0] data;
  int          reads_beside_writes;

  initial begin
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b0;
    cfg_req = 1'b0;
    ev_marker = 1'b0;
    ev_size = 1'b0;
    ev_length = 1'b0;
    ev_count = 1'b0;
    ev_sign = 1'b0;
    ev_sat_dequant = 1'b0;
    ev_sat_idwt = 1'b0;
    pic_done = 1'b0;
    axil_step(3);
    check(!s_axil_awready && !s_axil_wready && !s_axil_arready, "ready during reset");
    check(!s_axil_bvalid && !s_axil_rvalid, "valid during reset");
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    axil_step(2);

    // Reset values
    expect_read(ID, 32'h5644_4543, "ID");
    expect_read(VERSION, {16'd0, 8'd1, 8'(N_LANES)}, "VERSION");
    expect_read(WIDTH, 32'd1920, "WIDTH reset");
    expect_read(HEIGHT, 32'd1080, "HEIGHT reset");
    expect_read(STATUS, 32'd0, "STATUS reset");
    expect_read(PICTURES, 32'd0, "PICTURES reset");
    expect_read(12'h018, 32'd0, "unlisted 0x018");
    expect_read(12'hffc, 32'd0, "unlisted 0xffc");
    check(cfg_width == 16'd1920 && cfg_height == 16'd1080, "working size after reset");

    // Byte strobes, and AW and W in either order
    axil_write(WIDTH, 32'h1234_5640, 4'b0001);
    expect_read(WIDTH, 32'h0000_0740, "WIDTH low byte");
    axil_write(WIDTH, 32'h0000_ab00, 4'b0010, 3);
    expect_read(WIDTH, 32'h0000_ab40, "WIDTH high byte, AW first");
    axil_write(WIDTH, 32'hffff_ffff, 4'b1100, -2);
    expect_read(WIDTH, 32'h0000_ab40, "WIDTH upper strobes, W first");
    axil_write(WIDTH, 32'hffff_0280, 4'b1111, 0, 4);
    expect_read(WIDTH, 32'h0000_0280, "WIDTH full, late bready");
    axil_write(HEIGHT, 32'h0000_0100, 4'b0011, -1);
    axil_write(HEIGHT, 32'h0000_00f0, 4'b0001, 1);
    expect_read(HEIGHT, 32'h0000_01f0, "HEIGHT strobes");

    // Read-only and unlisted writes
    axil_write(ID, 32'h0, 4'hf);
    axil_write(VERSION, 32'h0, 4'hf);
    axil_write(PICTURES, 32'hffff, 4'hf);
    axil_write(12'h020, 32'hffff_ffff, 4'hf);
    expect_read(ID, 32'h5644_4543, "ID after write");
    expect_read(VERSION, {16'd0, 8'd1, 8'(N_LANES)}, "VERSION after write");
    expect_read(PICTURES, 32'd0, "PICTURES after write");
    expect_read(12'h020, 32'd0, "unlisted after write");
    expect_read(WIDTH, 32'h0000_0280, "WIDTH after other writes");

    // Read in the cycle the write lands returns the old value
    reads_beside_writes = 0;
    fork
      axil_write(HEIGHT, 32'h0000_0010, 4'hf);
      begin
        axil_step(1);
        s_axil_arvalid = 1'b1;
        s_axil_araddr = HEIGHT;
        @(posedge axil_clk);
        if (dut.write_go && s_axil_arready) reads_beside_writes++;
        #1;
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b1;
        check(s_axil_rvalid && s_axil_rdata == 32'h0000_01f0,
              $sformatf("read beside the write gave %h, expected the old 000001f0", s_axil_rdata));
        @(posedge axil_clk);
        #1;
        s_axil_rready = 1'b0;
      end
    join
    check(reads_beside_writes == 1, "read and write did not meet in one cycle");
    expect_read(HEIGHT, 32'h0000_0010, "HEIGHT after simultaneous access");

    // Each event sets its own flag, W1C under strobe 0
    for (int i = 0; i < 7; i++) begin
      logic [31:0] bit_value;
      bit_value = 32'd1 << (i == 6 ? 5 : i);
      fire(i);
      axil_step(8);
      check(dut.pending == 0 && dut.ack == 0 && dut.ack_seen == 0, $sformatf("event %0d handshake not idle", i));
      expect_read(STATUS, bit_value, $sformatf("STATUS after event %0d", i));
      axil_write(STATUS, bit_value, 4'b1110);
      expect_read(STATUS, bit_value, $sformatf("STATUS cleared without strobe, event %0d", i));
      axil_write(STATUS, ~bit_value, 4'b0001);
      expect_read(STATUS, bit_value, $sformatf("STATUS cleared by other bits, event %0d", i));
      axil_write(STATUS, bit_value, 4'b0001);
      expect_read(STATUS, 32'd0, $sformatf("STATUS after clear, event %0d", i));
    end

    // Handshake levels held until acknowledged
    fire(1);
    check(dut.pending[1], "SIZE level not raised");
    clk_step(3);
    check(dut.pending[1], "SIZE level dropped before acknowledge");
    clk_step(20);
    check(!dut.pending[1] && !dut.ack_seen[1], "SIZE handshake not complete");
    axil_write(STATUS, 32'h7f, 4'h1);

    // Pictures close together are all counted
    fire(7);
    clk_step(2);
    fire(7);
    clk_step(30);
    expect_read(PICTURES, 32'd2, "two close pictures");
    for (int i = 0; i < 5; i++) begin
      fire(7);
      clk_step(12);
    end
    clk_step(20);
    expect_read(PICTURES, 32'd7, "spaced pictures");
    for (int i = 0; i < 20; i++) fire(7);
    clk_step(60);
    expect_read(PICTURES, 32'd27, "pictures on every other cycle");

    // Clearing writes swept across the arrival of an event
    for (int offset = 0; offset < 16; offset++) begin
      fork
        fire(2);
        begin
          clk_step(offset);
          axil_write(STATUS, 32'h04, 4'h1);
        end
      join
      axil_step(10);
      axil_write(STATUS, 32'h04, 4'h1);
    end
    check(clear_collisions > 0, "no clearing write met an event");
    expect_read(STATUS, 32'd0, "STATUS after sweep");

    // Core reset sets CORE_RESET and keeps the registers
    @(negedge clk);
    rst_n = 1'b0;
    clk_step(2);
    check(cfg_width == 16'd1920 && cfg_height == 16'd1080, "working size in core reset");
    axil_write(STATUS, 32'h40, 4'h1);
    expect_read(STATUS, 32'h40, "CORE_RESET during core reset");
    @(negedge clk);
    rst_n = 1'b1;
    axil_step(4);
    expect_read(STATUS, 32'h40, "CORE_RESET after core reset");
    expect_read(WIDTH, 32'h0000_0280, "WIDTH kept over core reset");
    axil_write(STATUS, 32'h40, 4'h1);
    expect_read(STATUS, 32'd0, "CORE_RESET cleared");

    // Size loading at a picture start
    load_size(16'h0280, 16'h0010, 1'b1, "first load");
    axil_write(WIDTH, 32'd64, 4'hf);
    axil_write(HEIGHT, 32'd2, 4'hf);
    load_size(16'd64, 16'd2, 1'b1, "second load");

    // An AXI reset up to the copy or inside the window keeps the old size.
    // One asserted two cycles after the copy is seen too late, and the clean
    // staged size is taken.
    for (int offset = 0; offset < 4; offset++) begin
      axil_write(WIDTH, 32'd128, 4'hf);
      axil_write(HEIGHT, 32'd2, 4'hf);
      fork
        load_size(16'd128, 16'd2, offset == 3, $sformatf("AXI reset at offset %0d", offset));
        begin
          clk_step(offset);
          axil_rst_n = 1'b0;
          clk_step(1);
          check(!s_axil_awready && !s_axil_wready && !s_axil_arready, "ready during AXI reset");
          axil_rst_n = 1'b1;
        end
      join
      axil_step(4);
    end

    // AXI reset just before the copy, already released at the copy
    axil_write(WIDTH, 32'd256, 4'hf);
    @(negedge clk);
    axil_rst_n = 1'b0;
    @(negedge clk);
    axil_rst_n = 1'b1;
    load_size(16'd1920, 16'd1080, 1'b0, "AXI reset before the copy");
    axil_step(4);

    // AXI reset alone resets the registers and keeps the core size
    expect_read(WIDTH, 32'd1920, "WIDTH after AXI reset");
    expect_read(PICTURES, 32'd0, "PICTURES after AXI reset");
    expect_read(STATUS, 32'd0, "STATUS after AXI reset");
    check(cfg_width == 16'd128 && cfg_height == 16'd2, "working size lost by AXI reset");
    load_size(16'd1920, 16'd1080, 1'b1, "load after AXI reset");

    // Events during a long AXI reset are all counted after it
    for (int count = 1; count <= 6; count++) begin
      int cycles;
      @(negedge clk);
      axil_rst_n = 1'b0;
      clk_step(3);
      for (int i = 0; i < count; i++) begin
        fire(7);
        clk_step(i * 7);
      end
      fire(3);
      clk_step(40);
      @(negedge clk);
      axil_rst_n = 1'b1;
      cycles = 0;
      while (dut.pictures != 16'(count) || dut.status != 7'h08) begin
        clk_step(1);
        cycles++;
        if (cycles > 200) break;
      end
      check(cycles <= 200, $sformatf("%0d pictures held in AXI reset not counted", count));
      $display("AXI reset with %0d pictures: counted %0d clk cycles after release", count, cycles);
      clk_step(300);
      expect_read(PICTURES, 32'(count), $sformatf("PICTURES after AXI reset with %0d pictures", count));
      expect_read(STATUS, 32'h08, $sformatf("STATUS after AXI reset with %0d pictures", count));
      axil_write(STATUS, 32'h08, 4'h1);
    end

    // A core reset returns the working size to 1920x1080
    axil_write(WIDTH, 32'd256, 4'hf);
    load_size(16'd256, 16'd1080, 1'b1, "load before core reset");
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    check(cfg_width == 16'd1920 && cfg_height == 16'd1080, "working size not reset by core reset");
    rst_n = 1'b1;
    axil_step(4);
    axil_write(STATUS, 32'h7f, 4'h1);
    expect_read(STATUS, 32'd0, "STATUS at end");

    if (errors == 0) $display("PASS tb_regs");
    else $fatal(1, "tb_regs: %0d errors", errors);
    $finish;
  end

endmodule
