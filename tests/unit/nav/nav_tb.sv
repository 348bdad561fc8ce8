`timescale 1ns / 1ps

module nav_tb;

  localparam int LANES = 4;
  localparam int NCH = 6 * LANES;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  initial #2 rst_n = 1'b0;
  always #3.675 clk = !clk;

  // root clock gate as in the clock control: latch open while the clock is low
  logic clk_req;
  logic gate_enable;
  logic clk_nav;

  always_latch begin
    if (!clk) begin
      gate_enable = clk_req;
    end
  end

  assign clk_nav = clk && gate_enable;

  logic [15:0] cycle_count = '0;
  int          cycles_total = 0;
  always @(posedge clk) begin
    cycle_count <= cycle_count + 16'd1;
    cycles_total <= cycles_total + 1;
  end

  logic                meas_valid = 1'b0;
  logic                meas_ready;
  logic [4:0]          meas_channel = '0;
  logic [33:0]         meas_time = '0;
  logic [15:0]         meas_code = '0;
  logic [15:0]         meas_carrier = '0;
  logic [23:0]         meas_power = '0;
  logic                meas_idle = 1'b1;
  logic [24*LANES-1:0] passed_block = '0;
  logic [LANES-1:0]    passed_valid = '0;
  logic [NCH-1:0]      ch_en = '0;
  logic [NCH-1:0]      drop = '0;
  logic [NCH-1:0]      disable_fall = '0;
  logic                nav_ctx_req;
  logic [7:0]          nav_ctx_addr;
  logic [63:0]         nav_ctx_wdata;
  logic                nav_ctx_gnt = 1'b0;
  logic                mon_valid;
  logic [4:0]          mon_channel;
  logic                mon_kind;
  logic [23:0]         mon_innovation;
  logic [23:0]         mon_recip;
  logic                mon_done = 1'b0;
  logic                mon_reject = 1'b0;
  logic                host_filt_req = 1'b0;
  logic                host_filt_we = 1'b0;
  logic [7:0]          host_filt_addr = '0;
  logic [47:0]         host_filt_wdata = '0;
  logic                host_filt_gnt;
  logic                host_filt_rvalid;
  logic [47:0]         host_filt_rdata;
  logic                host_filt_err;
  logic                los_swap_req = 1'b0;
  logic                los_swap_done;
  logic                los_bank;
  logic                update_done;
  logic [15:0]         update_count;
  logic [15:0]         update_window;
  logic [15:0]         latency_max;
  logic [15:0]         latency_last;
  logic                slot_overrun_set;
  logic                busy;
  logic                filt_clk_req;

  bz_nav #(.LANES(LANES)) dut (
    .clk              (clk_nav),
    .clk_aon          (clk),
    .clk_filt         (clk_nav),
    .rst_n            (rst_n),
    .meas_valid       (meas_valid),
    .meas_ready       (meas_ready),
    .meas_channel     (meas_channel),
    .meas_time        (meas_time),
    .meas_code        (meas_code),
    .meas_carrier     (meas_carrier),
    .meas_power       (meas_power),
    .meas_idle        (meas_idle),
    .passed_block     (passed_block),
    .passed_valid     (passed_valid),
    .ch_en            (ch_en),
    .drop             (drop),
    .disable_fall     (disable_fall),
    .cycle_count      (cycle_count),
    .nav_ctx_req      (nav_ctx_req),
    .nav_ctx_addr     (nav_ctx_addr),
    .nav_ctx_wdata    (nav_ctx_wdata),
    .nav_ctx_gnt      (nav_ctx_gnt),
    .mon_valid        (mon_valid),
    .mon_channel      (mon_channel),
    .mon_kind         (mon_kind),
    .mon_innovation   (mon_innovation),
    .mon_recip        (mon_recip),
    .mon_done         (mon_done),
    .mon_reject       (mon_reject),
    .host_filt_req    (host_filt_req),
    .host_filt_we     (host_filt_we),
    .host_filt_addr   (host_filt_addr),
    .host_filt_wdata  (host_filt_wdata),
    .host_filt_gnt    (host_filt_gnt),
    .host_filt_rvalid (host_filt_rvalid),
    .host_filt_rdata  (host_filt_rdata),
    .host_filt_err    (host_filt_err),
    .los_swap_req     (los_swap_req),
    .los_swap_done    (los_swap_done),
    .los_bank         (los_bank),
    .update_done      (update_done),
    .update_count     (update_count),
    .update_window    (update_window),
    .latency_max      (latency_max),
    .latency_last     (latency_last),
    .slot_overrun_set (slot_overrun_set),
    .busy             (busy),
    .clk_req          (clk_req),
    .filt_clk_req     (filt_clk_req)
  );

  logic [191:0] commands [4096];
  logic [95:0]  monitor_expect [4096];
  logic [71:0]  context_expect [4096];
  int errors = 0;
  int monitor_index = 0;
  int context_index = 0;
  int seed = 1;
  int updates_seen = 0;
  int overruns_seen = 0;
  int gated_cycles = 0;
  int update_cycles = 0;
  int monitor_total = -1;
  int monitor_delay = -1;
  int context_delay = -1;
  int context_total = -1;
  int context_once = 0;
  int starts_seen = 0;
  int updates_expected = 0;
  int trigger_cycle = 0;
  int grant_cycle = 0;
  int latency_worst = 0;
  logic [23:0] update_block_now = '0;
  logic updating_before = 1'b0;

  // updates started, seen from the sequencer
  always @(posedge clk) begin
    updating_before <= dut.updating;
    if (dut.updating && !updating_before) starts_seen <= starts_seen + 1;
  end

  always @(posedge clk) begin
    if (!gate_enable) gated_cycles <= gated_cycles + 1;
    if (slot_overrun_set) overruns_seen <= overruns_seen + 1;
    if (update_done) updates_seen <= updates_seen + 1;
  end

  // spoof monitor: answers after a random delay and checks each request
  initial begin
    forever begin
      @(posedge clk);
      if (mon_valid) begin
        logic [95:0] expect_word;
        int delay;
        expect_word = monitor_expect[monitor_index];
        if (mon_channel != expect_word[92:88] || mon_kind != expect_word[80]
            || mon_innovation != expect_word[79:56] || mon_recip != expect_word[55:32]) begin
          $display("ERROR monitor request %0d: channel %0d kind %0d y %h r %h, expected %0d %0d %h %h",
                   monitor_index, mon_channel, mon_kind, mon_innovation, mon_recip,
                   expect_word[92:88], expect_word[80], expect_word[79:56], expect_word[55:32]);
          errors++;
        end
        delay = monitor_delay >= 0 ? monitor_delay : $urandom_range(0, 6);
        repeat (delay) @(posedge clk);
        #1;
        mon_done = 1'b1;
        mon_reject = expect_word[0];
        @(posedge clk);
        #1;
        mon_done = 1'b0;
        mon_reject = 1'b0;
        monitor_index++;
        @(posedge clk);
        if (mon_valid) begin
          $display("ERROR mon_valid held after mon_done");
          errors++;
        end
      end
    end
  end

  // context port: grants after a random delay
  initial begin
    forever begin
      @(posedge clk);
      if (nav_ctx_req) begin
        logic [71:0] expect_word;
        int delay;
        expect_word = context_expect[context_index];
        if (nav_ctx_addr != expect_word[71:64] || nav_ctx_wdata != expect_word[63:0]) begin
          $display("ERROR context write %0d: word %0d data %h, expected %0d %h", context_index,
                   nav_ctx_addr, nav_ctx_wdata, expect_word[71:64], expect_word[63:0]);
          errors++;
        end
        delay = context_delay >= 0 ? context_delay : $urandom_range(0, 8);
        if (context_once > 0) begin
          delay = context_once;
          context_once = 0;
        end
        repeat (delay) @(posedge clk);
        #1;
        nav_ctx_gnt = 1'b1;
        @(posedge clk);
        #1;
        grant_cycle = cycles_total - 1;
        nav_ctx_gnt = 1'b0;
        context_index++;
      end
    end
  end

  task automatic host_write(input logic [7:0] addr, input logic [47:0] data, input logic expect_err);
    #1;
    host_filt_req = 1'b1;
    host_filt_we = 1'b1;
    host_filt_addr = addr;
    host_filt_wdata = data;
    do @(posedge clk); while (!host_filt_gnt);
    if (host_filt_err != expect_err) begin
      $display("ERROR host write to %0d: err %0d, expected %0d", addr, host_filt_err, expect_err);
      errors++;
    end
    #1;
    host_filt_req = 1'b0;
    host_filt_we = 1'b0;
  endtask

  task automatic host_read(input logic [7:0] addr, input logic [47:0] expected);
    int wait_cycles;
    #1;
    host_filt_req = 1'b1;
    host_filt_we = 1'b0;
    host_filt_addr = addr;
    wait_cycles = 0;
    do begin
      @(posedge clk);
      wait_cycles++;
    end while (!host_filt_gnt);
    #1;
    host_filt_req = 1'b0;
    do @(posedge clk); while (!host_filt_rvalid);
    if (host_filt_rdata != expected) begin
      $display("ERROR host read of %0d: %h, expected %h", addr, host_filt_rdata, expected);
      errors++;
    end
    if (wait_cycles > 46) begin
      $display("ERROR host read waited %0d cycles", wait_cycles);
      errors++;
    end
  endtask

  task automatic set_lanes(input logic [23:0] block);
    for (int l = 0; l < LANES; l++) begin
      passed_block[24*l +: 24] = block;
    end
    passed_valid = '1;
  endtask

  task automatic no_early_start(input string where);
    if (starts_seen != updates_expected) begin
      $display("ERROR %s: %0d updates started, expected %0d", where, starts_seen, updates_expected);
      errors++;
    end
  endtask

  // flags: 0 overrun, 1 early epoch, 2 completes the window
  task automatic post(input logic [4:0] channel, input logic [23:0] window, input logic [33:0] sample,
                      input logic [31:0] values, input logic [23:0] power, input logic [3:0] flags);
    int previous;
    previous = overruns_seen;
    #1;
    meas_valid = 1'b1;
    meas_channel = channel;
    meas_time = sample;
    meas_code = values[31:16];
    meas_carrier = values[15:0];
    meas_power = power;
    do @(posedge clk); while (!meas_ready);
    #1;
    if (flags[2]) trigger_cycle = cycles_total - 1;
    meas_valid = 1'b0;
    repeat (3) @(posedge clk);
    if ((overruns_seen != previous) != flags[0]) begin
      $display("ERROR measurement of channel %0d window %0d: overrun %0d, expected %0d", channel,
               window, overruns_seen != previous, flags[0]);
      errors++;
    end
    if (flags[2]) begin
      // the measurement completed the window, so the update starts at once
      repeat (8) @(posedge clk);
      updates_expected++;
      no_early_start($sformatf("update after the measurement of channel %0d window %0d", channel, window));
    end else begin
      no_early_start($sformatf("measurement of channel %0d window %0d", channel, window));
    end
  endtask

  task automatic check_latency(input int start_cycle);
    int expected;
    expected = grant_cycle - start_cycle;
    if (expected > 65535) expected = 65535;
    if (expected > latency_worst) latency_worst = expected;
    if (latency_last != 16'(expected) || latency_max != 16'(latency_worst)) begin
      $display("ERROR latency %0d and worst %0d, expected %0d and %0d", latency_last, latency_max,
               expected, latency_worst);
      errors++;
    end
  endtask

  // flags: 0 an update runs, 1 started by the channels
  task automatic run_update(input logic [23:0] block, input logic [15:0] window, input logic [23:0] after,
                            input logic [1:0] flags);
    int previous;
    int cycles;
    int start_cycle;
    previous = updates_seen;
    cycles = 0;
    if (!flags[0]) begin
      // the discriminator is busy for a while when the last block passes
      #1;
      meas_idle = 1'b0;
      set_lanes(block);
      repeat ($urandom_range(1, 20)) @(posedge clk);
      #1;
      meas_idle = 1'b1;
      repeat (20) @(posedge clk);
      if (updates_seen != previous || starts_seen != updates_expected) begin
        $display("ERROR update ran with no channel enabled");
        errors++;
      end
    end else if (!flags[1]) begin
      #1;
      meas_idle = 1'b0;
      set_lanes(block);
      repeat ($urandom_range(1, 20)) @(posedge clk);
      no_early_start("update while meas_idle was low");
      #1;
      meas_idle = 1'b1;
      start_cycle = cycles_total;
      updates_expected++;
    end else begin
      start_cycle = trigger_cycle;
    end
    if (flags[0]) begin
      while (updates_seen != updates_expected && cycles < 200000) begin
        @(posedge clk);
        cycles++;
      end
      if (updates_seen != updates_expected) begin
        $display("ERROR update for block %0d did not finish", block);
        errors++;
      end
      if (update_window != window) begin
        $display("ERROR update of window %0d, expected %0d", update_window, window);
        errors++;
      end
      $display("update %0d: %s, latency %0d", update_window, flags[1] ? "by the channels" : "by the lanes",
               latency_last);
      check_latency(start_cycle);
      update_cycles = grant_cycle - start_cycle;
    end
    // the lanes go on to the block given, short of the next update
    #1;
    set_lanes(after);
    repeat (20) @(posedge clk);
    no_early_start("lanes after the update");
  endtask

  task automatic reset_at(input logic [23:0] block);
    int watchdog;
    #1;
    set_lanes(block);
    drop = '0;
    ch_en = '0;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    latency_worst = 0;
    watchdog = 0;
    while (!busy && watchdog < 10) begin
      @(posedge clk);
      watchdog++;
    end
    while ((busy || dut.rejoin_active) && watchdog < 2000) begin
      @(posedge clk);
      watchdog++;
    end
    $display("reset with the lanes at block %0d: window %0d after %0d cycles", block, dut.window, watchdog);
  endtask

  initial begin
    int watchdog;
    string path;
    if (!$value$plusargs("vectors=%s", path)) path = "build/nav/seed1";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("monitor_delay=%d", monitor_delay));
    void'($value$plusargs("context_delay=%d", context_delay));
    void'($urandom(seed));
    $readmemh({path, "_commands.hex"}, commands);
    $readmemh({path, "_monitor.hex"}, monitor_expect);
    $readmemh({path, "_context.hex"}, context_expect);

    repeat (5) @(posedge clk);
    #1;
    rst_n = 1'b1;
    watchdog = 0;
    while (!busy && watchdog < 10) begin
      @(posedge clk);
      watchdog++;
    end
    while (busy && watchdog < 2000) begin
      @(posedge clk);
      watchdog++;
    end
    if (watchdog >= 2000 || watchdog < 100) begin
      $display("ERROR initialization took %0d cycles", watchdog);
      errors++;
    end
    $display("initialization: %0d cycles", watchdog);

    for (int i = 0; i < 4096; i++) begin
      logic [191:0] c;
      c = commands[i];
      case (c[191:184])
        8'd0: begin
          monitor_total = int'(c[127:96]);
          context_total = int'(c[79:48]);
          break;
        end
        8'd1: host_write(c[175:168], c[143:96], c[144]);
        8'd2: post(c[172:168], c[167:144], c[41:8], c[127:96], c[71:48], c[3:0]);
        8'd3: run_update(c[167:144], c[23:8], c[47:24], c[1:0]);
        8'd4: host_read(c[175:168], c[143:96]);
        8'd5: begin
          #1;
          los_swap_req = 1'b1;
          fork
            begin
              do @(posedge clk); while (!los_swap_done);
              #1;
              los_swap_req = 1'b0;
            end
          join_none
        end
        8'd6: begin
          #1;
          ch_en = c[96 +: NCH];
          repeat (3) @(posedge clk);
        end
        8'd8: begin
          #1;
          drop = c[48 +: NCH];
        end
        8'd9: context_once = int'(c[127:96]);
        8'd10: reset_at(c[167:144]);
        default: repeat (c[143:96]) @(posedge clk);
      endcase
    end

    repeat (50) @(posedge clk);
    if (monitor_index != monitor_total || context_index != context_total) begin
      $display("ERROR %0d monitor requests and %0d context writes, expected %0d and %0d",
               monitor_index, context_index, monitor_total, context_total);
      errors++;
    end
    $display("monitor requests %0d, context writes %0d, gated cycles %0d", monitor_index,
             context_index, gated_cycles);
    if (gated_cycles == 0) begin
      $display("ERROR the filter clock was never gated");
      errors++;
    end
    $display("FIGURE nav_update_cycles %0d", update_cycles);
    $display("FIGURE nav_latency_max %0d", latency_max);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
