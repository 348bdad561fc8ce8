`timescale 1ns/1ps

module barbizon_tb;

  // script operations
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_WAIT = 8'h03;
  localparam logic [7:0] OP_WAIT_IRQ = 8'h04;
  localparam logic [7:0] OP_RESET = 8'h05;
  localparam logic [7:0] OP_FE_START = 8'h06;
  localparam logic [7:0] OP_FE_WAIT = 8'h07;
  localparam logic [7:0] OP_CHECK_PIN = 8'h08;
  localparam logic [7:0] OP_FIGURE_REG = 8'h09;
  localparam logic [7:0] OP_MARK = 8'h0A;
  localparam logic [7:0] OP_LATENCY = 8'h0B;
  localparam logic [7:0] OP_WINDOW = 8'h0C;
  localparam logic [7:0] OP_CHECK_COVER = 8'h0D;
  localparam logic [7:0] OP_IRQ_FORBID = 8'h0E;
  localparam logic [7:0] OP_WAIT_PPS = 8'h0F;
  localparam logic [7:0] OP_PPS_CLEAR = 8'h10;
  localparam logic [7:0] OP_PPS_SPAN = 8'h11;
  localparam logic [7:0] OP_PPS_WIDTH = 8'h12;
  localparam logic [7:0] OP_WAIT_SAMPLE = 8'h13;
  localparam logic [7:0] OP_FE_SEEK = 8'h14;
  localparam logic [7:0] OP_READ_SAVE = 8'h15;
  localparam logic [7:0] OP_CHECK_DIFF = 8'h16;
  localparam logic [7:0] OP_STEP = 8'h17;
  localparam logic [7:0] OP_POLL = 8'h18;
  localparam logic [7:0] OP_CHECK_SAVE = 8'h19;
  localparam logic [7:0] OP_READ_EITHER = 8'h1A;
  localparam logic [7:0] OP_WATCHDOG = 8'h1B;
  localparam logic [7:0] OP_SAVE_DIFF = 8'h1C;
  localparam logic [7:0] OP_COMMAND = 8'h1D;
  localparam logic [7:0] OP_ARM_RESET = 8'h1E;
  localparam logic [7:0] OP_RESET_WAIT = 8'h1F;
  localparam logic [7:0] OP_FRAME_CUT = 8'h20;
  localparam logic [7:0] OP_DELAY = 8'h21;
  localparam logic [7:0] OP_FE_FORCE = 8'h22;
  localparam logic [7:0] OP_RESET_HOLD = 8'h23;
  localparam logic [7:0] OP_ARM_FE = 8'h24;

  localparam int SCRIPT_WORDS = 65536;
  localparam int SAMPLE_WORDS = 65536;
  localparam int WINDOW_CYCLES = 40000;
  localparam int MAX_BURST = 256;
  localparam int MAX_REPORTS = 40;

  localparam real FE_HALF_NS = 30.545;
  localparam real FE_PRESENT_NS = 10.0;
  localparam real SPI_HALF_NS = 50.0;
  localparam real SPI_GAP_NS = 200.0;
  localparam real RESET_RELEASE_NS = 500.0;

  // pins
  logic clk_core;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic spi_sck;
  logic spi_cs_n;
  logic spi_mosi;
  wire spi_miso;
  wire irq_n;
  wire pps;
  logic fe_clk;
  logic [1:0] fe_i;
  logic [1:0] fe_q;
  wire fe_en;
  logic [3:0] scan_in;
  wire [3:0] scan_out;

  barbizon_chip dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq_n(irq_n),
    .pps(pps),
    .fe_clk(fe_clk),
    .fe_i(fe_i),
    .fe_q(fe_q),
    .fe_en(fe_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  string script_file;
  string sample_file;
  string cases_dir;
  real period_ns = 7.35;
  real watchdog_ns = 50.0e6;
  logic [31:0] script [0:SCRIPT_WORDS-1];
  logic [31:0] samples [0:SAMPLE_WORDS-1];
  int errors = 0;
  int reports = 0;
  bit started = 0;

  // front-end state
  int fe_edges_left = 0;
  bit fe_streaming = 0;
  int fe_file_pointer = 0;
  int fe_presented = -1;
  int fe_registered = -1;
  real fe_last_stream_ns = 0.0;
  real mark_ns [0:7];
  int mark_sample [0:7];

  // monitors
  real irq_ns = 0.0;
  bit irq_forbidden = 0;
  real pps_rise_ns [0:15];
  real pps_fall_ns [0:15];
  int pps_rises = 0;
  int pps_falls = 0;
  real window_end_ns = 0.0;
  logic [31:0] saved [0:15];

  // spi buffers
  logic [31:0] spi_wdata [0:MAX_BURST-1];
  logic [31:0] spi_rdata [0:MAX_BURST-1];
  real spi_last_end_ns = -1000.0;

  // scheduled chip reset
  bit reset_armed = 0;
  bit reset_fired = 0;
  bit reset_held = 0;
  bit frame_abort = 0;
  bit arm_on_sample = 0;
  int arm_frame = 0;
  int arm_count = 0;
  real arm_delay_ns = 0.0;
  real arm_low_ns = 200.0;
  real reset_rise_ns = 0.0;
  int frames_started = 0;
  int frame_rises = 0;
  bit fe_force = 0;

  // fe_clk edges granted at a set delay after a rising spi_sck edge of the next frame
  bit fe_armed = 0;
  int fe_arm_frame = 0;
  int fe_arm_count = 0;
  int fe_arm_edges = 0;
  real fe_arm_delay_ns = 0.0;

  initial begin
    for (int i = 0; i < 8; i++) begin
      mark_ns[i] = -1.0;
      mark_sample[i] = -1;
    end
    for (int i = 0; i < 16; i++) begin
      saved[i] = 32'h0;
      pps_rise_ns[i] = 0.0;
      pps_fall_ns[i] = 0.0;
    end
  end

  task automatic fail(input string message);
    errors++;
    if (reports < MAX_REPORTS)
      $display("ERROR at %0.0f ns: %s", $realtime, message);
    else if (reports == MAX_REPORTS)
      $display("ERROR further errors not shown");
    reports++;
  endtask

  function automatic int cycles_of(input real span_ns);
    return $rtoi(span_ns / period_ns + 0.5);
  endfunction

  // core clock
  initial begin
    clk_core = 0;
    #1;
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // front end: fe_clk runs only while edges are granted, so a stream can pause between blocks
  initial begin
    fe_clk = 0;
    fe_i = 2'b00;
    fe_q = 2'b00;
    forever begin
      logic present;
      logic [3:0] code;
      wait (fe_edges_left > 0);
      #(FE_HALF_NS + 0.001);
      fe_edge(present, code);
      #(FE_PRESENT_NS);
      if (present)
        {fe_i, fe_q} = code;
      #(FE_HALF_NS - FE_PRESENT_NS - 0.001);
      fe_clk = 0;
    end
  end

  // fe_en is read before the chip reacts to this edge, as the front end samples it
  task automatic fe_edge(output logic present, output logic [3:0] code);
    logic enable;
    logic [31:0] word;
    present = 0;
    code = 4'h0;
    enable = fe_en;
    fe_clk = 1;
    fe_edges_left--;

    // a front end that ignores fe_en, to show that no sample is taken while capture is in reset
    if (fe_force) begin
      fe_streaming = 0;
      fe_presented = -1;
      present = 1;
      code = 4'($urandom);
      return;
    end

    if (fe_streaming && enable !== 1'b1) begin
      fe_streaming = 0;
      fe_presented = -1;
    end
    if (fe_streaming) begin
      if (fe_presented >= 0) begin
        fe_registered = fe_presented;
        fe_last_stream_ns = $realtime;
        for (int i = 0; i < 8; i++)
          if (mark_sample[i] == fe_registered)
            mark_ns[i] = $realtime;
      end
      if (fe_file_pointer >= SAMPLE_WORDS * 8) begin
        fail("front end ran past the sample file");
        code = 4'h0;
      end
      else begin
        word = samples[fe_file_pointer / 8];
        code = word[4 * (fe_file_pointer % 8) +: 4];
      end
      fe_presented = fe_file_pointer;
      fe_file_pointer++;
      present = 1;
    end
    else if (enable === 1'b1) begin
      // front-end sample 0 is never captured
      fe_streaming = 1;
      fe_presented = -1;
      present = 1;
      code = 4'b0110;
    end
  endtask

  // irq_n, pps and scan_out
  always @(negedge irq_n) begin
    if (started && irq_forbidden)
      fail("irq_n asserted while no interrupt is allowed");
  end

  always @(posedge pps) begin
    if (started) begin
      if (pps_rises < 16)
        pps_rise_ns[pps_rises] = $realtime;
      pps_rises++;
    end
  end

  always @(negedge pps) begin
    if (started) begin
      if (pps_falls < 16)
        pps_fall_ns[pps_falls] = $realtime;
      pps_falls++;
    end
  end

  always @(scan_out) begin
    if (started && scan_out !== 4'b0000)
      fail($sformatf("scan_out is %b outside shift", scan_out));
  end

  always @(irq_n or pps or fe_en) begin
    if (started && (irq_n === 1'bx || pps === 1'bx || fe_en === 1'bx))
      fail("control output unknown after reset");
  end

  // spi master, mode 0
  task automatic spi_frame(input bit read, input logic [15:0] address, input int count);
    logic [7:0] command;
    logic [31:0] word;
    real gap;
    command = read ? 8'h80 : 8'h00;
    gap = spi_last_end_ns + SPI_GAP_NS - $realtime;
    if (gap > 0.0)
      #(gap);
    spi_cs_n = 0;
    #(SPI_HALF_NS);

    // the host gives up a frame at the next bit once it has reset the chip
    for (int i = 7; i >= 0 && !frame_abort; i--)
      spi_bit(command[i], word[0]);
    for (int i = 15; i >= 0 && !frame_abort; i--)
      spi_bit(address[i], word[0]);
    if (read) begin
      for (int i = 7; i >= 0 && !frame_abort; i--) begin
        spi_bit(1'b0, word[0]);
        if (word[0] !== 1'b0 && !frame_abort)
          fail($sformatf("spi_miso not low in the dummy byte of a read at 0x%04h", address));
      end
    end
    for (int n = 0; n < count; n++) begin
      word = read ? 32'h0 : spi_wdata[n];
      for (int i = 31; i >= 0 && !frame_abort; i--) begin
        logic bit_in;
        spi_bit(word[i], bit_in);
        word[i] = bit_in;
      end
      if (read)
        spi_rdata[n] = word;
    end
    #(SPI_HALF_NS);
    spi_cs_n = 1;
    spi_mosi = 0;
    spi_last_end_ns = $realtime;
  endtask

  // mosi changes after the falling edge, miso is sampled at the rising edge
  task automatic spi_bit(input logic bit_out, output logic bit_in);
    spi_mosi = bit_out;
    #(SPI_HALF_NS);
    bit_in = spi_miso;
    spi_sck = 1;
    #(SPI_HALF_NS);
    spi_sck = 0;
  endtask

  // a frame with any command byte, an address and one data word
  task automatic spi_command_frame(input logic [7:0] command, input logic [15:0] address, input logic [31:0] word);
    logic [55:0] bits;
    logic bit_in;
    bits = {command, address, word};
    if (spi_last_end_ns + SPI_GAP_NS > $realtime)
      #(spi_last_end_ns + SPI_GAP_NS - $realtime);
    spi_cs_n = 0;
    #(SPI_HALF_NS);
    for (int i = 55; i >= 0; i--)
      spi_bit(bits[i], bit_in);
    #(SPI_HALF_NS);
    spi_cs_n = 1;
    spi_mosi = 0;
    spi_last_end_ns = $realtime;
  endtask

  // a frame that ends cut_ns after the rising edge of its last bit, or that clocks with spi_cs_n high
  task automatic spi_cut_frame(input bit read, input bit select, input logic [15:0] address,
                               input logic [31:0] word, input real cut_ns);
    logic [55:0] bits;
    logic bit_in;
    int last;
    bits = read ? {8'h80, address, 32'h0} : {8'h00, address, word};
    last = read ? 32 : 0;
    if (spi_last_end_ns + SPI_GAP_NS > $realtime)
      #(spi_last_end_ns + SPI_GAP_NS - $realtime);
    if (select)
      spi_cs_n = 0;
    #(SPI_HALF_NS);
    for (int i = 55; i > last; i--)
      spi_bit(bits[i], bit_in);
    spi_mosi = bits[last];
    #(SPI_HALF_NS);
    spi_sck = 1;
    if (cut_ns < SPI_HALF_NS) begin
      #(cut_ns);
      spi_cs_n = 1;
      #(SPI_HALF_NS - cut_ns);
      spi_sck = 0;
    end
    else begin
      #(SPI_HALF_NS);
      spi_sck = 0;
      #(cut_ns - SPI_HALF_NS);
      spi_cs_n = 1;
    end
    spi_mosi = 0;
    spi_last_end_ns = $realtime;
  endtask

  // rising spi_sck edges counted from the latest fall of spi_cs_n
  always @(negedge spi_cs_n) begin
    frames_started++;
    frame_rises = 0;
  end

  always @(posedge spi_sck) begin
    if (spi_cs_n === 1'b0)
      frame_rises++;
  end

  // chip reset at a set delay after a rising spi_sck edge of the next frame or after a registered sample
  initial begin
    forever begin
      wait (reset_armed);
      if (arm_on_sample)
        wait (fe_registered >= arm_count);
      else
        wait (frames_started >= arm_frame && frame_rises >= arm_count);
      #(arm_delay_ns);
      rst_n = 0;
      started = 0;
      frame_abort = 1;
      fe_edges_left = fe_edges_left + $rtoi((arm_low_ns + RESET_RELEASE_NS) / (2.0 * FE_HALF_NS)) + 2;
      #(arm_low_ns);
      rst_n = 1;
      reset_rise_ns = $realtime;
      reset_armed = 0;
      reset_fired = 1;
    end
  end

  initial begin
    forever begin
      wait (fe_armed);
      wait (frames_started >= fe_arm_frame && frame_rises >= fe_arm_count);
      #(fe_arm_delay_ns);
      fe_edges_left = fe_edges_left + fe_arm_edges;
      fe_armed = 0;
    end
  end

  task automatic spi_read_word(input logic [15:0] address, output logic [31:0] value);
    spi_frame(1'b1, address, 1);
    value = spi_rdata[0];
  endtask

  task automatic wait_cycles(input longint cycles);
    if (cycles > 0)
      #(period_ns * cycles);
  endtask

  task automatic chip_reset(input int low_ns, input bit select_pulse);
    spi_cs_n = 1;
    spi_sck = 0;
    spi_mosi = 0;
    started = 0;
    rst_n = 0;

    // fe_clk and clk_core run through the reset and the release
    fe_edges_left = fe_edges_left + $rtoi((low_ns + RESET_RELEASE_NS) / (2.0 * FE_HALF_NS)) + 2;
    #(low_ns);
    rst_n = 1;
    #(RESET_RELEASE_NS);
    started = 1;
    spi_last_end_ns = $realtime - SPI_GAP_NS;

    // an empty frame gives the spi_sck domain a reset edge after a random start, as RTL flops sense reset by edge
    if (select_pulse) begin
      spi_cs_n = 0;
      #(SPI_HALF_NS);
      spi_cs_n = 1;
      spi_last_end_ns = $realtime;
    end
  endtask

  function automatic string figure_name(input int id);
    case (id)
      0: return "rate_update_cycles";
      1: return "rate_update_last_cycles";
      2: return "rate_update_outside_cycles";
      3: return "window_start_ns";
      4: return "window_end_ns";
      5: return "update_count";
      default: return $sformatf("figure_%0d", id);
    endcase
  endfunction

  // script interpreter
  task automatic run_script();
    int pc;
    int step;
    logic [31:0] header;
    logic [7:0] op;
    pc = 0;
    step = 0;
    forever begin
      if (pc >= SCRIPT_WORDS - 8) begin
        fail("script ran off its end");
        return;
      end
      header = script[pc];
      op = header[31:24];
      case (op)
        OP_END: return;

        OP_WRITE: begin
          int count;
          count = (header[23:16] == 0) ? 256 : header[23:16];
          for (int n = 0; n < count; n++)
            spi_wdata[n] = script[pc + 1 + n];
          spi_frame(1'b0, header[15:0], count);
          pc = pc + 1 + count;
        end

        OP_READ: begin
          int count;
          count = (header[23:16] == 0) ? 256 : header[23:16];
          spi_frame(1'b1, header[15:0], count);
          for (int n = 0; n < count; n++) begin
            logic [31:0] expected;
            logic [31:0] mask;
            expected = script[pc + 1 + 2 * n];
            mask = script[pc + 2 + 2 * n];
            if ((spi_rdata[n] & mask) !== (expected & mask))
              fail($sformatf("step %0d read 0x%04h: 0x%08h, expected 0x%08h mask 0x%08h",
                             step, header[15:0] + n, spi_rdata[n], expected, mask));
          end
          pc = pc + 1 + 2 * count;
        end

        OP_READ_EITHER: begin
          logic [31:0] value;
          logic [31:0] mask;
          spi_read_word(header[15:0], value);
          mask = script[pc + 3];
          if ((value & mask) !== (script[pc + 1] & mask) && (value & mask) !== (script[pc + 2] & mask))
            fail($sformatf("step %0d read 0x%04h: 0x%08h, expected 0x%08h or 0x%08h mask 0x%08h",
                           step, header[15:0], value, script[pc + 1], script[pc + 2], mask));
          pc = pc + 4;
        end

        OP_WAIT: begin
          wait_cycles(header[23:0]);
          pc = pc + 1;
        end

        OP_WAIT_IRQ: begin
          longint limit;
          longint waited;
          limit = script[pc + 1];
          waited = 0;
          @(posedge clk_core);
          while (irq_n !== 1'b0 && waited < limit) begin
            @(posedge clk_core);
            waited++;
          end
          if (irq_n !== 1'b0)
            fail($sformatf("step %0d: no interrupt within %0d cycles", step, limit));
          irq_ns = $realtime;
          pc = pc + 2;
        end

        OP_RESET: begin
          chip_reset(header[22:0], header[23]);
          pc = pc + 1;
        end

        OP_FE_START: begin
          fe_edges_left = fe_edges_left + script[pc + 1];
          pc = pc + 2;
        end

        OP_FE_WAIT: begin
          wait (fe_edges_left == 0);
          #(FE_HALF_NS);
          pc = pc + 1;
        end

        OP_CHECK_PIN: begin
          logic [3:0] value;
          case (header[15:8])
            8'd0: value = {3'b000, irq_n};
            8'd1: value = {3'b000, pps};
            8'd2: value = {3'b000, fe_en};
            default: value = scan_out;
          endcase
          if (value !== header[3:0])
            fail($sformatf("step %0d: pin %0d is %b, expected %b", step, header[15:8], value, header[3:0]));
          pc = pc + 1;
        end

        OP_FIGURE_REG: begin
          logic [31:0] value;
          logic [31:0] field;
          spi_read_word(script[pc + 1][15:0], value);
          field = (value >> header[15:8]) & 32'hFFFF;
          $display("FIGURE %s %0d", figure_name(header[7:0]), field);
          if (script[pc + 2] != 0 && field > script[pc + 2])
            fail($sformatf("step %0d: %s is %0d, above %0d", step, figure_name(header[7:0]), field, script[pc + 2]));
          if (field == 0 && script[pc + 2] != 0)
            fail($sformatf("step %0d: %s is zero", step, figure_name(header[7:0])));
          pc = pc + 3;
        end

        OP_MARK: begin
          mark_sample[header[2:0]] = script[pc + 1];
          mark_ns[header[2:0]] = -1.0;
          pc = pc + 2;
        end

        OP_LATENCY: begin
          int cycles;
          // an update whose channels all completed early can end before the window's last sample arrives
          if (mark_ns[header[2:0]] < 0.0)
            cycles = 0;
          else
            cycles = cycles_of(irq_ns - mark_ns[header[2:0]]);
          $display("FIGURE %s %0d", figure_name(2), cycles);
          if (cycles < 0 || cycles > script[pc + 1])
            fail($sformatf("step %0d: update done %0d cycles after the window's last block, bound %0d",
                           step, cycles, script[pc + 1]));
          pc = pc + 2;
        end

        OP_WINDOW: begin
          real start_ns;
          if (header[0])
            start_ns = $realtime - period_ns * script[pc + 1];
          else
            start_ns = irq_ns - period_ns * script[pc + 1];
          window_end_ns = start_ns + period_ns * WINDOW_CYCLES;
          $display("FIGURE %s %0d", figure_name(3), $rtoi(start_ns));
          $display("FIGURE %s %0d", figure_name(4), $rtoi(window_end_ns));
          pc = pc + 2;
        end

        OP_CHECK_COVER: begin
          if (fe_last_stream_ns < window_end_ns)
            fail($sformatf("step %0d: samples stopped at %0.0f ns, before the power window ended", step, fe_last_stream_ns));
          pc = pc + 1;
        end

        OP_IRQ_FORBID: begin
          irq_forbidden = header[0];
          if (irq_forbidden && irq_n !== 1'b1)
            fail($sformatf("step %0d: irq_n already low", step));
          pc = pc + 1;
        end

        OP_WAIT_PPS: begin
          longint limit;
          longint waited;
          int rises;
          limit = script[pc + 1];
          waited = 0;
          rises = pps_rises;
          while (pps_rises == rises && waited < limit) begin
            @(posedge clk_core);
            waited++;
          end
          if (pps_rises == rises)
            fail($sformatf("step %0d: no pps within %0d cycles", step, limit));
          pc = pc + 2;
        end

        OP_PPS_CLEAR: begin
          pps_rises = 0;
          pps_falls = 0;
          pc = pc + 1;
        end

        OP_PPS_SPAN: begin
          int a;
          int b;
          int cycles;
          a = header[7:0];
          b = header[15:8];
          if (b >= pps_rises || b > 15) begin
            fail($sformatf("step %0d: only %0d pps pulses seen", step, pps_rises));
          end
          else begin
            cycles = cycles_of(pps_rise_ns[b] - pps_rise_ns[a]);
            if (cycles < $signed(script[pc + 1]) - $signed(script[pc + 2]) || cycles > $signed(script[pc + 1]) + $signed(script[pc + 2]))
              fail($sformatf("step %0d: pps %0d to %0d is %0d cycles, expected %0d", step, a, b, cycles, script[pc + 1]));
          end
          pc = pc + 3;
        end

        OP_PPS_WIDTH: begin
          int a;
          int index;
          int cycles;
          a = header[7:0];
          index = -1;
          for (int i = 0; i < 16 && i < pps_falls; i++)
            if (index < 0 && pps_fall_ns[i] > pps_rise_ns[a])
              index = i;
          if (a >= pps_rises || index < 0) begin
            fail($sformatf("step %0d: pps pulse %0d not complete", step, a));
          end
          else begin
            cycles = cycles_of(pps_fall_ns[index] - pps_rise_ns[a]);
            if (cycles != script[pc + 1])
              fail($sformatf("step %0d: pps high for %0d cycles, expected %0d", step, cycles, script[pc + 1]));
          end
          pc = pc + 2;
        end

        OP_WAIT_SAMPLE: begin
          wait (fe_registered >= $signed(script[pc + 1]) || fe_edges_left == 0);
          if (fe_registered < $signed(script[pc + 1]))
            fail($sformatf("step %0d: sample %0d never delivered", step, script[pc + 1]));
          pc = pc + 2;
        end

        OP_FE_SEEK: begin
          if (fe_streaming)
            fail($sformatf("step %0d: seek while the front end streams", step));
          fe_file_pointer = script[pc + 1];
          pc = pc + 2;
        end

        OP_READ_SAVE: begin
          logic [31:0] value;
          spi_read_word(header[15:0], value);
          saved[header[19:16]] = value;
          pc = pc + 1;
        end

        OP_CHECK_DIFF: begin
          longint modulus;
          longint measured;
          longint expected;
          longint error;
          real span;
          modulus = script[pc + 2];
          span = mark_ns[script[pc + 1][2:0]] - mark_ns[header[18:16]];
          measured = (longint'(saved[header[15:8]]) - longint'(saved[header[7:0]])) % modulus;
          if (measured < 0)
            measured = measured + modulus;
          expected = (longint'(cycles_of(span)) + longint'($signed(script[pc + 3]))) % modulus;
          error = measured - expected;
          if (error > modulus / 2)
            error = error - modulus;
          if (error < -modulus / 2)
            error = error + modulus;
          if (mark_ns[header[18:16]] < 0.0 || mark_ns[script[pc + 1][2:0]] < 0.0)
            fail($sformatf("step %0d: a marked sample was never delivered", step));
          else if (error > $signed(script[pc + 4]) || -error > $signed(script[pc + 4]))
            fail($sformatf("step %0d: difference %0d, expected %0d within %0d", step, measured, expected, script[pc + 4]));
          pc = pc + 5;
        end

        OP_STEP: begin
          step = header[23:0];
          $display("step %0d at %0.0f ns", step, $realtime);
          pc = pc + 1;
        end

        OP_POLL: begin
          logic [31:0] value;
          int tries;
          tries = 0;
          spi_read_word(header[15:0], value);
          while ((value & script[pc + 1]) !== script[pc + 2] && tries < script[pc + 3]) begin
            wait_cycles(200);
            spi_read_word(header[15:0], value);
            tries++;
          end
          if ((value & script[pc + 1]) !== script[pc + 2])
            fail($sformatf("step %0d: 0x%04h stays 0x%08h, waiting for 0x%08h mask 0x%08h",
                           step, header[15:0], value, script[pc + 2], script[pc + 1]));
          pc = pc + 4;
        end

        OP_CHECK_SAVE: begin
          logic [31:0] value;
          value = saved[header[3:0]];
          if ((value & script[pc + 3]) < script[pc + 1] || (value & script[pc + 3]) > script[pc + 2])
            fail($sformatf("step %0d: saved 0x%08h outside 0x%08h to 0x%08h", step, value & script[pc + 3],
                           script[pc + 1], script[pc + 2]));
          pc = pc + 4;
        end

        OP_SAVE_DIFF: begin
          logic [31:0] difference;
          difference = (saved[header[15:8]] - saved[header[7:0]]) & script[pc + 3];
          if (difference < script[pc + 1] || difference > script[pc + 2])
            fail($sformatf("step %0d: saved difference %0d outside %0d to %0d", step, difference,
                           script[pc + 1], script[pc + 2]));
          pc = pc + 4;
        end

        OP_COMMAND: begin
          spi_command_frame(header[23:16], header[15:0], script[pc + 1]);
          pc = pc + 2;
        end

        OP_ARM_RESET: begin
          if (reset_armed || reset_fired)
            fail($sformatf("step %0d: a reset is already armed", step));
          arm_on_sample = header[23];
          arm_low_ns = header[22:0];
          arm_count = script[pc + 1];
          arm_delay_ns = script[pc + 2] / 1000.0;
          arm_frame = frames_started + 1;
          reset_armed = 1;
          pc = pc + 3;
        end

        OP_RESET_WAIT: begin
          if (!reset_armed && !reset_fired && !reset_held)
            fail($sformatf("step %0d: no reset to wait for", step));
          // fe_clk runs through the release, as the reset synchronizer of that domain needs
          if (reset_held) begin
            fe_edges_left = fe_edges_left + $rtoi(RESET_RELEASE_NS / (2.0 * FE_HALF_NS)) + 2;
            rst_n = 1;
            reset_rise_ns = $realtime;
            reset_held = 0;
          end
          else begin
            wait (reset_fired);
          end
          spi_cs_n = 1;
          spi_sck = 0;
          spi_mosi = 0;
          reset_fired = 0;
          frame_abort = 0;
          if (reset_rise_ns + RESET_RELEASE_NS > $realtime)
            #(reset_rise_ns + RESET_RELEASE_NS - $realtime);
          started = 1;
          spi_last_end_ns = $realtime - SPI_GAP_NS;
          if (header[0]) begin
            spi_cs_n = 0;
            #(SPI_HALF_NS);
            spi_cs_n = 1;
            spi_last_end_ns = $realtime;
          end
          pc = pc + 1;
        end

        OP_ARM_FE: begin
          if (fe_armed)
            fail($sformatf("step %0d: fe_clk edges already armed", step));
          fe_arm_edges = header[23:0];
          fe_arm_count = script[pc + 1];
          fe_arm_delay_ns = script[pc + 2] / 1000.0;
          fe_arm_frame = frames_started + 1;
          fe_armed = 1;
          pc = pc + 3;
        end

        OP_RESET_HOLD: begin
          spi_cs_n = 1;
          spi_sck = 0;
          spi_mosi = 0;
          started = 0;
          rst_n = 0;
          reset_held = 1;
          pc = pc + 1;
        end

        OP_FRAME_CUT: begin
          spi_cut_frame(header[23], !header[22], header[15:0], script[pc + 1], script[pc + 2] / 1000.0);
          pc = pc + 3;
        end

        OP_DELAY: begin
          #(header[23:0] / 1000.0);
          pc = pc + 1;
        end

        OP_FE_FORCE: begin
          fe_force = header[0];
          pc = pc + 1;
        end

        OP_WATCHDOG: begin
          watchdog_ns = $realtime + 1000.0 * header[23:0];
          pc = pc + 1;
        end

        default: begin
          fail($sformatf("unknown script operation 0x%02h at word %0d", op, pc));
          return;
        end
      endcase
    end
  endtask

  // watchdog
  initial begin
    #1;
    while ($realtime < watchdog_ns)
      #(1000.0);
    $display("ERROR watchdog expired at %0.0f ns", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  // run
  initial begin
    test_mode = 0;
    scan_en = 0;
    scan_in = 4'b0000;
    spi_sck = 0;
    spi_mosi = 0;

    // asynchronous resets act in simulation only on an edge, so make one from any start state
    rst_n = 1;
    spi_cs_n = 0;
    #0.5;
    rst_n = 0;
    spi_cs_n = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.35;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    script_file = {cases_dir, "/", test_name, ".hex"};
    sample_file = {cases_dir, "/", test_name, "_samples.hex"};
    for (int i = 0; i < SCRIPT_WORDS; i++)
      script[i] = 32'h0;
    for (int i = 0; i < SAMPLE_WORDS; i++)
      samples[i] = 32'h0;
    $readmemh(script_file, script);
    $readmemh(sample_file, samples);
    if (script[0] === 32'h0 || script[0] === 32'hx) begin
      $display("ERROR no script in %s", script_file);
      $display("BENCH FAIL");
      $finish;
    end
    $display("run %s, clk_core %0.3f ns", test_name, period_ns);
    run_script();
    #(100.0);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
