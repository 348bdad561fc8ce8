`timescale 1ns/1ps

module frame_reset_tb;

  parameter int LANES = 4;

  localparam real CORE_HALF_NS = 3.675;
  localparam real FE_HALF_NS = 30.545;
  localparam real SPI_HALF_NS = 50.0;
  localparam real RESET_NS = 200.0;
  localparam real RELEASE_NS = 500.0;
  localparam logic [31:0] ID_VALUE = 32'hB1200000 + LANES;
  localparam logic [15:0] SPOOF_K = 16'h000B;
  localparam logic [15:0] SPOOF_H = 16'h000C;
  localparam logic [15:0] TIME_COUNT = 16'h0010;
  localparam logic [15:0] TIME_PERIOD = 16'h0012;
  localparam logic [31:0] TIME_PERIOD_RESET = 32'd135_999_999;

  logic clk_core = 1'b0;
  logic fe_clk = 1'b0;
  logic rst_n = 1'b0;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;
  logic spi_miso_en;
  logic irq_n;
  logic pps;
  logic fe_en;
  logic [3:0] scan_out;

  // both clocks run throughout, as during any chip reset
  always #(CORE_HALF_NS) clk_core = ~clk_core;
  always #(FE_HALF_NS) fe_clk = ~fe_clk;

  barbizon_core #(
    .LANES(LANES)
  ) dut (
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
    .fe_i       (2'b00),
    .fe_q       (2'b00),
    .fe_en      (fe_en)
  );

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL: %s", what);
    end
  endtask

  // spi master, mode 0
  task automatic spi_bit(input logic bit_out, output logic bit_in);
    spi_mosi = bit_out;
    #(SPI_HALF_NS);
    bit_in = spi_miso;
    spi_sck = 1'b1;
    #(SPI_HALF_NS);
    spi_sck = 1'b0;
  endtask

  task automatic read_word(input logic [15:0] address, output logic [31:0] value);
    logic [31:0] bits;
    logic bit_in;
    bits = {8'h80, address, 8'h00};
    spi_cs_n = 1'b0;
    #(SPI_HALF_NS);
    for (int i = 31; i >= 0; i--) begin
      spi_bit(bits[i], bit_in);
    end
    for (int i = 31; i >= 0; i--) begin
      spi_bit(1'b0, value[i]);
    end
    #(SPI_HALF_NS);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(2 * RESET_NS);
  endtask

  task automatic expect_word(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_word(address, value);
    if (value !== expected) begin
      errors++;
      $display("FAIL: %s: 0x%04h read 0x%08h, expected 0x%08h", what, address, value, expected);
    end else begin
      $display("%s: 0x%04h reads 0x%08h", what, address, value);
    end
  endtask

  task automatic chip_reset();
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    #(RELEASE_NS);
  endtask

  // A frame is under way when rst_n falls. The master knows nothing of the reset and clocks on
  // through it. rst_n rises lead_ns before the rising edge of bit first_tail, from which the
  // master sends the tail (a write frame of its own) and then raises spi_cs_n.
  task automatic frame_through_reset(input logic [55:0] head, input int first_tail, input logic [55:0] tail,
                                     input real lead_ns);
    logic [111:0] bits;
    logic bit_in;
    real fall_ns;
    bits = {head, tail};
    fall_ns = SPI_HALF_NS + 100.0 * first_tail + SPI_HALF_NS - lead_ns - RESET_NS;
    spi_cs_n = 1'b0;
    fork
      begin
        #(fall_ns);
        rst_n = 1'b0;
        #(RESET_NS);
        rst_n = 1'b1;
      end
      begin
        #(SPI_HALF_NS);
        for (int i = 0; i < first_tail + 56; i++) begin
          spi_bit(i < first_tail ? bits[111 - i] : tail[55 - (i - first_tail)], bit_in);
        end
        #(SPI_HALF_NS);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
      end
    join
    #(2 * RESET_NS);
  endtask

  // A frame starts while rst_n is low, with its first rising edge first_ns after rst_n rises. Decoded
  // from its first bit it writes the read-only CH_BUSY and DROP. Decoded one bit late it writes
  // 0x2468 to SPOOF_K.
  task automatic frame_across_release(input real first_ns);
    logic [87:0] bits;
    logic bit_in;
    bits = {8'h00, 16'h0005, 32'h8000_1234, 32'h0000_0000};
    fork
      begin
        rst_n = 1'b0;
        #(RESET_NS);
        rst_n = 1'b1;
      end
      begin
        #(RESET_NS + first_ns - 2.0 * SPI_HALF_NS);
        spi_cs_n = 1'b0;
        #(SPI_HALF_NS);
        for (int i = 87; i >= 0; i--) begin
          spi_bit(bits[i], bit_in);
        end
        #(SPI_HALF_NS);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
      end
    join
    #(2 * RESET_NS);
  endtask

  localparam int OFFSETS = 4;
  real lead_ns [OFFSETS] = '{45.0, 20.0, 70.0, 95.0};
  int first_tail [OFFSETS] = '{30, 12, 44, 52};

  initial begin
    chip_reset();
    expect_word(16'h0000, ID_VALUE, "first frame after the chip reset");

    // a write frame to SPOOF_H under way, and a tail that writes 0xBEEF to SPOOF_K
    for (int n = 0; n < OFFSETS; n++) begin
      $display("write frame, rst_n released %0.1f ns before rising edge %0d", lead_ns[n], first_tail[n]);
      frame_through_reset({8'h00, SPOOF_H, 32'h0000_1234}, first_tail[n], {8'h00, SPOOF_K, 32'h0000_BEEF},
                          lead_ns[n]);
      expect_word(16'h0000, ID_VALUE, "first frame after the lost one");
      expect_word(SPOOF_K, 32'h0000_0000, "SPOOF_K keeps its reset value");
      expect_word(SPOOF_H, 32'h0000_FFFF, "SPOOF_H keeps its reset value");
    end

    // a read frame of TIME_COUNT under way, and a tail that writes TIME_PERIOD
    for (int n = 0; n < OFFSETS; n++) begin
      $display("read frame, rst_n released %0.1f ns before rising edge %0d", lead_ns[n], first_tail[n]);
      frame_through_reset({8'h80, TIME_COUNT, 8'h00, 24'h000000}, first_tail[n],
                          {8'h00, TIME_PERIOD, 32'h3700_0043}, lead_ns[n]);
      expect_word(16'h0000, ID_VALUE, "first frame after the lost one");
      expect_word(TIME_PERIOD, TIME_PERIOD_RESET, "TIME_PERIOD keeps its reset value");
    end

    // a frame that starts inside the reset is taken whole or not at all
    for (int n = -2; n <= 6; n++) begin
      $display("frame from inside the reset, first rising edge %0.1f ns after rst_n rises", 5.0 * n);
      frame_across_release(5.0 * n);
      expect_word(SPOOF_K, 32'h0000_0000, "SPOOF_K keeps its reset value");
    end

    // the next frames are decoded as usual
    expect_word(SPOOF_K, 32'h0000_0000, "SPOOF_K before a write");
    begin
      logic [55:0] bits;
      logic bit_in;
      bits = {8'h00, SPOOF_K, 32'h0000_5A5A};
      spi_cs_n = 1'b0;
      #(SPI_HALF_NS);
      for (int i = 55; i >= 0; i--) begin
        spi_bit(bits[i], bit_in);
      end
      #(SPI_HALF_NS);
      spi_cs_n = 1'b1;
      #(2 * RESET_NS);
    end
    expect_word(SPOOF_K, 32'h0000_5A5A, "SPOOF_K after a write");

    if (errors == 0) begin
      $display("PASS frame_reset");
    end else begin
      $display("FAIL frame_reset: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(2_000_000);
    $display("FAIL frame_reset: watchdog");
    $finish;
  end

endmodule
