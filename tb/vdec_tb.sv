// Sivash-VDEC top-level testbench

// Array sizes: workload has the most beats and largest_count the most words
// of the committed cases. A full-height picture needs both raised with -G.
module vdec_tb #(
  parameter int MAX_WORDS = 16384,
  parameter int MAX_BEATS = 65536
);
  import vdec_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_PICTURES = 8;
  localparam int MAX_HYPOTHESES = 8;
  localparam int MAX_RETURNS = 16;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_VERSION = 12'h004;
  localparam logic [11:0] REG_WIDTH = 12'h008;
  localparam logic [11:0] REG_HEIGHT = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_PICTURES = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h5644_4543;
  localparam logic [31:0] ERROR_FLAGS = 32'h0000_003F;
  localparam logic [31:0] SIGN_FLAG = 32'h0000_0010;
  localparam logic [31:0] SATURATE_FLAG = 32'h0000_0020;
  localparam logic [31:0] CORE_RESET_FLAG = 32'h0000_0040;

  // Limits, in clk cycles unless named otherwise
  localparam longint IDLE_LIMIT = 20000;
  localparam int DRAIN_CYCLES = 300;
  localparam int AXI_LIMIT = 100;
  localparam int STALL_CYCLES = 2000;
  localparam int STALL_BACKUP_EDGES = 256;
  localparam int BIST_STALL_GRACE = 8;
  localparam int READY_AFTER_RESET = 8;
  localparam int EVENT_LATENCY = 24;
  localparam int RELEASE_LATENCY = 28;

  // Sustained output the workload run must reach, samples per 1,000 cycles
  localparam int MIN_SAMPLES_PER_KCYCLE = 2500;

  // Ports
  logic clk;
  logic axil_clk;
  logic rst_n;
  logic axil_rst_n;
  logic [63:0] cs_data;
  logic cs_valid;
  logic cs_sop;
  logic cs_ready;
  logic [39:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic m_axis_tlast;
  logic m_axis_tuser;
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic bist_en;
  logic [3:0] bist_sel;
  logic bist_men;
  logic bist_wen;
  logic bist_ren;
  logic [8:0] bist_addr;
  logic [63:0] bist_din;
  logic [63:0] bist_bm;
  logic [63:0] bist_dout;
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  vdec_top dut (
    .clk(clk),
    .axil_clk(axil_clk),
    .rst_n(rst_n),
    .axil_rst_n(axil_rst_n),
    .cs_data(cs_data),
    .cs_valid(cs_valid),
    .cs_sop(cs_sop),
    .cs_ready(cs_ready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .bist_en(bist_en),
    .bist_sel(bist_sel),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm(bist_bm),
    .bist_dout(bist_dout),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks: axil_clk toggles on every rising clk edge
  real period_ns;

  initial begin : clocks
    clk = 1'b0;
    axil_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.333;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Run bookkeeping
  string test_name;
  string case_name;
  string case_folder;
  int error_count;
  bit finished;
  bit powered;
  longint cycle;
  longint release_cycle;
  longint watchdog_limit;
  logic [31:0] base_seed;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL test=%s: %0d checks failed", test_name, error_count);
      $finish;
    end
  endtask

  task automatic fail(input string message);
    if (!finished) begin
      error_count++;
      $display("BENCH FAIL test=%s case=%s cycle %0d: %s", test_name, case_name, cycle, message);
      if (error_count >= 10)
        finish_run();
    end
  endtask

  task automatic fatal(input string message);
    fail(message);
    finish_run();
  endtask

  always @(posedge clk)
    if (cycle > watchdog_limit)
      fatal($sformatf("watchdog: no verdict after %0d cycles", watchdog_limit));

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Case data, with a sentinel bit above every loaded field
  logic [71:0] stream_mem [MAX_WORDS + 1];
  logic [47:0] pixel_mem [MAX_BEATS + 1];
  logic [32:0] picture_mem [MAX_PICTURES + 1];
  logic [32:0] info_mem [9];
  logic [32:0] size_mem [2 * MAX_PICTURES + 1];

  int case_words;
  int case_beats;
  int case_pictures;
  logic [31:0] case_status;
  int case_increment;
  int last_good_picture;
  int picture_first_beat [MAX_PICTURES];
  int picture_beats [MAX_PICTURES];
  bit picture_aborted [MAX_PICTURES];
  int picture_first_word [MAX_PICTURES + 1];
  logic [15:0] picture_width [MAX_PICTURES];
  logic [15:0] picture_height [MAX_PICTURES];

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fatal({"cannot open ", path});
    $fclose(handle);
  endtask

  task automatic load_case(input string name);
    string folder;
    int loaded;
    int beat;
    int starts;

    folder = {case_folder, "/", name, "/"};
    case_name = name;
    require_file({folder, "stream.hex"});
    require_file({folder, "pixels.hex"});
    require_file({folder, "pictures.hex"});
    require_file({folder, "info.hex"});
    require_file({folder, "regs.hex"});

    foreach (stream_mem[i])
      stream_mem[i] = 72'h80_0000_0000_0000_0000;
    foreach (pixel_mem[i])
      pixel_mem[i] = 48'h8000_0000_0000;
    foreach (picture_mem[i])
      picture_mem[i] = 33'h1_0000_0000;
    foreach (info_mem[i])
      info_mem[i] = 33'h1_0000_0000;
    foreach (size_mem[i])
      size_mem[i] = 33'h1_0000_0000;
    $readmemh({folder, "stream.hex"}, stream_mem);
    $readmemh({folder, "pixels.hex"}, pixel_mem);
    $readmemh({folder, "pictures.hex"}, picture_mem);
    $readmemh({folder, "info.hex"}, info_mem);
    $readmemh({folder, "regs.hex"}, size_mem);

    // Header
    loaded = 0;
    while (loaded < 9 && !info_mem[loaded][32])
      loaded++;
    if (loaded < 7)
      fatal($sformatf("info.hex holds %0d entries, 7 needed", loaded));
    case_words = int'(info_mem[2][31:0]);
    case_beats = int'(info_mem[3][31:0]);
    case_pictures = int'(info_mem[4][31:0]);
    case_status = info_mem[5][31:0];
    case_increment = int'(info_mem[6][31:0]);
    if (case_words > MAX_WORDS || case_beats > MAX_BEATS || case_pictures > MAX_PICTURES || case_pictures < 1)
      fatal($sformatf("case of %0d words, %0d beats, %0d pictures does not fit the bench", case_words, case_beats, case_pictures));

    // Lengths against the header
    loaded = 0;
    while (loaded <= MAX_WORDS && !stream_mem[loaded][71])
      loaded++;
    if (loaded != case_words)
      fatal($sformatf("stream.hex holds %0d words, info.hex says %0d", loaded, case_words));
    loaded = 0;
    while (loaded <= MAX_BEATS && !pixel_mem[loaded][47])
      loaded++;
    if (loaded != case_beats)
      fatal($sformatf("pixels.hex holds %0d beats, info.hex says %0d", loaded, case_beats));
    loaded = 0;
    while (loaded <= MAX_PICTURES && !picture_mem[loaded][32])
      loaded++;
    if (loaded != case_pictures)
      fatal($sformatf("pictures.hex holds %0d pictures, info.hex says %0d", loaded, case_pictures));
    loaded = 0;
    while (loaded <= 2 * MAX_PICTURES && !size_mem[loaded][32])
      loaded++;
    if (loaded != 2 * case_pictures)
      fatal($sformatf("regs.hex holds %0d values for %0d pictures", loaded, case_pictures));

    // Pictures
    beat = 0;
    last_good_picture = -1;
    for (int picture = 0; picture < case_pictures; picture++) begin
      picture_first_beat[picture] = beat;
      picture_beats[picture] = int'(picture_mem[picture][23:0]);
      picture_aborted[picture] = picture_mem[picture][31];
      picture_width[picture] = size_mem[2 * picture][15:0];
      picture_height[picture] = size_mem[2 * picture + 1][15:0];
      beat += picture_beats[picture];
      if (!picture_aborted[picture])
        last_good_picture = picture;
    end
    if (beat != case_beats)
      fatal($sformatf("pictures.hex counts %0d beats, info.hex says %0d", beat, case_beats));

    // Marked words
    starts = 0;
    for (int word = 0; word < case_words; word++)
      if (stream_mem[word][64]) begin
        if (starts < MAX_PICTURES)
          picture_first_word[starts] = word;
        starts++;
      end
    if (starts != case_pictures || picture_first_word[0] != 0)
      fatal($sformatf("stream.hex marks %0d words for %0d pictures", starts, case_pictures));
    picture_first_word[case_pictures] = case_words;
  endtask

  // Codestream source
  int source_epoch;
  int source_epoch_seen;
  int source_ack;
  int source_restart;
  int source_stop;
  int source_valid_percent;
  bit source_pause;
  logic [31:0] source_seed;
  logic [31:0] source_random;
  int source_index;
  int source_next;

  always @(posedge clk) begin : source
    if (source_epoch != source_epoch_seen) begin
      source_epoch_seen = source_epoch;
      source_index = source_restart;
      source_random = source_seed | 32'd1;
      cs_valid <= 1'b0;
    end else begin
      if (cs_valid && cs_ready)
        source_index++;
      if (!cs_valid || cs_ready) begin
        source_random = next_random(source_random);
        if (!source_pause && source_index < source_stop && source_random % 100 < source_valid_percent) begin
          cs_valid <= 1'b1;
          cs_data <= stream_mem[source_index][63:0];
          cs_sop <= stream_mem[source_index][64];
        end else begin
          // Idle words carry noise, so a design that ignores cs_valid decodes garbage
          cs_valid <= 1'b0;
          cs_data <= {source_random, ~source_random};
          cs_sop <= source_random[7];
        end
      end
    end
    source_next <= source_index;
    source_ack <= source_epoch_seen;
  end

  // Pixel sink
  int sink_epoch;
  int sink_epoch_seen;
  int sink_ready_percent;
  bit sink_stall;
  logic [31:0] sink_seed;
  logic [31:0] sink_random;

  always @(posedge clk) begin : sink
    if (sink_epoch != sink_epoch_seen) begin
      sink_epoch_seen = sink_epoch;
      sink_random = sink_seed | 32'd1;
    end
    sink_random = next_random(sink_random);
    m_axis_tready <= !sink_stall && sink_random % 100 < sink_ready_percent;
  end

  // Output checker
  //
  // A beat is matched against every reading of the case that is still open.
  // An aborted picture may stop after any prefix of its beats, so a beat with
  // tuser can also start one of the following pictures.
  int hypothesis_picture [MAX_HYPOTHESES];
  int hypothesis_beat [MAX_HYPOTHESES];
  int hypothesis_count;
  int next_picture [MAX_HYPOTHESES];
  int next_beat [MAX_HYPOTHESES];
  int next_count;
  int check_epoch;
  int check_epoch_seen;
  int check_ack;
  bit check_done;
  int check_low_picture;
  int beats_total;
  int words_total;
  longint first_word_cycle;
  int beats_seen;
  longint first_beat_cycle;
  longint last_beat_cycle;
  longint first_beat_time;
  longint last_beat_time;

  function automatic logic [41:0] expected_beat(input int picture, input int beat);
    return pixel_mem[picture_first_beat[picture] + beat][41:0];
  endfunction

  function automatic string beat_text(input logic [41:0] beat);
    return $sformatf("tuser %0d tlast %0d Cb %03x Y %03x Cr %03x Y %03x",
                     beat[41], beat[40], beat[9:0], beat[19:10], beat[29:20], beat[39:30]);
  endfunction

  task automatic push_hypothesis(input int picture, input int beat);
    while (picture < case_pictures && !picture_aborted[picture] && beat >= picture_beats[picture]) begin
      picture++;
      beat = 0;
    end
    for (int h = 0; h < next_count; h++)
      if (next_picture[h] == picture && next_beat[h] == beat)
        return;
    if (next_count < MAX_HYPOTHESES) begin
      next_picture[next_count] = picture;
      next_beat[next_count] = beat;
      next_count++;
    end
  endtask

  task automatic adopt_hypotheses();
    hypothesis_count = next_count;
    for (int h = 0; h < next_count; h++) begin
      hypothesis_picture[h] = next_picture[h];
      hypothesis_beat[h] = next_beat[h];
    end
  endtask

  task automatic report_mismatch(input logic [41:0] seen);
    int picture;
    int beat;
    int line_beats;
    string where;

    picture = hypothesis_picture[0];
    beat = hypothesis_beat[0];
    if (picture >= case_pictures) begin
      fatal($sformatf("beat %0d of the case after the last picture: seen %s", beats_total, beat_text(seen)));
    end else begin
      line_beats = picture_width[picture] / 2;
      where = $sformatf("beat %0d of the case, picture %0d beat %0d (line %0d, beat %0d of the line)",
                        beats_total, picture, beat, beat / line_beats, beat % line_beats);
      if (beat < picture_beats[picture])
        fatal($sformatf("%s: expected %s, seen %s", where, beat_text(expected_beat(picture, beat)), beat_text(seen)));
      else
        fatal($sformatf("%s: expected the next picture, seen %s", where, beat_text(seen)));
    end
  endtask

  task automatic check_beat(input logic [41:0] seen);
    int picture;
    int beat;
    int later;

    next_count = 0;
    for (int h = 0; h < hypothesis_count; h++) begin
      picture = hypothesis_picture[h];
      beat = hypothesis_beat[h];
      if (picture < case_pictures && beat < picture_beats[picture] && expected_beat(picture, beat) == seen)
        push_hypothesis(picture, beat + 1);
      if (seen[41]) begin
        later = picture;
        while (later < case_pictures && picture_aborted[later]) begin
          later++;
          if (later < case_pictures && picture_beats[later] > 0 && expected_beat(later, 0) == seen)
            push_hypothesis(later, 1);
        end
      end
    end
    if (next_count == 0)
      report_mismatch(seen);
    adopt_hypotheses();
  endtask

  always @(posedge clk) begin : output_check
    bit done;
    int low;

    if (check_epoch != check_epoch_seen) begin
      check_epoch_seen = check_epoch;
      next_count = 0;
      push_hypothesis(0, 0);
      adopt_hypotheses();
      beats_total = 0;
      words_total = 0;
    end
    if (powered && rst_n && cs_valid && cs_ready) begin
      if (words_total == 0)
        first_word_cycle <= cycle;
      words_total++;
    end
    if (powered && rst_n && m_axis_tvalid && m_axis_tready) begin
      check_beat({m_axis_tuser, m_axis_tlast, m_axis_tdata});
      if (beats_total == 0) begin
        first_beat_cycle <= cycle;
        first_beat_time <= longint'($time);
      end
      last_beat_cycle <= cycle;
      last_beat_time <= longint'($time);
      beats_total++;
    end
    done = 1'b0;
    low = case_pictures;
    for (int h = 0; h < hypothesis_count; h++) begin
      if (hypothesis_picture[h] > last_good_picture)
        done = 1'b1;
      if (hypothesis_picture[h] < low)
        low = hypothesis_picture[h];
    end
    check_done <= done;
    check_low_picture <= low;
    beats_seen <= beats_total;
    check_ack <= check_epoch_seen;
  end

  // Core-domain port rules
  int core_reset_edges;
  bit beat_held;
  logic [41:0] held_beat;
  int input_blocked;
  longint last_progress_cycle;
  int release_edges;
  int words_since_reset;
  bit bist_since_reset;

  always @(posedge clk) begin : core_port_check
    if (!rst_n && (powered || core_reset_edges > 0) && (cs_ready || m_axis_tvalid))
      fail($sformatf("cs_ready %0d, m_axis_tvalid %0d while rst_n is low", cs_ready, m_axis_tvalid));
    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;

    // First cycles after a reset: no beat before a word, and the FIFO opens
    if (!rst_n) begin
      release_edges = 0;
      words_since_reset = 0;
      bist_since_reset = 1'b0;
    end else if (powered) begin
      if (m_axis_tvalid && words_since_reset == 0)
        fail("m_axis_tvalid high after a reset before any word was taken");
      if (!cs_ready && words_since_reset == 0 && !bist_since_reset && release_edges >= READY_AFTER_RESET)
        fail($sformatf("cs_ready still low %0d cycles after a reset with the FIFO empty", release_edges));
      release_edges++;
      if (cs_valid && cs_ready)
        words_since_reset++;
      if (bist_en)
        bist_since_reset = 1'b1;
    end

    // A presented beat stays until it is taken
    if (rst_n && beat_held) begin
      if (!m_axis_tvalid)
        fail($sformatf("m_axis_tvalid fell before m_axis_tready, beat %s", beat_text(held_beat)));
      else if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} != held_beat)
        fail($sformatf("beat changed while waiting for m_axis_tready: %s became %s",
                       beat_text(held_beat), beat_text({m_axis_tuser, m_axis_tlast, m_axis_tdata})));
    end
    beat_held = rst_n && m_axis_tvalid && !m_axis_tready;
    held_beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};

    if (powered && rst_n && $isunknown({cs_ready, m_axis_tvalid, m_axis_tdata, m_axis_tlast, m_axis_tuser, bist_dout, scan_out}))
      fail("core-domain output is X");

    input_blocked <= (cs_valid && !cs_ready) ? input_blocked + 1 : 0;
    if ((cs_valid && cs_ready) || (m_axis_tvalid && m_axis_tready))
      last_progress_cycle <= cycle;
  end

  // AXI4-Lite port rules
  int axil_reset_edges;
  bit response_held;
  logic [1:0] held_bresp;
  bit read_held;
  logic [33:0] held_read;
  int address_writes;
  int data_writes;
  int write_responses;
  int read_addresses;
  int read_responses;
  longint read_accept_cycle;

  always @(posedge axil_clk) begin : axil_port_check
    if (!axil_rst_n && (powered || axil_reset_edges > 0)
        && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid))
      fail($sformatf("AXI ready or valid high while axil_rst_n is low (aw %0d w %0d ar %0d b %0d r %0d)",
                     s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
    axil_reset_edges = axil_rst_n ? 0 : axil_reset_edges + 1;

    if (axil_rst_n && response_held && (!s_axil_bvalid || s_axil_bresp != held_bresp))
      fail("write response changed or fell before s_axil_bready");
    if (axil_rst_n && read_held && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} != held_read))
      fail("read response changed or fell before s_axil_rready");
    response_held = axil_rst_n && s_axil_bvalid && !s_axil_bready;
    held_bresp = s_axil_bresp;
    read_held = axil_rst_n && s_axil_rvalid && !s_axil_rready;
    held_read = {s_axil_rresp, s_axil_rdata};

    // Responses only for accepted requests
    if (!axil_rst_n) begin
      address_writes = 0;
      data_writes = 0;
      write_responses = 0;
      read_addresses = 0;
      read_responses = 0;
    end else begin
      if (s_axil_bvalid && s_axil_bready) begin
        write_responses++;
        if (write_responses > address_writes || write_responses > data_writes)
          fail("write response without an accepted address and data");
      end
      if (s_axil_rvalid && s_axil_rready) begin
        read_responses++;
        if (read_responses > read_addresses)
          fail("read response without an accepted address");
      end
      if (s_axil_awvalid && s_axil_awready)
        address_writes++;
      if (s_axil_wvalid && s_axil_wready)
        data_writes++;
      if (s_axil_arvalid && s_axil_arready) begin
        read_addresses++;
        read_accept_cycle = cycle;
      end
    end

    if (powered && axil_rst_n && $isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
                                              s_axil_arready, s_axil_rvalid, s_axil_rdata, s_axil_rresp}))
      fail("AXI output is X");
  end

  // BIST checker
  //
  // It samples the BIST bus as the design does, keeps the words written
  // since bist_en rose, and expects every accepted read 5 cycles after the
  // sampling edge, which the bench sees at the sixth edge.
  logic [63:0] bist_value [int];
  logic [63:0] bist_known [int];
  longint return_cycle [MAX_RETURNS];
  logic [63:0] return_value [MAX_RETURNS];
  logic [63:0] return_known [MAX_RETURNS];
  logic [3:0] return_select [MAX_RETURNS];
  logic [8:0] return_address [MAX_RETURNS];
  int return_count;
  logic bist_en_last;
  logic bist_en_before;
  logic [3:0] bist_sel_last;
  logic [3:0] bist_sel_before;
  logic [63:0] bist_dout_last;
  int stall_edges;
  int stall_valid_edges;
  int stall_words;
  int bist_returns;
  bit bist_dout_clean;

  function automatic logic [63:0] bist_width(input logic [3:0] select);
    return select >= 4'd8 ? 64'h0000_0000_FFFF_FFFF : 64'hFFFF_FFFF_FFFF_FFFF;
  endfunction

  function automatic int bist_key(input logic [3:0] select, input logic [8:0] address);
    logic [8:0] word;
    word = (select == 4'd8 || select == 4'd9) ? {1'b0, address[7:0]} : address;
    return int'(select) * 512 + int'(word);
  endfunction

  always @(posedge clk) begin : bist_check
    bit returned;
    bit guard;
    int key;
    logic [63:0] width;
    logic [63:0] value;
    logic [63:0] known;

    if (!powered || !rst_n) begin
      if (powered && bist_dout != 64'd0)
        fail($sformatf("bist_dout reads %016x during a core reset", bist_dout));
      return_count = 0;
      bist_dout_clean = 1'b1;
      bist_value.delete();
      bist_known.delete();
    end else begin
      // Returns, with bist_dout zero from reset to the first of them
      returned = 1'b0;
      for (int r = 0; r < return_count; r++)
        if (return_cycle[r] == cycle) begin
          returned = 1'b1;
          bist_dout_clean = 1'b0;
          bist_returns++;
          if ((bist_dout & return_known[r]) != (return_value[r] & return_known[r]))
            fail($sformatf("bist_sel %0d address %03x read: expected %016x under mask %016x, bist_dout %016x (previous %016x)",
                           return_select[r], return_address[r], return_value[r], return_known[r], bist_dout, bist_dout_last));
        end
      if (!returned && bist_dout != bist_dout_last)
        fail($sformatf("bist_dout changed from %016x to %016x with no read due", bist_dout_last, bist_dout));
      if (bist_dout_clean && bist_dout != 64'd0)
        fail($sformatf("bist_dout reads %016x after a reset before any BIST read", bist_dout));
      for (int r = 0; r < return_count; r++)
        if (return_cycle[r] <= cycle) begin
          return_count--;
          return_cycle[r] = return_cycle[return_count];
          return_value[r] = return_value[return_count];
          return_known[r] = return_known[return_count];
          return_select[r] = return_select[return_count];
          return_address[r] = return_address[return_count];
          r--;
        end

      // Requests sampled at this edge, dropped around a change of bist_en or bist_sel
      guard = bist_en != bist_en_last || bist_sel != bist_sel_last
              || bist_en_last != bist_en_before || bist_sel_last != bist_sel_before;
      if (bist_en && bist_men && !guard && (bist_wen || bist_ren)) begin
        key = bist_key(bist_sel, bist_addr);
        width = bist_width(bist_sel);
        if (!bist_value.exists(key)) begin
          bist_value[key] = 64'd0;
          bist_known[key] = 64'd0;
        end
        if (bist_wen && bist_sel != 4'd15) begin
          bist_value[key] = (bist_value[key] & ~(bist_bm & width)) | (bist_din & bist_bm & width);
          bist_known[key] = bist_known[key] | (bist_bm & width);
        end
        if (bist_ren) begin
          value = bist_sel == 4'd15 ? 64'd0 : bist_value[key];
          known = bist_sel == 4'd15 ? ~64'd0 : (bist_known[key] | ~width);
          if (return_count == MAX_RETURNS)
            fatal("too many BIST reads in flight for the checker");
          return_cycle[return_count] = cycle + 6;
          return_value[return_count] = value & width;
          return_known[return_count] = known;
          return_select[return_count] = bist_sel;
          return_address[return_count] = bist_addr;
          return_count++;
        end
      end
      if (!bist_en) begin
        bist_value.delete();
        bist_known.delete();
      end

      // The core stalls while bist_en is high, so cs_ready must fall once the skid buffer is full
      if (bist_en) begin
        stall_edges++;
        stall_valid_edges = cs_valid ? stall_valid_edges + 1 : 0;
        if (cs_valid && cs_ready)
          stall_words++;
        if (stall_edges > BIST_STALL_GRACE && stall_valid_edges > BIST_STALL_GRACE && cs_ready)
          fail($sformatf("cs_ready high %0d cycles into a BIST stall", stall_edges));
        if (stall_words == BIST_STALL_GRACE)
          fail($sformatf("%0d words accepted during a BIST stall", stall_words));
      end else begin
        stall_edges = 0;
        stall_valid_edges = 0;
        stall_words = 0;
      end
    end
    bist_dout_last = bist_dout;
    bist_en_before = bist_en_last;
    bist_sel_before = bist_sel_last;
    bist_en_last = bist_en;
    bist_sel_last = bist_sel;
  end

  // Sequencer timing
  //
  // A task waiting on an edge can resume before or after the design's
  // nonblocking updates at that edge, so we run tasks just after each edge
  // and read design outputs from snapshots taken at the edge.
  localparam realtime SETTLE = 0.001;

  logic sampled_awready;
  logic sampled_wready;
  logic sampled_bvalid;
  logic [1:0] sampled_bresp;
  logic sampled_arready;
  logic sampled_rvalid;
  logic [31:0] sampled_rdata;
  logic [1:0] sampled_rresp;
  logic [63:0] sampled_bist_dout;

  always @(posedge axil_clk) begin
    sampled_awready <= s_axil_awready;
    sampled_wready <= s_axil_wready;
    sampled_bvalid <= s_axil_bvalid;
    sampled_bresp <= s_axil_bresp;
    sampled_arready <= s_axil_arready;
    sampled_rvalid <= s_axil_rvalid;
    sampled_rdata <= s_axil_rdata;
    sampled_rresp <= s_axil_rresp;
  end

  always @(posedge clk)
    sampled_bist_dout <= bist_dout;

  task automatic clk_step();
    @(posedge clk);
    #(SETTLE);
  endtask

  task automatic axil_step();
    @(posedge axil_clk);
    #(SETTLE);
  endtask

  // AXI4-Lite master
  int axi_response_delay;
  logic [31:0] axi_random;

  function automatic int response_wait();
    if (axi_response_delay == 0)
      return 0;
    axi_random = next_random(axi_random);
    return int'(axi_random % (axi_response_delay + 1));
  endfunction

  // Called at an axil_clk step. A positive skew holds W back
  // by that many cycles, a negative one holds AW back.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input int skew);
    int address_wait;
    int data_wait;
    int response_delay;
    int edges;
    bit address_done;
    bit data_done;
    bit response_done;

    address_wait = skew < 0 ? -skew : 0;
    data_wait = skew > 0 ? skew : 0;
    response_delay = response_wait();
    address_done = 1'b0;
    data_done = 1'b0;
    response_done = 1'b0;
    edges = 0;
    s_axil_awaddr <= address;
    s_axil_wdata <= data;
    s_axil_wstrb <= strobe;
    s_axil_awvalid <= address_wait == 0;
    s_axil_wvalid <= data_wait == 0;
    s_axil_bready <= response_delay == 0;
    while (!response_done) begin
      axil_step();
      edges++;
      if (sampled_bvalid && s_axil_bready) begin
        response_done = 1'b1;
        if (!address_done || !data_done)
          fail($sformatf("write to %03x answered before address and data were taken", address));
        if (sampled_bresp != 2'b00)
          fail($sformatf("write to %03x answered %0d, not OKAY", address, sampled_bresp));
      end
      if (s_axil_awvalid && sampled_awready)
        address_done = 1'b1;
      if (s_axil_wvalid && sampled_wready)
        data_done = 1'b1;
      if (address_wait > 0)
        address_wait--;
      if (data_wait > 0)
        data_wait--;
      if (sampled_bvalid && response_delay > 0)
        response_delay--;
      s_axil_awvalid <= !address_done && address_wait == 0;
      s_axil_wvalid <= !data_done && data_wait == 0;
      s_axil_bready <= !response_done && response_delay == 0;
      if (edges > AXI_LIMIT)
        fatal($sformatf("write to %03x not answered in %0d AXI cycles (aw %0d w %0d)", address, AXI_LIMIT, address_done, data_done));
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int response_delay;
    int edges;
    bit address_done;
    bit response_done;

    response_delay = response_wait();
    address_done = 1'b0;
    response_done = 1'b0;
    edges = 0;
    data = 32'd0;
    s_axil_araddr <= address;
    s_axil_arvalid <= 1'b1;
    s_axil_rready <= response_delay == 0;
    while (!response_done) begin
      axil_step();
      edges++;
      if (sampled_rvalid && s_axil_rready) begin
        response_done = 1'b1;
        data = sampled_rdata;
        if (!address_done)
          fail($sformatf("read of %03x answered before its address was taken", address));
        if (sampled_rresp != 2'b00)
          fail($sformatf("read of %03x answered %0d, not OKAY", address, sampled_rresp));
      end
      if (s_axil_arvalid && sampled_arready)
        address_done = 1'b1;
      if (sampled_rvalid && response_delay > 0)
        response_delay--;
      s_axil_arvalid <= !address_done;
      s_axil_rready <= !response_done && response_delay == 0;
      if (edges > AXI_LIMIT)
        fatal($sformatf("read of %03x not answered in %0d AXI cycles", address, AXI_LIMIT));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    axil_step();
    axi_read(address, data);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hF, input int skew = 0);
    axil_step();
    axi_write(address, data, strobe, skew);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(address, value);
    if (value != expected)
      fail($sformatf("%s: register %03x reads %08x, expected %08x", what, address, value, expected));
  endtask

  task automatic expect_status(input logic [31:0] expected, input string what);
    expect_register(REG_STATUS, expected, {"STATUS ", what});
  endtask

  // Event to register latency
  //
  // An edge is numbered by the value of cycle that the monitors see at it,
  // which is one below what a task sees just after it. A task that has just
  // stepped past the event's edge therefore passes cycle - 1.
  task automatic check_latency(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                               input longint event_cycle, input int bound, input string what);
    logic [31:0] value;
    longint latency;
    int delay;

    // R must be taken at once for the next AR to go in two axil_clk cycles later
    delay = axi_response_delay;
    axi_response_delay = 0;
    do begin
      axi_read(address, value);
      latency = read_accept_cycle - event_cycle;
    end while ((value & mask) != expected && latency <= 4 * bound);
    axi_response_delay = delay;

    if ((value & mask) != expected)
      fail($sformatf("%s: register %03x still reads %08x %0d cycles after the event, expected %08x under %08x",
                     what, address, value, latency, expected, mask));
    else if (latency > bound)
      fail($sformatf("%s shows in a read accepted %0d cycles after the event, at most %0d allowed", what, latency, bound));
    else
      $display("case %s: %s shows in a read accepted %0d cycles after the event", case_name, what, latency);
  endtask

  task automatic program_size(input int picture);
    write_register(REG_WIDTH, {16'd0, picture_width[picture]});
    write_register(REG_HEIGHT, {16'd0, picture_height[picture]});
  endtask

  // Decoding a case
  int pictures_before;
  int gate_next;
  bit gating;
  longint case_start_cycle;
  bit poll_stop;
  bit poll_running;

  task automatic start_case(input int valid_percent, input int ready_percent, input logic [31:0] seed);
    logic [31:0] value;

    read_register(REG_PICTURES, value);
    pictures_before = int'(value[15:0]);
    program_size(0);
    start_stream(valid_percent, ready_percent, seed);
  endtask

  task automatic start_stream(input int valid_percent, input int ready_percent, input logic [31:0] seed);
    // Pictures of another size wait until the size has been written
    gating = 1'b0;
    for (int picture = 1; picture < case_pictures; picture++)
      if (picture_width[picture] != picture_width[picture - 1] || picture_height[picture] != picture_height[picture - 1])
        gating = 1'b1;
    gate_next = gating ? 1 : case_pictures;

    clk_step();
    check_epoch <= check_epoch + 1;
    source_restart <= 0;
    source_stop <= picture_first_word[gate_next];
    source_valid_percent <= valid_percent;
    source_seed <= seed;
    source_pause <= 1'b0;
    source_epoch <= source_epoch + 1;
    sink_ready_percent <= ready_percent;
    sink_seed <= seed ^ 32'h9E37_79B9;
    sink_epoch <= sink_epoch + 1;
    do
      clk_step();
    while (check_ack != check_epoch || source_ack != source_epoch);
    case_start_cycle = cycle;
  endtask

  task automatic report_stuck();
    int picture;
    int beat;

    picture = hypothesis_picture[0];
    beat = hypothesis_beat[0];
    fatal($sformatf("no progress for %0d cycles: next beat is picture %0d beat %0d, %0d of %0d words taken, cs_valid %0d cs_ready %0d m_axis_tvalid %0d",
                    IDLE_LIMIT, picture, beat, source_next, case_words, cs_valid, cs_ready, m_axis_tvalid));
  endtask

  task automatic wait_case_done();
    forever begin
      clk_step();
      if (check_done && source_next >= source_stop && gate_next >= case_pictures)
        break;
      if (gating && gate_next < case_pictures && check_low_picture >= gate_next) begin
        program_size(gate_next);
        clk_step();
        source_stop <= picture_first_word[gate_next + 1];
        gate_next++;
      end
      if (!sink_stall && !bist_en && cycle - last_progress_cycle > IDLE_LIMIT)
        report_stuck();
    end

    // The poller owns the AXI port, and a case that ends aborted has no last beat to count from
    if (!poll_running && last_good_picture == case_pictures - 1)
      check_latency(REG_PICTURES, 32'h0000_FFFF, 32'((pictures_before + case_increment) & 16'hFFFF), last_beat_cycle,
                    EVENT_LATENCY, "PICTURES after the last beat");
  endtask

  // STATUS is read alongside the decode and may only show the case's own flags
  task automatic wait_case_done_polling();
    if (gating)
      fatal("STATUS polling with per-picture sizes");
    poll_stop = 1'b0;
    poll_running = 1'b1;
    fork
      begin : poller
        logic [31:0] value;
        bit reported;
        reported = 1'b0;
        while (!poll_stop) begin
          read_register(REG_STATUS, value);
          if ((value & ~(case_status & ERROR_FLAGS)) != 32'd0 && !reported) begin
            fail($sformatf("STATUS reads %08x during the decode, the case raises only %08x", value, case_status & ERROR_FLAGS));
            reported = 1'b1;
          end
          repeat (16) axil_step();
        end
        poll_running = 1'b0;
      end
    join_none
    wait_case_done();
    poll_stop = 1'b1;
    wait (!poll_running);
  endtask

  // Flags: STATUS must hold the case's flags plus extra, and is then cleared
  // unless keep is set. Wrong flags are cleared too, so the next case starts clean.
  task automatic finish_case(input logic [31:0] extra = 32'd0, input bit keep = 1'b0);
    logic [31:0] expected;
    logic [31:0] value;
    int increment;

    repeat (DRAIN_CYCLES) clk_step();
    expected = (case_status & ERROR_FLAGS) | extra;
    read_register(REG_STATUS, value);
    if (value != expected)
      fail($sformatf("STATUS after the case: register %03x reads %08x, expected %08x", REG_STATUS, value, expected));
    if ((expected | value) != 32'd0 && !keep) begin
      write_register(REG_STATUS, expected | value);
      expect_status(32'd0, "after clearing the case's flags");
    end
    read_register(REG_PICTURES, value);
    increment = (int'(value[15:0]) - pictures_before) & 16'hFFFF;
    if (increment != case_increment)
      fail($sformatf("PICTURES rose by %0d, expected %0d", increment, case_increment));
    $display("case %s: %0d pictures, %0d beats, %0d words in %0d cycles", case_name, case_pictures,
             case_beats, case_words, cycle - case_start_cycle);
  endtask

  task automatic decode_case(input string name, input int valid_percent = 100, input int ready_percent = 100,
                             input logic [31:0] seed = 1, input bit poll = 1'b0);
    load_case(name);
    start_case(valid_percent, ready_percent, seed);
    if (poll)
      wait_case_done_polling();
    else
      wait_case_done();
    finish_case();
  endtask

  task automatic wait_beats(input int beats);
    while (beats_seen < beats) begin
      clk_step();
      if (check_done)
        fatal($sformatf("case ended before beat %0d", beats));
      if (cycle - last_progress_cycle > IDLE_LIMIT)
        report_stuck();
    end
  endtask

  // Power-on
  task automatic power_on();
    logic [31:0] value;

    repeat (8) clk_step();
    axil_step();
    rst_n <= 1'b1;
    axil_rst_n <= 1'b1;
    powered <= 1'b1;
    release_cycle = cycle;
    repeat (32) clk_step();

    // CORE_RESET may or may not be raised by the power-on reset, so it is cleared here
    read_register(REG_STATUS, value);
    if ((value & ~CORE_RESET_FLAG) != 32'd0)
      fail($sformatf("STATUS reads %08x after reset", value));
    if (value != 32'd0)
      write_register(REG_STATUS, value);
    expect_status(32'd0, "after reset");
  endtask

  // BIST bus
  task automatic bist_cycle(input bit enable, input bit write, input bit read, input logic [8:0] address,
                            input logic [63:0] data, input logic [63:0] mask);
    bist_men <= enable;
    bist_wen <= write;
    bist_ren <= read;
    bist_addr <= address;
    bist_din <= data;
    bist_bm <= mask;
    clk_step();
    bist_men <= 1'b0;
    bist_wen <= 1'b0;
    bist_ren <= 1'b0;
  endtask

  task automatic bist_request(input bit write, input logic [8:0] address, input logic [63:0] data, input logic [63:0] mask);
    bist_cycle(1'b1, write, !write, address, data, mask);
  endtask

  task automatic bist_write(input logic [8:0] address, input logic [63:0] data, input logic [63:0] mask = '1);
    bist_request(1'b1, address, data, mask);
  endtask

  task automatic bist_read(input logic [8:0] address);
    bist_request(1'b0, address, 64'd0, 64'd0);
  endtask

  task automatic bist_read_word(input logic [8:0] address, output logic [63:0] data);
    bist_read(address);
    repeat (6) clk_step();
    data = sampled_bist_dout;
  endtask

  // Accesses in the cycle of a change and the next one are dropped, so two cycles pass
  task automatic bist_select(input logic [3:0] select);
    clk_step();
    bist_en <= 1'b1;
    bist_sel <= select;
    repeat (2) clk_step();
  endtask

  task automatic bist_leave();
    repeat (7) clk_step();
    bist_en <= 1'b0;
    bist_sel <= 4'd0;
    repeat (4) clk_step();
  endtask

  // Read a word, invert it and restore it, with a write and a read offered
  // with bist_men low in between, which must change neither the word nor bist_dout
  task automatic bist_restore_quiet(input logic [8:0] address);
    logic [63:0] original;
    bist_read_word(address, original);
    bist_write(address, ~original);
    bist_read(address);
    bist_cycle(1'b0, 1'b1, 1'b0, address, original, '1);
    bist_read(address);
    bist_write(address, original);
    bist_cycle(1'b0, 1'b0, 1'b1, address, 64'd0, 64'd0);
    bist_read(address);
  endtask

  function automatic logic [63:0] bist_pattern(input logic [3:0] select, input int index);
    logic [7:0] tag;
    tag = {select, 4'(index)};
    return {tag, ~tag, 16'hC3A5 ^ {tag, tag}, tag ^ 8'h5A, 8'(index * 37), 16'h0F1E ^ {~tag, tag}};
  endfunction

  function automatic logic [8:0] pattern_address(input int index);
    return index == 0 ? 9'd0 : 9'd1 << (index - 1);
  endfunction

  // Every address bit, a byte-masked write and the FIFO's ignored address bit
  task automatic bist_pattern_test(input logic [3:0] select);
    bist_select(select);
    for (int index = 0; index < 10; index++)
      bist_write(pattern_address(index), bist_pattern(select, index));
    for (int index = 0; index < 10; index++)
      bist_read(pattern_address(index));
    bist_write(9'h0AA, bist_pattern(select, 10));
    bist_write(9'h0AA, bist_pattern(select, 11), 64'hFF00_0F0F_00FF_F0F0);
    bist_read(9'h0AA);
    bist_write(9'h155, bist_pattern(select, 12));
    bist_read(9'h055);
    bist_read(9'h155);

    // bist_men low: the write must not land and the read must not return
    bist_cycle(1'b0, 1'b1, 1'b0, pattern_address(1), ~bist_pattern(select, 1), '1);
    bist_cycle(1'b0, 1'b0, 1'b1, pattern_address(2), 64'd0, 64'd0);
    repeat (6) clk_step();
    bist_read(pattern_address(1));
    bist_cycle(1'b0, 1'b1, 1'b1, pattern_address(3), ~bist_pattern(select, 3), '1);
    repeat (6) clk_step();
    bist_read(pattern_address(3));
    repeat (7) clk_step();
  endtask

  // Words that no picture uses: buffer words 2044 to 2047, count store words
  // 242 to 255 of each parity, row store addresses above 480
  function automatic int spare_words(input logic [3:0] select);
    return select < 4'd8 ? 1 : 2;
  endfunction

  function automatic logic [8:0] spare_address(input logic [3:0] select, input int index);
    if (select == 4'd10)
      return index == 0 ? 9'd255 : 9'd511;
    return index == 0 ? 9'd511 : 9'd497;
  endfunction

  function automatic logic [63:0] spare_pattern(input logic [3:0] select, input int index);
    return {16'hA55A ^ 16'(select), 16'(index) ^ 16'h3C3C, 16'h0FF0 ^ {12'd0, select}, 16'h9669 + 16'(index)};
  endfunction

  task automatic bist_spare_fill();
    for (int select = 0; select < 15; select++) begin
      if (select == 8 || select == 9)
        continue;
      bist_select(4'(select));
      for (int index = 0; index < spare_words(4'(select)); index++)
        bist_write(spare_address(4'(select), index), spare_pattern(4'(select), index));
    end
    bist_leave();
  endtask

  // The decoder never writes outside its layout, so the spare words keep what BIST left
  task automatic bist_spare_check(input string when);
    logic [63:0] value;
    logic [63:0] expected;
    logic [8:0] address;

    for (int select = 0; select < 15; select++) begin
      if (select == 8 || select == 9)
        continue;
      bist_select(4'(select));
      for (int index = 0; index < spare_words(4'(select)); index++) begin
        address = spare_address(4'(select), index);
        bist_read_word(address, value);
        expected = spare_pattern(4'(select), index) & bist_width(4'(select));
        if (value != expected)
          fail($sformatf("spare word %03x of bist_sel %0d %s: reads %016x, BIST left %016x",
                         address, select, when, value, expected));
      end
    end
    bist_leave();
  endtask

  // Writes and a read sampled during a change of bist_sel must not happen
  task automatic bist_guard_test();
    logic [63:0] scratch;
    bist_select(4'd3);
    bist_write(9'h033, bist_pattern(4'd3, 13));
    bist_select(4'd2);
    bist_write(9'h033, bist_pattern(4'd2, 13));
    bist_read_word(9'h033, scratch);
    clk_step();
    bist_sel <= 4'd3;
    bist_men <= 1'b1;
    bist_wen <= 1'b1;
    bist_addr <= 9'h033;
    bist_din <= bist_pattern(4'd1, 14);
    bist_bm <= '1;
    clk_step();
    bist_din <= bist_pattern(4'd1, 15);
    clk_step();
    bist_wen <= 1'b0;
    bist_ren <= 1'b0;
    bist_men <= 1'b0;
    bist_read_word(9'h033, scratch);
    clk_step();
    bist_sel <= 4'd2;
    bist_men <= 1'b1;
    bist_ren <= 1'b1;
    bist_addr <= 9'h000;
    clk_step();
    clk_step();
    bist_men <= 1'b0;
    bist_ren <= 1'b0;
    repeat (8) clk_step();
    bist_read_word(9'h033, scratch);
  endtask

  // Runs
  task automatic run_workload();
    string name;
    longint span;
    longint rate;

    if (!$value$plusargs("case=%s", name))
      name = "workload";
    load_case(name);

    // Four cycles a beat, so that a full-height picture (about 1.6 cycles a beat) can finish
    if (watchdog_limit < 4 * longint'(case_beats))
      watchdog_limit = 4 * longint'(case_beats);

    start_case(100, 100, 1);
    wait_case_done();
    finish_case();

    span = last_beat_cycle - first_beat_cycle;
    if (span <= 0)
      fatal("workload shows no span of beats");
    rate = longint'(beats_seen) * 4 * 1000 / span;
    $display("FIGURE out_samples_per_kcycle %0d", rate);
    $display("FIGURE cycles %0d", last_beat_cycle - release_cycle);
    $display("FIGURE first_beat_cycles %0d", first_beat_cycle - first_word_cycle);
    if (rate < MIN_SAMPLES_PER_KCYCLE)
      fail($sformatf("workload sustains %0d samples per 1,000 cycles, at least %0d are required", rate, MIN_SAMPLES_PER_KCYCLE));
  endtask

  task automatic run_basic();
    decode_case("small_raw");
    decode_case("small_vert");
    decode_case("sizes");
  endtask

  task automatic run_backpressure();
    int valid_percent [3] = '{50, 85, 25};
    int ready_percent [3] = '{50, 25, 85};
    axi_response_delay = 3;
    for (int round = 0; round < 3; round++) begin
      decode_case("backpressure", valid_percent[round], ready_percent[round], base_seed + round);
      decode_case("small_vert", ready_percent[round], valid_percent[round], base_seed + 7 * round + 3);
    end
  endtask

  // Reset the core in the middle of small_vert. With resume clear the source
  // rewinds and offers the first word in the first cycle after the reset;
  // with it set the rest of the lost picture is sent first and must be dropped.
  task automatic core_reset_round(input bit resume);
    logic [31:0] value;
    longint reset_edge;

    load_case("small_vert");
    start_case(100, 100, base_seed);
    if (resume) begin
      while (source_next < case_words / 2)
        clk_step();
    end else begin
      wait_beats(picture_beats[0] / 3);
    end

    clk_step();
    rst_n <= 1'b0;
    reset_edge = cycle - 1;
    check_epoch <= check_epoch + 1;
    if (!resume) begin
      source_pause <= 1'b1;
      source_restart <= 0;
      source_epoch <= source_epoch + 1;
    end
    check_latency(REG_STATUS, CORE_RESET_FLAG, CORE_RESET_FLAG, reset_edge, EVENT_LATENCY, "CORE_RESET after rst_n falls");
    read_register(REG_WIDTH, value);
    if (value != {16'd0, picture_width[0]})
      fail($sformatf("WIDTH reads %08x during a core reset, %0d was written", value, picture_width[0]));
    repeat (4) clk_step();
    source_pause <= 1'b0;
    clk_step();
    rst_n <= 1'b1;

    if (resume) begin
      while (source_next < source_stop)
        clk_step();
      repeat (20) clk_step();
      source_restart <= 0;
      source_epoch <= source_epoch + 1;
      do
        clk_step();
      while (source_ack != source_epoch);
    end
    wait_case_done();
    finish_case(CORE_RESET_FLAG);
  endtask

  task automatic run_core_reset();
    core_reset_round(1'b0);
    core_reset_round(1'b1);
    decode_case("small_raw");
  endtask

  // Reset the AXI side twice during the first picture of backpressure, once
  // with a read and once with a write offered in the first cycle after it.
  task automatic axil_reset_pulse();
    axil_step();
    axil_rst_n <= 1'b0;
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid <= 1'b0;
    s_axil_arvalid <= 1'b0;
    s_axil_bready <= 1'b0;
    s_axil_rready <= 1'b0;
    repeat (6) axil_step();
    axil_rst_n <= 1'b1;
  endtask

  task automatic run_axil_reset();
    logic [31:0] value;

    load_case("backpressure");
    start_case(100, 100, base_seed);
    wait_beats(picture_beats[0] / 4);

    axil_reset_pulse();
    axi_read(REG_WIDTH, value);
    if (value != 32'd1920)
      fail($sformatf("WIDTH reads %08x in the first access after an AXI reset, expected 1920", value));
    expect_register(REG_HEIGHT, 32'd1080, "HEIGHT after an AXI reset");
    expect_register(REG_ID, ID_VALUE, "ID after an AXI reset");
    expect_status(32'd0, "after an AXI reset");
    expect_register(REG_PICTURES, 32'd0, "PICTURES after an AXI reset");

    axil_reset_pulse();
    axi_write(REG_HEIGHT, 32'h0000_0246, 4'hF, 0);
    expect_register(REG_HEIGHT, 32'h0000_0246, "HEIGHT written in the first access after an AXI reset");
    expect_register(REG_WIDTH, 32'd1920, "WIDTH after the second AXI reset");
    if (check_low_picture != 0)
      fail("first picture ended before the AXI reset checks, so they prove nothing");

    pictures_before = 0;
    wait_case_done();
    finish_case();

    // A picture that starts while the AXI side is in reset keeps the size already loaded
    decode_case("small_raw");
    axil_step();
    axil_rst_n <= 1'b0;
    start_stream(100, 100, base_seed);
    wait_beats(1);
    axil_step();
    axil_rst_n <= 1'b1;
    pictures_before = 0;
    wait_case_done();
    finish_case();

    for (int held = 1; held < 7; held++)
      axil_held_round(held);
  endtask

  // Picture 0 of short_run loads the size 64x2 with the AXI side up. Then
  // the AXI side goes into reset, and the next held pictures must decode
  // with that size and all count once it comes out.
  task automatic axil_held_round(input int held);
    logic [31:0] value;
    int beats;
    longint release_edge;

    load_case("short_run");
    start_case(100, 100, base_seed);

    // Picture 0 alone: its 61 words outlast the few cycles start_case takes
    source_stop <= picture_first_word[1];
    wait_beats(picture_beats[0]);
    repeat (DRAIN_CYCLES) clk_step();
    read_register(REG_PICTURES, value);
    if (int'(value[15:0]) != ((pictures_before + 1) & 16'hFFFF))
      fail($sformatf("PICTURES reads %0d after one more picture, expected %0d", value[15:0], pictures_before + 1));

    // Asserted halfway through a low phase of clk, away from both clock edges
    clk_step();
    #(period_ns * 0.75);
    axil_rst_n = 1'b0;
    repeat (10) clk_step();
    source_stop <= picture_first_word[held + 1];
    beats = picture_first_beat[held] + picture_beats[held];
    while (beats_seen < beats) begin
      clk_step();
      if (cycle - last_progress_cycle > IDLE_LIMIT)
        report_stuck();
    end
    repeat (200) clk_step();

    // Released just after an axil_clk edge, the latest phase for the reset synchronizer
    axil_step();
    axil_rst_n <= 1'b1;
    release_edge = cycle - 1;
    check_latency(REG_PICTURES, 32'h0000_FFFF, held, release_edge, RELEASE_LATENCY, "PICTURES after the release of axil_rst_n");
    repeat (DRAIN_CYCLES) clk_step();
    expect_register(REG_PICTURES, held, $sformatf("PICTURES after %0d pictures decoded in an AXI reset", held));
    expect_status(32'd0, "after pictures decoded in an AXI reset");
    $display("case %s: %0d pictures decoded in an AXI reset", case_name, held);
  endtask

  task automatic run_errors();
    string names [12] = '{"err_marker", "err_size", "err_sign", "err_sign_last", "err_count",
                          "err_count_long", "err_count_next_last", "err_count_last",
                          "err_length", "err_prclen", "err_truncated", "err_eop"};
    // HEIGHT is written again between the pictures of these two, which the
    // STATUS poller cannot share the port with, so STATUS is read at the end
    string sized [2] = '{"err_height_odd", "err_height_tall"};
    foreach (names[i])
      decode_case(names[i], 100, 100, base_seed, 1'b1);
    foreach (sized[i])
      decode_case(sized[i], 100, 100, base_seed, 1'b0);
  endtask

  // One STATUS read, long after the one-cycle SIGN event
  task automatic run_event();
    string names [2] = '{"err_sign", "err_sign_last"};
    foreach (names[i]) begin
      load_case(names[i]);
      start_case(100, 100, base_seed);
      wait_case_done();
      repeat (2000) clk_step();
      finish_case();
    end
  endtask

  // One buffer bank and one other macro, at addresses below the spare words
  task automatic bist_traffic_session(input int session);
    bist_select(4'(session % 8));
    bist_restore_quiet(9'((session * 37 + 5) % 480));
    bist_select(4'(8 + session % 8));
    bist_restore_quiet(9'((session * 53 + 11) % 480));
    bist_leave();
  endtask

  task automatic run_bist();
    int sessions;
    int returns;
    longint next_session;

    bist_spare_fill();

    // Short sessions all through a 1920-wide decode, spaced unevenly so that
    // every phase of the decode meets a stall with every kind of macro
    load_case("largest_count");
    start_case(100, 100, base_seed);
    sessions = 0;
    returns = bist_returns;
    next_session = case_start_cycle + 40;
    while (!check_done) begin
      clk_step();
      if (cycle >= next_session && !check_done) begin
        bist_traffic_session(sessions);
        sessions++;
        next_session = cycle + 50 + (sessions * 29) % 97;
      end
      if (cycle - last_progress_cycle > IDLE_LIMIT)
        report_stuck();
    end
    $display("%0d BIST sessions during largest_count", sessions);
    if (sessions < 40)
      fail($sformatf("only %0d BIST sessions fitted into the decode", sessions));
    if (bist_returns - returns < 8 * sessions)
      fail($sformatf("%0d BIST reads returned in %0d sessions", bist_returns - returns, sessions));
    wait_case_done();
    finish_case();
    bist_spare_check("after largest_count");

    // Idle: patterns on every macro, then the guard cycles
    returns = bist_returns;
    for (int select = 0; select < 16; select++)
      bist_pattern_test(4'(select));
    bist_guard_test();
    bist_leave();
    if (bist_returns - returns < 16 * 15)
      fail($sformatf("only %0d BIST reads returned with the decoder idle", bist_returns - returns));

    // The decoder must still work on the rewritten memories
    decode_case("small_raw");
    decode_case("backpressure");
    bist_spare_check("at the end");
  endtask

  task automatic run_stall();
    int backed_up;
    int edges;
    int marks [3];

    load_case("workload");
    marks[0] = 0;
    marks[1] = case_beats / 3;
    marks[2] = case_beats * 2 / 3;
    backed_up = 0;
    sink_stall <= 1'b1;
    start_case(100, 100, base_seed);
    for (int episode = 0; episode < 3; episode++) begin
      wait_beats(marks[episode]);
      sink_stall <= 1'b1;
      edges = 0;
      do begin
        clk_step();
        edges++;
      end while (edges < STALL_CYCLES || (input_blocked < STALL_BACKUP_EDGES && source_next < source_stop && edges < 50000));
      if (input_blocked >= STALL_BACKUP_EDGES) begin
        backed_up++;
        $display("stall %0d at beat %0d: %0d cycles, input backed up", episode, beats_seen, edges);
      end else begin
        $display("stall %0d at beat %0d: %0d cycles, input not backed up", episode, beats_seen, edges);
      end
      sink_stall <= 1'b0;
    end
    if (backed_up == 0)
      fail("holding m_axis_tready low never backed the input up to cs_ready");
    wait_case_done();
    finish_case();
  endtask

  task automatic run_fullrange();
    load_case("fullrange");
    if ((case_status & SATURATE_FLAG) != 32'd0)
      fatal("fullrange case expects SATURATE");
    decode_case("fullrange");
    load_case("saturate");
    if ((case_status & SATURATE_FLAG) == 32'd0)
      fatal("saturate case does not expect SATURATE");
    decode_case("saturate");
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] width;
    logic [31:0] height;
    logic [11:0] unmapped [12] = '{12'h018, 12'h01C, 12'h020, 12'h040, 12'h080, 12'h100,
                                   12'h200, 12'h400, 12'h800, 12'hFFC, 12'h408, 12'h80C};

    // Reset values
    expect_register(REG_ID, ID_VALUE, "ID");
    read_register(REG_VERSION, value);
    if (value[7:0] != 8'(N_LANES) || value[7:0] < 8'd5 || value[7:0] > 8'd8 || value[31:8] != 24'd1)
      fail($sformatf("VERSION reads %08x, expected N_LANES %0d and 1 in bits 15:8", value, N_LANES));
    expect_register(REG_WIDTH, 32'd1920, "WIDTH reset value");
    expect_register(REG_HEIGHT, 32'd1080, "HEIGHT reset value");
    expect_register(REG_PICTURES, 32'd0, "PICTURES reset value");

    // Read-only registers
    write_register(REG_ID, 32'hFFFF_FFFF);
    write_register(REG_VERSION, 32'h0000_0000);
    write_register(REG_PICTURES, 32'h0000_FFFF);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    expect_register(REG_VERSION, value, "VERSION after a write");
    expect_register(REG_PICTURES, 32'd0, "PICTURES after a write");

    // Byte strobes, bits 31:16 read zero
    width = 32'd1920;
    height = 32'd1080;
    write_register(REG_WIDTH, 32'h1234_5678);
    width = 32'h5678;
    expect_register(REG_WIDTH, width, "WIDTH full write");
    write_register(REG_WIDTH, 32'hAABB_CCDD, 4'b0001);
    width = 32'h56DD;
    expect_register(REG_WIDTH, width, "WIDTH byte 0");
    write_register(REG_WIDTH, 32'h1122_3344, 4'b0010);
    width = 32'h33DD;
    expect_register(REG_WIDTH, width, "WIDTH byte 1");
    write_register(REG_WIDTH, 32'hFFFF_FFFF, 4'b1100);
    expect_register(REG_WIDTH, width, "WIDTH bytes 2 and 3");
    write_register(REG_WIDTH, 32'hFFFF_FFFF, 4'b0000);
    expect_register(REG_WIDTH, width, "WIDTH without strobes");
    write_register(REG_HEIGHT, 32'h8765_4321, 4'b0010);
    height = 32'h0000_4338;
    expect_register(REG_HEIGHT, height, "HEIGHT byte 1");
    write_register(REG_HEIGHT, 32'h0F0F_A5C3, 4'b0001);
    height = 32'h0000_43C3;
    expect_register(REG_HEIGHT, height, "HEIGHT byte 0");

    // Address bits 1:0 are not decoded
    expect_register(12'h00B, width, "WIDTH through address 00B");
    write_register(12'h00E, 32'h0000_1357);
    height = 32'h1357;
    expect_register(REG_HEIGHT, height, "HEIGHT written through address 00E");

    // Unmapped addresses
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hFFFF_FFFF);
      expect_register(unmapped[i], 32'd0, "unmapped address");
    end
    expect_register(REG_WIDTH, width, "WIDTH after unmapped writes");
    expect_register(REG_HEIGHT, height, "HEIGHT after unmapped writes");
    expect_status(32'd0, "after unmapped writes");

    // Channel order, with slow response ready
    axi_response_delay = 4;
    write_register(REG_WIDTH, 32'h0000_0A01, 4'hF, 3);
    expect_register(REG_WIDTH, 32'h0A01, "WIDTH with AW before W");
    write_register(REG_WIDTH, 32'h0000_0B02, 4'hF, -3);
    expect_register(REG_WIDTH, 32'h0B02, "WIDTH with W before AW");
    write_register(REG_HEIGHT, 32'h0000_0C03, 4'hF, 0);
    expect_register(REG_HEIGHT, 32'h0C03, "HEIGHT with AW and W together");
    axi_response_delay = 0;

    // A read and a write of one register at once: the read may see either value
    axil_step();
    fork
      axi_read(REG_WIDTH, value);
      axi_write(REG_WIDTH, 32'h0000_0D04, 4'hF, 0);
    join
    if (value != 32'h0B02 && value != 32'h0D04)
      fail($sformatf("WIDTH read during its own write gives %08x", value));
    expect_register(REG_WIDTH, 32'h0D04, "WIDTH after a read and a write at once");
    axil_step();
    fork
      axi_read(REG_HEIGHT, value);
      axi_write(REG_WIDTH, 32'h0000_0E05, 4'hF, 0);
    join
    if (value != 32'h0C03)
      fail($sformatf("HEIGHT read during a WIDTH write gives %08x", value));
    expect_register(REG_WIDTH, 32'h0E05, "WIDTH after a write beside a read");

    // STATUS clears under its strobe only, PICTURES counts decoded pictures
    load_case("err_sign");
    start_case(100, 100, base_seed);
    wait_case_done();
    finish_case(32'd0, 1'b1);
    load_case("saturate");
    start_case(100, 100, base_seed);
    wait_case_done();
    finish_case(SIGN_FLAG, 1'b1);
    write_register(REG_STATUS, SIGN_FLAG, 4'b0000);
    expect_status(SIGN_FLAG | SATURATE_FLAG, "after a write without strobes");
    write_register(REG_STATUS, 32'hFFFF_FF00, 4'b1110);
    expect_status(SIGN_FLAG | SATURATE_FLAG, "after ones above bit 7");
    write_register(REG_STATUS, SIGN_FLAG, 4'b0001);
    expect_status(SATURATE_FLAG, "after clearing SIGN");
    write_register(REG_STATUS, ~(SIGN_FLAG | SATURATE_FLAG) & 32'h7F);
    expect_status(SATURATE_FLAG, "after clearing flags that were clear");
    write_register(REG_STATUS, SATURATE_FLAG);
    expect_status(32'd0, "after clearing SATURATE");
    expect_register(REG_PICTURES, 32'd2, "PICTURES after two cases");
  endtask

  // Sequencer
  initial begin : sequencer
    error_count = 0;
    finished = 1'b0;
    powered = 1'b0;
    cycle = 0;
    release_cycle = 0;
    watchdog_limit = 400000;
    case_name = "none";
    case_pictures = 0;
    last_good_picture = -1;

    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    cs_valid = 1'b0;
    cs_data = 64'd0;
    cs_sop = 1'b0;
    m_axis_tready = 1'b0;
    s_axil_awaddr = 12'd0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = 32'd0;
    s_axil_wstrb = 4'd0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = 12'd0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    bist_en = 1'b0;
    bist_sel = 4'd0;
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_addr = 9'd0;
    bist_din = 64'd0;
    bist_bm = 64'd0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 16'd0;

    source_epoch = 0;
    source_epoch_seen = 0;
    source_ack = 0;
    source_restart = 0;
    source_stop = 0;
    source_valid_percent = 100;
    source_pause = 1'b1;
    source_seed = 32'd1;
    source_random = 32'd1;
    source_index = 0;
    source_next = 0;
    sink_epoch = 0;
    sink_epoch_seen = 0;
    sink_ready_percent = 100;
    sink_stall = 1'b0;
    sink_seed = 32'd1;
    sink_random = 32'd1;
    check_epoch = 0;
    check_epoch_seen = 0;
    check_ack = 0;
    check_done = 1'b0;
    check_low_picture = 0;
    hypothesis_count = 1;
    hypothesis_picture[0] = 0;
    hypothesis_beat[0] = 0;
    next_count = 0;
    beats_total = 0;
    words_total = 0;
    beats_seen = 0;
    first_word_cycle = 0;
    first_beat_cycle = 0;
    last_beat_cycle = 0;
    first_beat_time = 0;
    last_beat_time = 0;
    core_reset_edges = 0;
    beat_held = 1'b0;
    held_beat = '0;
    input_blocked = 0;
    last_progress_cycle = 0;
    release_edges = 0;
    words_since_reset = 0;
    bist_since_reset = 1'b0;
    axil_reset_edges = 0;
    response_held = 1'b0;
    held_bresp = 2'd0;
    read_held = 1'b0;
    held_read = '0;
    address_writes = 0;
    data_writes = 0;
    write_responses = 0;
    read_addresses = 0;
    read_responses = 0;
    read_accept_cycle = 0;
    return_count = 0;
    bist_en_last = 1'b0;
    bist_en_before = 1'b0;
    bist_sel_last = 4'd0;
    bist_sel_before = 4'd0;
    bist_dout_last = 64'd0;
    bist_dout_clean = 1'b1;
    stall_edges = 0;
    stall_valid_edges = 0;
    stall_words = 0;
    bist_returns = 0;
    axi_response_delay = 0;
    axi_random = 32'h1234_5678;
    pictures_before = 0;
    gate_next = 0;
    gating = 1'b0;
    case_start_cycle = 0;
    poll_stop = 1'b0;
    poll_running = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "none";
    if (!$value$plusargs("seed=%d", base_seed))
      base_seed = 32'd1;
    if (!$value$plusargs("case_folder=%s", case_folder))
      case_folder = "tests/cases";

    power_on();
    case (test_name)
      "workload": run_workload();
      "basic": run_basic();
      "backpressure": run_backpressure();
      "core_reset": run_core_reset();
      "axil_reset": run_axil_reset();
      "errors": run_errors();
      "event": run_event();
      "bist": run_bist();
      "stall": run_stall();
      "largest": run_largest();
      "fullrange": run_fullrange();
      "registers": run_registers();
      "case": run_one_case();
      default: fatal($sformatf("unknown run +test=%s", test_name));
    endcase
    finish_run();
  end

  // At full rate, then with a slow sink, so that line 0 of the next precinct
  // waits on the formatter's rows of a 1920-wide picture
  task automatic run_largest();
    decode_case("largest_count");
    decode_case("largest_count", 100, 35, base_seed + 11);
    decode_case("largest_count", 100, 60, base_seed + 23);
  endtask

  // Any single case, for debugging: +test=case +case=NAME
  task automatic run_one_case();
    string name;
    if (!$value$plusargs("case=%s", name))
      fatal("+test=case needs +case=NAME");
    decode_case(name);
  endtask

endmodule
