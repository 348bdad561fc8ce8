module barbizon_core #(
  parameter int LANES = 4,
  localparam int NCH = 6 * LANES,
  localparam int NHIST = (NCH + 7) / 8
) (
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       test_mode,
  // the flow stitches the scan chains into these ports
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0] scan_out,

  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       spi_miso_en,
  output logic       irq_n,
  output logic       pps,

  input  logic       fe_clk,
  input  logic [1:0] fe_i,
  input  logic [1:0] fe_q,
  output logic       fe_en
);

  localparam int MONITOR_WORDS = 256;
  localparam int MONITOR_SLOT_WORDS = 8;
  localparam logic [2:0] HOST_READ_ID = 3'd7;

  // size checks
  if (LANES < 3 || LANES > 5) begin : gen_lanes_check
    $error("LANES must lie between 3 and 5");
  end

  if (NCH * MONITOR_SLOT_WORDS > MONITOR_WORDS) begin : gen_monitor_check
    $error("the monitor SRAM holds fewer slots than channels");
  end

  assign scan_out = 4'b0000;

  // clocks and resets
  logic             clk_aon;
  logic [LANES-1:0] clk_lane;
  logic             clk_disc;
  logic             clk_nav;
  logic             clk_spoof;
  logic             clk_arb;
  logic [1:0]       clk_ring_rd;
  logic             clk_ctx;
  logic [NHIST-1:0] clk_hist;
  logic             clk_filt;
  logic             clk_mon;
  logic             clk_fe;
  logic             clk_fe_gated;
  logic             clk_spi;
  logic             clk_spi_fall;
  logic             rst_core_n;
  logic             rst_track_n;
  logic             rst_cap_n;
  logic             rst_fe_n;
  logic             rst_spi_n;
  logic             track_in_reset;
  logic             sample_break_set;

  logic [LANES-1:0] lane_clk_req;
  logic             disc_clk_req;
  logic             nav_clk_req;
  logic             spoof_clk_req;
  logic             arb_clk_req;
  logic [1:0]       ring_clk_req;
  logic             ctx_clk_req;
  logic [NHIST-1:0] hist_clk_req;
  logic             filt_clk_req;
  logic             mon_clk_req;

  logic             capture_restart;
  logic             track_reset;
  logic             capture_en;
  logic             capture_en_sync;

  bz_clock_control #(
    .LANES(LANES),
    .NHIST(NHIST)
  ) u_clock_control (
    .clk_core          (clk_core),
    .fe_clk            (fe_clk),
    .spi_sck           (spi_sck),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .spi_cs_n          (spi_cs_n),
    .capture_restart   (capture_restart),
    .track_reset       (track_reset),
    .fe_capture_en_sync(capture_en_sync),
    .lane_clk_req      (lane_clk_req),
    .disc_clk_req      (disc_clk_req),
    .nav_clk_req       (nav_clk_req),
    .spoof_clk_req     (spoof_clk_req),
    .arb_clk_req       (arb_clk_req),
    .ring_clk_req      (ring_clk_req),
    .ctx_clk_req       (ctx_clk_req),
    .hist_clk_req      (hist_clk_req),
    .filt_clk_req      (filt_clk_req),
    .mon_clk_req       (mon_clk_req),
    .clk_aon           (clk_aon),
    .clk_lane          (clk_lane),
    .clk_disc          (clk_disc),
    .clk_nav           (clk_nav),
    .clk_spoof         (clk_spoof),
    .clk_arb           (clk_arb),
    .clk_ring_rd       (clk_ring_rd),
    .clk_ctx           (clk_ctx),
    .clk_hist          (clk_hist),
    .clk_filt          (clk_filt),
    .clk_mon           (clk_mon),
    .clk_fe            (clk_fe),
    .clk_fe_gated      (clk_fe_gated),
    .clk_spi           (clk_spi),
    .clk_spi_fall      (clk_spi_fall),
    .rst_core_n        (rst_core_n),
    .rst_track_n       (rst_track_n),
    .rst_cap_n         (rst_cap_n),
    .rst_fe_n          (rst_fe_n),
    .rst_spi_n         (rst_spi_n),
    .track_in_reset    (track_in_reset),
    .sample_break_set  (sample_break_set)
  );

  // capture and the sample ring
  logic [1:0]  ring_wr_en;
  logic [7:0]  ring_wr_addr;
  logic [31:0] ring_wr_data;
  logic [1:0]  ring_rd_en;
  logic [15:0] ring_rd_addr;
  logic [63:0] ring_rd_data;
  logic [23:0] block_count;
  logic        block_tick;

  bz_capture u_capture (
    .clk_fe         (clk_fe),
    .clk_fe_gated   (clk_fe_gated),
    .rst_fe_n       (rst_fe_n),
    .fe_i           (fe_i),
    .fe_q           (fe_q),
    .capture_en     (capture_en),
    .capture_en_sync(capture_en_sync),
    .ring_wr_en     (ring_wr_en),
    .ring_wr_addr   (ring_wr_addr),
    .ring_wr_data   (ring_wr_data),
    .clk_aon        (clk_aon),
    .rst_cap_n      (rst_cap_n),
    .block_count    (block_count),
    .block_tick     (block_tick)
  );

  bz_sram_ring u_ring0 (
    .write_clk (clk_fe_gated),
    .write_en  (ring_wr_en[0]),
    .write_addr(ring_wr_addr),
    .write_data(ring_wr_data),
    .read_clk  (clk_ring_rd[0]),
    .read_en   (ring_rd_en[0]),
    .read_addr (ring_rd_addr[7:0]),
    .read_data (ring_rd_data[31:0])
  );

  bz_sram_ring u_ring1 (
    .write_clk (clk_fe_gated),
    .write_en  (ring_wr_en[1]),
    .write_addr(ring_wr_addr),
    .write_data(ring_wr_data),
    .read_clk  (clk_ring_rd[1]),
    .read_en   (ring_rd_en[1]),
    .read_addr (ring_rd_addr[15:8]),
    .read_data (ring_rd_data[63:32])
  );

  // arbiter and context SRAM
  logic [LANES-1:0]          ring_req;
  logic [9*LANES-1:0]        ring_addr;
  logic [LANES-1:0]          ring_gnt;
  logic [LANES-1:0]          ring_rvalid;
  logic [32*LANES-1:0]       ring_rdata;
  logic [LANES-1:0]          ctx_req;
  logic [LANES-1:0]          ctx_we;
  logic [8*LANES-1:0]        ctx_addr;
  logic [64*LANES-1:0]       ctx_wdata;
  logic [LANES-1:0]          ctx_gnt;
  logic                      nav_ctx_req;
  logic [7:0]                nav_ctx_addr;
  logic [63:0]               nav_ctx_wdata;
  logic                      nav_ctx_gnt;
  logic                      host_ctx_req;
  logic                      host_ctx_we;
  logic [7:0]                host_ctx_addr;
  logic [63:0]               host_ctx_wdata;
  logic                      host_ctx_gnt;
  logic                      ctx_rvalid;
  logic [2:0]                ctx_rid;
  logic [63:0]               ctx_rdata;

  bz_arbiter #(
    .LANES(LANES)
  ) u_arbiter (
    .clk           (clk_arb),
    .clk_aon       (clk_aon),
    .clk_ctx       (clk_ctx),
    .rst_n         (rst_track_n),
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

  // correlator lanes
  logic [NCH-1:0]             ch_en;
  logic [NCH-1:0]             enable_rise;
  logic [NCH-1:0]             disable_fall;
  logic [LANES-1:0]           dump_valid;
  logic [LANES-1:0]           dump_ready;
  logic [LANES-1:0][4:0]      dump_channel;
  logic [LANES-1:0][15:0]     dump_epoch;
  logic [LANES-1:0][33:0]     dump_time;
  logic [LANES-1:0][119:0]    dump_sums;
  logic [LANES-1:0][23:0]     passed_block;
  logic [LANES-1:0]           passed_valid;
  logic [NCH-1:0]             lane_busy;
  logic [NCH-1:0]             late_set;
  logic [LANES-1:0]           lane_overrun_set;
  logic [LANES-1:0]           lane_rate_late_set;

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    bz_lane #(
      .LANE(l)
    ) u_lane (
      .clk          (clk_lane[l]),
      .clk_aon      (clk_aon),
      .rst_n        (rst_track_n),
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
      .rate_write   (nav_ctx_gnt),
      .rate_write_addr(nav_ctx_addr),
      .dump_valid   (dump_valid[l]),
      .dump_ready   (dump_ready[l]),
      .dump_channel (dump_channel[l]),
      .dump_epoch   (dump_epoch[l]),
      .dump_time    (dump_time[l]),
      .dump_sums    (dump_sums[l]),
      .passed_block (passed_block[l]),
      .passed_valid (passed_valid[l]),
      .busy         (lane_busy[6*l +: 6]),
      .late_set     (late_set[6*l +: 6]),
      .overrun_set  (lane_overrun_set[l]),
      .rate_late_set(lane_rate_late_set[l]),
      .clk_req      (lane_clk_req[l])
    );
  end

  // discriminator and history SRAMs
  logic [NHIST-1:0]       hist_men;
  logic                   hist_wen;
  logic                   hist_ren;
  logic [7:0]             hist_addr;
  logic [63:0]            hist_din;
  logic [63:0]            hist_bm;
  logic [NHIST-1:0][63:0] hist_dout;
  logic                   meas_valid;
  logic                   meas_ready;
  logic [4:0]             meas_channel;
  logic [33:0]            meas_time;
  logic [15:0]            meas_code;
  logic [15:0]            meas_carrier;
  logic [23:0]            meas_power;
  logic                   host_hist_req;
  logic [9:0]             host_hist_addr;
  logic                   host_hist_gnt;
  logic                   host_hist_rvalid;
  logic [63:0]            host_hist_rdata;
  // the count of written history words has no register in the address map
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NCH-1:0][5:0]    hist_count;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [NCH-1:0]         disc_busy;

  bz_disc #(
    .LANES(LANES)
  ) u_disc (
    .clk             (clk_disc),
    .clk_aon         (clk_aon),
    .rst_n           (rst_track_n),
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
    .host_hist_req   (host_hist_req),
    .host_hist_addr  (host_hist_addr),
    .host_hist_gnt   (host_hist_gnt),
    .host_hist_rvalid(host_hist_rvalid),
    .host_hist_rdata (host_hist_rdata),
    .hist_count      (hist_count),
    .busy            (disc_busy),
    .clk_req         (disc_clk_req)
  );

  for (genvar h = 0; h < NHIST; h++) begin : gen_hist
    bz_sram_history u_hist (
      .clk (clk_hist[h]),
      .men (hist_men[h]),
      .wen (hist_wen),
      .ren (hist_ren),
      .addr(hist_addr),
      .din (hist_din),
      .bm  (hist_bm),
      .dout(hist_dout[h])
    );
  end

  // navigation filter, which holds the filter SRAM
  logic        mon_valid;
  logic [4:0]  mon_channel;
  logic        mon_kind;
  logic [23:0] mon_innovation;
  logic [23:0] mon_recip;
  logic        mon_done;
  logic        mon_reject;
  logic        host_filt_req;
  logic        host_filt_we;
  logic [7:0]  host_filt_addr;
  logic [47:0] host_filt_wdata;
  logic        host_filt_gnt;
  logic        host_filt_rvalid;
  logic [47:0] host_filt_rdata;
  logic        host_filt_err;
  logic        los_swap_req;
  logic        los_swap_done;
  logic        los_bank;
  logic        update_done;
  logic [15:0] update_count;
  logic [15:0] update_window;
  logic [15:0] latency_max;
  logic [15:0] latency_last;
  logic        slot_overrun_set;
  logic        nav_busy;
  logic [NCH-1:0] nav_hold;
  logic        meas_idle;
  logic [15:0] cycle_count;
  logic [NCH-1:0] drop;

  // the discriminator requests its clock while it holds a dump or a measurement
  assign meas_idle = !disc_clk_req;

  bz_nav #(
    .LANES(LANES)
  ) u_nav (
    .clk             (clk_nav),
    .clk_aon         (clk_aon),
    .clk_filt        (clk_filt),
    .rst_n           (rst_track_n),
    .meas_valid      (meas_valid),
    .meas_ready      (meas_ready),
    .meas_channel    (meas_channel),
    .meas_time       (meas_time),
    .meas_code       (meas_code),
    .meas_carrier    (meas_carrier),
    .meas_power      (meas_power),
    .meas_idle       (meas_idle),
    .passed_block    (passed_block),
    .passed_valid    (passed_valid),
    .ch_en           (ch_en),
    .drop            (drop),
    .disable_fall    (disable_fall),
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
    .mon_reject      (mon_reject),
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

  // a channel disabled during an update stays busy until the update ends
  always_ff @(posedge clk_aon or negedge rst_track_n) begin
    if (!rst_track_n) begin
      nav_hold <= '0;
    end else if (ch_en != '0 || nav_hold != '0) begin
      nav_hold <= ch_en | (nav_hold & {NCH{nav_busy}});
    end
  end

  // spoof monitor and monitor SRAM
  logic        mon_men;
  logic        mon_wen;
  logic        mon_ren;
  logic [7:0]  mon_addr;
  logic [31:0] mon_din;
  logic [31:0] mon_bm;
  logic [31:0] mon_dout;
  logic        host_mon_req;
  logic [7:0]  host_mon_addr;
  logic        host_mon_gnt;
  logic        host_mon_rvalid;
  logic [31:0] host_mon_rdata;
  logic        spoof_set;
  logic [15:0] spoof_k;
  logic [15:0] spoof_h;

  bz_spoof #(
    .LANES(LANES)
  ) u_spoof (
    .clk            (clk_spoof),
    .clk_aon        (clk_aon),
    .rst_n          (rst_track_n),
    .mon_valid      (mon_valid),
    .mon_channel    (mon_channel),
    .mon_kind       (mon_kind),
    .mon_innovation (mon_innovation),
    .mon_recip      (mon_recip),
    .mon_done       (mon_done),
    .mon_reject     (mon_reject),
    .spoof_k        (spoof_k),
    .spoof_h        (spoof_h),
    .ch_en          (ch_en),
    .enable_rise    (enable_rise),
    .update_done    (update_done),
    .sram_men       (mon_men),
    .sram_wen       (mon_wen),
    .sram_ren       (mon_ren),
    .sram_addr      (mon_addr),
    .sram_din       (mon_din),
    .sram_bm        (mon_bm),
    .sram_dout      (mon_dout),
    .sram_clk_req   (mon_clk_req),
    .host_mon_req   (host_mon_req),
    .host_mon_addr  (host_mon_addr),
    .host_mon_gnt   (host_mon_gnt),
    .host_mon_rvalid(host_mon_rvalid),
    .host_mon_rdata (host_mon_rdata),
    .drop           (drop),
    .spoof_set      (spoof_set),
    .clk_req        (spoof_clk_req)
  );

  bz_sram_monitor u_monitor_ram (
    .clk (clk_mon),
    .men (mon_men),
    .wen (mon_wen),
    .ren (mon_ren),
    .addr(mon_addr),
    .din (mon_din),
    .bm  (mon_bm),
    .dout(mon_dout)
  );

  // host interface
  logic        host_req;
  logic        host_we;
  logic [15:0] host_addr;
  logic [31:0] host_wdata;
  logic        host_ack;
  logic [31:0] host_rdata;
  logic        host_ctx_rvalid;
  logic [NCH-1:0] ch_busy;
  logic        time_write;
  logic [2:0]  time_addr;
  logic [31:0] time_wdata;
  logic [31:0] time_count;
  logic [31:0] time_seconds;
  logic [31:0] time_period;
  logic [31:0] time_rate;
  logic [31:0] pps_width;
  logic [31:0] time_latch;
  logic [23:0] time_latch_block;
  logic        pps_set;

  bz_spi u_spi (
    .clk_spi    (clk_spi),
    .clk_spi_fall(clk_spi_fall),
    .rst_spi_n  (rst_spi_n),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .spi_miso_en(spi_miso_en),
    .clk_aon    (clk_aon),
    .rst_core_n (rst_core_n),
    .host_req   (host_req),
    .host_we    (host_we),
    .host_addr  (host_addr),
    .host_wdata (host_wdata),
    .host_ack   (host_ack),
    .host_rdata (host_rdata)
  );

  assign host_ctx_rvalid = ctx_rvalid && ctx_rid == HOST_READ_ID;
  assign ch_busy = ch_en | lane_busy | disc_busy | nav_hold;

  bz_regs #(
    .LANES(LANES)
  ) u_regs (
    .clk_aon         (clk_aon),
    .rst_core_n      (rst_core_n),
    .host_req        (host_req),
    .host_we         (host_we),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .host_ack        (host_ack),
    .host_rdata      (host_rdata),
    .capture_en      (capture_en),
    .fe_en           (fe_en),
    .capture_restart (capture_restart),
    .track_reset     (track_reset),
    .track_in_reset  (track_in_reset),
    .ch_en           (ch_en),
    .enable_rise     (enable_rise),
    .disable_fall    (disable_fall),
    .ch_busy         (ch_busy),
    .drop            (drop),
    .late_set        (late_set),
    .los_swap_req    (los_swap_req),
    .los_swap_done   (los_swap_done),
    .los_bank        (los_bank),
    .spoof_k         (spoof_k),
    .spoof_h         (spoof_h),
    .overrun_set     (|lane_overrun_set),
    .sample_break_set(sample_break_set),
    .spoof_set       (spoof_set),
    .update_done     (update_done),
    .pps_set         (pps_set),
    .slot_overrun_set(slot_overrun_set),
    .rate_late_set   (|lane_rate_late_set),
    .irq_n           (irq_n),
    .block_count     (block_count),
    .update_count    (update_count),
    .update_window   (update_window),
    .latency_max     (latency_max),
    .latency_last    (latency_last),
    .time_write      (time_write),
    .time_addr       (time_addr),
    .time_wdata      (time_wdata),
    .time_count      (time_count),
    .time_seconds    (time_seconds),
    .time_period     (time_period),
    .time_rate       (time_rate),
    .pps_width       (pps_width),
    .time_latch      (time_latch),
    .time_latch_block(time_latch_block),
    .host_ctx_req    (host_ctx_req),
    .host_ctx_we     (host_ctx_we),
    .host_ctx_addr   (host_ctx_addr),
    .host_ctx_wdata  (host_ctx_wdata),
    .host_ctx_gnt    (host_ctx_gnt),
    .host_ctx_rvalid (host_ctx_rvalid),
    .host_ctx_rdata  (ctx_rdata),
    .host_hist_req   (host_hist_req),
    .host_hist_addr  (host_hist_addr),
    .host_hist_gnt   (host_hist_gnt),
    .host_hist_rvalid(host_hist_rvalid),
    .host_hist_rdata (host_hist_rdata),
    .host_filt_req   (host_filt_req),
    .host_filt_we    (host_filt_we),
    .host_filt_addr  (host_filt_addr),
    .host_filt_wdata (host_filt_wdata),
    .host_filt_gnt   (host_filt_gnt),
    .host_filt_rvalid(host_filt_rvalid),
    .host_filt_rdata (host_filt_rdata),
    .host_filt_err   (host_filt_err),
    .host_mon_req    (host_mon_req),
    .host_mon_addr   (host_mon_addr),
    .host_mon_gnt    (host_mon_gnt),
    .host_mon_rvalid (host_mon_rvalid),
    .host_mon_rdata  (host_mon_rdata)
  );

  bz_time u_time (
    .clk_aon         (clk_aon),
    .rst_core_n      (rst_core_n),
    .reg_write       (time_write),
    .reg_addr        (time_addr),
    .reg_wdata       (time_wdata),
    .block_tick      (block_tick),
    .block_count     (block_count),
    .time_count      (time_count),
    .time_seconds    (time_seconds),
    .time_period     (time_period),
    .time_rate       (time_rate),
    .pps_width       (pps_width),
    .time_latch      (time_latch),
    .time_latch_block(time_latch_block),
    .pps             (pps),
    .pps_set         (pps_set),
    .cycle_count     (cycle_count)
  );

endmodule
