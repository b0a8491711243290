// FIFO on clock-gated entries, with a thermometer of valid entries.
// With HEAD_FLOP set, the oldest word sits in a register of its own and the
// other DEPTH - 1 wait behind it, so head comes from a flop with no read mux
// and the FIFO keeps its size.
module vdec_idwt_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4,
  parameter bit HEAD_FLOP = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,

  output logic [DEPTH-1:0] valid,
  output logic [WIDTH-1:0] head
);

  localparam int SLOTS = HEAD_FLOP ? DEPTH - 1 : DEPTH;
  localparam int PW = $clog2(SLOTS);

  logic [PW-1:0] write_ptr;
  logic [PW-1:0] read_ptr;
  logic          store;
  logic          unload;

  // Occupancy and pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
    end else if (clear) begin
      valid <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      if (push && !pop) begin
        valid <= {valid[DEPTH-2:0], 1'b1};
      end else if (pop && !push) begin
        valid <= {1'b0, valid[DEPTH-1:1]};
      end
      if (store) begin
        write_ptr <= write_ptr == PW'(SLOTS - 1) ? '0 : write_ptr + 1'b1;
      end
      if (unload) begin
        read_ptr <= read_ptr == PW'(SLOTS - 1) ? '0 : read_ptr + 1'b1;
      end
    end
  end

  // Entries, each loaded on its own gated clock
  logic [SLOTS-1:0][WIDTH-1:0] entry;

  for (genvar i = 0; i < SLOTS; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    vdec_clkgate u_gate (
      .clk     (clk),
      .en      (store && write_ptr == PW'(i)),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= push_data;
      end
    end

    assign entry[i] = value;
  end

  // Head
  if (HEAD_FLOP) begin : g_head_flop
    logic             head_clk;
    logic             load_head;
    logic [WIDTH-1:0] head_value;

    // A push goes straight to the head register when the head is empty, or
    // leaves in this cycle with nothing queued behind it
    assign load_head = push && !valid[0] || pop && (valid[1] || push);
    assign store = push && valid[0] && (!pop || valid[1]);
    assign unload = pop && valid[1];

    vdec_clkgate u_gate (
      .clk     (clk),
      .en      (load_head),
      .test_en (scan_en),
      .gclk    (head_clk)
    );

    always_ff @(posedge head_clk or negedge rst_n) begin
      if (!rst_n) begin
        head_value <= '0;
      end else begin
        head_value <= valid[1] ? entry[read_ptr] : push_data;
      end
    end

    assign head = head_value;
  end else begin : g_head_mux
    assign store = push;
    assign unload = pop;
    assign head = entry[read_ptr];
  end

endmodule
