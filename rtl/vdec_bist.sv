// BIST port at the north edge. Every input is registered here each cycle and
// fanned out to the units, which register it once more beside their macros:
// the 2P wrappers in a BIST stage of their own, the precinct buffer in its
// banks' request registers. The units return read data from their selected
// macro, and the OR of those words is loaded onto bist_dout when a read falls
// due, so core traffic and dropped reads never show on the port.
//
// A read sampled by the port flops at edge 0 reaches bist_dout at edge 5,
// through these stages:
//   edge 0  port flops here (b_*)
//   edge 1  wrapper's BIST stage or bank request register
//   edge 2  macro samples the request
//   edge 3  wrapper capture flops
//   edge 4  bist_rdata register in the unit
//   edge 5  bist_dout register here
module vdec_bist (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bist_en,
  input  logic [3:0]  bist_sel,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  output logic [63:0] bist_dout,

  output logic        b_en,
  output logic [3:0]  b_sel,
  output logic        b_men,
  output logic        b_wen,
  output logic        b_ren,
  output logic [8:0]  b_addr,
  output logic [63:0] b_din,
  output logic [63:0] b_bm,

  input  logic [63:0] csin_bist_rdata,
  input  logic [63:0] unpack_bist_rdata,
  input  logic [63:0] pbuf_bist_rdata,
  input  logic [31:0] idwt_bist_rdata
);

  // Port flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_en <= 1'b0;
      b_sel <= '0;
      b_men <= 1'b0;
      b_wen <= 1'b0;
      b_ren <= 1'b0;
      b_addr <= '0;
      b_din <= '0;
      b_bm <= '0;
    end else begin
      b_en <= bist_en;
      b_sel <= bist_sel;
      b_men <= bist_men;
      b_wen <= bist_wen;
      b_ren <= bist_ren;
      b_addr <= bist_addr;
      b_din <= bist_din;
      b_bm <= bist_bm;
    end
  end

  // Reads the wrappers will perform, with their drop rule
  logic       en_prev;
  logic [3:0] sel_prev;
  logic       changed;
  logic       changed_q;
  logic       read_ok;
  logic [3:0] due;

  assign changed = (b_en != en_prev) || (b_sel != sel_prev);
  assign read_ok = b_en && b_men && b_ren && !changed && !changed_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_prev <= 1'b0;
      sel_prev <= '0;
      changed_q <= 1'b0;
      due <= '0;
    end else begin
      en_prev <= b_en;
      sel_prev <= b_sel;
      changed_q <= changed;
      due <= {due[2:0], read_ok};
    end
  end

  // Read data return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_dout <= '0;
    end else if (due[3]) begin
      bist_dout <= csin_bist_rdata | unpack_bist_rdata | pbuf_bist_rdata | {32'd0, idwt_bist_rdata};
    end
  end

endmodule
