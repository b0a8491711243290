// One bank index of both buffer halves: the two macros and their request muxes
module vdec_pbuf_pair #(
  parameter int CLIENTS = 11,
  parameter int WRITERS = 5
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      bist_hit_a,
  input  logic                      bist_hit_b,
  input  logic                      bist_go,
  input  logic                      bist_hold_a,
  input  logic                      bist_hold_b,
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

  // BIST request mux. A core grant wins: the arbiters grant nothing while
  // BIST holds the banks except in the first cycle of bist_en, whose BIST
  // access the guard drops anyway.
  logic we_a;
  logic we_b;
  logic bist_a;
  logic bist_b;

  assign we_a = write_a != '0;
  assign we_b = write_b != '0;
  // BIST takes a macro while the buffer holds the arbiters, which grant
  // nothing then, so no grant reaches the request mux's select
  assign bist_a = bist_hit_a && bist_hold_a;
  assign bist_b = bist_hit_b && bist_hold_b;

  // BIST bit mask, one register for both macros since BIST selects one
  logic [63:0] bist_bm_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_bm_q <= '0;
    end else begin
      bist_bm_q <= bist_bm;
    end
  end

  // Half A and half B macros
  vdec_sram_1p512x64 u_sram_a (
    .clk     (clk),
    .rst_n   (rst_n),
    .men     (bist_a ? bist_go : grant_a != '0),
    .wen     (bist_a ? bist_wen : we_a),
    .ren     (bist_a ? bist_ren : !we_a),
    .addr    (bist_a ? bist_addr : addr_a),
    .wdata   (bist_a ? bist_din : wdata_a),
    .lanes   (lanes_a),
    .bist    (bist_a),
    .bist_bm (bist_bm_q),
    .rdata   (rdata_a)
  );

  vdec_sram_1p512x64 u_sram_b (
    .clk     (clk),
    .rst_n   (rst_n),
    .men     (bist_b ? bist_go : grant_b != '0),
    .wen     (bist_b ? bist_wen : we_b),
    .ren     (bist_b ? bist_ren : !we_b),
    .addr    (bist_b ? bist_addr : addr_b),
    .wdata   (bist_b ? bist_din : wdata_b),
    .lanes   (lanes_b),
    .bist    (bist_b),
    .bist_bm (bist_bm_q),
    .rdata   (rdata_b)
  );

  // BIST and grant check, from the first clock edge that sees the reset
`ifndef SYNTHESIS
  logic bist_armed = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      bist_armed <= 1'b1;

  assert property (@(posedge clk) !(bist_armed && bist_a && grant_a != '0))
    else $error("vdec_pbuf_pair: BIST access on the half-A macro with core grant %b", $sampled(grant_a));

  assert property (@(posedge clk) !(bist_armed && bist_b && grant_b != '0))
    else $error("vdec_pbuf_pair: BIST access on the half-B macro with core grant %b", $sampled(grant_b));
`endif

endmodule
