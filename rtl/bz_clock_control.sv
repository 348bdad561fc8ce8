module bz_clock_control #(
  parameter int LANES = 4,
  parameter int NHIST = 3
) (
  input  logic             clk_core,
  input  logic             fe_clk,
  input  logic             spi_sck,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             spi_cs_n,

  input  logic             capture_restart,
  input  logic             track_reset,
  input  logic             fe_capture_en_sync,

  input  logic [LANES-1:0] lane_clk_req,
  input  logic             disc_clk_req,
  input  logic             nav_clk_req,
  input  logic             spoof_clk_req,
  input  logic             arb_clk_req,
  input  logic [1:0]       ring_clk_req,
  input  logic             ctx_clk_req,
  input  logic [NHIST-1:0] hist_clk_req,
  input  logic             filt_clk_req,
  input  logic             mon_clk_req,

  output logic             clk_aon,
  output logic [LANES-1:0] clk_lane,
  output logic             clk_disc,
  output logic             clk_nav,
  output logic             clk_spoof,
  output logic             clk_arb,
  output logic [1:0]       clk_ring_rd,
  output logic             clk_ctx,
  output logic [NHIST-1:0] clk_hist,
  output logic             clk_filt,
  output logic             clk_mon,
  output logic             clk_fe,
  output logic             clk_fe_gated,
  output logic             clk_spi,
  output logic             clk_spi_fall,

  output logic             rst_core_n,
  output logic             rst_track_n,
  output logic             rst_cap_n,
  output logic             rst_fe_n,
  output logic             rst_spi_n,
  output logic             track_in_reset,
  output logic             sample_break_set
);

  localparam logic [4:0] HOLD_CYCLES = 5'd16;

  typedef enum logic [1:0] {
    RESTART_IDLE,
    RESTART_FE_ASSERT,
    RESTART_FE_RELEASE,
    RESTART_CORE_HOLD
  } restart_t;

  // test clock selection
  assign clk_aon = clk_core;

  bz_clock_mux u_fe_mux (
    .clk0   (fe_clk),
    .clk1   (clk_core),
    .select (test_mode),
    .clk_out(clk_fe)
  );

  bz_clock_mux u_spi_mux (
    .clk0   (spi_sck),
    .clk1   (clk_core),
    .select (test_mode),
    .clk_out(clk_spi)
  );

  // the miso register takes the falling edge of spi_sck, but the rising edge of clk_core in
  // test mode, so that it shifts and drives its pins like every other scan flop
  logic spi_sck_n;
  assign spi_sck_n = !spi_sck;

  bz_clock_mux u_spi_fall_mux (
    .clk0   (spi_sck_n),
    .clk1   (clk_core),
    .select (test_mode),
    .clk_out(clk_spi_fall)
  );

  // chip reset synchronizers
  // rst_n is sampled rather than used as a clear, so that the flops in front of the SRAM pins
  // and the clock gate enables take the chip reset just after an edge of their own clock
  logic chip_rst_n;
  logic core_sync;
  logic fe_chip_sync;
  logic core_rst_n;

  assign chip_rst_n = rst_n || test_mode;

  bz_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .d  (chip_rst_n),
    .q  (core_sync)
  );

  bz_reset_sync u_fe_reset_sync (
    .clk(clk_fe),
    .d  (chip_rst_n),
    .q  (fe_chip_sync)
  );

  assign core_rst_n = core_sync || test_mode;
  assign rst_core_n = core_rst_n;

  // the fe-side reset is held inactive in test mode, like every other register reset
  logic fe_chip_rst_n;
  assign fe_chip_rst_n = fe_chip_sync || test_mode;

  // capture restart, fe side first
  restart_t   restart_state;
  logic       restart_fe_q;
  logic       restart_fe_seen;
  logic       fe_reset_q;
  logic       fe_reset_seen;
  logic [4:0] restart_count;
  logic [4:0] track_count;
  logic       track_q;
  logic       cap_q;

  bz_sync u_restart_to_fe (
    .clk  (clk_fe),
    .rst_n(fe_chip_rst_n),
    .d    (restart_fe_q),
    .q    (restart_fe_seen)
  );

  // the fe side stays in reset for at least three fe_clk edges, counted through the synchronizer
  always_ff @(posedge clk_fe or negedge fe_chip_rst_n) begin
    if (!fe_chip_rst_n) begin
      fe_reset_q <= 1'b1;
    end else begin
      fe_reset_q <= restart_fe_seen;
    end
  end

  bz_sync u_fe_reset_to_core (
    .clk  (clk_core),
    .rst_n(core_rst_n),
    .d    (fe_reset_q),
    .q    (fe_reset_seen)
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      restart_state <= RESTART_IDLE;
      restart_fe_q <= 1'b0;
      restart_count <= 5'd0;
    end else begin
      case (restart_state)
        RESTART_IDLE: begin
          if (capture_restart) begin
            restart_state <= RESTART_FE_ASSERT;
            restart_fe_q <= 1'b1;
          end
        end
        RESTART_FE_ASSERT: begin
          if (fe_reset_seen) begin
            restart_state <= RESTART_FE_RELEASE;
            restart_fe_q <= 1'b0;
          end
        end
        RESTART_FE_RELEASE: begin
          if (!fe_reset_seen) begin
            restart_state <= RESTART_CORE_HOLD;
            restart_count <= HOLD_CYCLES - 5'd1;
          end
        end
        default: begin
          if (restart_count == 5'd0) begin
            restart_state <= RESTART_IDLE;
          end else begin
            restart_count <= restart_count - 5'd1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sample_break_set <= 1'b0;
    end else begin
      sample_break_set <= capture_restart && restart_state == RESTART_IDLE;
    end
  end

  // tracking reset
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      track_count <= 5'd0;
    end else if (track_reset && restart_state == RESTART_IDLE && !capture_restart) begin
      track_count <= HOLD_CYCLES;
    end else if (track_count != 5'd0) begin
      track_count <= track_count - 5'd1;
    end
  end

  // reset flops, released on the core clock
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cap_q <= 1'b0;
      track_q <= 1'b0;
    end else begin
      cap_q <= !capture_restart && (restart_state == RESTART_IDLE
                                    || (restart_state == RESTART_CORE_HOLD && restart_count == 5'd0));
      track_q <= !capture_restart && !track_reset
                 && (restart_state == RESTART_IDLE
                     || (restart_state == RESTART_CORE_HOLD && restart_count == 5'd0))
                 && (track_count == 5'd0 || track_count == 5'd1);
    end
  end

  assign rst_cap_n = cap_q || test_mode;
  assign rst_track_n = track_q || test_mode;
  assign rst_fe_n = !fe_reset_q || test_mode;
  assign track_in_reset = !track_q;

  // spi frame decoder, reset between frames only, so that it stays aligned to the frame
  assign rst_spi_n = test_mode || !spi_cs_n;

  // root clock gates
  // Every unit clock runs while its reset is asserted, so that a flop whose reset never saw an
  // edge (as at power-up in a two-state simulation) still takes its reset value on a clock edge.
  logic units_in_reset;

  assign units_in_reset = !track_q;

  for (genvar l = 0; l < LANES; l++) begin : gen_lane_gate
    bz_clock_gate u_gate (
      .clk    (clk_core),
      .enable (lane_clk_req[l] || units_in_reset),
      .test_en(test_mode),
      .gclk   (clk_lane[l])
    );
  end

  bz_clock_gate u_disc_gate (
    .clk    (clk_core),
    .enable (disc_clk_req || units_in_reset),
    .test_en(test_mode),
    .gclk   (clk_disc)
  );

  bz_clock_gate u_nav_gate (
    .clk    (clk_core),
    .enable (nav_clk_req || units_in_reset),
    .test_en(test_mode),
    .gclk   (clk_nav)
  );

  bz_clock_gate u_spoof_gate (
    .clk    (clk_core),
    .enable (spoof_clk_req || units_in_reset),
    .test_en(test_mode),
    .gclk   (clk_spoof)
  );

  bz_clock_gate u_arb_gate (
    .clk    (clk_core),
    .enable (arb_clk_req || units_in_reset),
    .test_en(test_mode),
    .gclk   (clk_arb)
  );

  for (genvar s = 0; s < 2; s++) begin : gen_ring_gate
    bz_clock_gate u_gate (
      .clk    (clk_core),
      .enable (ring_clk_req[s]),
      .test_en(test_mode),
      .gclk   (clk_ring_rd[s])
    );
  end

  bz_clock_gate u_ctx_gate (
    .clk    (clk_core),
    .enable (ctx_clk_req),
    .test_en(test_mode),
    .gclk   (clk_ctx)
  );

  for (genvar h = 0; h < NHIST; h++) begin : gen_hist_gate
    bz_clock_gate u_gate (
      .clk    (clk_core),
      .enable (hist_clk_req[h]),
      .test_en(test_mode),
      .gclk   (clk_hist[h])
    );
  end

  bz_clock_gate u_filt_gate (
    .clk    (clk_core),
    .enable (filt_clk_req),
    .test_en(test_mode),
    .gclk   (clk_filt)
  );

  bz_clock_gate u_mon_gate (
    .clk    (clk_core),
    .enable (mon_clk_req),
    .test_en(test_mode),
    .gclk   (clk_mon)
  );

  bz_clock_gate u_fe_gate (
    .clk    (clk_fe),
    .enable (fe_capture_en_sync || fe_reset_q),
    .test_en(test_mode),
    .gclk   (clk_fe_gated)
  );

endmodule
