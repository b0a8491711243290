// One bank index of both buffer halves: the two macros, their request muxes and capture
module vdec_pbuf_pair #(
  parameter logic [1:0] BANK = 2'd0,
  parameter int CLIENTS = 11,
  parameter int WRITERS = 5
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      bist_en,
  input  logic [3:0]                bist_sel,
  input  logic                      bist_men,
  input  logic                      bist_wen,
  input  logic                      bist_ren,
  input  logic [8:0]                bist_addr,
  input  logic [63:0]               bist_din,
  input  logic [63:0]               bist_bm,

  input  logic [CLIENTS-1:0]        grant_a,
  input  logic [CLIENTS-1:0]        grant_b,
  input  logic [WRITERS-1:0]        write_a,
  input  logic [WRITERS-1:0]        write_b,
  input  logic [CLIENTS-1:0][8:0]   word,
  input  logic [WRITERS-1:0][63:0]  write_data,
  input  logic [WRITERS-1:0][3:0]   write_mask,

  output logic [63:0]               rdata_a,
  output logic [63:0]               rdata_b
);

  // Request muxes
  logic [8:0]  addr_a;
  logic [8:0]  addr_b;
  logic [63:0] wdata_a;
  logic [63:0] wdata_b;
  logic [3:0]  lanes_a;
  logic [3:0]  lanes_b;
  logic [63:0] wmask_a;
  logic [63:0] wmask_b;

  always_comb begin
    addr_a = '0;
    addr_b = '0;
    for (int c = 0; c < CLIENTS; c++) begin
      addr_a = addr_a | ({9{grant_a[c]}} & word[c]);
      addr_b = addr_b | ({9{grant_b[c]}} & word[c]);
    end
  end

  always_comb begin
    wdata_a = '0;
    wdata_b = '0;
    lanes_a = '0;
    lanes_b = '0;
    for (int w = 0; w < WRITERS; w++) begin
      wdata_a = wdata_a | ({64{write_a[w]}} & write_data[w]);
      wdata_b = wdata_b | ({64{write_b[w]}} & write_data[w]);
      lanes_a = lanes_a | ({4{write_a[w]}} & write_mask[w]);
      lanes_b = lanes_b | ({4{write_b[w]}} & write_mask[w]);
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      wmask_a[16*lane +: 16] = {16{lanes_a[lane]}};
      wmask_b[16*lane +: 16] = {16{lanes_b[lane]}};
    end
  end

  // Half A and half B macros
  vdec_sram_1p512x64 #(.ID({2'b00, BANK})) u_sram_a (
    .clk       (clk),
    .rst_n     (rst_n),
    .bist_en   (bist_en),
    .bist_sel  (bist_sel),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm),
    .hold      (),
    .req       (grant_a != '0),
    .we        (write_a != '0),
    .addr      (addr_a),
    .wdata     (wdata_a),
    .wmask     (wmask_a),
    .rdata     (rdata_a)
  );

  vdec_sram_1p512x64 #(.ID({2'b01, BANK})) u_sram_b (
    .clk       (clk),
    .rst_n     (rst_n),
    .bist_en   (bist_en),
    .bist_sel  (bist_sel),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm),
    .hold      (),
    .req       (grant_b != '0),
    .we        (write_b != '0),
    .addr      (addr_b),
    .wdata     (wdata_b),
    .wmask     (wmask_b),
    .rdata     (rdata_b)
  );

endmodule
