module bz_disc #(
  parameter int LANES = 4,
  localparam int NCH = 6 * LANES,
  localparam int NHIST = (NCH + 7) / 8
) (
  input  logic                    clk,
  input  logic                    clk_aon,
  input  logic                    rst_n,

  input  logic [LANES-1:0]        dump_valid,
  output logic [LANES-1:0]        dump_ready,
  input  logic [LANES-1:0][4:0]   dump_channel,
  input  logic [LANES-1:0][15:0]  dump_epoch,
  input  logic [LANES-1:0][33:0]  dump_time,
  input  logic [LANES-1:0][119:0] dump_sums,

  input  logic [NCH-1:0]          ch_en,
  input  logic [NCH-1:0]          enable_rise,

  output logic [NHIST-1:0]        hist_men,
  output logic                    hist_wen,
  output logic                    hist_ren,
  output logic [7:0]              hist_addr,
  output logic [63:0]             hist_din,
  output logic [63:0]             hist_bm,
  input  logic [NHIST-1:0][63:0]  hist_dout,
  output logic [NHIST-1:0]        hist_clk_req,

  output logic                    meas_valid,
  input  logic                    meas_ready,
  output logic [4:0]              meas_channel,
  output logic [33:0]             meas_time,
  output logic [15:0]             meas_code,
  output logic [15:0]             meas_carrier,
  output logic [23:0]             meas_power,

  input  logic                    host_hist_req,
  input  logic [9:0]              host_hist_addr,
  output logic                    host_hist_gnt,
  output logic                    host_hist_rvalid,
  output logic [63:0]             host_hist_rdata,

  output logic [NCH-1:0][5:0]     hist_count,
  output logic [NCH-1:0]          busy,
  output logic                    clk_req
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  localparam logic [5:0] STEP_LOAD = 6'd0;
  localparam logic [5:0] STEP_CARRIER_LOAD = 6'd1;
  localparam logic [5:0] STEP_CARRIER_SUM = 6'd2;
  localparam logic [5:0] STEP_CARRIER_FIRST = 6'd3;
  localparam logic [5:0] STEP_LOAD_LATE = 6'd10;
  localparam logic [5:0] STEP_EARLY_DONE = 6'd11;
  localparam logic [5:0] STEP_CARRIER_LAST = 6'd18;
  localparam logic [5:0] STEP_CARRIER_FINISH = 6'd19;
  localparam logic [5:0] STEP_LOAD_PROMPT = 6'd20;
  localparam logic [5:0] STEP_CODE_FIRST = 6'd21;
  localparam logic [5:0] STEP_HORNER_LAST = 6'd30;
  localparam logic [5:0] STEP_CODE_LAST = 6'd37;
  localparam logic [5:0] STEP_POST = 6'd38;

  logic                 active;
  logic [5:0]           step;
  logic [LANE_BITS-1:0] lane_q;
  logic [LANE_BITS-1:0] lane_pick;
  logic                 pick_found;
  logic [LANES-1:0]     candidates;
  logic [LANES-1:0]     ready_q;
  logic                 finish;

  logic [119:0]         sums;
  logic [4:0]           channel_in;
  logic [19:0]          operand_i;
  logic [19:0]          operand_q;
  logic [19:0]          magnitude_i;
  logic [19:0]          magnitude_q;

  logic [4:0]           channel_q;
  logic [7:0]           epoch_q;
  logic [33:0]          time_q;
  logic                 channel_on;

  logic [33:0]          time_picked;
  logic [7:0]           epoch_picked;
  logic [5:0]           count_picked;

  logic [19:0]          mult_i;
  logic [19:0]          mult_q;
  logic [21:0]          triple_i;
  logic [21:0]          triple_q;
  logic [3:0]           digit;
  logic [1:0]           digit_i;
  logic [1:0]           digit_q;
  logic [21:0]          select_i;
  logic [21:0]          select_q;
  logic [40:0]          acc;
  logic [40:0]          acc_next;
  logic                 horner_on;

  logic [41:0]          divisor;
  logic [40:0]          remainder;
  logic signed [41:0]   trial;
  logic                 code_bit;
  logic [16:0]          quotient;
  logic [15:0]          code_value;

  logic [21:0]          carrier_divisor;
  logic [20:0]          carrier_remainder;
  logic signed [21:0]   carrier_trial;
  logic                 carrier_bit;
  logic                 prompt_i_negative;
  logic                 prompt_q_negative;
  logic [15:0]          carrier_q;
  logic [15:0]          carrier_final;

  logic [23:0]          power_value;

  logic                 write_next;
  logic                 write_q;
  logic                 meas_valid_q;
  logic [NHIST-1:0]     men_q;
  logic                 wen_q;
  logic [7:0]           addr_q;

  logic                 grant_next;
  logic                 grant_q;
  logic                 read_pending;
  logic                 rvalid_q;
  logic [1:0]           read_select;
  logic [NHIST-1:0][63:0] read_data;

  logic [NCH-1:0][5:0]  count_q;
  logic [5:0]           count_next;
  logic                 work;
  logic                 clk_req_q;

  // lane selection
  assign candidates = dump_valid & ~ready_q;

  always_comb begin
    lane_pick = lane_q;
    pick_found = 1'b0;
    for (int offset = 1; offset <= LANES; offset++) begin
      if (!pick_found && candidates[(int'(lane_q) + offset) % LANES]) begin
        lane_pick = LANE_BITS'((int'(lane_q) + offset) % LANES);
        pick_found = 1'b1;
      end
    end
  end

  assign sums = dump_sums[lane_q];
  assign time_picked = dump_time[lane_q];
  assign epoch_picked = 8'(dump_epoch[lane_q]);
  assign channel_in = dump_channel[lane_q];

  // operand pairs: early, then late, prompt otherwise
  always_comb begin
    if (step == STEP_LOAD) begin
      operand_i = sums[19:0];
      operand_q = sums[39:20];
    end else if (step == STEP_LOAD_LATE) begin
      operand_i = sums[99:80];
      operand_q = sums[119:100];
    end else begin
      operand_i = sums[59:40];
      operand_q = sums[79:60];
    end
  end

  assign magnitude_i = operand_i[19] ? 20'(-operand_i) : operand_i;
  assign magnitude_q = operand_q[19] ? 20'(-operand_q) : operand_q;

  assign channel_on = ch_en[channel_q];

  // sequencer, the next dump is picked in the cycle that posts the last one
  assign finish = active && step == STEP_POST && meas_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= STEP_LOAD;
      lane_q <= '0;
    end else if (!active || finish) begin
      active <= pick_found;
      step <= STEP_LOAD;
      if (pick_found) begin
        lane_q <= lane_pick;
      end
    end else if (step == STEP_LOAD) begin
      if (!ch_en[channel_in]) begin
        active <= 1'b0;
      end else begin
        step <= step + 6'd1;
      end
    end else if (step == STEP_CODE_LAST) begin
      if (!channel_on) begin
        active <= 1'b0;
      end else begin
        step <= STEP_POST;
      end
    end else if (step != STEP_POST) begin
      step <= step + 6'd1;
    end
  end

  // dump release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= '0;
    end else if (ready_q != '0 || (active && (step == STEP_LOAD || step == STEP_LOAD_PROMPT))) begin
      ready_q <= '0;
      if (active && step == STEP_LOAD && !ch_en[channel_in]) begin
        ready_q[lane_q] <= 1'b1;
      end
      if (active && step == STEP_LOAD_PROMPT) begin
        ready_q[lane_q] <= 1'b1;
      end
    end
  end

  assign dump_ready = ready_q;

  // dump fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_q <= '0;
      epoch_q <= '0;
      time_q <= '0;
    end else if (active && step == STEP_LOAD) begin
      channel_q <= channel_in;
      epoch_q <= epoch_picked;
      time_q <= time_picked;
    end
  end

  // squares, two bits of each multiplier per step with the triple held
  assign horner_on = active && step >= 6'd1 && step <= STEP_HORNER_LAST;
  assign digit_i = mult_i[2 * digit +: 2];
  assign digit_q = mult_q[2 * digit +: 2];

  always_comb begin
    case (digit_i)
      2'd0: select_i = '0;
      2'd1: select_i = 22'(mult_i);
      2'd2: select_i = {1'b0, mult_i, 1'b0};
      default: select_i = triple_i;
    endcase
    case (digit_q)
      2'd0: select_q = '0;
      2'd1: select_q = 22'(mult_q);
      2'd2: select_q = {1'b0, mult_q, 1'b0};
      default: select_q = triple_q;
    endcase
  end

  // the late pair's last step adds E, so acc ends with E + L
  assign acc_next = ((digit == 4'd9) ? 41'd0 : {acc[38:0], 2'd0}) + 41'(select_i) + 41'(select_q)
                    + ((step == STEP_LOAD_PROMPT) ? remainder : 41'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mult_i <= '0;
      mult_q <= '0;
      triple_i <= '0;
      triple_q <= '0;
    end else if (active && (step == STEP_LOAD || step == STEP_LOAD_LATE || step == STEP_LOAD_PROMPT)) begin
      mult_i <= magnitude_i;
      mult_q <= magnitude_q;
      triple_i <= 22'(magnitude_i) + {1'b0, magnitude_i, 1'b0};
      triple_q <= 22'(magnitude_q) + {1'b0, magnitude_q, 1'b0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      digit <= 4'd9;
    end else if (horner_on) begin
      digit <= (digit == 4'd0) ? 4'd9 : digit - 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= '0;
    end else if (horner_on) begin
      acc <= acc_next;
    end
  end

  // code division: 2^16 E / (E + L), 17 quotient bits, remainder kept for the rounding
  assign trial = {remainder, 1'b0} - divisor;
  assign code_bit = !trial[41];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      divisor <= '0;
    end else if (active && step == STEP_EARLY_DONE) begin
      remainder <= acc;
    end else if (active && step == STEP_LOAD_PROMPT) begin
      divisor <= {acc_next, 1'b0};
    end else if (active && step >= STEP_CODE_FIRST && step <= STEP_CODE_LAST) begin
      remainder <= code_bit ? trial[40:0] : {remainder[39:0], 1'b0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quotient <= '0;
    end else if (active && step >= STEP_CODE_FIRST && step <= STEP_CODE_LAST) begin
      quotient <= {quotient[15:0], code_bit};
    end
  end

  // code = trunc(2^16 E / S - 2^15), rounded up when negative and inexact
  always_comb begin
    if (divisor == '0) begin
      code_value = '0;
    end else if (quotient[16]) begin
      code_value = 16'h7FFF;
    end else if (!quotient[15] && remainder != '0) begin
      code_value = {1'b1, quotient[14:0]} + 16'd1;
    end else begin
      code_value = {!quotient[15], quotient[14:0]};
    end
  end

  // carrier division, |PQ| over |PI| + |PQ|
  assign carrier_trial = {carrier_remainder, 1'b0} - carrier_divisor;
  assign carrier_bit = !carrier_trial[21];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_divisor <= '0;
      carrier_remainder <= '0;
      prompt_i_negative <= 1'b0;
      prompt_q_negative <= 1'b0;
    end else if (active && step == STEP_CARRIER_LOAD) begin
      carrier_divisor <= 22'(magnitude_i);
      carrier_remainder <= 21'(magnitude_q);
      prompt_i_negative <= operand_i[19];
      prompt_q_negative <= operand_q[19];
    end else if (active && step == STEP_CARRIER_SUM) begin
      carrier_divisor <= {carrier_divisor[20:0] + 21'(carrier_remainder), 1'b0};
    end else if (active && step >= STEP_CARRIER_FIRST && step <= STEP_CARRIER_LAST) begin
      carrier_remainder <= carrier_bit ? carrier_trial[20:0] : {carrier_remainder[19:0], 1'b0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_q <= '0;
    end else if (active && step >= STEP_CARRIER_FIRST && step <= STEP_CARRIER_LAST) begin
      carrier_q <= {carrier_q[14:0], carrier_bit};
    end else if (active && step == STEP_CARRIER_FINISH) begin
      carrier_q <= carrier_final;
    end
  end

  always_comb begin
    if (carrier_divisor == '0) begin
      carrier_final = '0;
    end else if (prompt_i_negative ^ prompt_q_negative) begin
      carrier_final = -carrier_q;
    end else if (carrier_q[15]) begin
      carrier_final = 16'h7FFF;
    end else begin
      carrier_final = carrier_q;
    end
  end

  // power from the prompt squares left in acc
  assign power_value = (acc[39:32] != '0) ? 24'hFFFFFF : acc[31:8];

  // history write and measurement post
  assign write_next = active && step == STEP_CODE_LAST && channel_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      meas_valid_q <= 1'b0;
    end else begin
      write_q <= write_next;
      if (write_next) begin
        meas_valid_q <= 1'b1;
      end else if (meas_ready) begin
        meas_valid_q <= 1'b0;
      end
    end
  end

  assign meas_valid = meas_valid_q;
  assign meas_channel = channel_q;
  assign meas_time = time_q;
  assign meas_code = code_value;
  assign meas_carrier = carrier_q;
  assign meas_power = power_value;

  // sram port, own writes first, host reads in the gaps
  assign grant_next = host_hist_req && !grant_q && !write_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= '0;
      wen_q <= 1'b0;
      addr_q <= '0;
    end else if (write_next) begin
      for (int h = 0; h < NHIST; h++) begin
        men_q[h] <= (channel_q[4:3] == 2'(h));
      end
      wen_q <= 1'b1;
      addr_q <= {channel_q[2:0], epoch_q[4:0]};
    end else if (grant_next) begin
      for (int h = 0; h < NHIST; h++) begin
        men_q[h] <= (host_hist_addr[9:8] == 2'(h));
      end
      wen_q <= 1'b0;
      addr_q <= host_hist_addr[7:0];
    end else if (men_q != '0) begin
      men_q <= '0;
    end
  end

  assign hist_men = men_q;
  assign hist_wen = wen_q;
  assign hist_ren = !wen_q;
  assign hist_addr = addr_q;
  assign hist_din = {code_value, carrier_q, power_value, epoch_q};
  assign hist_bm = '1;

  // host reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_q <= 1'b0;
      read_pending <= 1'b0;
      rvalid_q <= 1'b0;
      read_select <= '0;
    end else begin
      grant_q <= grant_next;
      read_pending <= grant_q;
      rvalid_q <= read_pending;
      if (grant_next) begin
        read_select <= host_hist_addr[9:8];
      end
    end
  end

  // one data register beside each history sram
  for (genvar h = 0; h < NHIST; h++) begin : g_read
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_data[h] <= '0;
      end else if (read_pending && read_select == 2'(h)) begin
        read_data[h] <= hist_dout[h];
      end
    end
  end

  always_comb begin
    host_hist_rdata = '0;
    for (int h = 0; h < NHIST; h++) begin
      if (read_select == 2'(h)) begin
        host_hist_rdata = read_data[h];
      end
    end
  end

  assign host_hist_gnt = grant_q;
  assign host_hist_rvalid = rvalid_q;

  // written-word counts on the ungated clock so that enable_rise is never missed
  assign count_picked = count_q[channel_q];
  assign count_next = count_picked[5] ? count_picked : count_picked + 6'd1;

  for (genvar c = 0; c < NCH; c++) begin : g_count
    always_ff @(posedge clk_aon or negedge rst_n) begin
      if (!rst_n) begin
        count_q[c] <= '0;
      end else if (enable_rise[c] || (write_q && channel_q == 5'(c))) begin
        count_q[c] <= enable_rise[c] ? 6'd0 : count_next;
      end
    end
  end

  assign hist_count = count_q;

  always_comb begin
    for (int c = 0; c < NCH; c++) begin
      busy[c] = active && step != STEP_LOAD && channel_q == 5'(c);
    end
  end

  // clock request
  assign work = (dump_valid != '0) || active || (ready_q != '0) || host_hist_req || grant_q || read_pending
                || rvalid_q || write_q || meas_valid_q;

  always_ff @(posedge clk_aon or negedge rst_n) begin
    if (!rst_n) begin
      clk_req_q <= 1'b0;
    end else begin
      clk_req_q <= work;
    end
  end

  assign clk_req = clk_req_q;
  assign hist_clk_req = {NHIST{clk_req_q}};

endmodule
