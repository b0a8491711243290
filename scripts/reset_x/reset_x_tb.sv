// Four-state reset check of vdec_top: control outputs known in reset and after release
`timescale 1ns/1ps

module reset_x_tb;

  localparam real HALF_PERIOD = 8.333 / 2;
  localparam int RESET_CYCLES = 16;
  localparam int RESET_SETTLE = 2;
  localparam int RELEASE_SETTLE = 4;
  localparam int RUN_CYCLES = 32;

  logic        clk;
  logic        axil_clk;
  logic        rst_n;
  logic        axil_rst_n;

  logic [63:0] cs_data;
  logic        cs_valid;
  logic        cs_sop;
  logic        cs_ready;

  logic [39:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        m_axis_tlast;
  logic        m_axis_tuser;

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

  logic        bist_en;
  logic [3:0]  bist_sel;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic [63:0] bist_din;
  logic [63:0] bist_bm;
  logic [63:0] bist_dout;

  logic        scan_en;
  logic        scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  vdec_top dut (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .cs_data        (cs_data),
    .cs_valid       (cs_valid),
    .cs_sop         (cs_sop),
    .cs_ready       (cs_ready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .bist_en        (bist_en),
    .bist_sel       (bist_sel),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_din       (bist_din),
    .bist_bm        (bist_bm),
    .bist_dout      (bist_dout),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks
  // Both edges come from one process, so axil_clk rises in the same step as
  // clk and neither domain sees the other's flops already updated.
  initial begin
    clk = 1'b0;
    axil_clk = 1'b0;
    forever begin
      #(HALF_PERIOD);
      clk = 1'b1;
      axil_clk = !axil_clk;
      #(HALF_PERIOD);
      clk = 1'b0;
    end
  end

  // Findings
  // Each output is named once per phase, with the first cycle it was unknown.
  // Narrow outputs are widened with known zeros, so the XOR reduction sees only their own bits.
  int    failures;
  int    phase;
  string phase_name [2] = '{"in reset", "after release"};
  bit    reported [2][12];

  task automatic control(input int index, input string name, input logic [63:0] value, input int cycle);
    if ((^value) !== 1'bx) return;
    failures++;
    if (reported[phase][index]) return;
    reported[phase][index] = 1'b1;
    $display("RESET-X FAIL %s: %s is %0b at clk cycle %0d", phase_name[phase], name, value, cycle);
  endtask

  task automatic check_controls(input int cycle);
    control(0, "cs_ready", cs_ready, cycle);
    control(1, "m_axis_tvalid", m_axis_tvalid, cycle);
    control(2, "m_axis_tlast", m_axis_tlast, cycle);
    control(3, "m_axis_tuser", m_axis_tuser, cycle);
    control(4, "s_axil_awready", s_axil_awready, cycle);
    control(5, "s_axil_wready", s_axil_wready, cycle);
    control(6, "s_axil_bvalid", s_axil_bvalid, cycle);
    control(7, "s_axil_bresp", s_axil_bresp, cycle);
    control(8, "s_axil_arready", s_axil_arready, cycle);
    control(9, "s_axil_rvalid", s_axil_rvalid, cycle);
    control(10, "s_axil_rresp", s_axil_rresp, cycle);
    control(11, "scan_out", scan_out, cycle);
  endtask

  task automatic data(input string name, input logic [63:0] value, input int width);
    int unknown;
    unknown = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) unknown++;
    end
    if (unknown != 0) $display("RESET-X INFO %s: %0d of %0d bits X or Z", name, unknown, width);
  endtask

  // Stimulus and checks
  // Every input is held at 0 and every check is made at a falling edge of clk.
  int cycle;

  initial begin
    failures = 0;
    $timeformat(-9, 3, " ns", 0);
    {cs_data, cs_valid, cs_sop, m_axis_tready} = '0;
    {s_axil_awaddr, s_axil_awvalid, s_axil_wdata, s_axil_wstrb, s_axil_wvalid, s_axil_bready} = '0;
    {s_axil_araddr, s_axil_arvalid, s_axil_rready} = '0;
    {bist_en, bist_sel, bist_men, bist_wen, bist_ren, bist_addr, bist_din, bist_bm} = '0;
    {scan_en, scan_mode, scan_in} = '0;
    rst_n = 1'b0;
    axil_rst_n = 1'b0;

    phase = 0;
    for (cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle >= RESET_SETTLE) check_controls(cycle);
    end

    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    $display("RESET-X released both resets at %0t", $time);

    phase = 1;
    for (cycle = RESET_CYCLES; cycle < RESET_CYCLES + RUN_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle >= RESET_CYCLES + RELEASE_SETTLE) check_controls(cycle);
    end

    $display("RESET-X INFO last values: cs_ready %b m_axis_tvalid %b tlast %b tuser %b awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b scan_out %h",
             cs_ready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, s_axil_awready, s_axil_wready, s_axil_bvalid,
             s_axil_bresp, s_axil_arready, s_axil_rvalid, s_axil_rresp, scan_out);
    data("m_axis_tdata", m_axis_tdata, 40);
    data("s_axil_rdata", s_axil_rdata, 32);
    data("bist_dout", bist_dout, 64);

    if (failures == 0) begin
      $display("RESET-X PASS: 12 control outputs known in reset from clk cycle %0d and after release from cycle %0d to %0d",
               RESET_SETTLE, RESET_CYCLES + RELEASE_SETTLE, RESET_CYCLES + RUN_CYCLES - 1);
    end else begin
      $display("RESET-X FAIL: %0d unknown control samples", failures);
    end
    $finish;
  end

endmodule
