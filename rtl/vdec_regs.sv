// AXI4-Lite register block on axil_clk with the picture size and error flags.
// Core events are held as levels in the clk domain until the axil side has
// seen them through two flops and its acknowledge has come back the same way.
// Finished pictures are counted in the clk domain and each handshake carries
// the whole count gathered since the last one, so none is lost however long
// the AXI side stays in reset.
// At a picture start the core stages WIDTH and HEIGHT and takes them as its
// working size four cycles later, unless the AXI side was in reset meanwhile.
module vdec_regs
  import vdec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axil_clk,
  input  logic        axil_rst_n,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  input  logic        cfg_req,
  output logic        cfg_done,
  output logic [15:0] cfg_width,
  output logic [15:0] cfg_height,

  input  logic        ev_marker,
  input  logic        ev_size,
  input  logic        ev_length,
  input  logic        ev_count,
  input  logic        ev_sign,
  input  logic        ev_sat_dequant,
  input  logic        ev_sat_idwt,
  input  logic        pic_done
);

  localparam int EVENTS = 7;
  localparam int PICTURE_EVENT = 6;

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_VERSION = 10'h001;
  localparam logic [9:0] ADDR_WIDTH = 10'h002;
  localparam logic [9:0] ADDR_HEIGHT = 10'h003;
  localparam logic [9:0] ADDR_STATUS = 10'h004;
  localparam logic [9:0] ADDR_PICTURES = 10'h005;

  // Core event levels
  logic [EVENTS-1:0] pulse;
  logic [EVENTS-1:0] pending;
  logic [EVENTS-1:0] ack;
  logic [EVENTS-1:0] ack_seen;
  logic [EVENTS-1:0] idle;

  assign pulse = {pic_done, ev_sat_dequant || ev_sat_idwt, ev_sign, ev_count, ev_length, ev_size, ev_marker};
  assign idle = ~pending & ~ack_seen;

  for (genvar event_index = 0; event_index < EVENTS; event_index++) begin : g_ack
    vdec_sync2 u_ack_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (ack[event_index]),
      .q     (ack_seen[event_index])
    );
  end

  // A flag raised while its previous handshake is still returning is kept in
  // again and raised once the handshake is idle. The flags are sticky, so one
  // bit holds any number of them.
  logic [PICTURE_EVENT-1:0] again;

  for (genvar event_index = 0; event_index < PICTURE_EVENT; event_index++) begin : g_event
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending[event_index] <= 1'b0;
        again[event_index] <= 1'b0;
      end else if (idle[event_index]) begin
        pending[event_index] <= pulse[event_index] || again[event_index];
        again[event_index] <= pulse[event_index] && again[event_index];
      end else begin
        if (ack_seen[event_index]) pending[event_index] <= 1'b0;
        if (pulse[event_index]) again[event_index] <= 1'b1;
      end
    end
  end

  // Picture count
  logic [15:0] waiting;
  logic [15:0] offer;
  logic        offer_load;

  assign offer_load = idle[PICTURE_EVENT] && (pulse[PICTURE_EVENT] || waiting != 16'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending[PICTURE_EVENT] <= 1'b0;
      waiting <= '0;
    end else if (offer_load) begin
      pending[PICTURE_EVENT] <= 1'b1;
      waiting <= '0;
    end else begin
      if (ack_seen[PICTURE_EVENT]) pending[PICTURE_EVENT] <= 1'b0;
      waiting <= waiting + 16'(pulse[PICTURE_EVENT]);
    end
  end

  // The axil side reads offer in the cycle the level arrives, which can fall
  // just after a core reset asserts. offer therefore has no reset and moves
  // only when a new level is raised.
  always_ff @(posedge clk) begin
    if (offer_load) offer <= waiting + 16'(pulse[PICTURE_EVENT]);
  end

  // Size staging
  logic        axil_up;
  logic [15:0] width_q;
  logic [15:0] height_q;
  logic [15:0] stage_width;
  logic [15:0] stage_height;
  logic [2:0]  settle;
  logic        stage_ok;
  logic        settle_ok;

  vdec_sync2 u_axil_up_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (axil_rst_n),
    .q     (axil_up)
  );

  assign settle_ok = stage_ok && axil_up;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_width <= '0;
      stage_height <= '0;
      stage_ok <= 1'b0;
      settle <= '0;
      cfg_width <= 16'd1920;
      cfg_height <= 16'd1080;
      cfg_done <= 1'b0;
    end else begin
      cfg_done <= 1'b0;
      if (cfg_req) begin
        stage_width <= width_q;
        stage_height <= height_q;
        stage_ok <= axil_up;
        settle <= 3'd4;
      end else if (settle != 3'd0) begin
        stage_ok <= settle_ok;
        settle <= settle - 3'd1;
        if (settle == 3'd1) begin
          cfg_done <= 1'b1;
          if (settle_ok) begin
            cfg_width <= stage_width;
            cfg_height <= stage_height;
          end
        end
      end
    end
  end

  // Event and core reset arrival
  logic [EVENTS-1:0] seen;
  logic [EVENTS-1:0] arrived;
  logic              core_reset_seen;

  for (genvar event_index = 0; event_index < EVENTS; event_index++) begin : g_seen
    vdec_sync2 u_event_sync (
      .clk   (axil_clk),
      .rst_n (axil_rst_n),
      .d     (pending[event_index]),
      .q     (seen[event_index])
    );
  end

  vdec_sync2 u_core_reset_sync (
    .clk   (axil_clk),
    .rst_n (axil_rst_n),
    .d     (!rst_n),
    .q     (core_reset_seen)
  );

  assign arrived = seen & ~ack;

  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      ack <= '0;
    end else begin
      ack <= seen;
    end
  end

  // Write channel
  logic        port_up;
  logic        aw_full;
  logic        w_full;
  logic [9:0]  write_addr;
  logic [15:0] write_data;
  logic [1:0]  write_strb;
  logic        write_go;

  assign s_axil_awready = port_up && !aw_full && !s_axil_bvalid;
  assign s_axil_wready = port_up && !w_full && !s_axil_bvalid;
  assign s_axil_bresp = 2'b00;
  assign write_go = aw_full && w_full;

  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      port_up <= 1'b0;
      aw_full <= 1'b0;
      w_full <= 1'b0;
      write_addr <= '0;
      write_data <= '0;
      write_strb <= '0;
      s_axil_bvalid <= 1'b0;
    end else begin
      port_up <= 1'b1;

      if (s_axil_awvalid && s_axil_awready) begin
        aw_full <= 1'b1;
        write_addr <= s_axil_awaddr[11:2];
      end
      if (s_axil_wvalid && s_axil_wready) begin
        w_full <= 1'b1;
        write_data <= s_axil_wdata[15:0];
        write_strb <= s_axil_wstrb[1:0];
      end

      if (write_go) begin
        aw_full <= 1'b0;
        w_full <= 1'b0;
        s_axil_bvalid <= 1'b1;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  // Register file
  logic [6:0]  status;
  logic [15:0] pictures;
  logic [6:0]  status_set;
  logic [6:0]  status_clear;

  assign status_set = {core_reset_seen, arrived[5:0]};
  assign status_clear = (write_go && write_addr == ADDR_STATUS && write_strb[0]) ? write_data[6:0] : 7'd0;

  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      width_q <= 16'd1920;
      height_q <= 16'd1080;
      status <= '0;
      pictures <= '0;
    end else begin
      if (write_go && write_addr == ADDR_WIDTH) begin
        if (write_strb[0]) width_q[7:0] <= write_data[7:0];
        if (write_strb[1]) width_q[15:8] <= write_data[15:8];
      end
      if (write_go && write_addr == ADDR_HEIGHT) begin
        if (write_strb[0]) height_q[7:0] <= write_data[7:0];
        if (write_strb[1]) height_q[15:8] <= write_data[15:8];
      end
      status <= (status & ~status_clear) | status_set;
      if (arrived[PICTURE_EVENT]) pictures <= pictures + offer;
    end
  end

  // Read channel
  logic [31:0] read_value;

  assign s_axil_arready = port_up && !s_axil_rvalid;
  assign s_axil_rresp = 2'b00;

  always_comb begin
    case (s_axil_araddr[11:2])
      ADDR_ID: read_value = 32'h5644_4543;
      ADDR_VERSION: read_value = {16'd0, 8'd1, 8'(N_LANES)};
      ADDR_WIDTH: read_value = {16'd0, width_q};
      ADDR_HEIGHT: read_value = {16'd0, height_q};
      ADDR_STATUS: read_value = {25'd0, status};
      ADDR_PICTURES: read_value = {16'd0, pictures};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      s_axil_rvalid <= 1'b0;
      s_axil_rdata <= '0;
    end else if (s_axil_arvalid && s_axil_arready) begin
      s_axil_rvalid <= 1'b1;
      s_axil_rdata <= read_value;
    end else if (s_axil_rready) begin
      s_axil_rvalid <= 1'b0;
    end
  end

endmodule
