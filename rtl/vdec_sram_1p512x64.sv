// Single-port 512x64 macro behind a core port and the BIST bus.
// Core requests are registered beside the macro and reach its pins a cycle
// later, so the bank arbiters across the precinct column never drive the pins
// directly, and read data is captured in flops the cycle after the macro
// drives it. The BIST bus is registered once beside the macro and takes the
// pins while bist_en is high and bist_sel matches ID. BIST MEN is forced low
// for the first two cycles of every new pin source, and hold tells the core
// which of its requests were ignored.
module vdec_sram_1p512x64 #(
  parameter logic [3:0] ID = 4'd0
) (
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
  output logic        hold,

  input  logic        req,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);

  // Local BIST stage
  logic        bist_on_q;
  logic        bist_hit_q;
  logic        bist_men_q;
  logic        bist_wen_q;
  logic        bist_ren_q;
  logic [8:0]  bist_addr_q;
  logic [63:0] bist_din_q;
  logic [63:0] bist_bm_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_on_q <= 1'b0;
      bist_hit_q <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
      bist_addr_q <= '0;
      bist_din_q <= '0;
      bist_bm_q <= '0;
    end else begin
      bist_on_q <= bist_en;
      bist_hit_q <= bist_en && (bist_sel == ID);
      bist_men_q <= bist_men;
      bist_wen_q <= bist_wen;
      bist_ren_q <= bist_ren;
      bist_addr_q <= bist_addr;
      bist_din_q <= bist_din;
      bist_bm_q <= bist_bm;
    end
  end

  // Source change guard
  logic bist_on_prev;
  logic bist_hit_prev;
  logic changed_q;
  logic changed;
  logic guard;

  assign changed = (bist_on_q != bist_on_prev) || (bist_hit_q != bist_hit_prev);
  assign guard = changed || changed_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_on_prev <= 1'b0;
      bist_hit_prev <= 1'b0;
      changed_q <= 1'b0;
    end else begin
      bist_on_prev <= bist_on_q;
      bist_hit_prev <= bist_hit_q;
      changed_q <= changed;
    end
  end

  // Core hold, from a flop. It covers bist_on_q and both guard cycles, which
  // are bist_en seen one to three cycles back. The core keeps the pins in the
  // first cycle of bist_en, so that cycle needs no hold and the BIST enable
  // never reaches the core's request logic combinationally.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= bist_en || bist_on_q || bist_on_prev;
    end
  end

  // Core request stage. A request accepted in the last cycle before hold rises
  // reaches the pins in the first guard cycle, where BIST MEN is low, so it
  // takes the pins then.
  logic        core_req_q;
  logic        core_we_q;
  logic [8:0]  core_addr_q;
  logic [63:0] core_wdata_q;
  logic [63:0] core_wmask_q;
  logic        use_core;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_req_q <= 1'b0;
      core_we_q <= 1'b0;
      core_addr_q <= '0;
      core_wdata_q <= '0;
      core_wmask_q <= '0;
    end else begin
      core_req_q <= req && !hold;
      core_we_q <= we;
      core_addr_q <= addr;
      core_wdata_q <= wdata;
      core_wmask_q <= wmask;
    end
  end

  assign use_core = core_req_q || !bist_hit_q;

  // Macro pin mux
  logic        mem_men;
  logic        mem_wen;
  logic        mem_ren;
  logic [8:0]  mem_addr;
  logic [63:0] mem_din;
  logic [63:0] mem_bm;
  logic [63:0] mem_dout;

  assign mem_men = use_core ? core_req_q : (bist_men_q && !guard);
  assign mem_wen = use_core ? core_we_q : bist_wen_q;
  assign mem_ren = use_core ? !core_we_q : bist_ren_q;
  assign mem_addr = use_core ? core_addr_q : bist_addr_q;
  assign mem_din = use_core ? core_wdata_q : bist_din_q;
  assign mem_bm = use_core ? core_wmask_q : bist_bm_q;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (mem_men),
    .A_WEN       (mem_wen),
    .A_REN       (mem_ren),
    .A_ADDR      (mem_addr),
    .A_DIN       (mem_din),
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
      read_q <= mem_men && mem_ren;
      if (read_q) rdata <= mem_dout;
    end
  end

endmodule
