`timescale 1ps / 1ps

// gated clock as the root cluster builds it: a latch open while the clock is low, then an and
module tb_gate (
  input  logic clk,
  input  logic enable,
  output logic gclk
);
  logic latched;

  always_latch begin
    if (!clk) begin
      latched = enable;
    end
  end

  assign gclk = clk & latched;
endmodule

module tb_lane;

  localparam int LANES    = 2;
  localparam int CHANNELS = 6 * LANES;

  // clocks and reset
  logic clk_core = 1'b0;
  logic fe_clk   = 1'b0;
  logic rst_n    = 1'b1;

  always #3675 clk_core = !clk_core;
  always #30545 fe_clk  = !fe_clk;

  // stimulus and run settings
  logic [3:0]  fe_samples [0:65535];
  logic [63:0] context_words [0:8*CHANNELS-1];
  logic [CHANNELS-1:0] first_enable;
  logic [CHANNELS-1:0] later_enable;
  int          block_limit;
  int          log_file;
  int          seed;
  int          hold_from;

  // capture
  logic        capture_en = 1'b0;
  logic        capture_en_sync;
  logic        clk_fe_gated;
  logic [1:0]  fe_i = 2'd0;
  logic [1:0]  fe_q = 2'd0;
  logic [1:0]  ring_wr_en;
  logic [7:0]  ring_wr_addr;
  logic [31:0] ring_wr_data;
  logic [23:0] block_count;
  logic        block_tick;

  tb_gate u_fe_gate (.clk(fe_clk), .enable(capture_en_sync), .gclk(clk_fe_gated));

  bz_capture u_capture (
    .clk_fe         (fe_clk),
    .clk_fe_gated   (clk_fe_gated),
    .rst_fe_n       (rst_n),
    .fe_i           (fe_i),
    .fe_q           (fe_q),
    .capture_en     (capture_en),
    .capture_en_sync(capture_en_sync),
    .ring_wr_en     (ring_wr_en),
    .ring_wr_addr   (ring_wr_addr),
    .ring_wr_data   (ring_wr_data),
    .clk_aon        (clk_core),
    .rst_cap_n      (rst_n),
    .block_count    (block_count),
    .block_tick     (block_tick)
  );

  // front end: sample n is presented after the n-th rising edge that saw fe_en high
  int fe_index = -1;

  always @(posedge fe_clk) begin
    if (capture_en || fe_index >= 0) begin
      {fe_i, fe_q} <= fe_samples[16'(fe_index + 1)];
      fe_index     <= fe_index + 1;
    end
  end

  // ring SRAMs
  logic [1:0]  ring_rd_en;
  logic [15:0] ring_rd_addr;
  logic [63:0] ring_rd_data;
  logic [1:0]  ring_clk_req;
  logic [1:0]  clk_ring;

  for (genvar s = 0; s < 2; s++) begin : g_ring
    tb_gate u_gate (.clk(clk_core), .enable(ring_clk_req[s]), .gclk(clk_ring[s]));

    bz_sram_ring u_ring (
      .write_clk (clk_fe_gated),
      .write_en  (ring_wr_en[s]),
      .write_addr(ring_wr_addr),
      .write_data(ring_wr_data),
      .read_clk  (clk_ring[s]),
      .read_en   (ring_rd_en[s]),
      .read_addr (ring_rd_addr[8*s +: 8]),
      .read_data (ring_rd_data[32*s +: 32])
    );
  end

  // ring writes are logged with their word number
  int ring_words_written = 0;

  always @(posedge clk_fe_gated) begin
    if (|ring_wr_en) begin
      $fdisplay(log_file, "W %0d %08x", ring_words_written, ring_wr_data);
      ring_words_written <= ring_words_written + 1;
    end
  end

  // arbiter
  logic [LANES-1:0]    ring_req;
  logic [9*LANES-1:0]  ring_addr;
  logic [LANES-1:0]    ring_gnt;
  logic [LANES-1:0]    ring_rvalid;
  logic [32*LANES-1:0] ring_rdata;
  logic [LANES-1:0]    ctx_req;
  logic [LANES-1:0]    ctx_we;
  logic [8*LANES-1:0]  ctx_addr;
  logic [64*LANES-1:0] ctx_wdata;
  logic [LANES-1:0]    ctx_gnt;
  logic                host_ctx_req = 1'b0;
  logic                host_ctx_we = 1'b0;
  logic [7:0]          host_ctx_addr = 8'd0;
  logic [63:0]         host_ctx_wdata = 64'd0;
  logic                host_ctx_gnt;
  logic                nav_ctx_req = 1'b0;
  logic [7:0]          nav_ctx_addr = 8'd0;
  logic [63:0]         nav_ctx_wdata = 64'd0;
  logic                nav_ctx_gnt;
  logic                ctx_rvalid;
  logic [2:0]          ctx_rid;
  logic [63:0]         ctx_rdata;
  logic                arb_clk_req;
  logic                ctx_clk_req;
  logic                clk_arb;
  logic                clk_ctx;

  tb_gate u_arb_gate (.clk(clk_core), .enable(arb_clk_req), .gclk(clk_arb));
  tb_gate u_ctx_gate (.clk(clk_core), .enable(ctx_clk_req), .gclk(clk_ctx));

  bz_arbiter #(.LANES(LANES)) u_arbiter (
    .clk           (clk_arb),
    .clk_aon       (clk_core),
    .clk_ctx       (clk_ctx),
    .rst_n         (rst_n),
    .ring_req      (ring_req),
    .ring_addr     (ring_addr),
    .ring_gnt      (ring_gnt),
    .ring_rvalid   (ring_rvalid),
    .ring_rdata    (ring_rdata),
    .ring_rd_en    (ring_rd_en),
    .ring_rd_addr  (ring_rd_addr),
    .ring_rd_data  (ring_rd_data),
    .ctx_req       (ctx_req),
    .ctx_we        (ctx_we),
    .ctx_addr      (ctx_addr),
    .ctx_wdata     (ctx_wdata),
    .ctx_gnt       (ctx_gnt),
    .nav_ctx_req   (nav_ctx_req),
    .nav_ctx_addr  (nav_ctx_addr),
    .nav_ctx_wdata (nav_ctx_wdata),
    .nav_ctx_gnt   (nav_ctx_gnt),
    .host_ctx_req  (host_ctx_req),
    .host_ctx_we   (host_ctx_we),
    .host_ctx_addr (host_ctx_addr),
    .host_ctx_wdata(host_ctx_wdata),
    .host_ctx_gnt  (host_ctx_gnt),
    .ctx_rvalid    (ctx_rvalid),
    .ctx_rid       (ctx_rid),
    .ctx_rdata     (ctx_rdata),
    .clk_req       (arb_clk_req),
    .ring_clk_req  (ring_clk_req),
    .ctx_clk_req   (ctx_clk_req)
  );

  // lanes
  logic [CHANNELS-1:0] ch_en = '0;
  logic [LANES-1:0]    dump_valid;
  logic [LANES-1:0]    dump_ready = '0;
  logic [4:0]          dump_channel [LANES];
  logic [15:0]         dump_epoch [LANES];
  logic [33:0]         dump_time [LANES];
  logic [119:0]        dump_sums [LANES];
  logic [23:0]         passed_block [LANES];
  logic [LANES-1:0]    passed_valid;
  logic [CHANNELS-1:0] busy;
  logic [CHANNELS-1:0] late_set;
  logic [LANES-1:0]    overrun_set;
  logic [LANES-1:0]    rate_late_set;
  logic [LANES-1:0]    lane_clk_req;
  logic [LANES-1:0]    clk_lane;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    tb_gate u_gate (.clk(clk_core), .enable(lane_clk_req[l]), .gclk(clk_lane[l]));

    bz_lane #(.LANE(l)) u_lane (
      .clk          (clk_lane[l]),
      .clk_aon      (clk_core),
      .rst_n        (rst_n),
      .ch_en        (ch_en[6*l +: 6]),
      .block_count  (block_count),
      .ring_req     (ring_req[l]),
      .ring_addr    (ring_addr[9*l +: 9]),
      .ring_gnt     (ring_gnt[l]),
      .ring_rvalid  (ring_rvalid[l]),
      .ring_rdata   (ring_rdata[32*l +: 32]),
      .ctx_req      (ctx_req[l]),
      .ctx_we       (ctx_we[l]),
      .ctx_addr     (ctx_addr[8*l +: 8]),
      .ctx_wdata    (ctx_wdata[64*l +: 64]),
      .ctx_gnt      (ctx_gnt[l]),
      .ctx_rvalid   (ctx_rvalid),
      .ctx_rid      (ctx_rid),
      .ctx_rdata    (ctx_rdata),
      .rate_write   (1'b0),
      .rate_write_addr(8'd0),
      .dump_valid   (dump_valid[l]),
      .dump_ready   (dump_ready[l]),
      .dump_channel (dump_channel[l]),
      .dump_epoch   (dump_epoch[l]),
      .dump_time    (dump_time[l]),
      .dump_sums    (dump_sums[l]),
      .passed_block (passed_block[l]),
      .passed_valid (passed_valid[l]),
      .busy         (busy[6*l +: 6]),
      .late_set     (late_set[6*l +: 6]),
      .overrun_set  (overrun_set[l]),
      .rate_late_set(rate_late_set[l]),
      .clk_req      (lane_clk_req[l])
    );
  end

  // dump sink with random stalls, and status events
  int rate_late_count [LANES];
  int overrun_count [LANES];
  int core_cycles = 0;
  int lane_active_cycles [LANES];

  always @(posedge clk_core) begin
    core_cycles <= core_cycles + 1;
    for (int l = 0; l < LANES; l++) begin
      if (dump_valid[l] && dump_ready[l]) begin
        $fdisplay(log_file, "D %0d %0d %0d %030x", dump_channel[l], dump_epoch[l], dump_time[l], dump_sums[l]);
      end
      if (lane_clk_req[l]) begin
        lane_active_cycles[l] <= lane_active_cycles[l] + 1;
      end
      if (rate_late_set[l]) begin
        $fdisplay(log_file, "R %0d", l);
      end
      if (overrun_set[l]) begin
        $fdisplay(log_file, "O %0d", l);
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (late_set[c]) begin
        $fdisplay(log_file, "L %0d", c);
      end
    end
    // a hold of the dump port from block count hold_from for two blocks makes the lanes overrun
    if (hold_from > 0 && block_count >= 24'(hold_from) && block_count < 24'(hold_from + 2)) begin
      dump_ready <= '0;
    end else begin
      dump_ready <= LANES'($urandom()) | LANES'($urandom());
    end
  end

  // host access to the context SRAM
  task automatic host_write(input logic [7:0] address, input logic [63:0] data);
    @(negedge clk_core);
    host_ctx_req   = 1'b1;
    host_ctx_we    = 1'b1;
    host_ctx_addr  = address;
    host_ctx_wdata = data;
    @(posedge clk_core);
    while (!host_ctx_gnt) begin
      @(posedge clk_core);
    end
    #1;
    host_ctx_req = 1'b0;
    host_ctx_we  = 1'b0;
  endtask

  task automatic host_read(input logic [7:0] address, output logic [63:0] data);
    int waited;
    @(negedge clk_core);
    host_ctx_req  = 1'b1;
    host_ctx_we   = 1'b0;
    host_ctx_addr = address;
    waited        = 0;
    @(posedge clk_core);
    while (!host_ctx_gnt) begin
      @(posedge clk_core);
      waited++;
    end
    #1;
    host_ctx_req = 1'b0;
    @(posedge clk_core);
    while (!(ctx_rvalid && ctx_rid == 3'd7)) begin
      @(posedge clk_core);
      waited++;
    end
    data = ctx_rdata;
    if (waited > 32) begin
      $fdisplay(log_file, "E host read took %0d cycles", waited);
    end
  endtask

  function automatic logic all_passed(input int block);
    for (int l = 0; l < LANES; l++) begin
      if (!passed_valid[l] || passed_block[l] != 24'(block)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    logic [63:0] data;
    int          timeout;

    if (!$value$plusargs("blocks=%d", block_limit)) block_limit = 4;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("hold=%d", hold_from)) hold_from = 0;
    if (!$value$plusargs("first=%h", first_enable)) first_enable = '0;
    if (!$value$plusargs("later=%h", later_enable)) later_enable = '0;
    $readmemh("fe_samples.hex", fe_samples);
    $readmemh("contexts.hex", context_words);
    log_file = $fopen("lane_run.log", "w");
    if ($test$plusargs("trace")) begin
      $dumpfile("tb_lane.vcd");
      $dumpvars(0, tb_lane);
    end
    fork
      begin
        // 20 us of set-up, then 70 us per block
        #(64'(block_limit + 1) * 64'd70_000_000);
        $fdisplay(log_file, "E simulation time limit reached");
        $fclose(log_file);
        $finish;
      end
    join_none
    for (int l = 0; l < LANES; l++) begin
      rate_late_count[l]    = 0;
      overrun_count[l]      = 0;
      lane_active_cycles[l] = 0;
    end

    // the reset falls after time 0 so that every asynchronous reset sees an edge
    #1000;
    rst_n = 1'b0;
    #200000;
    rst_n = 1'b1;
    repeat (10) @(posedge clk_core);

    // set up every channel, then enable the first group
    for (int a = 0; a < 8 * CHANNELS; a++) begin
      host_write(8'(a), context_words[a]);
    end
    ch_en      = first_enable;
    capture_en = 1'b1;

    // the second group is enabled once every lane has passed block 1
    timeout = 0;
    while (!all_passed(1) && timeout < 100000) begin
      @(posedge clk_core);
      timeout++;
    end
    ch_en = ch_en | later_enable;
    $fdisplay(log_file, "N later channels enabled at block count %0d", block_count);

    // filter writes to a rate word while the lanes run, with an apply block that stays ahead
    fork
      begin
        for (int n = 0; n < 8; n++) begin
          @(negedge clk_core);
          nav_ctx_req   = 1'b1;
          nav_ctx_addr  = 8'(8 * 11 + 5);
          nav_ctx_wdata = 64'h0003_0000_0012_3450 + 64'(n);
          @(posedge clk_core);
          while (!nav_ctx_gnt) begin
            @(posedge clk_core);
          end
          #1;
          nav_ctx_req = 1'b0;
        end
      end
    join_none

    // host reads of a released channel while the lanes swap contexts
    for (int n = 0; n < 64; n++) begin
      repeat (97 + 13 * n) @(posedge clk_core);
      host_read(8'(16 + n % 8), data);
      if (data != context_words[16 + n % 8]) begin
        $fdisplay(log_file, "E host read of word %0d returned %016x", 16 + n % 8, data);
      end
    end

    // stop capture after the last block, then wait for the lanes
    while (block_count != 24'(block_limit)) begin
      @(posedge clk_core);
    end
    capture_en = 1'b0;
    timeout = 0;
    while (!all_passed(block_limit - 1) && timeout < 200000) begin
      @(posedge clk_core);
      timeout++;
    end
    if (timeout >= 200000) begin
      $fdisplay(log_file, "E lanes did not pass block %0d", block_limit - 1);
    end

    // disable every channel and wait for the lanes to release them
    repeat (20) @(posedge clk_core);
    ch_en = '0;
    timeout = 0;
    while (busy != '0 && timeout < 10000) begin
      @(posedge clk_core);
      timeout++;
    end
    if (busy != '0) begin
      $fdisplay(log_file, "E channels still busy: %x", busy);
    end

    for (int a = 0; a < 8 * CHANNELS; a++) begin
      host_read(8'(a), data);
      $fdisplay(log_file, "C %0d %016x", a, data);
    end
    repeat (10) @(posedge clk_core);
    for (int l = 0; l < LANES; l++) begin
      $fdisplay(log_file, "S lane %0d clock requested %0d of %0d cycles", l, lane_active_cycles[l], core_cycles);
      $fdisplay(log_file, "Z %0d %0d", l, lane_clk_req[l]);
    end
    $fdisplay(log_file, "B %0d", block_count);
    $fclose(log_file);
    $finish;
  end

endmodule
