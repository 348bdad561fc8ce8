`timescale 1ps/1ps

module tb_host_path;

  localparam int CORE_HALF = 3675;
  localparam int FE_HALF = 30545;
  localparam int SCK_HALF = 50000;
  localparam int GAP = 200000;
  localparam int GRANT_BOUND = 32;
  localparam int RETURN_BOUND = 4;
  localparam int CHANNELS = 24;
  localparam logic [23:0] START_BLOCK = 24'd3;
  localparam logic [15:0] FILTER = 16'h3000;
  localparam logic [15:0] CONTEXT = 16'h1000;
  localparam logic [15:0] HISTORY = 16'h2000;
  localparam logic [15:0] MONITOR = 16'h4000;
  localparam logic [31:0] ID_VALUE = 32'hB120_0004;

  logic clk_core = 1'b0;
  logic fe_clk = 1'b0;
  logic spi_sck = 1'b0;
  logic rst_n = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic [1:0] fe_i = 2'b00;
  logic [1:0] fe_q = 2'b00;
  wire  spi_miso;
  wire  irq_n;
  wire  pps;
  wire  fe_en;
  wire [3:0] scan_out;

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(FE_HALF) fe_clk = ~fe_clk;

  // noise samples, changed away from the capture edge
  always @(negedge fe_clk) begin
    fe_i <= 2'($urandom);
    fe_q <= 2'($urandom);
  end

  barbizon_chip u_chip (
    .clk_core(clk_core), .rst_n(rst_n), .test_mode(1'b0), .scan_en(1'b0), .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso), .irq_n(irq_n), .pps(pps), .fe_clk(fe_clk),
    .fe_i(fe_i), .fe_q(fe_q), .fe_en(fe_en), .scan_in(4'b0000), .scan_out(scan_out)
  );

  // probes
  wire        updating = u_chip.u_core.u_nav.updating;
  wire        host_req = u_chip.u_core.u_regs.host_req;
  wire        host_we = u_chip.u_core.u_regs.host_we;
  wire [15:0] host_addr = u_chip.u_core.u_regs.host_addr;
  wire [31:0] host_wdata = u_chip.u_core.u_regs.host_wdata;
  wire        host_ack = u_chip.u_core.u_spi.host_ack;
  wire        unit_grant = (u_chip.u_core.host_ctx_req && u_chip.u_core.host_ctx_gnt)
                           || (u_chip.u_core.host_hist_req && u_chip.u_core.host_hist_gnt)
                           || (u_chip.u_core.host_filt_req && u_chip.u_core.host_filt_gnt)
                           || (u_chip.u_core.host_mon_req && u_chip.u_core.host_mon_gnt);

  int errors = 0;
  longint cycle = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL: %s", what);
    end
  endtask

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // update starts and ends
  longint update_start [$];
  longint update_end [$];
  logic updating_seen = 1'b0;
  logic [47:0] parameter_snapshot [22:31];
  logic [47:0] parameter_expect [22:31];
  bit expect_known = 1'b0;

  always @(negedge clk_core) begin
    updating_seen <= updating;
    if (updating && !updating_seen) begin
      update_start.push_back(cycle);
      for (int w = 22; w < 32; w++) begin
        parameter_snapshot[w] = filter_word(w);
        if (expect_known) begin
          check(parameter_snapshot[w] == parameter_expect[w],
                $sformatf("update %0d starts with word %0d at %h, expected %h", update_start.size() - 1, w,
                          parameter_snapshot[w], parameter_expect[w]));
        end
      end
    end
    if (!updating && updating_seen) begin
      update_end.push_back(cycle);
      $display("update %0d: cycles %0d to %0d (%0d)", update_end.size() - 1,
               update_start[$], cycle, cycle - update_start[$]);
      for (int w = 22; w < 32; w++) begin
        check(filter_word(w) == parameter_snapshot[w],
              $sformatf("word %0d changed during update %0d", w, update_end.size() - 1));
      end
    end
  end

  function automatic logic [47:0] filter_word(input int w);
    return u_chip.u_core.u_nav.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[w];
  endfunction

  // every access the frames carry, in the order sent
  typedef struct packed {
    logic        we;
    logic [15:0] addr;
    logic [31:0] wdata;
  } access_t;

  access_t expected [$];
  bit      request_open = 1'b0;
  bit      granted = 1'b0;
  bit      late_reported = 1'b0;
  longint  request_cycle = 0;
  longint  grant_cycle = 0;
  int      acknowledged = 0;
  int      longest_grant = 0;
  bit      during_update [logic [15:0]];
  bit      injecting = 1'b0;
  bit      replaced = 1'b0;
  logic [15:0] request_addr = '0;

  always @(negedge clk_core) begin
    if (host_req && !request_open) begin
      request_open = 1'b1;
      granted = 1'b0;
      late_reported = 1'b0;
      request_cycle = cycle;
      request_addr = host_addr;
      during_update[host_addr] = updating;
      if (updating && host_we && host_addr[15:12] == 4'h3 && host_addr[0]) begin
        $display("filter write to %h at cycle %0d of update %0d", host_addr, cycle - update_start[$],
                 update_start.size() - 1);
      end
    end
    if (request_open && !granted && unit_grant) begin
      granted = 1'b1;
      grant_cycle = cycle;
      if (cycle - request_cycle > longest_grant) begin
        longest_grant = int'(cycle - request_cycle);
      end
    end
    if (request_open && host_req && host_addr != request_addr) begin
      replaced = 1'b1;
    end
    if (request_open && !granted && !late_reported && !host_ack && !injecting
        && cycle - request_cycle > GRANT_BOUND) begin
      late_reported = 1'b1;
      check(1'b0, $sformatf("grant: access to %h not granted within %0d cycles (cycle %0d)", host_addr,
                            GRANT_BOUND, request_cycle));
    end
    if (host_ack) begin
      access_t sent;
      acknowledged++;
      check(request_open, $sformatf("acknowledge of %h without a request", host_addr));
      if (expected.size() == 0) begin
        check(1'b0, $sformatf("acknowledge of %h with no access sent", host_addr));
      end else begin
        int match;
        match = -1;
        for (int i = expected.size() - 1; i >= 0; i--) begin
          if (host_addr == expected[i].addr && host_we == expected[i].we
              && (!host_we || host_wdata == expected[i].wdata)) begin
            match = i;
          end
        end
        sent = expected[0];
        check(match == 0, $sformatf("order: %s of %h acknowledged as %s of %h data %h (cycle %0d), %s",
                                    sent.we ? "write" : "read", sent.addr, host_we ? "write" : "read",
                                    host_addr, host_wdata, cycle,
                                    match < 0 ? "an access never sent" : $sformatf("%0d accesses lost", match)));
        // resume the order at the access acknowledged
        for (int i = 0; i <= match; i++) begin
          void'(expected.pop_front());
        end
      end
      check(injecting || cycle - (granted ? grant_cycle : request_cycle) <= RETURN_BOUND,
            $sformatf("grant: access to %h acknowledged %0d cycles after its %s", host_addr,
                      cycle - (granted ? grant_cycle : request_cycle), granted ? "grant" : "request"));
      request_open = 1'b0;
    end
  end

  // spi master, mode 0
  task automatic spi_bit(input logic out_bit, output logic in_bit, input int hold = -1);
    spi_mosi = out_bit;
    #(SCK_HALF);
    if (hold >= 0) begin
      wait (update_end.size() == update_start.size());
      repeat (hold) @(posedge clk_core);
    end
    in_bit = spi_miso;
    spi_sck = 1'b1;
    #(SCK_HALF);
    spi_sck = 1'b0;
  endtask

  // with hold set, the last bit waits until that many cycles after the update under way ends
  task automatic spi_frame(input logic [7:0] command, input logic [15:0] address, input int words,
                           input logic [31:0] wdata [], output logic [31:0] rdata [], input int hold = -1);
    logic in_bit;
    rdata = new[words];
    // a read frame also reads the two addresses after its last word
    for (int w = 0; w < words + 2; w++) begin
      if (command == 8'h80) begin
        expected.push_back('{1'b0, address + 16'(w), 32'd0});
      end else if (w < words) begin
        expected.push_back('{1'b1, address + 16'(w), wdata[w]});
      end
    end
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
      end
    end
    for (int w = 0; w < words; w++) begin
      for (int i = 31; i >= 0; i--) begin
        spi_bit(wdata.size() > w ? wdata[w][i] : 1'b0, in_bit, w == words - 1 && i == 0 ? hold : -1);
        rdata[w][i] = in_bit;
      end
    end
    #(SCK_HALF);
    spi_cs_n = 1'b1;
    #(GAP);
  endtask

  task automatic write_words(input logic [15:0] address, input logic [31:0] data [], input int hold = -1);
    logic [31:0] unused [];
    spi_frame(8'h00, address, data.size(), data, unused, hold);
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

  task automatic read_word(input logic [15:0] address, output logic [31:0] value);
    logic [31:0] data [];
    read_words(address, 1, data);
    value = data[0];
  endtask

  // rate sets with apply block B, and the start block
  task automatic setup_channel(input int channel);
    logic [31:0] words [];
    words = new[6];
    words[0] = 32'd0;
    words[1] = {START_BLOCK, 8'd0};
    words[2] = 32'd0;
    words[3] = {START_BLOCK, 8'd0};
    words[4] = {8'd0, START_BLOCK};
    words[5] = 32'd0;
    write_words(CONTEXT + 16'(16 * channel + 8), words);
  endtask

  // filter words as SPI halves
  function automatic logic [47:0] parameter_value(input int scenario, input int w);
    return {8'h00, 8'(scenario), 8'(w), 8'h00, 8'(scenario), 8'(w)};
  endfunction

  task automatic write_filter(input int first, input logic [47:0] values [], input int hold = -1);
    logic [31:0] halves [];
    halves = new[2 * values.size()];
    for (int i = 0; i < values.size(); i++) begin
      halves[2 * i] = values[i][31:0];
      halves[2 * i + 1] = {16'd0, values[i][47:32]};
    end
    write_words(FILTER + 16'(2 * first), halves, hold);
  endtask

  task automatic expect_filter(input int first, input int count, input string what);
    logic [31:0] halves [];
    read_words(FILTER + 16'(2 * first), 2 * count, halves);
    for (int i = 0; i < count; i++) begin
      logic [47:0] value;
      value = {halves[2 * i + 1][15:0], halves[2 * i]};
      $display("filter word %0d after %s: %h", first + i, what, value);
      check(value == parameter_expect[first + i],
            $sformatf("filter word %0d after %s: %h, expected %h", first + i, what, value,
                      parameter_expect[first + i]));
    end
  endtask

  task automatic expect_id(input string what);
    logic [31:0] value;
    read_word(16'h0000, value);
    $display("ID %s: %h", what, value);
    check(value == ID_VALUE, $sformatf("ID %s: %h, expected %h", what, value, ID_VALUE));
  endtask

  // waits until the next update is the given number of cycles away
  task automatic before_update(input longint lead);
    longint last;
    longint predicted;
    last = update_start[update_start.size() - 1];
    predicted = last + (last - update_start[update_start.size() - 2]);
    wait (update_end.size() == update_start.size());
    check(cycle < predicted - lead, "scenario scheduled after its update");
    wait (cycle >= predicted - lead);
  endtask

  task automatic expect_during_update(input logic [15:0] address, input string what);
    check(during_update.exists(address) && during_update[address],
          $sformatf("%s: the access to %h did not arrive during an update", what, address));
  endtask

  // a burst of parameter words whose first high half lands about 300 cycles into an update
  task automatic parameter_burst(input int scenario, input int count, input bit read_id);
    logic [47:0] values [];
    values = new[count];
    for (int i = 0; i < count; i++) begin
      values[i] = parameter_value(scenario, 22 + i);
    end
    before_update(900);
    write_filter(22, values);
    if (read_id) begin
      expect_id($sformatf("behind a burst of %0d", count));
    end
    for (int i = 0; i < count; i++) begin
      expect_during_update(FILTER + 16'(2 * (22 + i) + 1), $sformatf("burst of %0d", count));
      parameter_expect[22 + i] = values[i];
    end
    wait (update_end.size() == update_start.size());
    repeat (100) @(posedge clk_core);
    expect_filter(22, 4, $sformatf("a burst of %0d", count));
  endtask

  logic [31:0] value;
  logic [47:0] one_value [];
  logic [47:0] values4 [];
  logic [31:0] line_of_sight [];
  logic [31:0] readback [];

  initial begin
    #(200000);
    rst_n = 1'b1;
    #(500000);
    expect_id("after reset");

    for (int c = 0; c < CHANNELS; c++) begin
      setup_channel(c);
    end
    write_word(16'h0001, 32'd1);
    write_word(16'h0004, 32'h00FF_FFFF);

    values4 = new[4];

    // parameter defaults
    for (int w = 22; w < 32; w++) begin
      parameter_expect[w] = filter_word(w);
    end
    expect_known = 1'b1;
    wait (update_end.size() == 3);

    // two, three and four parameter words, each burst in its own update
    parameter_burst(1, 2, 1'b1);
    parameter_burst(2, 3, 1'b0);
    parameter_burst(3, 4, 1'b1);

    // one held parameter write, then a write to the inactive line-of-sight bank and ID
    one_value = new[1];
    one_value[0] = parameter_value(4, 31);
    before_update(900);
    write_filter(31, one_value);
    expect_during_update(FILTER + 16'(2 * 31 + 1), "held write");
    line_of_sight = new[2];
    line_of_sight[0] = 32'h1234_5678;
    line_of_sight[1] = 32'h0000_9ABC;
    write_words(FILTER + 16'(2 * 131), line_of_sight);
    expect_during_update(FILTER + 16'(2 * 131 + 1), "line-of-sight write");
    check(updating && filter_word(131) == {line_of_sight[1][15:0], line_of_sight[0]},
          $sformatf("line-of-sight word 131 not written at once: %h", filter_word(131)));
    expect_id("behind a held write and a line-of-sight write");
    read_words(FILTER + 16'(2 * 31), 2, readback);
    check({readback[1][15:0], readback[0]} == parameter_expect[31],
          $sformatf("word 31 read during the update: %h%h, expected the old value", readback[1][15:0],
                    readback[0]));
    expect_during_update(FILTER + 16'(2 * 31 + 1), "read of word 31");
    parameter_expect[31] = one_value[0];
    wait (update_end.size() == update_start.size());
    repeat (100) @(posedge clk_core);
    expect_filter(31, 1, "a held write");

    // a read of every window during an update
    before_update(200);
    read_word(CONTEXT + 16'(16 * 5 + 12), value);
    check(value == 32'(START_BLOCK), $sformatf("context word 6 of channel 5: %h", value));
    read_word(HISTORY + 16'h0011, value);
    read_word(MONITOR + 16'h0021, value);
    read_word(FILTER + 16'(2 * 18), value);
    expect_during_update(CONTEXT + 16'(16 * 5 + 12), "context read");
    expect_during_update(HISTORY + 16'h0011, "history read");
    expect_during_update(MONITOR + 16'h0021, "monitor read");
    expect_during_update(FILTER + 16'(2 * 18), "filter read");

    // one word written twice in an update, the second time its high half alone
    before_update(900);
    one_value[0] = parameter_value(5, 31);
    write_filter(31, one_value);
    write_word(FILTER + 16'(2 * 31 + 1), 32'h0000_0006);
    expect_during_update(FILTER + 16'(2 * 31 + 1), "second write of word 31");
    parameter_expect[31] = {16'h0006, one_value[0][31:0]};
    wait (update_end.size() == update_start.size());
    repeat (100) @(posedge clk_core);
    expect_filter(31, 1, "two writes of word 31");

    // a burst held through an update, and a write of one of its words as the copies run
    for (int offset = 0; offset < 12; offset++) begin
      for (int i = 0; i < 4; i++) begin
        values4[i] = parameter_value(6 + offset, 22 + i);
      end
      before_update(900);
      write_filter(22, values4);
      for (int i = 0; i < 4; i++) begin
        parameter_expect[22 + i] = values4[i];
      end
      one_value[0] = parameter_value(7 + offset, 24);
      write_filter(24, one_value, offset);
      parameter_expect[24] = one_value[0];
      $display("word 24 written %0d cycles after the update end", request_cycle - update_end[$]);
      repeat (100) @(posedge clk_core);
      expect_filter(22, 4, "a write among the copies");
    end

    // a request kept pending by holding off its acknowledge: the read frame's two
    // later addresses arrive under it and must leave it whole
    injecting = 1'b1;
    force u_chip.u_core.u_spi.host_ack = 1'b0;
    read_word(16'h000B, value);
    check(host_req && !replaced, $sformatf("pending request to 000b replaced by %h", host_addr));
    release u_chip.u_core.u_spi.host_ack;
    wait (!request_open);
    check(expected.size() == 2 && expected[0].addr == 16'h000C && expected[1].addr == 16'h000D,
          "the transfers behind the pending request are not the ones dropped");
    expected.delete();
    injecting = 1'b0;
    read_word(16'h000B, value);
    check(value == 32'd0, $sformatf("SPOOF_K after the held acknowledge: %h", value));

    // the next update starts with the held words in place
    wait (update_start.size() == update_end.size() + 1);
    wait (update_end.size() == update_start.size());
    read_word(16'h0002, value);
    check(value[5] == 1'b0, $sformatf("STATUS.host_err set: %h", value));
    check(expected.size() == 0, $sformatf("%0d accesses never acknowledged", expected.size()));
    $display("grant: longest wait %0d cycles over %0d accesses", longest_grant, acknowledged);
    if (errors == 0) begin
      $display("PASS host_path");
    end else begin
      $display("FAIL host_path: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(64'd40_000_000_000);
    $display("FAIL host_path: watchdog");
    $finish;
  end

endmodule
