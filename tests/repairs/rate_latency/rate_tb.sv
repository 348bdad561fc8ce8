`timescale 1ns / 1ps

module rate_tb;

  parameter int LANES = 4;
  localparam int NCH = 6 * LANES;
  localparam int WRITES = 64;

  localparam real CORE_HALF = 3.675;
  localparam real FE_HALF = 30.545;
  localparam real SCK_HALF = 50.0;
  localparam longint WINDOW_SAMPLES = 16368;

  localparam logic [15:0] CTRL = 16'h0001;
  localparam logic [15:0] STATUS = 16'h0002;
  localparam logic [15:0] IRQ_EN = 16'h0003;
  localparam logic [15:0] CH_EN = 16'h0004;
  localparam logic [15:0] BLOCK_COUNT = 16'h0008;
  localparam logic [15:0] UPDATE_COUNT = 16'h0009;
  localparam logic [15:0] RATE_LATENCY = 16'h000A;
  localparam logic [15:0] LOS_BANK = 16'h000D;
  localparam logic [15:0] CONTEXT_BASE = 16'h1000;
  localparam logic [15:0] FILTER_BASE = 16'h3000;
  localparam logic [15:0] MONITOR_BASE = 16'h4000;
  localparam logic [31:0] UPDATE_DONE = 32'h10;

  logic       clk_core = 1'b0;
  logic       fe_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       spi_sck = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  logic [1:0] fe_i = 2'b00;
  logic [1:0] fe_q = 2'b00;
  logic       spi_miso;
  logic       spi_miso_en;
  logic       irq_n;
  logic       pps;
  logic       fe_en;
  logic [3:0] scan_out;

  always #(CORE_HALF) clk_core = !clk_core;
  always #(FE_HALF) fe_clk = !fe_clk;

  // noise samples, presented after each rising edge
  always @(posedge fe_clk) begin
    #10;
    {fe_i, fe_q} = 4'($urandom);
  end

  barbizon_core #(
    .LANES(LANES)
  ) u_core (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (4'b0000),
    .scan_out   (scan_out),
    .spi_sck    (spi_sck),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .spi_miso_en(spi_miso_en),
    .irq_n      (irq_n),
    .pps        (pps),
    .fe_clk     (fe_clk),
    .fe_i       (fe_i),
    .fe_q       (fe_q),
    .fe_en      (fe_en)
  );

  int errors = 0;

  task automatic fail(input string message);
    if (errors < 20) $display("ERROR at %0.0f ns: %s", $realtime, message);
    errors++;
  endtask

  // spi master, mode 0
  task automatic spi_bit(input logic out_bit, output logic in_bit);
    spi_mosi = out_bit;
    #(SCK_HALF);
    in_bit = spi_miso;
    spi_sck = 1'b1;
    #(SCK_HALF);
    spi_sck = 1'b0;
  endtask

  task automatic spi_frame(input logic read, input logic [15:0] address, input logic [31:0] words [],
                           output logic [31:0] value);
    logic [7:0] command;
    logic in_bit;
    command = read ? 8'h80 : 8'h00;
    spi_cs_n = 1'b0;
    #(SCK_HALF);
    for (int i = 7; i >= 0; i--) spi_bit(command[i], in_bit);
    for (int i = 15; i >= 0; i--) spi_bit(address[i], in_bit);
    if (read) begin
      for (int i = 0; i < 8; i++) spi_bit(1'b0, in_bit);
      for (int i = 31; i >= 0; i--) begin
        spi_bit(1'b0, in_bit);
        value[i] = in_bit;
      end
    end else begin
      for (int w = 0; w < words.size(); w++) begin
        for (int i = 31; i >= 0; i--) spi_bit(words[w][i], in_bit);
      end
    end
    #(SCK_HALF);
    spi_cs_n = 1'b1;
    #(2 * SCK_HALF + 200.0);
  endtask

  task automatic write_words(input logic [15:0] address, input logic [31:0] words []);
    logic [31:0] unused;
    spi_frame(1'b0, address, words, unused);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] words [];
    words = new[1];
    words[0] = value;
    write_words(address, words);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    logic [31:0] none [];
    none = new[0];
    spi_frame(1'b1, address, none, value);
  endtask

  // context words of every channel, eight per channel
  logic [63:0] contexts [8 * 30];

  task automatic setup_channel(input int channel);
    logic [31:0] words [];
    words = new[16];
    for (int w = 0; w < 8; w++) begin
      words[2 * w] = contexts[8 * channel + w][31:0];
      words[2 * w + 1] = contexts[8 * channel + w][63:32];
    end
    write_words(CONTEXT_BASE + 16'(16 * channel), words);
  endtask

  // Each update reads a satellite Doppler term that differs by update and channel from the
  // inactive line-of-sight bank, which the next update swaps in, so that no two rate sets of a
  // channel are alike.
  task automatic write_doppler(input logic [31:0] channels, input int update);
    logic [31:0] bank;
    logic [31:0] words [];
    words = new[2];
    read_register(LOS_BANK, bank);
    for (int c = 0; c < NCH; c++) begin
      if (channels[c]) begin
        words[0] = 32'(24'h0C0000 + 24'(update * 24'h2468) + 24'(c * 24'h10));
        words[1] = 32'h0;
        write_words(FILTER_BASE + 16'(2 * ((bank[0] ? 64 : 128) + 2 * c + 1)), words);
      end
    end
    write_register(CTRL, 32'h9);
  endtask

  // Rate words as the context port orders them: the host's and the filter's writes of words 4
  // and 5, and for each lane the grant of its read of word 4, which starts a load.
  logic [63:0] host_set [NCH][2];
  logic [63:0] filter_word [NCH][WRITES];
  realtime     filter_time [NCH][WRITES];
  int          filter_count [NCH];
  realtime     load_time [LANES];

  initial begin
    for (int c = 0; c < NCH; c++) filter_count[c] = 0;
  end

  // sampled at the falling edge, ahead of the rising edge that grants
  always @(negedge clk_core) begin
    if (u_core.host_ctx_gnt && u_core.host_ctx_we && u_core.host_ctx_addr[7:3] < NCH) begin
      automatic int channel = int'(u_core.host_ctx_addr[7:3]);
      if (u_core.host_ctx_addr[2:1] == 2'b10) begin
        host_set[channel][u_core.host_ctx_addr[0]] = u_core.host_ctx_wdata;
      end
      filter_count[channel] = 0;
    end
    if (u_core.nav_ctx_gnt) begin
      automatic int channel = int'(u_core.nav_ctx_addr[7:3]);
      if (u_core.nav_ctx_addr[2:1] != 2'b10) begin
        fail($sformatf("filter write of context word %0d", u_core.nav_ctx_addr));
      end else if (filter_count[channel] == WRITES) begin
        fail("too many rate writes recorded");
      end else begin
        filter_word[channel][filter_count[channel]] = u_core.nav_ctx_wdata;
        filter_time[channel][filter_count[channel]] = $realtime;
        filter_count[channel]++;
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (u_core.ctx_gnt[l] && !u_core.ctx_we[l] && u_core.ctx_addr[8*l +: 3] == 3'd4) begin
        load_time[l] = $realtime;
      end
    end
  end

  function automatic logic eligible(input logic [23:0] block, input logic [63:0] word);
    logic [23:0] age;
    age = block - word[63:40];
    return !age[23];
  endfunction

  // The documents' rule: block k runs with the rates of the latest update whose apply block is at
  // or before k, and before any such update with the host's initial set. Only writes granted before
  // the load count, since a write after it reaches the next load.
  int checked = 0;
  int kept_blocks = 0;
  int filter_over_host = 0;
  int trace_channel = -1;

  task automatic check_block(input int lane, input int channel, input logic [23:0] block,
                             input logic [39:0] rates);
    logic [63:0] expected;
    logic        found;
    int          newest;
    int          written;
    logic [63:0] host;
    logic [23:0] host_age [2];
    found = 1'b0;
    written = 0;
    newest = -1;
    expected = '0;
    for (int i = filter_count[channel] - 1; i >= 0; i--) begin
      if (filter_time[channel][i] < load_time[lane]) begin
        written++;
        if (newest < 0) newest = i;
        if (!found && eligible(block, filter_word[channel][i])) begin
          expected = filter_word[channel][i];
          found = 1'b1;
        end
      end
    end

    // the host's two sets, the nearer eligible one, A on a tie
    host_age[0] = block - host_set[channel][0][63:40];
    host_age[1] = block - host_set[channel][1][63:40];
    host = host_set[channel][0];
    if (!host_age[1][23] && (host_age[0][23] || host_age[1] < host_age[0])) host = host_set[channel][1];
    if (!found) expected = host;

    // blocks that need the lane's own copy, and blocks where a filter set ties or trails the host's
    if (written >= 2 && !eligible(block, filter_word[channel][newest])
        && !eligible(block, filter_word[channel][newest - 1])) begin
      if (expected[39:0] != filter_word[channel][newest][39:0]
          && expected[39:0] != filter_word[channel][newest - 1][39:0]) begin
        kept_blocks++;
      end
    end
    if (found && written < 2 && eligible(block, host)
        && (block - expected[63:40]) >= (block - host[63:40]) && expected[39:0] != host[39:0]) begin
      filter_over_host++;
    end

    checked++;
    if (channel == trace_channel) begin
      $display("channel %0d block %0d: carrier rate %h, code offset %h, expected %h %h", channel, block,
               rates[23:0], rates[39:24], expected[23:0], expected[39:24]);
    end
    if (rates != expected[39:0]) begin
      fail($sformatf("channel %0d block %0d runs carrier rate %h code offset %h, expected %h %h (apply %0d)",
                     channel, block, rates[23:0], rates[39:24], expected[23:0], expected[39:24],
                     expected[63:40]));
    end
  endtask

  for (genvar l = 0; l < LANES; l++) begin : g_lane_check
    always @(negedge clk_core) begin
      if (int'(u_core.gen_lane[l].u_lane.state) == 3 && u_core.gen_lane[l].u_lane.decide_run) begin
        check_block(l, 6 * l + int'(u_core.gen_lane[l].u_lane.channel), u_core.gen_lane[l].u_lane.block,
                    {u_core.gen_lane[l].u_lane.code_offset, u_core.gen_lane[l].u_lane.carrier_rate});
      end
    end
  end

  // epoch ends of the measurements, as samples of their windows
  int phase_low = 0;
  int phase_high = 16367;
  int phase_seen_low = 16368;
  int phase_seen_high = -1;

  always @(negedge clk_core) begin
    if (u_core.meas_valid && u_core.meas_ready) begin
      automatic int phase = int'(longint'(u_core.meas_time) % WINDOW_SAMPLES);
      if (phase < phase_seen_low) phase_seen_low = phase;
      if (phase > phase_seen_high) phase_seen_high = phase;
      if (phase < phase_low || phase > phase_high) begin
        fail($sformatf("channel %0d epoch at sample %0d of its window, outside %0d to %0d",
                       u_core.meas_channel, phase, phase_low, phase_high));
      end
    end
  end

  initial begin
    string path;
    logic [31:0] channels;
    int updates;
    int bound;
    int late_channel;
    int late_start;
    int late_after;
    int worst;
    logic [31:0] value;
    logic [31:0] count;
    logic [31:0] latency;
    int checks_low;
    int checks_high;
    int checks_late;
    int low_seen = 0;
    int high_seen = 0;

    if (!$value$plusargs("contexts=%s", path)) path = "contexts.hex";
    if (!$value$plusargs("channels=%h", channels)) channels = 32'h1;
    if (!$value$plusargs("updates=%d", updates)) updates = 4;
    if (!$value$plusargs("bound=%d", bound)) bound = 8000;
    if (!$value$plusargs("late_channel=%d", late_channel)) late_channel = -1;
    if (!$value$plusargs("late_start=%d", late_start)) late_start = 0;
    if (!$value$plusargs("late_after=%d", late_after)) late_after = 1;
    void'($value$plusargs("phase_low=%d", phase_low));
    void'($value$plusargs("phase_high=%d", phase_high));
    void'($value$plusargs("trace_channel=%d", trace_channel));
    $readmemh(path, contexts);
    worst = 0;

    #200;
    rst_n = 1'b1;
    #500;

    // channels from block 0, capture from reset, an interrupt at each update
    for (int c = 0; c < NCH; c++) begin
      if (channels[c]) setup_channel(c);
    end
    write_register(IRQ_EN, UPDATE_DONE);
    write_register(CH_EN, channels);
    write_doppler(channels, 0);

    for (int u = 0; u < updates; u++) begin
      fork
        wait (irq_n == 1'b0);
        #(3ms) fail($sformatf("no update %0d within 3 ms", u + 1));
      join_any
      disable fork;
      read_register(UPDATE_COUNT, count);
      read_register(RATE_LATENCY, latency);
      write_register(STATUS, UPDATE_DONE);
      $display("update %0d of window %0d: RATE_LATENCY last %0d, worst %0d", count[15:0], count[31:16],
               latency[31:16], latency[15:0]);
      if (count[15:0] != 16'(u + 1)) fail($sformatf("UPDATE_COUNT %0d after update %0d", count[15:0], u));
      if (latency[31:16] == 16'd0 || latency[31:16] > 16'(bound)) begin
        fail($sformatf("update of window %0d: new rates %0d cycles after the window completed, bound %0d",
                       count[31:16], latency[31:16], bound));
      end
      if (int'(latency[31:16]) > worst) worst = int'(latency[31:16]);

      // a channel set up after an update, with its start block ahead
      if (u + 1 == late_after && late_channel >= 0) begin
        setup_channel(late_channel);
        read_register(BLOCK_COUNT, value);
        $display("channel %0d enabled at block count %0d with start block %0d", late_channel, value,
                 late_start);
        if (value > 32'(late_start)) fail("the start block has passed before the enable");
        channels[late_channel] = 1'b1;
        write_register(CH_EN, channels);
      end
      write_doppler(channels, u + 1);
    end

    // the last update's rates reach the blocks up to its apply block
    #(4 * 62.6us);
    $display("blocks checked %0d, blocks on the lane's copy of the previous rates %0d, %s %0d", checked,
             kept_blocks, "blocks where a filter set beats the host's nearer set", filter_over_host);
    $display("epoch ends at samples %0d to %0d of their windows", phase_seen_low, phase_seen_high);
    $display("FIGURE rate_latency_worst %0d", worst);
    // code checks of every channel in the monitor slot, word 8c + 5
    if ($value$plusargs("checks_low=%d", checks_low)) begin
      checks_high = checks_low;
      checks_late = 0;
      void'($value$plusargs("checks_high=%d", checks_high));
      void'($value$plusargs("checks_late=%d", checks_late));
      for (int c = 0; c < NCH; c++) begin
        if (channels[c]) begin
          read_register(MONITOR_BASE + 16'(8 * c + 5), value);
          if (c == late_channel) begin
            if (value != 32'(checks_late)) begin
              fail($sformatf("channel %0d counted %0d code checks, expected %0d", c, value, checks_late));
            end
          end else begin
            if (value < 32'(checks_low) || value > 32'(checks_high)) begin
              fail($sformatf("channel %0d counted %0d code checks, expected %0d to %0d", c, value, checks_low,
                             checks_high));
            end
            if (value == 32'(checks_low)) low_seen++;
            if (value == 32'(checks_high)) high_seen++;
          end
        end
      end
      $display("code checks: %0d channels at %0d, %0d at %0d", low_seen, checks_low, high_seen, checks_high);
      if ($test$plusargs("expect_partial") && (low_seen == 0 || high_seen == 0)) begin
        fail("no update applied part of its channels");
      end
    end
    if (checked == 0) fail("no block checked");
    if ($test$plusargs("expect_kept") && kept_blocks == 0) fail("no block needed the lane's copy");
    if ($test$plusargs("expect_filter_over_host") && filter_over_host == 0) begin
      fail("no block where a filter set ties or trails the host's set");
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(40ms);
    $display("FAIL watchdog");
    $finish;
  end

endmodule
