`timescale 1ns/1ps

module sram_reset_tb;

  localparam int LANES = 4;
  localparam int NCH = 6 * LANES;
  localparam int NHIST = (NCH + 7) / 8;
  localparam real CORE_HALF_NS = 3.675;
  localparam real FE_HALF_NS = 30.545;
  localparam real SPI_HALF_NS = 50.0;
  localparam real SPI_GAP_NS = 200.0;
  localparam real RESET_NS = 200.0;
  localparam real RELEASE_NS = 500.0;
  localparam real ROUND_TIMEOUT_NS = 2_000_000.0;
  localparam logic [15:0] CTRL = 16'h0001;
  localparam logic [15:0] CH_EN = 16'h0004;
  localparam logic [15:0] CONTEXT_BASE = 16'h1000;
  localparam int MAX_REPORTS = 20;

  logic clk_core = 1'b0;
  logic fe_clk = 1'b0;
  logic rst_n = 1'b0;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic [1:0] fe_i = 2'b00;
  logic [1:0] fe_q = 2'b00;
  logic spi_miso;
  logic spi_miso_en;
  logic irq_n;
  logic pps;
  logic fe_en;
  logic [3:0] scan_out;

  // both clocks run throughout, as during any chip reset
  always #(CORE_HALF_NS) clk_core = ~clk_core;
  always #(FE_HALF_NS) fe_clk = ~fe_clk;

  // front end, new sample after each rising edge
  always @(posedge fe_clk) begin
    #(10.0);
    {fe_i, fe_q} = 4'($urandom);
  end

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
    .fe_i       (fe_i),
    .fe_q       (fe_q),
    .fe_en      (fe_en)
  );

  // watched groups
  typedef enum int {
    RING0_READ,
    RING1_READ,
    CONTEXT,
    HISTORY0,
    HISTORY1,
    HISTORY2,
    FILTER,
    MONITOR,
    CORE_GATES,
    SRAM_CLOCKS,
    RING0_WRITE,
    RING1_WRITE,
    FE_GATE,
    FE_CLOCK,
    GROUPS
  } group_t;

  localparam string GROUP_NAMES [GROUPS] = '{
    "ring 0 port B", "ring 1 port B", "context SRAM", "history SRAM 0", "history SRAM 1",
    "history SRAM 2", "filter SRAM", "monitor SRAM", "core clock gate enables", "core SRAM clocks",
    "ring 0 port A", "ring 1 port A", "fe_clk gate enable", "ring port A clock"
  };

  int changes [GROUPS];
  int off_edge [GROUPS];
  int taken [GROUPS];
  int reports = 0;
  bit checking = 1'b0;

  realtime core_rise_ns = -1.0;
  realtime core_fall_ns = -1.0;
  realtime fe_rise_ns = -1.0;
  realtime fe_fall_ns = -1.0;

  always @(posedge clk_core) core_rise_ns = $realtime;
  always @(negedge clk_core) core_fall_ns = $realtime;
  always @(posedge fe_clk) fe_rise_ns = $realtime;
  always @(negedge fe_clk) fe_fall_ns = $realtime;

  // a pin may change only in the time step of a rising edge of the ungated clock of its flops,
  // and a gated SRAM clock only in the time step of an edge of its ungated clock
  task automatic seen(input group_t group, input bit allowed);
    if (!checking) begin
      return;
    end
    if (allowed) begin
      changes[group]++;
    end else begin
      off_edge[group]++;
      if (reports < MAX_REPORTS) begin
        $display("FAIL: %s changed at %0.3f ns, away from a clock edge (rst_n %b)", GROUP_NAMES[group],
                 $realtime, rst_n);
      end
      reports++;
    end
  endtask

  function automatic bit at_core_rise();
    return $realtime == core_rise_ns;
  endfunction

  function automatic bit at_fe_rise();
    return $realtime == fe_rise_ns;
  endfunction

  // SRAM pins and clock gate enables on the core side
  always @({dut.u_ring0.read_en, dut.u_ring0.read_addr}) seen(RING0_READ, at_core_rise());
  always @({dut.u_ring1.read_en, dut.u_ring1.read_addr}) seen(RING1_READ, at_core_rise());

  always @({dut.u_arbiter.u_context.men, dut.u_arbiter.u_context.wen, dut.u_arbiter.u_context.ren,
            dut.u_arbiter.u_context.addr, dut.u_arbiter.u_context.din, dut.u_arbiter.u_context.bm})
    seen(CONTEXT, at_core_rise());

  always @({dut.gen_hist[0].u_hist.men, dut.gen_hist[0].u_hist.wen, dut.gen_hist[0].u_hist.ren,
            dut.gen_hist[0].u_hist.addr, dut.gen_hist[0].u_hist.din, dut.gen_hist[0].u_hist.bm})
    seen(HISTORY0, at_core_rise());

  always @({dut.gen_hist[1].u_hist.men, dut.gen_hist[1].u_hist.wen, dut.gen_hist[1].u_hist.ren,
            dut.gen_hist[1].u_hist.addr, dut.gen_hist[1].u_hist.din, dut.gen_hist[1].u_hist.bm})
    seen(HISTORY1, at_core_rise());

  always @({dut.gen_hist[2].u_hist.men, dut.gen_hist[2].u_hist.wen, dut.gen_hist[2].u_hist.ren,
            dut.gen_hist[2].u_hist.addr, dut.gen_hist[2].u_hist.din, dut.gen_hist[2].u_hist.bm})
    seen(HISTORY2, at_core_rise());

  always @({dut.u_nav.u_sram.men, dut.u_nav.u_sram.wen, dut.u_nav.u_sram.ren, dut.u_nav.u_sram.addr,
            dut.u_nav.u_sram.din, dut.u_nav.u_sram.bm})
    seen(FILTER, at_core_rise());

  always @({dut.u_monitor_ram.men, dut.u_monitor_ram.wen, dut.u_monitor_ram.ren, dut.u_monitor_ram.addr,
            dut.u_monitor_ram.din, dut.u_monitor_ram.bm})
    seen(MONITOR, at_core_rise());

  always @({dut.u_clock_control.gen_lane_gate[0].u_gate.enable, dut.u_clock_control.gen_lane_gate[1].u_gate.enable,
            dut.u_clock_control.gen_lane_gate[2].u_gate.enable, dut.u_clock_control.gen_lane_gate[3].u_gate.enable,
            dut.u_clock_control.u_disc_gate.enable, dut.u_clock_control.u_nav_gate.enable,
            dut.u_clock_control.u_spoof_gate.enable, dut.u_clock_control.u_arb_gate.enable,
            dut.u_clock_control.gen_ring_gate[0].u_gate.enable, dut.u_clock_control.gen_ring_gate[1].u_gate.enable,
            dut.u_clock_control.u_ctx_gate.enable, dut.u_clock_control.gen_hist_gate[0].u_gate.enable,
            dut.u_clock_control.gen_hist_gate[1].u_gate.enable, dut.u_clock_control.gen_hist_gate[2].u_gate.enable,
            dut.u_clock_control.u_filt_gate.enable, dut.u_clock_control.u_mon_gate.enable})
    seen(CORE_GATES, at_core_rise());

  always @({dut.u_ring0.read_clk, dut.u_ring1.read_clk, dut.u_arbiter.u_context.clk, dut.gen_hist[0].u_hist.clk,
            dut.gen_hist[1].u_hist.clk, dut.gen_hist[2].u_hist.clk, dut.u_nav.u_sram.clk, dut.u_monitor_ram.clk})
    seen(SRAM_CLOCKS, $realtime == core_rise_ns || $realtime == core_fall_ns);

  // ring port A and its clock gate on the fe_clk side
  always @({dut.u_ring0.write_en, dut.u_ring0.write_addr, dut.u_ring0.write_data}) seen(RING0_WRITE, at_fe_rise());
  always @({dut.u_ring1.write_en, dut.u_ring1.write_addr, dut.u_ring1.write_data}) seen(RING1_WRITE, at_fe_rise());
  always @(dut.u_clock_control.u_fe_gate.enable) seen(FE_GATE, at_fe_rise());
  always @(dut.u_ring0.write_clk) seen(FE_CLOCK, $realtime == fe_rise_ns || $realtime == fe_fall_ns);

  // accesses taken by each SRAM, writes but for the reads of ring port B
  always @(posedge dut.u_ring0.write_clk) if (checking && dut.u_ring0.write_en) taken[RING0_WRITE]++;
  always @(posedge dut.u_ring1.write_clk) if (checking && dut.u_ring1.write_en) taken[RING1_WRITE]++;
  always @(posedge dut.u_ring0.read_clk) if (checking && dut.u_ring0.read_en) taken[RING0_READ]++;
  always @(posedge dut.u_ring1.read_clk) if (checking && dut.u_ring1.read_en) taken[RING1_READ]++;
  always @(posedge dut.u_arbiter.u_context.clk)
    if (checking && dut.u_arbiter.u_context.men && dut.u_arbiter.u_context.wen) taken[CONTEXT]++;
  always @(posedge dut.gen_hist[0].u_hist.clk)
    if (checking && dut.gen_hist[0].u_hist.men && dut.gen_hist[0].u_hist.wen) taken[HISTORY0]++;
  always @(posedge dut.gen_hist[1].u_hist.clk)
    if (checking && dut.gen_hist[1].u_hist.men && dut.gen_hist[1].u_hist.wen) taken[HISTORY1]++;
  always @(posedge dut.gen_hist[2].u_hist.clk)
    if (checking && dut.gen_hist[2].u_hist.men && dut.gen_hist[2].u_hist.wen) taken[HISTORY2]++;
  always @(posedge dut.u_nav.u_sram.clk)
    if (checking && dut.u_nav.u_sram.men && dut.u_nav.u_sram.wen) taken[FILTER]++;
  always @(posedge dut.u_monitor_ram.clk)
    if (checking && dut.u_monitor_ram.men && dut.u_monitor_ram.wen) taken[MONITOR]++;

  // spi master, mode 0
  real spi_last_end_ns = 0.0;

  task automatic spi_bit(input logic bit_out);
    spi_mosi = bit_out;
    #(SPI_HALF_NS);
    spi_sck = 1'b1;
    #(SPI_HALF_NS);
    spi_sck = 1'b0;
  endtask

  task automatic write_words(input logic [15:0] address, input logic [31:0] words [], input int count);
    logic [23:0] header;
    header = {8'h00, address};
    if (spi_last_end_ns + SPI_GAP_NS > $realtime) begin
      #(spi_last_end_ns + SPI_GAP_NS - $realtime);
    end
    spi_cs_n = 1'b0;
    #(SPI_HALF_NS);
    for (int i = 23; i >= 0; i--) begin
      spi_bit(header[i]);
    end
    for (int n = 0; n < count; n++) begin
      for (int i = 31; i >= 0; i--) begin
        spi_bit(words[n][i]);
      end
    end
    #(SPI_HALF_NS);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    spi_last_end_ns = $realtime;
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] words [];
    words = new[1];
    words[0] = value;
    write_words(address, words, 1);
  endtask

  task automatic read_word(input logic [15:0] address, output logic [31:0] value);
    logic [31:0] header;
    header = {8'h80, address, 8'h00};
    if (spi_last_end_ns + SPI_GAP_NS > $realtime) begin
      #(spi_last_end_ns + SPI_GAP_NS - $realtime);
    end
    spi_cs_n = 1'b0;
    #(SPI_HALF_NS);
    for (int i = 31; i >= 0; i--) begin
      spi_bit(header[i]);
    end
    for (int i = 31; i >= 0; i--) begin
      spi_mosi = 1'b0;
      #(SPI_HALF_NS);
      value[i] = spi_miso;
      spi_sck = 1'b1;
      #(SPI_HALF_NS);
      spi_sck = 1'b0;
    end
    #(SPI_HALF_NS);
    spi_cs_n = 1'b1;
    spi_last_end_ns = $realtime;
  endtask

  // traffic after a chip reset: a host context write, every channel enabled (the spoof monitor
  // clears their slots), then capture, so that the lanes read the ring, write their contexts and
  // dump epochs into the history SRAMs
  task automatic traffic(input int round);
    logic [31:0] words [];
    words = new[2];
    words[0] = 32'h5A5A_0000 | 32'(round);
    words[1] = 32'hA5A5_0000 | 32'(round);
    write_words(CONTEXT_BASE + 16'(2 * (8 * (round % NCH) + 7)), words, 2);
    write_word(CH_EN, (32'd1 << NCH) - 32'd1);
    write_word(CTRL, 32'h0000_0001);
  endtask

  // targets of the reset
  typedef enum int {
    TARGET_FILTER,
    TARGET_HOST_CONTEXT,
    TARGET_MONITOR,
    TARGET_RING_WRITE,
    TARGET_RING_READ,
    TARGET_LANE_CONTEXT,
    TARGET_HISTORY,
    TARGETS
  } target_t;

  localparam string TARGET_NAMES [TARGETS] = '{
    "filter SRAM write (initialization)", "context SRAM write (host)", "monitor SRAM write (slot clear)",
    "ring port A write", "ring port B read", "context SRAM write (lane)", "history SRAM write"
  };

  int history_index = 0;

  function automatic bit presented(input target_t target);
    case (target)
      TARGET_FILTER:
        return dut.u_nav.u_sram.men && dut.u_nav.u_sram.wen;
      TARGET_HOST_CONTEXT, TARGET_LANE_CONTEXT:
        return dut.u_arbiter.u_context.men && dut.u_arbiter.u_context.wen;
      TARGET_MONITOR:
        return dut.u_monitor_ram.men && dut.u_monitor_ram.wen;
      TARGET_RING_WRITE:
        return dut.u_ring0.write_en || dut.u_ring1.write_en;
      TARGET_RING_READ:
        return dut.u_ring0.read_en || dut.u_ring1.read_en;
      default:
        return dut.hist_men[history_index] && dut.hist_wen;
    endcase
  endfunction

  function automatic int accesses(input target_t target);
    case (target)
      TARGET_FILTER:
        return taken[FILTER];
      TARGET_HOST_CONTEXT, TARGET_LANE_CONTEXT:
        return taken[CONTEXT];
      TARGET_MONITOR:
        return taken[MONITOR];
      TARGET_RING_WRITE:
        return taken[RING0_WRITE] + taken[RING1_WRITE];
      TARGET_RING_READ:
        return taken[RING0_READ] + taken[RING1_READ];
      default:
        return taken[HISTORY0 + history_index];
    endcase
  endfunction

  // rst_n falls lead_ns before the clock edge at which the SRAM takes the access that its pins
  // present, and is held low for 200 ns
  int fired [TARGETS];
  int missed = 0;
  int dropped = 0;

  task automatic reset_before(input target_t target, input real lead_ns, input realtime not_before_ns,
                              input int round);
    bit found;
    real half_ns;
    int previous;
    found = 1'b0;
    half_ns = target == TARGET_RING_WRITE ? FE_HALF_NS : CORE_HALF_NS;
    while (!found) begin
      if (target == TARGET_RING_WRITE) begin
        @(posedge fe_clk);
      end else begin
        @(posedge clk_core);
      end
      #(0.001);
      found = presented(target) && $realtime >= not_before_ns;
    end
    previous = accesses(target);
    #(2.0 * half_ns - 0.001 - lead_ns);
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
    spi_sck = 1'b0;
    fired[target]++;
    $display("round %0d: rst_n falls %0.3f ns before the %s edge of a %s%s, at %0.3f ns", round, lead_ns,
             target == TARGET_RING_WRITE ? "fe_clk" : "clk_core", TARGET_NAMES[target],
             target == TARGET_HISTORY ? $sformatf(" %0d", history_index) : "", $realtime);

    // the access presented when rst_n falls is completed
    #(lead_ns + 0.001);
    if (accesses(target) == previous) begin
      dropped++;
      $display("FAIL: round %0d: the access was dropped", round);
    end
  endtask

  task automatic round_of(input target_t target, input real lead_ns, input int round);
    realtime start_ns;
    realtime not_before_ns;
    bit done;
    start_ns = $realtime;
    case (target)
      TARGET_FILTER:
        not_before_ns = start_ns + 50.0 * round;
      TARGET_LANE_CONTEXT, TARGET_HISTORY:
        not_before_ns = start_ns + 90_000.0;
      default:
        not_before_ns = start_ns;
    endcase
    done = 1'b0;
    fork
      begin
        reset_before(target, lead_ns, not_before_ns, round);
        done = 1'b1;
      end
      begin
        if (target != TARGET_FILTER) begin
          traffic(round);
        end
        #(ROUND_TIMEOUT_NS);
      end
    join_any
    disable fork;
    if (!done) begin
      missed++;
      $display("FAIL: round %0d: no %s within %0.0f ns", round, TARGET_NAMES[target], ROUND_TIMEOUT_NS);
      rst_n = 1'b0;
      spi_cs_n = 1'b1;
      spi_sck = 1'b0;
    end
    #(RESET_NS);
    rst_n = 1'b1;
    #(RELEASE_NS);
    spi_last_end_ns = $realtime - SPI_GAP_NS;
  endtask

  localparam int LEADS = 6;
  real lead_ns [LEADS] = '{0.05, 0.1, 0.2, 0.3, 0.4, 0.5};

  initial begin
    int round;
    logic [31:0] value;
    bit pass;

    // power-up reset
    #(RESET_NS);
    rst_n = 1'b1;
    #(RELEASE_NS);
    checking = 1'b1;

    round = 0;
    for (int n = 0; n < LEADS; n++) begin
      history_index = n % NHIST;
      for (int t = 0; t < TARGETS; t++) begin
        round_of(target_t'(t), lead_ns[n], round);
        round++;
      end
    end

    // the chip works after the last reset
    read_word(16'h0000, value);
    checking = 1'b0;

    $display("%-26s %8s %8s %10s", "group", "changes", "off edge", "accesses");
    for (int g = 0; g < GROUPS; g++) begin
      $display("%-26s %8d %8d %10d", GROUP_NAMES[g], changes[g], off_edge[g], taken[g]);
    end

    pass = 1'b1;
    if (value !== 32'hB120_0000 + LANES) begin
      $display("FAIL: ID reads 0x%08h after the last reset", value);
      pass = 1'b0;
    end
    if (missed != 0 || dropped != 0) begin
      pass = 1'b0;
    end
    for (int t = 0; t < TARGETS; t++) begin
      if (fired[t] != LEADS) begin
        $display("FAIL: %0d of %0d resets before a %s", fired[t], LEADS, TARGET_NAMES[t]);
        pass = 1'b0;
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (off_edge[g] != 0) begin
        $display("FAIL: %s changed %0d times away from a clock edge", GROUP_NAMES[g], off_edge[g]);
        pass = 1'b0;
      end
      if (changes[g] == 0 || (g != CORE_GATES && g != SRAM_CLOCKS && g != FE_GATE && g != FE_CLOCK
                              && taken[g] == 0)) begin
        $display("FAIL: %s never active, so its check proves nothing", GROUP_NAMES[g]);
        pass = 1'b0;
      end
    end
    if (pass) begin
      $display("PASS sram_reset");
    end else begin
      $display("FAIL sram_reset");
    end
    $finish;
  end

  initial begin
    #(60_000_000);
    $display("FAIL: watchdog");
    $display("FAIL sram_reset");
    $finish;
  end

endmodule
