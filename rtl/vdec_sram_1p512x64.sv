// Single-port 512x64 macro behind one registered request port.
// The request is registered beside the macro and reaches its pins a cycle
// later, and read data is captured in flops the cycle after the macro drives
// it. BIST arrives already muxed into the request, and only its bit mask
// comes in beside it, from a register that the two macros of a pair share.
module vdec_sram_1p512x64 (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [3:0]  lanes,
  input  logic        bist,
  input  logic [63:0] bist_bm,
  output logic [63:0] rdata
);

  // Request stage
  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic        bist_q;
  logic [8:0]  addr_q;
  logic [63:0] wdata_q;
  logic [3:0]  lanes_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
      bist_q <= 1'b0;
      addr_q <= '0;
      wdata_q <= '0;
      lanes_q <= '0;
    end else begin
      men_q <= men;
      wen_q <= wen;
      ren_q <= ren;
      bist_q <= bist;
      addr_q <= addr;
      wdata_q <= wdata;
      lanes_q <= lanes;
    end
  end

  // Bit mask: whole lanes for the core, any bits for BIST
  logic [63:0] mem_bm;
  logic [63:0] mem_dout;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      mem_bm[16*lane +: 16] = bist_q ? bist_bm[16*lane +: 16] : {16{lanes_q[lane]}};
    end
  end

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men_q),
    .A_WEN       (wen_q),
    .A_REN       (ren_q),
    .A_ADDR      (addr_q),
    .A_DIN       (wdata_q),
    .A_DLY       (1'b1),
    .A_DOUT      (mem_dout),
    .A_BM        (mem_bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Read capture
  logic read_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      rdata <= '0;
    end else begin
      read_q <= men_q && ren_q;
      if (read_q) rdata <= mem_dout;
    end
  end

endmodule
