`timescale 1ns / 1ps

module wrap_tb;

  localparam int LANES = 4;
  localparam int NCH = 6 * LANES;
  localparam int NHIST = (NCH + 7) / 8;
  localparam int TRACKED = 6;
  localparam longint WINDOW = 16368;
  localparam longint BLOCK = 1024;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #3.675 clk = !clk;

  logic [15:0] cycle_count = '0;
  always @(posedge clk) cycle_count <= cycle_count + 16'd1;

  // discriminator side
  logic [LANES-1:0]        dump_valid = '0;
  logic [LANES-1:0]        dump_ready;
  logic [LANES-1:0][4:0]   dump_channel = '0;
  logic [LANES-1:0][15:0]  dump_epoch = '0;
  logic [LANES-1:0][33:0]  dump_time = '0;
  logic [LANES-1:0][119:0] dump_sums = '0;
  logic [NCH-1:0]          ch_en = '0;
  logic [NCH-1:0]          enable_rise = '0;
  logic [NHIST-1:0]        hist_men;
  logic                    hist_wen;
  logic                    hist_ren;
  logic [7:0]              hist_addr;
  logic [63:0]             hist_din;
  logic [63:0]             hist_bm;
  logic [NHIST-1:0][63:0]  hist_dout;
  logic [NHIST-1:0]        hist_clk_req;
  logic                    host_hist_gnt;
  logic                    host_hist_rvalid;
  logic [63:0]             host_hist_rdata;
  logic [NCH-1:0][5:0]     hist_count;
  logic [NCH-1:0]          disc_busy;
  logic                    disc_clk_req;

  // measurement port
  logic                    meas_valid;
  logic                    meas_ready;
  logic [4:0]              meas_channel;
  logic [33:0]             meas_time;
  logic [15:0]             meas_code;
  logic [15:0]             meas_carrier;
  logic [23:0]             meas_power;

  // filter side
  logic [24*LANES-1:0]     passed_block = '0;
  logic [LANES-1:0]        passed_valid = '0;
  logic                    nav_ctx_req;
  logic [7:0]              nav_ctx_addr;
  logic [63:0]             nav_ctx_wdata;
  logic                    nav_ctx_gnt = 1'b0;
  logic                    mon_valid;
  logic [4:0]              mon_channel;
  logic                    mon_kind;
  logic [23:0]             mon_innovation;
  logic [23:0]             mon_recip;
  logic                    mon_done = 1'b0;
  logic                    host_filt_req = 1'b0;
  logic                    host_filt_we = 1'b0;
  logic [7:0]              host_filt_addr = '0;
  logic [47:0]             host_filt_wdata = '0;
  logic                    host_filt_gnt;
  logic                    host_filt_rvalid;
  logic [47:0]             host_filt_rdata;
  logic                    host_filt_err;
  logic                    los_swap_req = 1'b0;
  logic                    los_swap_done;
  logic                    los_bank;
  logic                    update_done;
  logic [15:0]             update_count;
  logic [15:0]             update_window;
  logic [15:0]             latency_max;
  logic [15:0]             latency_last;
  logic                    slot_overrun_set;
  logic                    nav_busy;
  logic                    nav_clk_req;
  logic                    filt_clk_req;

  bz_disc #(.LANES(LANES)) u_disc (
    .clk             (clk),
    .clk_aon         (clk),
    .rst_n           (rst_n),
    .dump_valid      (dump_valid),
    .dump_ready      (dump_ready),
    .dump_channel    (dump_channel),
    .dump_epoch      (dump_epoch),
    .dump_time       (dump_time),
    .dump_sums       (dump_sums),
    .ch_en           (ch_en),
    .enable_rise     (enable_rise),
    .hist_men        (hist_men),
    .hist_wen        (hist_wen),
    .hist_ren        (hist_ren),
    .hist_addr       (hist_addr),
    .hist_din        (hist_din),
    .hist_bm         (hist_bm),
    .hist_dout       (hist_dout),
    .hist_clk_req    (hist_clk_req),
    .meas_valid      (meas_valid),
    .meas_ready      (meas_ready),
    .meas_channel    (meas_channel),
    .meas_time       (meas_time),
    .meas_code       (meas_code),
    .meas_carrier    (meas_carrier),
    .meas_power      (meas_power),
    .host_hist_req   (1'b0),
    .host_hist_addr  (10'd0),
    .host_hist_gnt   (host_hist_gnt),
    .host_hist_rvalid(host_hist_rvalid),
    .host_hist_rdata (host_hist_rdata),
    .hist_count      (hist_count),
    .busy            (disc_busy),
    .clk_req         (disc_clk_req)
  );

  bz_nav #(.LANES(LANES)) u_nav (
    .clk             (clk),
    .clk_aon         (clk),
    .clk_filt        (clk),
    .rst_n           (rst_n),
    .meas_valid      (meas_valid),
    .meas_ready      (meas_ready),
    .meas_channel    (meas_channel),
    .meas_time       (meas_time),
    .meas_code       (meas_code),
    .meas_carrier    (meas_carrier),
    .meas_power      (meas_power),
    .meas_idle       (!disc_clk_req),
    .passed_block    (passed_block),
    .passed_valid    (passed_valid),
    .ch_en           (ch_en),
    .drop            ({NCH{1'b0}}),
    .disable_fall    ({NCH{1'b0}}),
    .cycle_count     (cycle_count),
    .nav_ctx_req     (nav_ctx_req),
    .nav_ctx_addr    (nav_ctx_addr),
    .nav_ctx_wdata   (nav_ctx_wdata),
    .nav_ctx_gnt     (nav_ctx_gnt),
    .mon_valid       (mon_valid),
    .mon_channel     (mon_channel),
    .mon_kind        (mon_kind),
    .mon_innovation  (mon_innovation),
    .mon_recip       (mon_recip),
    .mon_done        (mon_done),
    .mon_reject      (1'b0),
    .host_filt_req   (host_filt_req),
    .host_filt_we    (host_filt_we),
    .host_filt_addr  (host_filt_addr),
    .host_filt_wdata (host_filt_wdata),
    .host_filt_gnt   (host_filt_gnt),
    .host_filt_rvalid(host_filt_rvalid),
    .host_filt_rdata (host_filt_rdata),
    .host_filt_err   (host_filt_err),
    .los_swap_req    (los_swap_req),
    .los_swap_done   (los_swap_done),
    .los_bank        (los_bank),
    .update_done     (update_done),
    .update_count    (update_count),
    .update_window   (update_window),
    .latency_max     (latency_max),
    .latency_last    (latency_last),
    .slot_overrun_set(slot_overrun_set),
    .busy            (nav_busy),
    .clk_req         (nav_clk_req),
    .filt_clk_req    (filt_clk_req)
  );

  // history srams
  logic [63:0] history [NHIST][256];

  for (genvar h = 0; h < NHIST; h++) begin : g_history
    always @(posedge clk) begin
      if (hist_men[h]) begin
        if (hist_wen) begin
          history[h][hist_addr] <= (history[h][hist_addr] & ~hist_bm) | (hist_din & hist_bm);
        end else begin
          hist_dout[h] <= history[h][hist_addr];
        end
      end
    end
  end

  // tracked channels, one or two per lane, with epochs of 16,366 to 16,370 samples; near the wrap
  // channel 14 ends an epoch in the first three samples of the window that holds the wrap and another
  // after the wrap in the same window, and channel 10 does so in the two windows that follow
  int      channel_of [TRACKED] = '{0, 7, 14, 21, 3, 10};
  longint  period_of [TRACKED] = '{16368, 16370, 16366, 16367, 16369, 16366};
  longint  offset_of [TRACKED] = '{5000, 9, 8213, 12000, 16360, 8216};
  longint  epoch_end [TRACKED];
  int      epoch_count [NCH];

  typedef struct packed {
    logic [33:0] sample;
    logic [4:0]  channel;
    logic [15:0] epoch;
  } dump_t;

  dump_t   lane_queue [LANES][$];
  logic [LANES-1:0] took = '0;

  // channels with an epoch end in each window, by the unwrapped window number
  logic [NCH-1:0] measured [longint];

  int errors = 0;
  int requests = 0;
  int updates = 0;
  int overruns = 0;
  int early_epochs = 0;
  longint next_update;

  // lanes hold each dump until the discriminator takes it
  always @(negedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (took[lane]) begin
        void'(lane_queue[lane].pop_front());
      end
      dump_valid[lane] = lane_queue[lane].size() != 0;
      if (dump_valid[lane]) begin
        dump_time[lane] = lane_queue[lane][0].sample;
        dump_channel[lane] = lane_queue[lane][0].channel;
        dump_epoch[lane] = lane_queue[lane][0].epoch;
        dump_sums[lane] = {20'd40, 20'd300, 20'd60, 20'd500, 20'd30, 20'd320};
      end
      took[lane] = dump_valid[lane] && dump_ready[lane];
    end
  end

  // spoof monitor and context port answer at once
  always @(negedge clk) begin
    if (mon_done) begin
      mon_done = 1'b0;
    end else if (mon_valid) begin
      mon_done = 1'b1;
      requests++;
    end
    nav_ctx_gnt = nav_ctx_req && !nav_ctx_gnt;
  end

  // each update checks a code and a carrier of every channel measured in its window
  always @(posedge clk) begin
    if (rst_n && slot_overrun_set) begin
      $display("ERROR measurement dropped as a slot overrun before window %0d", next_update);
      overruns++;
      errors++;
    end
    if (rst_n && update_done) begin
      logic [NCH-1:0] expected;
      expected = measured.exists(next_update) ? measured[next_update] : '0;
      if (update_window != 16'(next_update) || requests != 2 * $countones(expected)) begin
        $display("ERROR update of window %0d (label %0d): %0d monitor requests, expected window label %0d and %0d",
                 next_update, update_window, requests, 16'(next_update), 2 * $countones(expected));
        errors++;
      end
      $display("update of window %0d, label %0d: %0d monitor requests", next_update, update_window, requests);
      requests = 0;
      updates++;
      next_update++;
    end
  end

  task automatic host_write(input logic [7:0] address, input logic [47:0] data);
    #1;
    host_filt_req = 1'b1;
    host_filt_we = 1'b1;
    host_filt_addr = address;
    host_filt_wdata = data;
    do @(posedge clk); while (!host_filt_gnt);
    if (host_filt_err) begin
      $display("ERROR host write to filter word %0d refused", address);
      errors++;
    end
    #1;
    host_filt_req = 1'b0;
    host_filt_we = 1'b0;
  endtask

  function automatic int queued();
    int total;
    total = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      total += lane_queue[lane].size();
    end
    return total;
  endfunction

  task automatic set_lanes(input longint block);
    for (int lane = 0; lane < LANES; lane++) begin
      passed_block[24*lane +: 24] = 24'(block);
    end
    passed_valid = '1;
  endtask

  task automatic settle();
    int waited;
    waited = 0;
    repeat (20) @(posedge clk);
    while ((nav_clk_req || disc_clk_req || dump_valid != '0) && waited < 100000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 100000) begin
      $display("ERROR filter or discriminator did not go idle");
      errors++;
    end
  endtask

  // reset with the lanes past block first - 1, then track from block first on
  task automatic run_phase(input longint first, input int blocks);
    longint window;
    int updates_before;
    #1;
    set_lanes(first - 1);
    ch_en = '0;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    settle();
    window = (BLOCK * (first % (64'd1 << 24))) / WINDOW;
    $display("phase at block %0d: sample %0d, filter at window %0d, label %0d", first, BLOCK * first,
             window, 16'(u_nav.window));
    if (16'(u_nav.window) != 16'(window)) begin
      $display("ERROR the filter rejoined at window label %0d, expected %0d", 16'(u_nav.window), 16'(window));
      errors++;
    end
    next_update = window;
    requests = 0;
    measured.delete();
    updates_before = updates;

    // unit vectors in the inactive line-of-sight bank, swapped in at the first update
    for (int index = 0; index < TRACKED; index++) begin
      host_write(8'(128 + 2 * channel_of[index]), {24'd2097152, 24'd2097152});
      host_write(8'(129 + 2 * channel_of[index]), {24'd2097152, 24'd0});
    end
    #1;
    los_swap_req = 1'b1;
    fork
      begin
        do @(posedge clk); while (!los_swap_done);
        #1;
        los_swap_req = 1'b0;
      end
    join_none
    for (int index = 0; index < TRACKED; index++) begin
      ch_en[channel_of[index]] = 1'b1;
      enable_rise[channel_of[index]] = 1'b1;
      epoch_end[index] = BLOCK * first + offset_of[index];
    end
    @(posedge clk);
    #1;
    enable_rise = '0;

    for (longint block = first; block < first + blocks; block++) begin
      for (int index = 0; index < TRACKED; index++) begin
        while (epoch_end[index] < BLOCK * (block + 1)) begin
          automatic int channel = channel_of[index];
          automatic longint window_of = epoch_end[index] / WINDOW;
          automatic logic [NCH-1:0] channels = '0;
          lane_queue[channel / 6].push_back({34'(epoch_end[index]), 5'(channel), 16'(epoch_count[channel])});
          if (epoch_end[index] % WINDOW <= 2) begin
            early_epochs++;
          end
          epoch_count[channel]++;
          if (measured.exists(window_of)) begin
            channels = measured[window_of];
          end
          channels[channel] = 1'b1;
          measured[window_of] = channels;
          epoch_end[index] += period_of[index];
        end
      end
      // each lane passes the block once the discriminator has taken its dumps
      while (queued() != 0 || dump_valid != '0) begin
        @(posedge clk);
      end
      #1;
      set_lanes(block);
      settle();
    end

    // every window whose last block has passed had its update
    if (next_update != (BLOCK * (first + blocks)) / WINDOW) begin
      $display("ERROR %0d updates up to window %0d, expected updates up to window %0d", updates - updates_before,
               next_update - 1, (BLOCK * (first + blocks)) / WINDOW - 1);
      errors++;
    end
  endtask

  // After 2^23 blocks of window steps with no channel enabled, a channel's measurement alone starts
  // the next update, while the lanes have not passed that window's last block.
  task automatic steps_phase(input longint first);
    longint passed;
    longint window;
    int channel;
    int waited;
    int updates_before;
    run_phase(first, 20);
    #1;
    ch_en = '0;

    // the lanes run ahead in two steps of 2^22 blocks, and the filter steps every window up to them
    for (int jump = 1; jump <= 2; jump++) begin
      passed = first + 19 + jump * (64'd1 << 22) + 64;
      window = (BLOCK * (passed + 1)) / WINDOW;
      set_lanes(passed);
      waited = 0;
      while ((u_nav.block_due != 24'((WINDOW * (window + 1) - 1) / BLOCK) || nav_clk_req) && waited < 8000000) begin
        @(posedge clk);
        waited++;
      end
      if (u_nav.block_due != 24'((WINDOW * (window + 1) - 1) / BLOCK)) begin
        $display("ERROR the filter stepped to a window ending in block %0d, expected window %0d", u_nav.block_due,
                 window);
        errors++;
      end
    end
    $display("steps from block %0d: lanes past block %0d, filter at window %0d", first, passed, window);

    // one channel measured early in the window, with the lanes held before its last block
    settle();
    channel = channel_of[0];
    next_update = window;
    requests = 0;
    measured.delete();
    measured[window] = NCH'(1) << channel;
    updates_before = updates;
    #1;
    ch_en[channel] = 1'b1;
    enable_rise[channel] = 1'b1;
    @(posedge clk);
    #1;
    enable_rise = '0;
    lane_queue[channel / 6].push_back({34'(window * WINDOW + 5000), 5'(channel), 16'(epoch_count[channel])});
    epoch_count[channel]++;
    waited = 0;
    while (updates == updates_before && waited < 50000) begin
      @(posedge clk);
      waited++;
    end
    if (updates == updates_before) begin
      $display("ERROR no update of window %0d from its channel's measurement", window);
      errors++;
    end
    #1;
    ch_en = '0;
  endtask

  initial begin
    for (int c = 0; c < NCH; c++) begin
      epoch_count[c] = 0;
    end

    // the sample count passes 2^34 in the third window after the rejoin
    run_phase((64'd1 << 24) - 40, 120);

    // the window label passes 2^16
    run_phase(64'd1047506, 90);

    // an update after 2^23 blocks of window steps
    steps_phase(64'd1000);

    $display("updates %0d, slot overruns %0d, epochs in a window's first three samples %0d", updates, overruns,
             early_epochs);
    if (errors == 0 && updates > 10 && early_epochs >= 3) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200ms;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
