`timescale 1ns / 1ps

module disc_tb;

  parameter int LANES = 4;
  localparam int NCH = 6 * LANES;
  localparam int NHIST = (NCH + 7) / 8;
  localparam int WIDTH = 256;
  localparam int MAX_DUMPS = 8192;

  logic clk_aon = 1'b0;
  logic rst_n = 1'b1;
  logic gate_open;
  logic clk;

  logic [LANES-1:0]        dump_valid;
  logic [LANES-1:0]        dump_ready;
  logic [LANES-1:0][4:0]   dump_channel;
  logic [LANES-1:0][15:0]  dump_epoch;
  logic [LANES-1:0][33:0]  dump_time;
  logic [LANES-1:0][119:0] dump_sums;
  logic [NCH-1:0]          ch_en;
  logic [NCH-1:0]          enable_rise;
  logic [NHIST-1:0]        hist_men;
  logic                    hist_wen;
  logic                    hist_ren;
  logic [7:0]              hist_addr;
  logic [63:0]             hist_din;
  logic [63:0]             hist_bm;
  logic [NHIST-1:0][63:0]  hist_dout;
  logic [NHIST-1:0]        hist_clk_req;
  logic                    meas_valid;
  logic                    meas_ready;
  logic [4:0]              meas_channel;
  logic [33:0]             meas_time;
  logic [15:0]             meas_code;
  logic [15:0]             meas_carrier;
  logic [23:0]             meas_power;
  logic                    host_hist_req;
  logic [9:0]              host_hist_addr;
  logic                    host_hist_gnt;
  logic                    host_hist_rvalid;
  logic [63:0]             host_hist_rdata;
  logic [NCH-1:0][5:0]     hist_count;
  logic [NCH-1:0]          busy;
  logic                    clk_req;

  bz_disc #(.LANES(LANES)) dut (.*);

  // clock and the root gate, a latch open while the clock is low
  always #3.675 clk_aon = !clk_aon;

  always_latch begin
    if (!clk_aon) begin
      gate_open = clk_req;
    end
  end

  assign clk = clk_aon & gate_open;

  // history srams
  logic [63:0] memory [NHIST][256];
  logic        written [NHIST][256];

  for (genvar h = 0; h < NHIST; h++) begin : g_sram
    always @(posedge clk) begin
      if (hist_men[h]) begin
        if (hist_wen) begin
          memory[h][hist_addr] <= (memory[h][hist_addr] & ~hist_bm) | (hist_din & hist_bm);
          written[h][hist_addr] <= 1'b1;
        end else begin
          hist_dout[h] <= memory[h][hist_addr];
        end
      end
    end
  end

  // vectors
  logic [WIDTH-1:0] vectors [MAX_DUMPS];
  logic [7:0]       expected_count [NCH];
  logic [31:0]      setup [3];
  int               dump_total;

  function automatic logic [WIDTH-1:0] vector(int index);
    return vectors[index];
  endfunction

  function automatic logic [33:0] time_of(int index);
    logic [WIDTH-1:0] word;
    word = vectors[index] >> F_TIME;
    return word[33:0];
  endfunction

  function automatic int field(int index, int offset, int width);
    logic [WIDTH-1:0] word;
    word = vectors[index] >> offset;
    return int'(word[31:0] & ((64'd1 << width) - 1));
  endfunction

  localparam int F_SUMS = 0;
  localparam int F_TIME = 120;
  localparam int F_EPOCH = 154;
  localparam int F_CHANNEL = 170;
  localparam int F_LANE = 175;
  localparam int F_ENABLED = 178;
  localparam int F_PHASE = 179;
  localparam int F_CODE = 180;
  localparam int F_CARRIER = 196;
  localparam int F_POWER = 212;

  int errors = 0;
  int cycle = 0;
  int posted = 0;
  int phase = 0;
  // fixed lists with head and tail counts
  int lane_list [LANES][MAX_DUMPS];
  int lane_head [LANES];
  int lane_tail [LANES];
  int channel_list [NCH][MAX_DUMPS];
  int channel_head [NCH];
  int channel_tail [NCH];
  logic [LANES-1:0] took;
  logic [63:0] expected_word [NHIST][256];
  logic        expected_written [NHIST][256];
  bit random_ready = 1'b1;
  bit random_gaps = 1'b1;
  bit host_traffic = 1'b1;
  bit lanes_on = 1'b0;
  int timing_channel;

  always @(posedge clk_aon) begin
    cycle <= cycle + 1;
  end

  // lanes present dumps, holding each until the cycle after its transfer
  task automatic present(int lane);
    int index;
    if (lane_head[lane] == lane_tail[lane] || field(lane_list[lane][lane_head[lane]], F_PHASE, 1) != phase
        || (random_gaps && $urandom_range(0, 3) == 0)) begin
      dump_valid[lane] = 1'b0;
      return;
    end
    index = lane_list[lane][lane_head[lane]];
    dump_valid[lane] = 1'b1;
    dump_sums[lane] = vectors[index][119:0];
    dump_time[lane] = vectors[index][153:120];
    dump_epoch[lane] = vectors[index][169:154];
    dump_channel[lane] = vectors[index][174:170];
  endtask

  always @(negedge clk_aon) begin
    if (rst_n && lanes_on) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (took[lane]) begin
          lane_head[lane]++;
          present(lane);
        end else if (!dump_valid[lane]) begin
          present(lane);
        end
        took[lane] = dump_valid[lane] && dump_ready[lane];
      end
    end
  end

  // measurements
  // the ready set here is the one sampled at the next edge
  always @(negedge clk_aon) begin
    if (rst_n) begin
      meas_ready = random_ready ? ($urandom_range(0, 4) != 0) : 1'b1;
      if (meas_valid && meas_ready) begin
        int index;
        if (channel_head[meas_channel] == channel_tail[meas_channel]) begin
          $display("ERROR cycle %0d: measurement for channel %0d without a dump", cycle, meas_channel);
          errors++;
        end else begin
          index = channel_list[meas_channel][channel_head[meas_channel]];
          channel_head[meas_channel]++;
          if (index < 0) begin
            if (!expected_written[meas_channel / 8][32 * (meas_channel % 8) + 3]) begin
              expected_word[meas_channel / 8][32 * (meas_channel % 8) + 3] = {meas_code, meas_carrier, meas_power, 8'd3};
            end
            expected_written[meas_channel / 8][32 * (meas_channel % 8) + 3] = 1'b1;
          end else if (meas_code !== 16'(field(index, F_CODE, 16)) || meas_carrier !== 16'(field(index, F_CARRIER, 16))
              || meas_power !== 24'(field(index, F_POWER, 24)) || meas_time !== time_of(index)) begin
            $display("ERROR cycle %0d: dump %0d channel %0d got code %h carrier %h power %h time %h, expected %h %h %h %h",
                     cycle, index, meas_channel, meas_code, meas_carrier, meas_power, meas_time,
                     16'(field(index, F_CODE, 16)), 16'(field(index, F_CARRIER, 16)),
                     24'(field(index, F_POWER, 24)), time_of(index));
            errors++;
          end
          if (!busy[meas_channel]) begin
            $display("ERROR cycle %0d: channel %0d not busy while its measurement is posted", cycle, meas_channel);
            errors++;
          end
        end
        posted++;
      end
    end
  end

  // sram access only on a running clock, and the unit never reads a word it has not written
  always @(posedge clk_aon) begin
    if (rst_n && hist_men != '0 && !gate_open) begin
      $display("ERROR cycle %0d: history sram selected while its clock is stopped", cycle);
      errors++;
    end
    if (rst_n && (hist_men & (hist_men - 1)) != '0) begin
      $display("ERROR cycle %0d: two history srams selected", cycle);
      errors++;
    end
  end

  // host reads
  int host_word;
  int host_sram;
  logic [63:0] host_expected;
  int host_reads = 0;
  int host_wait = 0;
  int host_wait_max = 0;
  bit host_outstanding = 1'b0;

  always @(negedge clk_aon) begin
    if (rst_n) begin
      if (host_hist_req && host_hist_gnt) begin
        host_hist_req = 1'b0;
        host_expected = (host_sram < NHIST) ? memory[host_sram][host_word] : 64'd0;
        if (host_wait > host_wait_max) begin
          host_wait_max = host_wait;
        end
      end else if (host_hist_req) begin
        host_wait++;
      end else if (host_traffic && !host_outstanding && $urandom_range(0, 15) == 0) begin
        host_sram = $urandom_range(0, 3);
        host_word = $urandom_range(0, 255);
        host_hist_addr = {2'(host_sram), 8'(host_word)};
        host_hist_req = 1'b1;
        host_outstanding = 1'b1;
        host_wait = 0;
      end
      if (host_hist_rvalid) begin
        host_outstanding = 1'b0;
        host_reads++;
        if (host_hist_rdata !== host_expected) begin
          $display("ERROR cycle %0d: host read of sram %0d word %0d got %h expected %h", cycle, host_sram, host_word,
                   host_hist_rdata, host_expected);
          errors++;
        end
      end
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_aon);
  endtask

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while (waited < limit) begin
      bit pending;
      pending = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_head[lane] != lane_tail[lane] && field(lane_list[lane][lane_head[lane]], F_PHASE, 1) == phase) begin
          pending = 1'b1;
        end
      end
      if (!pending && dump_valid == '0 && !meas_valid && !busy) begin
        break;
      end
      wait_cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      $display("ERROR: traffic did not drain");
      errors++;
    end
  endtask

  // single dump latency and saturated throughput
  task automatic measure_timing();
    int start;
    int latency;
    int dumps;
    random_gaps = 1'b0;
    random_ready = 1'b0;
    host_traffic = 1'b0;
    wait_cycles(20);
    if (clk_req || gate_open) begin
      $display("ERROR: clock still requested while idle");
      errors++;
    end
    timing_channel = 6;
    while (!ch_en[timing_channel]) begin
      timing_channel++;
    end
    start = cycle;
    dump_valid[1] = 1'b1;
    dump_channel[1] = 5'(timing_channel);
    dump_epoch[1] = 16'd3;
    dump_time[1] = 34'd100000;
    dump_sums[1] = {20'd9, 20'd8, 20'd7, 20'd6, 20'd5, 20'd4};
    channel_list[timing_channel][0] = -1;
    channel_head[timing_channel] = 0;
    while (!meas_valid) begin
      if (dump_ready[1]) begin
        wait_cycles(1);
        dump_valid[1] = 1'b0;
      end else begin
        wait_cycles(1);
      end
    end
    latency = cycle - start;
    $display("FIGURE disc_dump_latency_cycles %0d", latency);
    if (latency > 40) begin
      $display("ERROR: dump latency %0d cycles from a stopped clock", latency);
      errors++;
    end
    wait_cycles(30);
  endtask

  initial begin
    string path;
    int saturated_start;
    int saturated_dumps;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors");
    end
    $readmemh({path, ".hex"}, vectors);
    $readmemh({path, "_counts.hex"}, expected_count);
    $readmemh({path, "_setup.hex"}, setup);
    dump_total = int'(setup[0]);
    ch_en = ~NCH'(setup[2]);
    enable_rise = '0;
    dump_valid = '0;
    dump_sums = '0;
    dump_time = '0;
    dump_epoch = '0;
    dump_channel = '0;
    host_hist_req = 1'b0;
    host_hist_addr = '0;
    meas_ready = 1'b0;
    took = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_head[lane] = 0;
      lane_tail[lane] = 0;
    end
    for (int c = 0; c < NCH; c++) begin
      channel_head[c] = 1;
      channel_tail[c] = 1;
    end
    for (int h = 0; h < NHIST; h++) begin
      for (int w = 0; w < 256; w++) begin
        memory[h][w] = {32'hDEAD0000 + 32'(h), 32'(w)};
        written[h][w] = 1'b0;
        expected_word[h][w] = '0;
        expected_written[h][w] = 1'b0;
      end
    end
    for (int index = 0; index < dump_total; index++) begin
      automatic int channel = field(index, F_CHANNEL, 5);
      automatic int epoch = field(index, F_EPOCH, 16);
      automatic int lane = field(index, F_LANE, 3);
      lane_list[lane][lane_tail[lane]] = index;
      lane_tail[lane]++;
      if (field(index, F_ENABLED, 1) != 0) begin
        channel_list[channel][channel_tail[channel]] = index;
        channel_tail[channel]++;
        expected_word[channel / 8][32 * (channel % 8) + epoch % 32] = {16'(field(index, F_CODE, 16)),
          16'(field(index, F_CARRIER, 16)), 24'(field(index, F_POWER, 24)), 8'(epoch)};
        expected_written[channel / 8][32 * (channel % 8) + epoch % 32] = 1'b1;
      end
    end

    #1 rst_n = 1'b0;
    wait_cycles(5);
    rst_n = 1'b1;

    measure_timing();
    random_gaps = 1'b1;
    random_ready = 1'b1;
    host_traffic = 1'b1;
    lanes_on = 1'b1;

    // enable every channel once so that the counts start from zero
    enable_rise = '1;
    wait_cycles(1);
    enable_rise = '0;

    phase = 0;
    drain(400000);
    wait_cycles(10);

    // re-enable a few channels between the phases
    enable_rise = NCH'(setup[1]);
    wait_cycles(1);
    enable_rise = '0;
    wait_cycles(2);
    for (int c = 0; c < NCH; c++) begin
      if (setup[1][c] && hist_count[c] != '0) begin
        $display("ERROR: count of channel %0d not cleared by its enable", c);
        errors++;
      end
    end

    // second phase without gaps or stalls measures throughput
    phase = 1;
    random_gaps = 1'b0;
    random_ready = 1'b0;
    saturated_start = cycle;
    saturated_dumps = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      saturated_dumps += lane_tail[lane] - lane_head[lane];
    end
    drain(400000);
    $display("FIGURE disc_cycles_per_dump %0.1f", real'(cycle - saturated_start) / real'(saturated_dumps));
    if (real'(cycle - saturated_start) / real'(saturated_dumps) > 40.0) begin
      $display("ERROR: more than 40 cycles per dump under load");
      errors++;
    end

    host_traffic = 1'b0;
    wait_cycles(20);

    // final state
    for (int c = 0; c < NCH; c++) begin
      if (channel_head[c] != channel_tail[c]) begin
        $display("ERROR: %0d measurements of channel %0d missing", channel_tail[c] - channel_head[c], c);
        errors++;
      end
      if (hist_count[c] != 6'(expected_count[c])) begin
        $display("ERROR: count of channel %0d is %0d, expected %0d", c, hist_count[c], expected_count[c]);
        errors++;
      end
    end
    for (int h = 0; h < NHIST; h++) begin
      for (int w = 0; w < 256; w++) begin
        if (written[h][w] != expected_written[h][w]
            || (expected_written[h][w] && memory[h][w] !== expected_word[h][w])) begin
          $display("ERROR: history sram %0d word %0d holds %h (written %0d), expected %h (written %0d)", h, w,
                   memory[h][w], written[h][w], expected_word[h][w], expected_written[h][w]);
          errors++;
        end
      end
    end
    if (clk_req || busy != '0) begin
      $display("ERROR: clock request or busy left high when idle");
      errors++;
    end
    $display("FIGURE disc_host_reads %0d", host_reads);
    $display("FIGURE disc_host_wait_max %0d", host_wait_max);
    $display("FIGURE disc_measurements %0d", posted);
    if (errors == 0 && posted > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
