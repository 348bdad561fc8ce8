module bz_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         clk_aon,
  input  logic         rst_n,

  input  logic [5:0]   ch_en,
  input  logic [23:0]  block_count,

  // ring reads
  output logic         ring_req,
  output logic [8:0]   ring_addr,
  input  logic         ring_gnt,
  input  logic         ring_rvalid,
  input  logic [31:0]  ring_rdata,

  // context port
  output logic         ctx_req,
  output logic         ctx_we,
  output logic [7:0]   ctx_addr,
  output logic [63:0]  ctx_wdata,
  input  logic         ctx_gnt,
  input  logic         ctx_rvalid,
  input  logic [2:0]   ctx_rid,
  input  logic [63:0]  ctx_rdata,

  // rate words granted to the filter
  input  logic         rate_write,
  input  logic [7:0]   rate_write_addr,

  // epoch dumps
  output logic         dump_valid,
  input  logic         dump_ready,
  output logic [4:0]   dump_channel,
  output logic [15:0]  dump_epoch,
  output logic [33:0]  dump_time,
  output logic [119:0] dump_sums,

  // progress and status
  output logic [23:0]  passed_block,
  output logic         passed_valid,
  output logic [5:0]   busy,
  output logic [5:0]   late_set,
  output logic         overrun_set,
  output logic         rate_late_set,
  output logic         clk_req
);

  localparam logic [4:0] FIRST_CHANNEL = 5'(6 * LANE);
  localparam logic [2:0] LANE_ID       = 3'(LANE);

  typedef enum logic [2:0] {
    WAIT,
    NEXT,
    LOAD,
    DECIDE,
    RUN,
    SAVE,
    LEAVE,
    DONE
  } state_t;

  state_t      state;
  logic [2:0]  channel;
  logic [4:0]  channel_number;
  logic [23:0] block;
  logic [5:0]  held;
  logic [5:0]  started;
  logic [5:0]  late;
  logic        idle;

  assign channel_number = FIRST_CHANNEL + {2'b00, channel};

  // channel context
  logic [31:0] carrier_phase;
  logic [31:0] code_fraction;
  logic [9:0]  chip_index;
  logic [2:0]  chips;
  logic [10:1] g1;
  logic [10:1] g2;
  logic [4:0]  prn;
  logic [15:0] epoch;
  logic [19:0] sum_early_i;
  logic [19:0] sum_early_q;
  logic [19:0] sum_prompt_i;
  logic [19:0] sum_prompt_q;
  logic [19:0] sum_late_i;
  logic [19:0] sum_late_q;
  logic [23:0] carrier_rate;
  logic [15:0] code_offset;
  logic [23:0] rate_age;

  // block bookkeeping
  logic [23:0] blocks_ahead;
  logic        block_complete;

  assign blocks_ahead   = block_count - block;
  assign block_complete = (blocks_ahead != 24'd0) && !blocks_ahead[23];

  // context port
  logic [2:0] issue_count;
  logic [2:0] receive_count;
  logic       ctx_mine;
  logic [2:0] receive_word;

  // words are loaded as 4, 5, 6, 0, 1, 2, 3 so that the rate choice and the start check
  // are known before the phases arrive
  function automatic logic [2:0] load_word(input logic [2:0] index);
    return (index < 3'd3) ? index + 3'd4 : index - 3'd3;
  endfunction

  assign ctx_mine     = ctx_rvalid && (ctx_rid == LANE_ID);
  assign receive_word = load_word(receive_count);

  // Returned words are registered at the lane before any use, because the shared read data
  // crosses the lane band and the rate choice behind it needs most of a period.
  logic        load_valid;
  logic [63:0] load_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= ctx_mine;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_data <= 64'd0;
    end else if (ctx_mine) begin
      load_data <= ctx_rdata;
    end
  end

  // ring buffer
  logic [31:0] ring_word [2];
  logic [1:0]  ring_count;
  logic [2:0]  ring_slot;
  logic [7:0]  ring_next;
  logic        ring_wait;
  logic        ring_active;
  logic        ring_idle;
  logic        ring_pop;

  assign ring_idle = !ring_req && !ring_wait;

  // sample pipeline
  logic [10:0] sample_count;
  logic        samples_done;
  logic        stall;
  logic        advance;
  logic [3:0]  sample_code;

  // The NCOs hold at the last chip of an epoch while a dump is still held, so a dump never
  // meets a full register and the later stages need no stall.
  assign samples_done = sample_count[10];
  assign stall        = (chip_index == 10'd1022) && dump_valid;
  assign advance      = (state == RUN) && !samples_done && (ring_count != 2'd0) && !stall;
  assign sample_code  = ring_word[0][4*ring_slot +: 4];
  assign ring_pop     = advance && (ring_slot == 3'd7);

  // load decisions
  logic decide_run;
  logic decide_late;
  logic decide_rate_late;

  // mixing stage registers
  logic              mix_valid;
  logic [3:0]        mix_i;
  logic [3:0]        mix_q;
  logic              mix_early;
  logic              mix_prompt;
  logic              mix_late;
  logic              mix_epoch_end;

  // block state machine
  logic enter_load;
  logic enter_save;
  logic leave_block;
  logic follow_count;

  assign enter_load   = (state == NEXT) && (channel != 3'd6) && held[channel] && !late[channel];
  assign enter_save   = (state == RUN) && samples_done && !mix_valid;
  assign leave_block  = (state == DONE) && !dump_valid;
  assign follow_count = (state == WAIT) && (held == 6'd0) && (idle || ch_en == 6'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= WAIT;
      channel <= 3'd0;
      held    <= 6'd0;
    end else begin
      case (state)
        WAIT: begin
          held <= held & ch_en;
          if (!follow_count && block_complete) begin
            held    <= ch_en;
            channel <= 3'd0;
            state   <= NEXT;
          end
        end
        NEXT: begin
          if (channel == 3'd6) begin
            state <= DONE;
          end else if (enter_load) begin
            state <= LOAD;
          end else begin
            channel <= channel + 3'd1;
          end
        end
        LOAD: begin
          if (load_valid && receive_count == 3'd6) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          if (decide_run) begin
            state <= RUN;
          end else begin
            state <= LEAVE;
          end
        end
        RUN: begin
          if (enter_save) begin
            state <= SAVE;
          end
        end
        SAVE: begin
          if (ctx_gnt && issue_count == 3'd3) begin
            state <= LEAVE;
          end
        end
        LEAVE: begin
          if (ring_idle) begin
            channel <= channel + 3'd1;
            state   <= NEXT;
          end
        end
        DONE: begin
          if (leave_block) begin
            held  <= held & ch_en;
            state <= WAIT;
          end
        end
        default: begin
          state <= WAIT;
        end
      endcase
    end
  end

  // block number and passed block
  logic [23:0] passed_block_q;
  logic        passed_valid_q;
  logic [23:0] block_count_last;

  assign block_count_last = block_count - 24'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block          <= 24'd0;
      idle           <= 1'b1;
      passed_block_q <= 24'd0;
      passed_valid_q <= 1'b0;
    end else if (follow_count) begin
      block          <= block_count;
      idle           <= (ch_en == 6'd0);
      passed_block_q <= block_count_last;
      passed_valid_q <= passed_valid_q || (block_count != 24'd0);
    end else if (leave_block) begin
      block          <= block + 24'd1;
      passed_block_q <= block;
      passed_valid_q <= 1'b1;
    end
  end

  // An idle lane has its clock stopped, so it reports the count directly and every
  // complete block counts as passed.
  logic [23:0] passed_block_next;
  logic        passed_valid_next;

  assign passed_block_next = idle ? block_count_last : passed_block_q;
  assign passed_valid_next = idle ? (passed_valid_q || (block_count != 24'd0)) : passed_valid_q;

  // registered on the free clock, because the count decrement and the filter's compare do not fit one cycle
  always_ff @(posedge clk_aon or negedge rst_n) begin
    if (!rst_n) begin
      passed_block <= 24'd0;
      passed_valid <= 1'b0;
    end else if (passed_block_next != passed_block || passed_valid_next != passed_valid) begin
      passed_block <= passed_block_next;
      passed_valid <= passed_valid_next;
    end
  end

  // start and late flags
  for (genvar c = 0; c < 6; c++) begin : g_flags
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        started[c] <= 1'b0;
        late[c]    <= 1'b0;
      end else if (!ch_en[c] && !held[c]) begin
        started[c] <= 1'b0;
        late[c]    <= 1'b0;
      end else if (state == DECIDE && channel == 3'(c)) begin
        started[c] <= started[c] || decide_run;
        late[c]    <= late[c] || decide_late;
      end
    end
  end

  // rate sets written by the filter since the channel was enabled
  logic [5:0] filter_set_a;
  logic [5:0] filter_set_b;

  for (genvar c = 0; c < 6; c++) begin : g_filter_sets
    logic written;

    assign written = rate_write && ch_en[c] && rate_write_addr[7:1] == {FIRST_CHANNEL + 5'(c), 2'b10};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        filter_set_a[c] <= 1'b0;
        filter_set_b[c] <= 1'b0;
      end else if (!ch_en[c] && !held[c]) begin
        filter_set_a[c] <= 1'b0;
        filter_set_b[c] <= 1'b0;
      end else if (written) begin
        filter_set_a[c] <= filter_set_a[c] || !rate_write_addr[0];
        filter_set_b[c] <= filter_set_b[c] || rate_write_addr[0];
      end
    end
  end

  // status pulses
  logic overrun_due;
  logic overrun_seen;

  assign overrun_due = ((state != WAIT) || (held != 6'd0)) && (blocks_ahead >= 24'd3) && !blocks_ahead[23];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_set      <= 6'd0;
      rate_late_set <= 1'b0;
      overrun_set   <= 1'b0;
      overrun_seen  <= 1'b0;
    end else begin
      late_set      <= 6'd0;
      rate_late_set <= 1'b0;
      overrun_set   <= overrun_due && !overrun_seen;
      if (state == DECIDE) begin
        late_set[channel] <= decide_late;
        rate_late_set     <= decide_run && decide_rate_late;
      end
      if (follow_count || leave_block) begin
        overrun_seen <= 1'b0;
      end else if (overrun_due) begin
        overrun_seen <= 1'b1;
      end
    end
  end

  // context requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_req     <= 1'b0;
      ctx_we      <= 1'b0;
      ctx_addr    <= 8'd0;
      issue_count <= 3'd0;
    end else if (enter_load) begin
      ctx_req     <= 1'b1;
      ctx_we      <= 1'b0;
      ctx_addr    <= {channel_number, load_word(3'd0)};
      issue_count <= 3'd0;
    end else if (enter_save) begin
      ctx_req     <= 1'b1;
      ctx_we      <= 1'b1;
      ctx_addr    <= {channel_number, 3'd0};
      issue_count <= 3'd0;
    end else if (ctx_req && ctx_gnt) begin
      issue_count <= issue_count + 3'd1;
      if (ctx_we) begin
        ctx_addr[2:0] <= issue_count + 3'd1;
        if (issue_count == 3'd3) begin
          ctx_req <= 1'b0;
          ctx_we  <= 1'b0;
        end
      end else begin
        ctx_addr[2:0] <= load_word(issue_count + 3'd1);
        if (issue_count == 3'd6) begin
          ctx_req <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receive_count <= 3'd0;
    end else if (enter_load) begin
      receive_count <= 3'd0;
    end else if (load_valid) begin
      receive_count <= receive_count + 3'd1;
    end
  end

  always_comb begin
    case (ctx_addr[1:0])
      2'd0: ctx_wdata = {code_fraction, carrier_phase};
      2'd1: ctx_wdata = {10'd0, epoch, prn, g2, g1, chips, chip_index};
      2'd2: ctx_wdata = {4'd0, sum_prompt_i, sum_early_q, sum_early_i};
      default: ctx_wdata = {4'd0, sum_late_q, sum_late_i, sum_prompt_q};
    endcase
  end

  // rate set choice and start check
  logic        load_rate_a;
  logic        load_rate_b;
  logic        load_start;
  logic [23:0] apply_age;
  logic [23:0] start_age;
  logic        take_rate_b;
  logic        take_previous;
  logic        start_passed;
  logic        origin_a;
  logic        origin_b;
  logic [39:0] previous_rates [6];

  assign load_rate_a    = load_valid && (receive_word == 3'd4);
  assign load_rate_b    = load_valid && (receive_word == 3'd5);
  assign load_start     = load_valid && (receive_word == 3'd6);
  assign apply_age      = block - load_data[63:40];
  assign start_age      = block - load_data[23:0];

  // an eligible filter set beats an eligible host set, and of two sets of one origin the nearer wins
  assign take_rate_b    = !apply_age[23]
                          && (rate_age[23] || (origin_b && !origin_a)
                              || (origin_b == origin_a && apply_age < rate_age));
  assign take_previous  = load_start && rate_age[23] && started[channel];

  // the start block lies ahead when k - B is in 2^23 + 1 to 2^24 - 1, otherwise it has passed
  assign start_passed   = (start_age != 24'd0) && (!start_age[23] || (start_age[22:0] == 23'd0));

  // The origin of each set is taken at the grant of its read, where the port orders it against
  // the filter's write of the same word, so it always belongs to the word that the read returns.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      origin_a <= 1'b0;
      origin_b <= 1'b0;
    end else if (ctx_gnt && !ctx_we && ctx_addr[2:0] == 3'd4) begin
      origin_a <= filter_set_a[channel];
    end else if (ctx_gnt && !ctx_we && ctx_addr[2:0] == 3'd5) begin
      origin_b <= filter_set_b[channel];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_rate <= 24'd0;
      code_offset  <= 16'd0;
      rate_age     <= 24'd0;
    end else if (load_rate_a || (load_rate_b && take_rate_b)) begin
      carrier_rate <= load_data[23:0];
      code_offset  <= load_data[39:24];
      rate_age     <= apply_age;
    end else if (take_previous) begin
      {code_offset, carrier_rate} <= previous_rates[channel];
    end
  end

  // With no eligible set the channel keeps the rates of its previous block. Update n replaces
  // the set of update n - 2 while blocks before b(n - 1) + 3 may still be loaded, and those
  // ran their previous block with that set.
  for (genvar c = 0; c < 6; c++) begin : g_previous
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        previous_rates[c] <= 40'd0;
      end else if (state == DECIDE && decide_run && channel == 3'(c)) begin
        previous_rates[c] <= {code_offset, carrier_rate};
      end
    end
  end

  // The host's initial set carries the start block as its apply block and may be older than
  // one window before the filter's first set arrives, so it never counts as late.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_run       <= 1'b0;
      decide_late      <= 1'b0;
      decide_rate_late <= 1'b0;
    end else if (load_start) begin
      decide_run       <= started[channel] || (start_age == 24'd0);
      decide_late      <= !started[channel] && start_passed;
      decide_rate_late <= !rate_age[23] && (rate_age >= 24'd16) && (rate_age != start_age);
    end
  end

  // ring buffer
  logic ring_issue;
  logic ring_push;

  assign ring_active = (state == LOAD) || (state == DECIDE) || (state == RUN);
  assign ring_issue  = ring_active && ring_idle && !ring_next[7] && (ring_count - {1'b0, ring_pop} < 2'd2);
  assign ring_push   = ring_rvalid && ring_wait;
  assign ring_addr   = {block[1:0], ring_next[6:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_req  <= 1'b0;
      ring_wait <= 1'b0;
      ring_next <= 8'd0;
    end else if (enter_load) begin
      ring_next <= 8'd0;
    end else begin
      if (ring_req && ring_gnt) begin
        ring_req  <= 1'b0;
        ring_wait <= 1'b1;
        ring_next <= ring_next + 8'd1;
      end else if (ring_issue) begin
        ring_req <= 1'b1;
      end
      if (ring_push) begin
        ring_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_count <= 2'd0;
      ring_slot  <= 3'd0;
    end else if (enter_load) begin
      ring_count <= 2'd0;
      ring_slot  <= 3'd0;
    end else if (ring_push || advance) begin
      ring_count <= ring_count + {1'b0, ring_push} - {1'b0, ring_pop};
      if (advance) begin
        ring_slot <= ring_slot + 3'd1;
      end
    end
  end

  // the head word is consumed from entry 0, and a returned word goes behind the last one held
  logic [1:0] ring_push_entry;

  assign ring_push_entry = ring_count - {1'b0, ring_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_word[0] <= 32'd0;
    end else if (ring_push && ring_push_entry == 2'd0) begin
      ring_word[0] <= ring_rdata;
    end else if (ring_pop) begin
      ring_word[0] <= ring_word[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_word[1] <= 32'd0;
    end else if (ring_push && ring_push_entry == 2'd1) begin
      ring_word[1] <= ring_rdata;
    end
  end

  // carrier mixing, sample j of a word is {i[1], i[0], q[1], q[0]} in sign-magnitude
  logic signed [2:0] sample_i;
  logic signed [2:0] sample_q;
  logic signed [2:0] cosine;
  logic signed [2:0] sine;
  logic signed [4:0] mixed_i;
  logic signed [4:0] mixed_q;
  logic [3:0]        half_i;
  logic [3:0]        half_q;

  assign sample_i = sample_code[3] ? (sample_code[2] ? -3'sd3 : -3'sd1) : (sample_code[2] ? 3'sd3 : 3'sd1);
  assign sample_q = sample_code[1] ? (sample_code[0] ? -3'sd3 : -3'sd1) : (sample_code[0] ? 3'sd3 : 3'sd1);

  always_comb begin
    case (carrier_phase[31:29])
      3'd0: begin cosine =  3'sd2; sine =  3'sd1; end
      3'd1: begin cosine =  3'sd1; sine =  3'sd2; end
      3'd2: begin cosine = -3'sd1; sine =  3'sd2; end
      3'd3: begin cosine = -3'sd2; sine =  3'sd1; end
      3'd4: begin cosine = -3'sd2; sine = -3'sd1; end
      3'd5: begin cosine = -3'sd1; sine = -3'sd2; end
      3'd6: begin cosine =  3'sd1; sine = -3'sd2; end
      default: begin cosine =  3'sd2; sine = -3'sd1; end
    endcase
  end

  assign mixed_i = 5'(sample_i * cosine) + 5'(sample_q * sine);
  assign mixed_q = 5'(sample_q * cosine) - 5'(sample_i * sine);

  // both mixed values are odd, so bit 0 carries nothing and (v - 1) / 2 is kept
  assign half_i = 4'(mixed_i >>> 1);
  assign half_q = 4'(mixed_q >>> 1);

  // code NCO and C/A generator
  logic [31:0] code_step;
  logic [32:0] code_sum;
  logic        code_carry;
  logic        epoch_end;
  logic [10:1] g2_taps;
  logic        next_chip;

  assign code_step  = {3'b000, ~code_offset[15], {12{code_offset[15]}}, code_offset};
  assign code_sum   = {1'b0, code_fraction} + {1'b0, code_step};
  assign code_carry = code_sum[32];
  assign epoch_end  = code_carry && (chip_index == 10'd1022);
  assign next_chip  = g1[10] ^ (^(g2 & g2_taps));

  // G2 phase selector taps, IS-GPS-200 table 3-Ia
  always_comb begin
    case (prn)
      5'd0:  g2_taps = 10'b0000100010;
      5'd1:  g2_taps = 10'b0001000100;
      5'd2:  g2_taps = 10'b0010001000;
      5'd3:  g2_taps = 10'b0100010000;
      5'd4:  g2_taps = 10'b0100000001;
      5'd5:  g2_taps = 10'b1000000010;
      5'd6:  g2_taps = 10'b0010000001;
      5'd7:  g2_taps = 10'b0100000010;
      5'd8:  g2_taps = 10'b1000000100;
      5'd9:  g2_taps = 10'b0000000110;
      5'd10: g2_taps = 10'b0000001100;
      5'd11: g2_taps = 10'b0000110000;
      5'd12: g2_taps = 10'b0001100000;
      5'd13: g2_taps = 10'b0011000000;
      5'd14: g2_taps = 10'b0110000000;
      5'd15: g2_taps = 10'b1100000000;
      5'd16: g2_taps = 10'b0000001001;
      5'd17: g2_taps = 10'b0000010010;
      5'd18: g2_taps = 10'b0000100100;
      5'd19: g2_taps = 10'b0001001000;
      5'd20: g2_taps = 10'b0010010000;
      5'd21: g2_taps = 10'b0100100000;
      5'd22: g2_taps = 10'b0000000101;
      5'd23: g2_taps = 10'b0000101000;
      5'd24: g2_taps = 10'b0001010000;
      5'd25: g2_taps = 10'b0010100000;
      5'd26: g2_taps = 10'b0101000000;
      5'd27: g2_taps = 10'b1010000000;
      5'd28: g2_taps = 10'b0000100001;
      5'd29: g2_taps = 10'b0001000010;
      5'd30: g2_taps = 10'b0010000100;
      default: g2_taps = 10'b0100001000;
    endcase
  end

  // sample counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= 11'd0;
    end else if (enter_load) begin
      sample_count <= 11'd0;
    end else if (advance) begin
      sample_count <= sample_count + 11'd1;
    end
  end

  // carrier and code phases
  logic load_word_0;
  logic load_word_1;
  logic load_word_2;
  logic load_word_3;

  assign load_word_0 = load_valid && (receive_word == 3'd0);
  assign load_word_1 = load_valid && (receive_word == 3'd1);
  assign load_word_2 = load_valid && (receive_word == 3'd2);
  assign load_word_3 = load_valid && (receive_word == 3'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_phase <= 32'd0;
      code_fraction <= 32'd0;
    end else if (load_word_0) begin
      carrier_phase <= load_data[31:0];
      code_fraction <= load_data[63:32];
    end else if (advance) begin
      carrier_phase <= carrier_phase + {{8{carrier_rate[23]}}, carrier_rate};
      code_fraction <= code_sum[31:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_index <= 10'd0;
      chips      <= 3'd0;
      g1         <= 10'd0;
      g2         <= 10'd0;
      prn        <= 5'd0;
    end else if (load_word_1) begin
      chip_index <= load_data[9:0];
      chips      <= load_data[12:10];
      g1         <= load_data[22:13];
      g2         <= load_data[32:23];
      prn        <= load_data[37:33];
    end else if (advance && code_carry) begin
      chip_index <= (chip_index == 10'd1022) ? 10'd0 : chip_index + 10'd1;
      chips      <= {next_chip, chips[2:1]};
      g1         <= {g1[9:1], g1[3] ^ g1[10]};
      g2         <= {g2[9:1], g2[2] ^ g2[3] ^ g2[6] ^ g2[8] ^ g2[9] ^ g2[10]};
    end
  end

  // mixing stage
  logic half_chip;

  assign half_chip = code_fraction[31];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_valid <= 1'b0;
    end else begin
      mix_valid <= advance;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_i         <= 4'd0;
      mix_q         <= 4'd0;
      mix_early     <= 1'b0;
      mix_prompt    <= 1'b0;
      mix_late      <= 1'b0;
      mix_epoch_end <= 1'b0;
    end else if (advance) begin
      mix_i         <= half_i;
      mix_q         <= half_q;
      mix_early     <= half_chip ? chips[2] : chips[1];
      mix_prompt    <= chips[1];
      mix_late      <= half_chip ? chips[1] : chips[0];
      mix_epoch_end <= epoch_end;
    end
  end

  // accumulators
  // A mixed value is always odd (2u + 1), and -(2u + 1) = 2(~u) + 1, so a chip sign only
  // inverts u and each sum adds an odd term without a negation.
  logic [19:0] next_early_i;
  logic [19:0] next_early_q;
  logic [19:0] next_prompt_i;
  logic [19:0] next_prompt_q;
  logic [19:0] next_late_i;
  logic [19:0] next_late_q;

  function automatic logic [19:0] odd_term(input logic [3:0] half_value, input logic negative);
    logic [3:0] signed_half;
    signed_half = half_value ^ {4{negative}};
    return {{15{signed_half[3]}}, signed_half, 1'b1};
  endfunction

  assign next_early_i  = sum_early_i  + odd_term(mix_i, mix_early);
  assign next_early_q  = sum_early_q  + odd_term(mix_q, mix_early);
  assign next_prompt_i = sum_prompt_i + odd_term(mix_i, mix_prompt);
  assign next_prompt_q = sum_prompt_q + odd_term(mix_q, mix_prompt);
  assign next_late_i   = sum_late_i   + odd_term(mix_i, mix_late);
  assign next_late_q   = sum_late_q   + odd_term(mix_q, mix_late);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_early_i  <= 20'd0;
      sum_early_q  <= 20'd0;
      sum_prompt_i <= 20'd0;
    end else if (load_word_2) begin
      sum_early_i  <= load_data[19:0];
      sum_early_q  <= load_data[39:20];
      sum_prompt_i <= load_data[59:40];
    end else if (mix_valid) begin
      sum_early_i  <= mix_epoch_end ? 20'd0 : next_early_i;
      sum_early_q  <= mix_epoch_end ? 20'd0 : next_early_q;
      sum_prompt_i <= mix_epoch_end ? 20'd0 : next_prompt_i;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_prompt_q <= 20'd0;
      sum_late_i   <= 20'd0;
      sum_late_q   <= 20'd0;
    end else if (load_word_3) begin
      sum_prompt_q <= load_data[19:0];
      sum_late_i   <= load_data[39:20];
      sum_late_q   <= load_data[59:40];
    end else if (mix_valid) begin
      sum_prompt_q <= mix_epoch_end ? 20'd0 : next_prompt_q;
      sum_late_i   <= mix_epoch_end ? 20'd0 : next_late_i;
      sum_late_q   <= mix_epoch_end ? 20'd0 : next_late_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch <= 16'd0;
    end else if (load_word_1) begin
      epoch <= load_data[53:38];
    end else if (mix_valid && mix_epoch_end) begin
      epoch <= epoch + 16'd1;
    end
  end

  // dump holding register
  logic       dump_capture;
  logic [2:0] dump_slot;
  logic [9:0] dump_index;

  assign dump_capture = mix_valid && mix_epoch_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
    end else if (dump_capture) begin
      dump_valid <= 1'b1;
    end else if (dump_ready) begin
      dump_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_slot  <= 3'd0;
      dump_epoch <= 16'd0;
      dump_index <= 10'd0;
      dump_sums  <= 120'd0;
    end else if (dump_capture) begin
      dump_slot  <= channel;
      dump_epoch <= epoch;
      dump_index <= sample_count[9:0] - 10'd1;
      dump_sums  <= {next_late_q, next_late_i, next_prompt_q, next_prompt_i, next_early_q, next_early_i};
    end
  end

  // the block cannot advance while a dump is held, so the block register gives its time
  assign dump_channel = FIRST_CHANNEL + {2'b00, dump_slot};
  assign dump_time    = {block, dump_index};
  assign busy         = held | (dump_valid ? (6'd1 << dump_slot) : 6'd0);

  // lane clock request
  logic clock_needed;

  assign clock_needed = (ch_en != 6'd0) || (held != 6'd0) || (started != 6'd0) || (late != 6'd0)
                     || ((filter_set_a | filter_set_b) != 6'd0)
                     || dump_valid || !idle || (state != WAIT)
                     || (late_set != 6'd0) || overrun_set || rate_late_set;

  always_ff @(posedge clk_aon or negedge rst_n) begin
    if (!rst_n) begin
      clk_req <= 1'b0;
    end else begin
      clk_req <= clock_needed;
    end
  end

endmodule
