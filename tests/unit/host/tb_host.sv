`timescale 1ps/1ps

module tb_host;

  localparam int LANES = 4;
  localparam int NCH = 6 * LANES;
  localparam int NHIST = (NCH + 7) / 8;
  localparam int CORE_HALF = 3675;
  localparam int SCK_HALF = 50000;

  logic clk_core = 1'b0;
  logic fe_clk = 1'b0;
  logic spi_sck = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;
  logic spi_miso_en;

  always #(CORE_HALF) clk_core = ~clk_core;
  logic fe_clock_stopped = 1'b0;
  always begin
    #(30545);
    if (!fe_clock_stopped) begin
      fe_clk = ~fe_clk;
    end
  end

  // fe_clk edges seen while the fe side is held
  int fe_low_count = 0;
  int fe_low_edges = 0;
  always @(posedge fe_clk) begin
    if (!rst_fe_n) begin
      fe_low_count++;
    end else if (fe_low_count != 0) begin
      fe_low_edges = fe_low_count;
      fe_low_count = 0;
    end
  end

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL: %s", what);
    end
  endtask

  // clocks and resets
  logic clk_aon;
  logic clk_spi;
  logic clk_spi_fall;
  logic rst_core_n;
  logic rst_track_n;
  logic rst_cap_n;
  logic rst_fe_n;
  logic rst_spi_n;
  logic track_in_reset;
  logic sample_break_set;
  logic capture_restart;
  logic track_reset;
  logic [LANES-1:0] clk_lane;
  logic clk_disc;
  logic clk_nav;
  logic clk_spoof;
  logic clk_arb;
  logic [1:0] clk_ring_rd;
  logic clk_ctx;
  logic [NHIST-1:0] clk_hist;
  logic clk_filt;
  logic clk_mon;
  logic clk_fe;
  logic clk_fe_gated;

  bz_clock_control #(.LANES(LANES), .NHIST(NHIST)) u_clock_control (
    .clk_core(clk_core), .fe_clk(fe_clk), .spi_sck(spi_sck), .rst_n(rst_n), .test_mode(test_mode),
    .spi_cs_n(spi_cs_n), .capture_restart(capture_restart), .track_reset(track_reset),
    .fe_capture_en_sync(1'b0), .lane_clk_req('0), .disc_clk_req(1'b0), .nav_clk_req(1'b0),
    .spoof_clk_req(1'b0), .arb_clk_req(1'b0), .ring_clk_req(2'b00), .ctx_clk_req(1'b0), .hist_clk_req('0),
    .filt_clk_req(1'b0), .mon_clk_req(1'b0), .clk_aon(clk_aon), .clk_lane(clk_lane), .clk_disc(clk_disc),
    .clk_nav(clk_nav), .clk_spoof(clk_spoof), .clk_arb(clk_arb), .clk_ring_rd(clk_ring_rd), .clk_ctx(clk_ctx),
    .clk_hist(clk_hist), .clk_filt(clk_filt), .clk_mon(clk_mon), .clk_fe(clk_fe), .clk_fe_gated(clk_fe_gated),
    .clk_spi(clk_spi), .clk_spi_fall(clk_spi_fall), .rst_core_n(rst_core_n), .rst_track_n(rst_track_n), .rst_cap_n(rst_cap_n),
    .rst_fe_n(rst_fe_n), .rst_spi_n(rst_spi_n), .track_in_reset(track_in_reset),
    .sample_break_set(sample_break_set)
  );

  // spi and registers
  logic        host_req;
  logic        host_we;
  logic [15:0] host_addr;
  logic [31:0] host_wdata;
  logic        host_ack;
  logic [31:0] host_rdata;

  bz_spi u_spi (
    .clk_spi(clk_spi), .clk_spi_fall(clk_spi_fall), .rst_spi_n(rst_spi_n), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .spi_miso_en(spi_miso_en), .clk_aon(clk_aon), .rst_core_n(rst_core_n), .host_req(host_req),
    .host_we(host_we), .host_addr(host_addr), .host_wdata(host_wdata), .host_ack(host_ack),
    .host_rdata(host_rdata)
  );

  logic capture_en;
  logic fe_en;
  logic [NCH-1:0] ch_en;
  logic [NCH-1:0] enable_rise;
  logic [NCH-1:0] disable_fall;
  logic [NCH-1:0] unit_busy = '0;
  logic [NCH-1:0] drop = '0;
  logic [NCH-1:0] late_set = '0;
  logic los_swap_req;
  logic los_swap_done = 1'b0;
  logic [15:0] spoof_k;
  logic [15:0] spoof_h;
  logic overrun_set = 1'b0;
  logic spoof_set = 1'b0;
  logic irq_n;
  logic time_write;
  logic [2:0] time_addr;
  logic [31:0] time_wdata;
  logic [31:0] time_count;
  logic [31:0] time_seconds;
  logic [31:0] time_period;
  logic [31:0] time_rate;
  logic [31:0] pps_width;
  logic [31:0] time_latch;
  logic [23:0] time_latch_block;
  logic pps;
  logic pps_set;

  logic        host_ctx_req;
  logic        host_ctx_we;
  logic [7:0]  host_ctx_addr;
  logic [63:0] host_ctx_wdata;
  logic        host_ctx_gnt;
  logic        host_ctx_rvalid;
  logic [63:0] host_ctx_rdata;
  logic        host_hist_req;
  logic [9:0]  host_hist_addr;
  logic        host_hist_gnt;
  logic        host_hist_rvalid;
  logic [63:0] host_hist_rdata;
  logic        host_filt_req;
  logic        host_filt_we;
  logic [7:0]  host_filt_addr;
  logic [47:0] host_filt_wdata;
  logic        host_filt_gnt;
  logic        host_filt_rvalid;
  logic [47:0] host_filt_rdata;
  logic        host_filt_err;
  logic        host_mon_req;
  logic [7:0]  host_mon_addr;
  logic        host_mon_gnt;
  logic        host_mon_rvalid;
  logic [31:0] host_mon_rdata;

  bz_regs #(.LANES(LANES)) u_regs (
    .clk_aon(clk_aon), .rst_core_n(rst_core_n), .host_req(host_req), .host_we(host_we), .host_addr(host_addr),
    .host_wdata(host_wdata), .host_ack(host_ack), .host_rdata(host_rdata), .capture_en(capture_en),
    .fe_en(fe_en), .capture_restart(capture_restart), .track_reset(track_reset),
    .track_in_reset(track_in_reset), .ch_en(ch_en), .enable_rise(enable_rise), .disable_fall(disable_fall),
    .ch_busy(ch_en | unit_busy), .drop(drop), .late_set(late_set), .los_swap_req(los_swap_req),
    .los_swap_done(los_swap_done), .los_bank(1'b1), .spoof_k(spoof_k), .spoof_h(spoof_h),
    .overrun_set(overrun_set), .sample_break_set(sample_break_set), .spoof_set(spoof_set),
    .update_done(1'b0), .pps_set(pps_set), .slot_overrun_set(1'b0), .rate_late_set(1'b0), .irq_n(irq_n),
    .block_count(24'h123456), .update_count(16'h0042), .update_window(16'h0017), .latency_max(16'd5000),
    .latency_last(16'd4000), .time_write(time_write), .time_addr(time_addr), .time_wdata(time_wdata),
    .time_count(time_count), .time_seconds(time_seconds), .time_period(time_period), .time_rate(time_rate),
    .pps_width(pps_width), .time_latch(time_latch), .time_latch_block(time_latch_block),
    .host_ctx_req(host_ctx_req), .host_ctx_we(host_ctx_we), .host_ctx_addr(host_ctx_addr),
    .host_ctx_wdata(host_ctx_wdata), .host_ctx_gnt(host_ctx_gnt), .host_ctx_rvalid(host_ctx_rvalid),
    .host_ctx_rdata(host_ctx_rdata), .host_hist_req(host_hist_req), .host_hist_addr(host_hist_addr),
    .host_hist_gnt(host_hist_gnt), .host_hist_rvalid(host_hist_rvalid), .host_hist_rdata(host_hist_rdata),
    .host_filt_req(host_filt_req), .host_filt_we(host_filt_we), .host_filt_addr(host_filt_addr),
    .host_filt_wdata(host_filt_wdata), .host_filt_gnt(host_filt_gnt), .host_filt_rvalid(host_filt_rvalid),
    .host_filt_rdata(host_filt_rdata), .host_filt_err(host_filt_err), .host_mon_req(host_mon_req),
    .host_mon_addr(host_mon_addr), .host_mon_gnt(host_mon_gnt), .host_mon_rvalid(host_mon_rvalid),
    .host_mon_rdata(host_mon_rdata)
  );

  bz_time u_time (
    .clk_aon(clk_aon), .rst_core_n(rst_core_n), .reg_write(time_write), .reg_addr(time_addr),
    .reg_wdata(time_wdata), .block_tick(1'b0), .block_count(24'd0), .time_count(time_count),
    .time_seconds(time_seconds), .time_period(time_period), .time_rate(time_rate), .pps_width(pps_width),
    .time_latch(time_latch), .time_latch_block(time_latch_block), .pps(pps), .pps_set(pps_set),
    .cycle_count()
  );

  // window responders: random grant delay, read data two cycles after the grant
  logic [63:0] ctx_mem [256];
  logic [63:0] hist_mem [1024];
  logic [47:0] filt_mem [256];
  logic [31:0] mon_mem [256];
  int ctx_reads = 0;
  int ctx_writes = 0;
  int hist_reads = 0;
  int filt_reads = 0;

  initial begin
    for (int i = 0; i < 256; i++) begin
      ctx_mem[i] = {32'hC0DE_0000 + i, 32'h1000_0000 + i};
      filt_mem[i] = {16'hF000 + 16'(i), 32'h3000_0000 + i};
      mon_mem[i] = 32'h4000_0000 + i;
    end
    for (int i = 0; i < 1024; i++) begin
      hist_mem[i] = {32'h2222_0000 + i, 32'h2000_0000 + i};
    end
  end

  logic [2:0]  ctx_wait = 3'd0;
  logic [1:0]  ctx_pipe = 2'b00;
  logic [7:0]  ctx_pipe_addr [2];
  always_ff @(posedge clk_aon) begin
    ctx_wait <= host_ctx_req && !host_ctx_gnt ? ctx_wait + 3'd1 : 3'd0;
    ctx_pipe <= {ctx_pipe[0], host_ctx_gnt && !host_ctx_we};
    ctx_pipe_addr[0] <= host_ctx_addr;
    ctx_pipe_addr[1] <= ctx_pipe_addr[0];
    if (host_ctx_gnt && host_ctx_we) begin
      ctx_mem[host_ctx_addr] <= host_ctx_wdata;
      ctx_writes <= ctx_writes + 1;
    end
    if (host_ctx_gnt && !host_ctx_we) begin
      ctx_reads <= ctx_reads + 1;
    end
  end
  assign host_ctx_gnt = host_ctx_req && ctx_wait >= 3'd2;
  assign host_ctx_rvalid = ctx_pipe[1];
  assign host_ctx_rdata = ctx_pipe[1] ? ctx_mem[ctx_pipe_addr[1]] : 64'hDEAD_BEEF_DEAD_BEEF;

  logic [1:0] hist_pipe = 2'b00;
  logic [9:0] hist_pipe_addr [2];
  always_ff @(posedge clk_aon) begin
    hist_pipe <= {hist_pipe[0], host_hist_gnt};
    hist_pipe_addr[0] <= host_hist_addr;
    hist_pipe_addr[1] <= hist_pipe_addr[0];
    if (host_hist_gnt) begin
      hist_reads <= hist_reads + 1;
    end
  end
  assign host_hist_gnt = host_hist_req;
  assign host_hist_rvalid = hist_pipe[1];
  assign host_hist_rdata = hist_mem[hist_pipe_addr[1]];

  // filter words below 0x40 stand for the state and covariance, which refuse writes
  logic [1:0] filt_pipe = 2'b00;
  logic [7:0] filt_pipe_addr [2];
  always_ff @(posedge clk_aon) begin
    filt_pipe <= {filt_pipe[0], host_filt_gnt && !host_filt_we};
    filt_pipe_addr[0] <= host_filt_addr;
    filt_pipe_addr[1] <= filt_pipe_addr[0];
    if (host_filt_gnt && host_filt_we && host_filt_addr >= 8'h40) begin
      filt_mem[host_filt_addr] <= host_filt_wdata;
    end
    if (host_filt_gnt && !host_filt_we) begin
      filt_reads <= filt_reads + 1;
    end
  end
  assign host_filt_gnt = host_filt_req;
  assign host_filt_err = host_filt_gnt && host_filt_we && host_filt_addr < 8'h40;
  assign host_filt_rvalid = filt_pipe[1];
  assign host_filt_rdata = filt_mem[filt_pipe_addr[1]];

  logic [1:0] mon_pipe = 2'b00;
  logic [7:0] mon_pipe_addr [2];
  always_ff @(posedge clk_aon) begin
    mon_pipe <= {mon_pipe[0], host_mon_gnt};
    mon_pipe_addr[0] <= host_mon_addr;
    mon_pipe_addr[1] <= mon_pipe_addr[0];
  end
  assign host_mon_gnt = host_mon_req;
  assign host_mon_rvalid = mon_pipe[1];
  assign host_mon_rdata = mon_mem[mon_pipe_addr[1]];

  // edges through the root gates, whose requests are tied low here
  int gated_edges = 0;
  int fe_clock_edges_test = 0;
  always @(posedge clk_core) begin
    #1;
    gated_edges += $countones({clk_lane, clk_disc, clk_nav, clk_spoof, clk_arb, clk_ring_rd, clk_ctx, clk_hist,
                               clk_filt, clk_mon});
  end
  always @(posedge clk_fe) begin
    if (test_mode && clk_core) begin
      fe_clock_edges_test++;
    end
  end

  // longest wait from a request to its acknowledge
  int request_cycles = 0;
  int worst_request_cycles = 0;
  always_ff @(posedge clk_aon) begin
    if (host_req && !host_ack) begin
      request_cycles <= request_cycles + 1;
    end else begin
      request_cycles <= 0;
    end
    if (request_cycles > worst_request_cycles) begin
      worst_request_cycles <= request_cycles;
    end
  end

  // miso must stay low outside a read's data and be released with chip select
  always @(spi_cs_n) begin
    #1;
    check(spi_miso_en == !spi_cs_n, "spi_miso_en follows spi_cs_n");
  end

  // spi master, mode 0
  task automatic spi_bit(input logic out_bit, output logic in_bit);
    spi_mosi = out_bit;
    #(SCK_HALF);
    in_bit = spi_miso;
    spi_sck = 1'b1;
    #(SCK_HALF);
    spi_sck = 1'b0;
  endtask

  task automatic spi_frame(input logic [7:0] command, input logic [15:0] address, input int words,
                           input logic [31:0] wdata [], output logic [31:0] rdata [], input int extra_bits = 0);
    logic in_bit;
    rdata = new[words];
    spi_cs_n = 1'b0;
    #(SCK_HALF);
    for (int i = 7; i >= 0; i--) begin
      spi_bit(command[i], in_bit);
    end
    for (int i = 15; i >= 0; i--) begin
      spi_bit(address[i], in_bit);
    end
    if (command == 8'h80) begin
      for (int i = 0; i < 8; i++) begin
        spi_bit(1'b0, in_bit);
        check(in_bit == 1'b0, "miso low during the dummy byte");
      end
    end
    for (int w = 0; w < words; w++) begin
      for (int i = 31; i >= 0; i--) begin
        spi_bit(wdata.size() > w ? wdata[w][i] : 1'b0, in_bit);
        rdata[w][i] = in_bit;
      end
    end
    for (int i = 0; i < extra_bits; i++) begin
      spi_bit(1'b1, in_bit);
    end
    #(SCK_HALF);
    spi_cs_n = 1'b1;
    #(2 * SCK_HALF);
  endtask

  task automatic write_words(input logic [15:0] address, input logic [31:0] data []);
    logic [31:0] unused [];
    spi_frame(8'h00, address, data.size(), data, unused);
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] one [];
    one = new[1];
    one[0] = data;
    write_words(address, one);
  endtask

  task automatic read_words(input logic [15:0] address, input int words, output logic [31:0] data []);
    logic [31:0] none [];
    none = new[0];
    spi_frame(8'h80, address, words, none, data);
  endtask

  function automatic logic [31:0] read_word_value(input logic [31:0] data []);
    return data[0];
  endfunction

  task automatic read_word(input logic [15:0] address, output logic [31:0] value);
    logic [31:0] data [];
    read_words(address, 1, data);
    value = data[0];
  endtask

  task automatic expect_word(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_word(address, value);
    if (value !== expected) begin
      errors++;
      $display("FAIL: %s: address %h read %h, expected %h", what, address, value, expected);
    end
  endtask

  task automatic chip_reset();
    rst_n = 1'b0;
    #(200000);
    rst_n = 1'b1;
    #(500000);
  endtask

  // status set in the clearing cycle
  logic clear_collision = 1'b0;
  always @(negedge clk_aon) begin
    if (clear_collision && u_regs.register_write && u_regs.host_addr[5:0] == 6'h02) begin
      overrun_set <= 1'b1;
    end else begin
      overrun_set <= 1'b0;
    end
  end

  // unit clocks are gated here by nothing, so count the pulses the units would see
  int enable_rises = 0;
  int disable_falls = 0;
  always_ff @(posedge clk_aon) begin
    enable_rises <= enable_rises + $countones(enable_rise);
    disable_falls <= disable_falls + $countones(disable_fall);
  end

  logic [31:0] value;
  logic [31:0] burst [];
  logic [31:0] readback [];
  int reads_before;
  int track_low_cycles;
  longint fe_released_at;
  longint cap_released_at;

  initial begin
    chip_reset();
    check(gated_edges > 20 * LANES, $sformatf("unit clocks run during the reset, %0d edges", gated_edges));
    gated_edges = 0;

    // first frame after reset, identity and reset values
    expect_word(16'h0000, 32'hB120_0004, "ID");
    expect_word(16'h000C, 32'h0000_FFFF, "SPOOF_H reset");
    expect_word(16'h0012, 32'd135_999_999, "TIME_PERIOD reset");
    expect_word(16'h0015, 32'd13_600_000, "PPS_WIDTH reset");
    expect_word(16'h0008, 32'h0012_3456, "BLOCK_COUNT");
    expect_word(16'h0009, 32'h0017_0042, "UPDATE_COUNT");
    expect_word(16'h000A, 32'h0FA0_1388, "RATE_LATENCY");
    expect_word(16'h000D, 32'h0000_0001, "LOS_BANK");
    expect_word(16'h000E, 32'h0000_0000, "unused register");
    expect_word(16'h0040, 32'h0000_0000, "unmapped above the registers");
    expect_word(16'h5000, 32'h0000_0000, "unmapped window");
    check(irq_n == 1'b1, "irq_n high after reset");
    check(fe_en == 1'b0, "fe_en low after reset");

    // burst write and read with auto-increment
    burst = new[3];
    burst[0] = 32'h0000_1234;
    burst[1] = 32'h0000_ABCD;
    burst[2] = 32'h0000_0000;
    write_words(16'h000B, burst);
    read_words(16'h000B, 3, readback);
    check(readback[0] == 32'h0000_1234, "burst SPOOF_K");
    check(readback[1] == 32'h0000_ABCD, "burst SPOOF_H");
    check(readback[2] == 32'h0000_0001, "burst LOS_BANK");
    check(spoof_k == 16'h1234 && spoof_h == 16'hABCD, "spoof outputs");

    // other commands and partial words are ignored
    spi_frame(8'h55, 16'h000B, 1, burst, readback);
    expect_word(16'h000B, 32'h0000_1234, "unknown command ignored");
    burst = new[1];
    burst[0] = 32'h0000_7777;
    spi_frame(8'h00, 16'h000B, 0, burst, readback, 20);
    expect_word(16'h000B, 32'h0000_1234, "partial word dropped");

    // capture enable and fe_en
    write_word(16'h0001, 32'h0000_0001);
    check(fe_en == 1'b1 && capture_en == 1'b1, "fe_en follows capture_en");
    expect_word(16'h0001, 32'h0000_0001, "CTRL capture_en");

    // line-of-sight swap request
    write_word(16'h0001, 32'h0000_0009);
    expect_word(16'h0001, 32'h0000_0009, "los_swap pending");
    check(los_swap_req == 1'b1, "los_swap_req");
    @(posedge clk_aon);
    los_swap_done <= 1'b1;
    @(posedge clk_aon);
    los_swap_done <= 1'b0;
    expect_word(16'h0001, 32'h0000_0001, "los_swap done");

    // status, interrupt and write-one-to-clear
    @(posedge clk_aon);
    spoof_set <= 1'b1;
    @(posedge clk_aon);
    spoof_set <= 1'b0;
    repeat (3) @(posedge clk_aon);
    check(irq_n == 1'b1, "irq_n stays high while masked");
    write_word(16'h0003, 32'h0000_0004);
    check(irq_n == 1'b0, "irq_n low for an enabled status bit");
    expect_word(16'h0002, 32'h0000_0004, "STATUS spoof");
    write_word(16'h0002, 32'h0000_0004);
    check(irq_n == 1'b1, "irq_n high after the clear");
    expect_word(16'h0002, 32'h0000_0000, "STATUS cleared");

    // a set in the clearing cycle wins
    @(posedge clk_aon);
    overrun_set <= 1'b1;
    @(posedge clk_aon);
    overrun_set <= 1'b0;
    expect_word(16'h0002, 32'h0000_0001, "STATUS overrun");
    clear_collision = 1'b1;
    write_word(16'h0002, 32'h0000_0001);
    clear_collision = 1'b0;
    expect_word(16'h0002, 32'h0000_0001, "set wins over clear");
    write_word(16'h0002, 32'h0000_01FF);
    expect_word(16'h0002, 32'h0000_0000, "STATUS all cleared");

    // channel enables
    write_word(16'h0004, 32'hFFFF_FFFF);
    expect_word(16'h0004, 32'h00FF_FFFF, "CH_EN bits above NCH read zero");
    check(enable_rises == NCH, "one enable_rise per channel");
    expect_word(16'h0005, 32'h00FF_FFFF, "CH_BUSY follows CH_EN");
    unit_busy = 24'h000003;
    write_word(16'h0004, 32'h00FF_FFFC);
    check(disable_falls == 2, "disable_fall for two channels");
    expect_word(16'h0005, 32'h00FF_FFFF, "CH_BUSY held by the units");
    write_word(16'h0004, 32'h00FF_FFFF);
    expect_word(16'h0004, 32'h00FF_FFFC, "enable of a busy channel refused");
    expect_word(16'h0002, 32'h0000_0020, "host_err on a refused enable");
    write_word(16'h0002, 32'h0000_0020);
    unit_busy = '0;
    write_word(16'h0004, 32'h00FF_FFFD);
    expect_word(16'h0004, 32'h00FF_FFFD, "enable after release");
    expect_word(16'h0002, 32'h0000_0000, "no host_err after release");

    // late flags clear on enable
    @(posedge clk_aon);
    late_set <= 24'h000100;
    @(posedge clk_aon);
    late_set <= '0;
    expect_word(16'h0007, 32'h0000_0100, "LATE set");
    expect_word(16'h0002, 32'h0000_0008, "STATUS late_start");
    write_word(16'h0004, 32'h00FF_FEFD);
    write_word(16'h0004, 32'h00FF_FFFD);
    expect_word(16'h0007, 32'h0000_0000, "LATE cleared by the enable");
    write_word(16'h0002, 32'h0000_01FF);

    // context window: busy channel 0 refuses writes
    burst = new[2];
    burst[0] = 32'h1111_2222;
    burst[1] = 32'h3333_4444;
    write_words(16'h1000, burst);
    check(ctx_mem[0] == {32'hC0DE_0000, 32'h1000_0000}, "write to a busy context dropped");
    expect_word(16'h0002, 32'h0000_0020, "host_err on a busy context write");
    write_word(16'h0002, 32'h0000_0020);

    // context window: channel 1 released
    write_word(16'h0004, 32'h00FF_FFFC);
    write_words(16'h1012, burst);
    check(ctx_mem[9] == {32'h3333_4444, 32'h1111_2222}, "64-bit context write assembled");
    reads_before = ctx_reads;
    read_words(16'h1012, 2, readback);
    check(readback[0] == 32'h1111_2222 && readback[1] == 32'h3333_4444, "64-bit context read");
    // the frame reads one word ahead, so three words cost two SRAM reads
    check(ctx_reads == reads_before + 2, "high half served from the held word");
    reads_before = ctx_reads;
    read_word(16'h1025, value);
    check(value == 32'hC0DE_0012, "lone high half read");
    check(ctx_reads == reads_before + 2, "lone high half reads the SRAM");
    expect_word(16'h0002, 32'h0000_0000, "no host_err on released context");

    // history, filter and monitor windows
    expect_word(16'h2000 + 16'(2 * (256 * 1 + 5)), 32'h2000_0105, "history 1 word 5 low");
    read_words(16'h2000 + 16'(2 * (256 * 2 + 7)), 2, readback);
    check(readback[0] == 32'h2000_0207 && readback[1] == 32'h2222_0207, "history 2 word 7");
    expect_word(16'h2000 + 16'(2 * (256 * 3)), 32'h0000_0000, "fourth history SRAM unmapped at four lanes");
    read_words(16'h3000 + 16'h0A0, 2, readback);
    check(readback[0] == 32'h3000_0050 && readback[1] == 32'h0000_F050, "48-bit filter read");
    burst[0] = 32'hAAAA_BBBB;
    burst[1] = 32'h1234_CCCC;
    write_words(16'h3000 + 16'h0A0, burst);
    check(filt_mem[8'h50] == 48'hCCCC_AAAA_BBBB, "48-bit filter write");
    write_words(16'h3000 + 16'h010, burst);
    check(filt_mem[8'h08] == {16'hF008, 32'h3000_0008}, "refused filter write");
    expect_word(16'h0002, 32'h0000_0020, "host_err on a refused filter write");
    write_word(16'h0002, 32'h0000_0020);
    read_words(16'h40FE, 2, readback);
    check(readback[0] == 32'h4000_00FE && readback[1] == 32'h4000_00FF, "monitor burst");

    // tracking reset clears enables and refuses window accesses
    expect_word(16'h0004, 32'h00FF_FFFC, "CH_EN before the tracking reset");
    fork
      write_word(16'h0001, 32'h0000_0005);
      begin
        @(negedge rst_track_n);
        fe_released_at = $time;
        @(posedge rst_track_n);
        track_low_cycles = int'(($time - fe_released_at) / (2 * CORE_HALF));
      end
    join
    check(track_low_cycles == 16, $sformatf("tracking reset lasts 16 cycles, saw %0d", track_low_cycles));
    expect_word(16'h0004, 32'h0000_0000, "CH_EN cleared by the tracking reset");
    expect_word(16'h0001, 32'h0000_0001, "track_reset reads zero");
    // capture restart with fe_clk stopped holds the tracking reset, so window accesses are refused
    fe_clock_stopped = 1'b1;
    write_word(16'h0001, 32'h0000_0003);
    check(!rst_track_n && !rst_cap_n, "restart holds the core side while fe_clk is stopped");
    reads_before = ctx_reads;
    expect_word(16'h1012, 32'h0000_0000, "context read during the tracking reset");
    check(ctx_reads == reads_before, "no context request during the tracking reset");
    expect_word(16'h0002, 32'h0000_0022, "host_err and sample_break");
    write_word(16'h0002, 32'h0000_01FF);
    write_word(16'h0004, 32'h0000_0001);
    expect_word(16'h0004, 32'h0000_0000, "CH_EN write refused during the tracking reset");
    expect_word(16'h0002, 32'h0000_0020, "host_err on CH_EN during the tracking reset");
    write_word(16'h0002, 32'h0000_01FF);
    fe_clock_stopped = 1'b0;
    fe_released_at = 0;
    cap_released_at = 0;
    wait (rst_fe_n);
    fe_released_at = $time;
    wait (rst_cap_n);
    cap_released_at = $time;
    check(rst_track_n, "tracking reset released with the core side");
    check(cap_released_at - fe_released_at >= 16 * 2 * CORE_HALF,
          $sformatf("core side released %0d ps after the fe side", cap_released_at - fe_released_at));
    check(fe_low_edges >= 3, $sformatf("fe side held for %0d fe_clk edges", fe_low_edges));
    expect_word(16'h1012, 32'h1111_2222, "context read after the restart");
    expect_word(16'h0002, 32'h0000_0000, "no host_err after the restart");

    // test mode holds every reset inactive and opens every gate
    gated_edges = 0;
    #(200 * 2 * CORE_HALF);
    check(gated_edges == 0, $sformatf("idle root gates stay closed, %0d edges", gated_edges));
    rst_n = 1'b0;
    test_mode = 1'b1;
    #(100000);
    check(rst_core_n && rst_track_n && rst_cap_n && rst_fe_n && rst_spi_n, "resets held inactive in test_mode");
    check(gated_edges > 10 * (LANES + 9), $sformatf("gates open in test_mode, %0d edges", gated_edges));
    check(fe_clock_edges_test > 10, "clk_fe on clk_core in test_mode");

    // the chip reset asserts at the second edge of each clock
    test_mode = 1'b0;
    #(1000);
    check(rst_core_n && rst_fe_n, "chip reset waits for the clocks");
    #(4 * CORE_HALF);
    check(!rst_core_n && !rst_track_n && !rst_cap_n, "chip reset asserted in clk_core");
    #(4 * 30545);
    check(!rst_fe_n, "chip reset asserted in fe_clk");
    rst_n = 1'b1;
    #(500000);
    expect_word(16'h000B, 32'h0000_0000, "SPOOF_K back to reset after a chip reset");

    // worst request time and end of test
    check(worst_request_cycles < 32, $sformatf("host access served within 32 cycles, took %0d",
                                                worst_request_cycles));
    if (errors == 0) begin
      $display("PASS tb_host");
    end else begin
      $display("FAIL tb_host: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(3_000_000_000);
    $display("FAIL tb_host: watchdog");
    $finish;
  end

endmodule
