module bz_regs #(
  parameter int LANES = 4,
  parameter int NCH = 6 * LANES,
  parameter int NHIST = (NCH + 7) / 8
) (
  input  logic             clk_aon,
  input  logic             rst_core_n,

  input  logic             host_req,
  input  logic             host_we,
  input  logic [15:0]      host_addr,
  input  logic [31:0]      host_wdata,
  output logic             host_ack,
  output logic [31:0]      host_rdata,

  output logic             capture_en,
  output logic             fe_en,
  output logic             capture_restart,
  output logic             track_reset,
  input  logic             track_in_reset,

  output logic [NCH-1:0]   ch_en,
  output logic [NCH-1:0]   enable_rise,
  output logic [NCH-1:0]   disable_fall,
  input  logic [NCH-1:0]   ch_busy,
  input  logic [NCH-1:0]   drop,
  input  logic [NCH-1:0]   late_set,

  output logic             los_swap_req,
  input  logic             los_swap_done,
  input  logic             los_bank,
  output logic [15:0]      spoof_k,
  output logic [15:0]      spoof_h,

  input  logic             overrun_set,
  input  logic             sample_break_set,
  input  logic             spoof_set,
  input  logic             update_done,
  input  logic             pps_set,
  input  logic             slot_overrun_set,
  input  logic             rate_late_set,
  output logic             irq_n,

  input  logic [23:0]      block_count,
  input  logic [15:0]      update_count,
  input  logic [15:0]      update_window,
  input  logic [15:0]      latency_max,
  input  logic [15:0]      latency_last,

  output logic             time_write,
  output logic [2:0]       time_addr,
  output logic [31:0]      time_wdata,
  input  logic [31:0]      time_count,
  input  logic [31:0]      time_seconds,
  input  logic [31:0]      time_period,
  input  logic [31:0]      time_rate,
  input  logic [31:0]      pps_width,
  input  logic [31:0]      time_latch,
  input  logic [23:0]      time_latch_block,

  output logic             host_ctx_req,
  output logic             host_ctx_we,
  output logic [7:0]       host_ctx_addr,
  output logic [63:0]      host_ctx_wdata,
  input  logic             host_ctx_gnt,
  input  logic             host_ctx_rvalid,
  input  logic [63:0]      host_ctx_rdata,

  output logic             host_hist_req,
  output logic [9:0]       host_hist_addr,
  input  logic             host_hist_gnt,
  input  logic             host_hist_rvalid,
  input  logic [63:0]      host_hist_rdata,

  output logic             host_filt_req,
  output logic             host_filt_we,
  output logic [7:0]       host_filt_addr,
  output logic [47:0]      host_filt_wdata,
  input  logic             host_filt_gnt,
  input  logic             host_filt_rvalid,
  input  logic [47:0]      host_filt_rdata,
  input  logic             host_filt_err,

  output logic             host_mon_req,
  output logic [7:0]       host_mon_addr,
  input  logic             host_mon_gnt,
  input  logic             host_mon_rvalid,
  input  logic [31:0]      host_mon_rdata
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_REQUEST,
    STATE_WAIT,
    STATE_DONE
  } state_t;

  typedef enum logic [1:0] {
    WINDOW_CONTEXT,
    WINDOW_HISTORY,
    WINDOW_FILTER,
    WINDOW_MONITOR
  } window_t;

  localparam logic [31:0] ID_VALUE = 32'hB120_0000 + LANES;
  localparam int STATUS_BITS = 9;

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CTRL = 6'h01;
  localparam logic [5:0] ADDR_STATUS = 6'h02;
  localparam logic [5:0] ADDR_IRQ_EN = 6'h03;
  localparam logic [5:0] ADDR_CH_EN = 6'h04;
  localparam logic [5:0] ADDR_CH_BUSY = 6'h05;
  localparam logic [5:0] ADDR_DROP = 6'h06;
  localparam logic [5:0] ADDR_LATE = 6'h07;
  localparam logic [5:0] ADDR_BLOCK_COUNT = 6'h08;
  localparam logic [5:0] ADDR_UPDATE_COUNT = 6'h09;
  localparam logic [5:0] ADDR_RATE_LATENCY = 6'h0A;
  localparam logic [5:0] ADDR_SPOOF_K = 6'h0B;
  localparam logic [5:0] ADDR_SPOOF_H = 6'h0C;
  localparam logic [5:0] ADDR_LOS_BANK = 6'h0D;
  localparam logic [5:0] ADDR_TIME_COUNT = 6'h10;
  localparam logic [5:0] ADDR_TIME_SECONDS = 6'h11;
  localparam logic [5:0] ADDR_TIME_PERIOD = 6'h12;
  localparam logic [5:0] ADDR_TIME_RATE = 6'h14;
  localparam logic [5:0] ADDR_PPS_WIDTH = 6'h15;
  localparam logic [5:0] ADDR_TIME_LATCH = 6'h16;
  localparam logic [5:0] ADDR_TIME_LATCH_BLOCK = 6'h17;

  state_t      state;
  logic        accept;

  // address decode
  logic        is_register;
  logic        is_context;
  logic        is_history;
  logic        is_filter;
  logic        is_monitor;
  logic        is_window;
  logic        is_high;
  window_t     window;
  logic [9:0]  word;
  logic [4:0]  context_channel;
  logic [31:0] busy_wide;
  logic        context_locked;
  logic        half_hit;

  assign is_register = (host_addr[15:6] == 10'd0);
  assign is_context = (host_addr[15:9] == 7'h08);
  assign is_history = (host_addr[15:11] == 5'h04) && (32'(host_addr[10:9]) < NHIST);
  assign is_filter = (host_addr[15:9] == 7'h18);
  assign is_monitor = (host_addr[15:8] == 8'h40);
  assign is_window = is_context || is_history || is_filter || is_monitor;
  assign is_high = host_addr[0] && !is_monitor;

  always_comb begin
    if (is_context) begin
      window = WINDOW_CONTEXT;
    end else if (is_history) begin
      window = WINDOW_HISTORY;
    end else if (is_filter) begin
      window = WINDOW_FILTER;
    end else begin
      window = WINDOW_MONITOR;
    end
  end

  always_comb begin
    if (is_monitor) begin
      word = {2'b00, host_addr[7:0]};
    end else if (is_history) begin
      word = host_addr[10:1];
    end else begin
      word = {2'b00, host_addr[8:1]};
    end
  end

  assign context_channel = host_addr[8:4];
  assign busy_wide = 32'(ch_busy);
  assign context_locked = is_context && host_we && busy_wide[context_channel];

  assign accept = (state == STATE_IDLE) && host_req;

  // held halves of 64-bit and 48-bit words
  logic        half_valid;
  window_t     half_window;
  logic [9:0]  half_word;
  logic [31:0] half_high;
  logic [31:0] low_hold;

  assign half_hit = half_valid && half_window == window && half_word == word;

  // the request from the SPI slave stays unchanged until its acknowledge
  logic        access_we;
  logic        access_high;
  window_t     access_window;
  logic [9:0]  access_word;
  logic [63:0] access_wdata;

  assign access_we = host_we;
  assign access_high = is_high;
  assign access_window = window;
  assign access_word = word;
  assign access_wdata = is_filter ? {16'd0, host_wdata[15:0], low_hold} : {host_wdata, low_hold};

  logic        request_q;
  logic        grant;
  logic        read_valid;
  logic [63:0] read_data;

  always_comb begin
    case (access_window)
      WINDOW_CONTEXT: begin
        grant = host_ctx_gnt;
        read_valid = host_ctx_rvalid;
        read_data = host_ctx_rdata;
      end
      WINDOW_HISTORY: begin
        grant = host_hist_gnt;
        read_valid = host_hist_rvalid;
        read_data = host_hist_rdata;
      end
      WINDOW_FILTER: begin
        grant = host_filt_gnt;
        read_valid = host_filt_rvalid;
        read_data = {16'd0, host_filt_rdata};
      end
      default: begin
        grant = host_mon_gnt;
        read_valid = host_mon_rvalid;
        read_data = {32'd0, host_mon_rdata};
      end
    endcase
  end

  // register file
  logic                   capture_en_q;
  logic                   fe_en_q;
  logic                   los_swap_q;
  logic [STATUS_BITS-1:0] status_q;
  logic [STATUS_BITS-1:0] irq_en_q;
  logic [NCH-1:0]         ch_en_q;
  logic [NCH-1:0]         ch_en_prev;
  logic [NCH-1:0]         late_q;
  logic [15:0]            spoof_k_q;
  logic [15:0]            spoof_h_q;
  logic                   register_write;
  logic [NCH-1:0]         enable_request;
  logic [NCH-1:0]         enable_refused;
  logic                   window_error;
  logic                   host_error;
  logic [STATUS_BITS-1:0] status_set;
  logic [STATUS_BITS-1:0] status_clear;
  logic [31:0]            register_value;

  assign register_write = accept && is_register && host_we;
  assign enable_request = host_wdata[NCH-1:0];
  assign enable_refused = enable_request & ~ch_en_q & ch_busy;

  always_ff @(posedge clk_aon or negedge rst_core_n) begin
    if (!rst_core_n) begin
      capture_en_q <= 1'b0;
      fe_en_q <= 1'b0;
    end else if (register_write && host_addr[5:0] == ADDR_CTRL) begin
      capture_en_q <= host_wdata[0];
      fe_en_q <= host_wdata[0];
    end
  end

  always_ff @(posedge clk_aon or negedge rst_core_n) begin
    if (!rst_core_n) begin
      capture_restart <= 1'b0;
      track_reset <= 1'b0;
    end else begin
      capture_restart <= register_write && host_addr[5:0] == ADDR_CTRL && host_wdata[1];
      track_reset <= register_write && host_addr[5:0] == ADDR_CTRL && host_wdata[2] && !host_wdata[1];
    end
  end

  always_ff @(posedge clk_aon or negedge rst_core_n) begin
    if (!rst_core_n) begin
      los_swap_q <= 1'b0;
    end else if (register_write && host_addr[5:0] == ADDR_CTRL && host_wdata[3]) begin
      los_swap_q <= 1'b1;
    end else if (los_swap_done) begin
      los_swap_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_aon or negedge rst_core_n) begin
    if (!rst_core_n) begin
      irq_en_q <= '0;
    end else if (register_write && host_addr[5:0] == ADDR_IRQ_EN) begin
      irq_en_q <= host_wdata[STATUS_BITS-1:0];
    end
  end

  always_ff @(posedge clk_aon or negedge rst_core_n) begin
    if (!rst_core_n) begin
      spoof_k_q <= 16'h0000;
    end else if (register_write && host_addr[5:0] == ADDR_SPOOF_K) begin
      spoof_k_q <= host_wdata[15:0];
    end
  end

  always_ff @(posedge clk_aon or negedge rst_core_n) begin
    if (!rst_core_n) begin
      spoof_h_q <= 16'hFFFF;
    end else if (register_write && host_addr[5:0] == ADDR_SPOOF_H) begin
      spoof_h_q <= host_wdata[15:0];
    end
  end

  // channel enables, cleared by the tracking reset
  always_ff @(posedge clk_aon or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ch_en_q <= '0;
    end else if (track_in_reset) begin
      ch_en_q <= '0;
    end else if (register_write && host_addr[5:0] == ADDR_CH_EN) begin
      ch_en_q <= enable_request & ~enable_refused;
    end
  end

  always_ff @(posedge clk_aon or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ch_en_prev <= '0;
      enable_rise <= '0;
      disable_fall <= '0;
    end else if (track_in_reset) begin
      ch_en_prev <= '0;
      enable_rise <= '0;
      disable_fall <= '0;
    end else if (ch_en_q != ch_en_prev || enable_rise != '0 || disable_fall != '0) begin
      ch_en_prev <= ch_en_q;
      enable_rise <= ch_en_q & ~ch_en_prev;
      disable_fall <= ~ch_en_q & ch_en_prev;
    end
  end

  always_ff @(posedge clk_aon or negedge rst_core_n) begin
    if (!rst_core_n) begin
      late_q <= '0;
    end else if (track_in_reset) begin
      late_q <= '0;
    end else if (late_set != '0 || enable_rise != '0) begin
      late_q <= (late_q & ~enable_rise) | late_set;
    end
  end

  // status, a set in the clearing cycle wins
  always_comb begin
    host_error = 1'b0;
    if (register_write && host_addr[5:0] == ADDR_CH_EN) begin
      host_error = track_in_reset || (|enable_refused);
    end
    if (accept && context_locked) begin
      host_error = 1'b1;
    end
    if (accept && is_window && track_in_reset) begin
      host_error = 1'b1;
    end
    if (window_error) begin
      host_error = 1'b1;
    end
  end

  assign status_set = {
    rate_late_set,
    slot_overrun_set,
    pps_set,
    host_error,
    update_done,
    |late_set,
    spoof_set,
    sample_break_set,
    overrun_set
  };

  always_comb begin
    status_clear = '0;
    if (register_write && host_addr[5:0] == ADDR_STATUS) begin
      status_clear = host_wdata[STATUS_BITS-1:0];
    end
  end

  always_ff @(posedge clk_aon or negedge rst_core_n) begin
    if (!rst_core_n) begin
      status_q <= '0;
    end else if (|status_set || |status_clear) begin
      status_q <= (status_q & ~status_clear) | status_set;
    end
  end

  always_ff @(posedge clk_aon or negedge rst_core_n) begin
    if (!rst_core_n) begin
      irq_n <= 1'b1;
    end else begin
      irq_n <= ~|(status_q & irq_en_q);
    end
  end

  // register reads
  always_comb begin
    case (host_addr[5:0])
      ADDR_ID:               register_value = ID_VALUE;
      ADDR_CTRL:             register_value = {28'd0, los_swap_q, 2'b00, capture_en_q};
      ADDR_STATUS:           register_value = 32'(status_q);
      ADDR_IRQ_EN:           register_value = 32'(irq_en_q);
      ADDR_CH_EN:            register_value = 32'(ch_en_q);
      ADDR_CH_BUSY:          register_value = 32'(ch_busy);
      ADDR_DROP:             register_value = 32'(drop);
      ADDR_LATE:             register_value = 32'(late_q);
      ADDR_BLOCK_COUNT:      register_value = {8'd0, block_count};
      ADDR_UPDATE_COUNT:     register_value = {update_window, update_count};
      ADDR_RATE_LATENCY:     register_value = {latency_last, latency_max};
      ADDR_SPOOF_K:          register_value = {16'd0, spoof_k_q};
      ADDR_SPOOF_H:          register_value = {16'd0, spoof_h_q};
      ADDR_LOS_BANK:         register_value = {31'd0, los_bank};
      ADDR_TIME_COUNT:       register_value = time_count;
      ADDR_TIME_SECONDS:     register_value = time_seconds;
      ADDR_TIME_PERIOD:      register_value = time_period;
      ADDR_TIME_RATE:        register_value = time_rate;
      ADDR_PPS_WIDTH:        register_value = pps_width;
      ADDR_TIME_LATCH:       register_value = time_latch;
      ADDR_TIME_LATCH_BLOCK: register_value = {8'd0, time_latch_block};
      default:               register_value = 32'd0;
    endcase
  end

  assign time_write = register_write && host_addr[5:3] == 3'b010;
  assign time_addr = host_addr[2:0];
  assign time_wdata = host_wdata;

  // host access sequence
  logic        start_request;
  logic        abort;
  logic [31:0] read_half;

  assign start_request = accept && is_window && !track_in_reset && !context_locked
                         && ((!host_we && !(is_high && half_hit))
                             || (host_we && is_high && (is_context || is_filter)));
  assign abort = track_in_reset && (state == STATE_REQUEST || state == STATE_WAIT);
  assign window_error = abort
                        || (state == STATE_REQUEST && grant && access_we && access_window == WINDOW_FILTER
                            && host_filt_err);
  assign read_half = access_high ? read_data[63:32] : read_data[31:0];

  always_ff @(posedge clk_aon or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start_request) begin
            state <= STATE_REQUEST;
          end else if (accept) begin
            state <= STATE_DONE;
          end
        end
        STATE_REQUEST: begin
          if (abort) begin
            state <= STATE_IDLE;
          end else if (grant && access_we) begin
            state <= STATE_DONE;
          end else if (grant) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (abort || read_valid) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk_aon or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request_q <= 1'b0;
    end else if (start_request) begin
      request_q <= 1'b1;
    end else if (abort || grant) begin
      request_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_aon or negedge rst_core_n) begin
    if (!rst_core_n) begin
      low_hold <= 32'd0;
    end else if (accept && (is_context || is_filter) && host_we && !is_high && !context_locked && !track_in_reset) begin
      low_hold <= host_wdata;
    end
  end

  always_ff @(posedge clk_aon or negedge rst_core_n) begin
    if (!rst_core_n) begin
      half_valid <= 1'b0;
    end else if (state == STATE_WAIT && read_valid && !abort && !access_high) begin
      half_valid <= 1'b1;
    end else if (accept || abort) begin
      half_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_aon or negedge rst_core_n) begin
    if (!rst_core_n) begin
      half_window <= WINDOW_CONTEXT;
      half_word <= 10'd0;
      half_high <= 32'd0;
    end else if (state == STATE_WAIT && read_valid && !abort && !access_high) begin
      half_window <= access_window;
      half_word <= access_word;
      half_high <= read_data[63:32];
    end
  end

  // source of the acknowledged word
  typedef enum logic [1:0] {
    SOURCE_ZERO,
    SOURCE_REGISTER,
    SOURCE_HALF
  } source_t;

  source_t source_q;

  always_ff @(posedge clk_aon or negedge rst_core_n) begin
    if (!rst_core_n) begin
      source_q <= SOURCE_ZERO;
    end else if (accept && is_register) begin
      source_q <= SOURCE_REGISTER;
    end else if (accept && is_window && !host_we && is_high && half_hit && !track_in_reset) begin
      source_q <= SOURCE_HALF;
    end else if (accept) begin
      source_q <= SOURCE_ZERO;
    end
  end

  // window reads are acknowledged with their read data, everything else one cycle after acceptance
  assign host_ack = (state == STATE_DONE) || (state == STATE_WAIT && (read_valid || abort))
                    || (state == STATE_REQUEST && abort);

  always_comb begin
    if (state == STATE_WAIT && !abort) begin
      host_rdata = read_half;
    end else if (state == STATE_DONE && source_q == SOURCE_REGISTER) begin
      host_rdata = register_value;
    end else if (state == STATE_DONE && source_q == SOURCE_HALF) begin
      host_rdata = half_high;
    end else begin
      host_rdata = 32'd0;
    end
  end

  // unit ports
  assign host_ctx_req = request_q && access_window == WINDOW_CONTEXT;
  assign host_ctx_we = access_we;
  assign host_ctx_addr = access_word[7:0];
  assign host_ctx_wdata = access_wdata;

  assign host_hist_req = request_q && access_window == WINDOW_HISTORY;
  assign host_hist_addr = access_word;

  assign host_filt_req = request_q && access_window == WINDOW_FILTER;
  assign host_filt_we = access_we;
  assign host_filt_addr = access_word[7:0];
  assign host_filt_wdata = access_wdata[47:0];

  assign host_mon_req = request_q && access_window == WINDOW_MONITOR;
  assign host_mon_addr = access_word[7:0];

  assign capture_en = capture_en_q;
  assign fe_en = fe_en_q;
  assign ch_en = ch_en_q;
  assign los_swap_req = los_swap_q;
  assign spoof_k = spoof_k_q;
  assign spoof_h = spoof_h_q;

endmodule
