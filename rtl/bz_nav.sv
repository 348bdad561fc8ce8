module bz_nav #(
  parameter int LANES = 4,
  localparam int NCH = 6 * LANES
) (
  input  logic                clk,
  input  logic                clk_aon,
  input  logic                clk_filt,
  input  logic                rst_n,

  input  logic                meas_valid,
  output logic                meas_ready,
  input  logic [4:0]          meas_channel,
  input  logic [33:0]         meas_time,
  input  logic [15:0]         meas_code,
  input  logic [15:0]         meas_carrier,
  // the slot keeps the top 16 bits of the power
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]         meas_power,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                meas_idle,

  input  logic [24*LANES-1:0] passed_block,
  input  logic [LANES-1:0]    passed_valid,
  input  logic [NCH-1:0]      ch_en,
  input  logic [NCH-1:0]      drop,
  input  logic [NCH-1:0]      disable_fall,
  input  logic [15:0]         cycle_count,

  output logic                nav_ctx_req,
  output logic [7:0]          nav_ctx_addr,
  output logic [63:0]         nav_ctx_wdata,
  input  logic                nav_ctx_gnt,

  output logic                mon_valid,
  output logic [4:0]          mon_channel,
  output logic                mon_kind,
  output logic [23:0]         mon_innovation,
  output logic [23:0]         mon_recip,
  input  logic                mon_done,
  input  logic                mon_reject,

  input  logic                host_filt_req,
  input  logic                host_filt_we,
  input  logic [7:0]          host_filt_addr,
  input  logic [47:0]         host_filt_wdata,
  output logic                host_filt_gnt,
  output logic                host_filt_rvalid,
  output logic [47:0]         host_filt_rdata,
  output logic                host_filt_err,

  input  logic                los_swap_req,
  output logic                los_swap_done,
  output logic                los_bank,

  output logic                update_done,
  output logic [15:0]         update_count,
  output logic [15:0]         update_window,
  output logic [15:0]         latency_max,
  output logic [15:0]         latency_last,
  output logic                slot_overrun_set,
  output logic                busy,
  output logic                clk_req,
  output logic                filt_clk_req
);

  localparam logic [2:0] SEQ_JUMP = 3'd1;
  localparam logic [2:0] SEQ_BRT = 3'd2;
  localparam logic [2:0] SEQ_BRF = 3'd3;
  localparam logic [2:0] SEQ_WAIT = 3'd4;
  localparam logic [2:0] SEQ_LOOP = 3'd5;
  localparam logic [2:0] SEQ_HALT = 3'd6;

  localparam logic [2:0] COND_NOCHAN = 3'd0;
  localparam logic [2:0] COND_KIND = 3'd1;
  localparam logic [2:0] COND_REJECT = 3'd2;
  localparam logic [2:0] COND_RECIP = 3'd3;
  localparam logic [2:0] COND_MON = 3'd4;
  localparam logic [2:0] COND_CTXFREE = 3'd5;

  localparam logic [1:0] MEM_READ = 2'd1;
  localparam logic [1:0] MEM_WRITE = 2'd2;

  localparam logic [1:0] AMODE_LOS = 2'd1;
  localparam logic [1:0] AMODE_SLOT = 2'd2;
  localparam logic [1:0] AMODE_COUNT = 2'd3;

  localparam logic [3:0] SEL_REG = 4'd0;
  localparam logic [3:0] A_MEAS = 4'd7;
  localparam logic [3:0] A_RECIP = 4'd8;
  localparam logic [3:0] A_CONST = 4'd9;
  localparam logic [3:0] B_CONST = 4'd1;
  localparam logic [3:0] B_RECIP = 4'd2;
  localparam logic [3:0] C_CHAIN = 4'd1;

  localparam logic [33:0] WINDOW_SAMPLES = 34'd16368;
  localparam logic [7:0] FIRST_PARAMETER = 8'd22;

  // sequencer state
  logic         running;
  logic         updating;
  logic         init_pending;
  logic         advance;
  logic         pc_load;
  logic         start_init;
  logic         start_update;
  logic         halting;
  logic         cut;
  logic         rates_phase;
  logic         cond_true;
  logic         kind;
  logic [4:0]   chan;
  logic [4:0]   chan_prev;
  logic [NCH-1:0] work;
  logic         work_empty;
  logic [NCH-1:0] enabled_snapshot;
  logic [7:0]   count;
  logic         reject;

  logic         recip_busy;
  logic [23:0]  recip_value;
  logic         ctx_pending;

  // microcode ROM, read with the next program counter
  logic [7:0]   pc;
  logic [7:0]   pc_follow;
  logic [7:0]   pc_next;
  logic [7:0]   entry_init;
  logic [7:0]   entry_update;

  logic [2:0]   fetch_seq;
  logic [2:0]   fetch_cond;
  logic [7:0]   fetch_target;
  logic [1:0]   fetch_mem;
  logic [1:0]   fetch_amode;
  logic [7:0]   fetch_abs;
  logic [1:0]   fetch_rdst;
  logic         fetch_wksw;
  logic         fetch_wswap;
  logic [1:0]   fetch_wmask;
  logic         fetch_wzero;
  logic         fetch_recip;
  logic         fetch_pick;
  logic         fetch_mload;
  logic [1:0]   fetch_kind;
  logic         fetch_cload;
  logic         fetch_ctx;
  logic         fetch_ctxprev;
  logic [36:0]  fetch_field [2];

  logic [3:0]   const_index [2][2];
  logic [23:0]  const_value [2][2];

  bz_nav_rom u_rom (
    .address         (pc_follow),
    .start_init      (start_init),
    .start_update    (start_update),
    .a_const_a_index (const_index[0][0]),
    .a_const_b_index (const_index[0][1]),
    .b_const_a_index (const_index[1][0]),
    .b_const_b_index (const_index[1][1]),
    .a_const_a       (const_value[0][0]),
    .a_const_b       (const_value[0][1]),
    .b_const_a       (const_value[1][0]),
    .b_const_b       (const_value[1][1]),
    .entry_init      (entry_init),
    .entry_update    (entry_update),
    .seq             (fetch_seq),
    .cond            (fetch_cond),
    .target          (fetch_target),
    .mem             (fetch_mem),
    .amode           (fetch_amode),
    .abs             (fetch_abs),
    .rdst            (fetch_rdst),
    .wksw            (fetch_wksw),
    .wswap           (fetch_wswap),
    .wmask           (fetch_wmask),
    .wzero           (fetch_wzero),
    .recip           (fetch_recip),
    .pick            (fetch_pick),
    .mload           (fetch_mload),
    .kind            (fetch_kind),
    .cload           (fetch_cload),
    .ctx             (fetch_ctx),
    .ctxprev         (fetch_ctxprev),
    .a_en            (fetch_field[0][0]),
    .a_asel          (fetch_field[0][4:1]),
    .a_aidx          (fetch_field[0][9:5]),
    .a_bsel          (fetch_field[0][13:10]),
    .a_bidx          (fetch_field[0][17:14]),
    .a_csel          (fetch_field[0][21:18]),
    .a_cidx          (fetch_field[0][25:22]),
    .a_neg           (fetch_field[0][26]),
    .a_sh16          (fetch_field[0][27]),
    .a_wr            (fetch_field[0][28]),
    .a_dwr           (fetch_field[0][29]),
    .a_didx          (fetch_field[0][34:30]),
    .a_sig           (fetch_field[0][35]),
    .a_ksw           (fetch_field[0][36]),
    .b_en            (fetch_field[1][0]),
    .b_asel          (fetch_field[1][4:1]),
    .b_aidx          (fetch_field[1][9:5]),
    .b_bsel          (fetch_field[1][13:10]),
    .b_bidx          (fetch_field[1][17:14]),
    .b_csel          (fetch_field[1][21:18]),
    .b_cidx          (fetch_field[1][25:22]),
    .b_neg           (fetch_field[1][26]),
    .b_sh16          (fetch_field[1][27]),
    .b_wr            (fetch_field[1][28]),
    .b_dwr           (fetch_field[1][29]),
    .b_didx          (fetch_field[1][34:30]),
    .b_sig           (fetch_field[1][35]),
    .b_ksw           (fetch_field[1][36])
  );

  // instruction register, loaded with the program counter; fields that
  // depend on the kind take the kind of the cycle in which they execute
  logic [2:0]   seq_op;
  logic [2:0]   cond;
  logic [7:0]   target;
  logic [1:0]   mem_op;
  logic [1:0]   amode;
  logic [7:0]   abs_addr;
  logic [1:0]   rdst;
  logic [1:0]   wmask;
  logic         wzero;
  logic         recip_go;
  logic         pick;
  logic         mload;
  logic [1:0]   kind_set;
  logic         cload;
  logic         ctx_post;
  logic         ctx_prev;
  logic         result_swap;
  logic         kind_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_op <= '0;
      cond <= '0;
      target <= '0;
      mem_op <= '0;
      amode <= '0;
      abs_addr <= '0;
      rdst <= '0;
      wmask <= '0;
      wzero <= '0;
      recip_go <= '0;
      pick <= '0;
      mload <= '0;
      kind_set <= '0;
      cload <= '0;
      ctx_post <= '0;
      ctx_prev <= '0;
      result_swap <= 1'b0;
    end else if (pc_load) begin
      seq_op <= fetch_seq;
      cond <= fetch_cond;
      target <= fetch_target;
      mem_op <= fetch_mem;
      amode <= fetch_amode;
      abs_addr <= fetch_abs;
      rdst <= fetch_rdst;
      wmask <= fetch_wmask;
      wzero <= fetch_wzero;
      recip_go <= fetch_recip;
      pick <= fetch_pick;
      mload <= fetch_mload;
      kind_set <= fetch_kind;
      cload <= fetch_cload;
      ctx_post <= fetch_ctx;
      ctx_prev <= fetch_ctxprev;
      result_swap <= fetch_wswap ^ (fetch_wksw && kind_next);
    end
  end

  always_comb begin
    case (cond)
      COND_NOCHAN:  cond_true = work_empty || (cut && !rates_phase);
      COND_KIND:    cond_true = kind;
      COND_REJECT:  cond_true = reject;
      COND_RECIP:   cond_true = !recip_busy;
      COND_MON:     cond_true = mon_done;
      COND_CTXFREE: cond_true = !ctx_pending;
      default:      cond_true = 1'b1;
    endcase
  end

  assign advance = running && !(seq_op == SEQ_WAIT && !cond_true);
  assign halting = advance && seq_op == SEQ_HALT;

  always_comb begin
    pc_follow = pc;
    if (advance) begin
      case (seq_op)
        SEQ_JUMP: pc_follow = target;
        SEQ_BRT:  pc_follow = cond_true ? target : pc + 8'd1;
        SEQ_BRF:  pc_follow = cond_true ? pc + 8'd1 : target;
        SEQ_LOOP: pc_follow = (count != 8'd0) ? target : pc + 8'd1;
        default:  pc_follow = pc + 8'd1;
      endcase
    end
  end

  assign pc_next = start_init ? entry_init : start_update ? entry_update : pc_follow;

  assign pc_load = start_init || start_update || advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pc <= '0;
    end else if (pc_load) begin
      pc <= pc_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (start_init || start_update) begin
      running <= 1'b1;
    end else if (halting) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (advance && cload) begin
      count <= abs_addr;
    end else if (advance && seq_op == SEQ_LOOP && count != 8'd0) begin
      count <= count - 8'd1;
    end
  end

  always_comb begin
    kind_next = kind;
    if (advance && kind_set[0]) begin
      kind_next = 1'b0;
    end else if (advance && kind_set[1]) begin
      kind_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind <= 1'b0;
    end else if (advance) begin
      kind <= kind_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reject <= 1'b0;
    end else if (advance && seq_op == SEQ_WAIT && cond == COND_MON) begin
      reject <= mon_reject;
    end
  end

  // channel picking, lowest channel first
  logic [4:0] lowest;

  always_comb begin
    lowest = '0;
    for (int c = NCH - 1; c >= 0; c--) begin
      if (work[c]) begin
        lowest = 5'(c);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan <= '0;
      chan_prev <= '0;
    end else if (advance && pick) begin
      chan <= lowest;
      chan_prev <= chan;
    end
  end

  // window bookkeeping
  logic [15:0]  window;
  logic [33:0]  last_sample;
  logic [23:0]  block_due;
  logic [23:0]  apply_block;
  logic [LANES-1:0] lane_reached;
  logic         due;
  logic         lanes_complete;
  logic         channels_complete;
  logic         settled;
  logic         start_allowed;
  logic         step_window;
  logic         clear_parity;
  logic         measurement_full;
  logic         posted_full;
  logic         parameters_held;
  logic         swap_now;
  logic [NCH-1:0] completed [2];

  assign block_due = last_sample[33:10];
  assign apply_block = block_due + 24'd3;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_reached[l] = passed_valid[l]
                        && !(passed_block[24*l +: 24] - block_due >= 24'h800000);
    end
  end

  // window n is complete when every enabled channel has sent its last measurement
  // of the window, or when every lane has passed its last block and the
  // discriminator is empty
  assign due = &lane_reached;
  assign lanes_complete = due && meas_idle;
  assign channels_complete = ch_en != '0 && (ch_en & ~completed[window[0]]) == '0;
  assign start_allowed = settled && !running && !measurement_full && !posted_full && !parameters_held;
  assign start_init = init_pending && !running;
  assign start_update = start_allowed && ch_en != '0
                        && (lanes_complete || channels_complete);
  assign step_window = start_allowed && ch_en == '0 && lanes_complete;
  assign clear_parity = step_window || (halting && updating);
  assign swap_now = los_swap_req && !los_swap_done && (start_update || step_window);

  // Once the next window is complete, the channel loop ends after the channel in progress and
  // the update goes on to its rates, so that two updates in series stay within the rate bound.
  logic next_complete;

  assign next_complete = ch_en != '0 && (ch_en & ~completed[!window[0]]) == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut <= 1'b0;
      rates_phase <= 1'b0;
    end else begin
      cut <= updating && next_complete;
      if (start_update || start_init) begin
        rates_phase <= 1'b0;
      end else if (advance && mload) begin
        rates_phase <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_pending <= 1'b1;
    end else if (start_init) begin
      init_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      updating <= 1'b0;
    end else if (start_update) begin
      updating <= 1'b1;
    end else if (halting) begin
      updating <= 1'b0;
    end
  end

  // rejoin after the initialization: window n becomes the one that holds the
  // first sample of the block after the lowest passed block, found by dividing
  // 64 (B + 1) by 1023, one quotient bit per cycle
  localparam int REJOIN_DIVIDE = LANES + 1;
  localparam int REJOIN_WINDOW = LANES + 31;
  localparam int REJOIN_LAST = LANES + 32;

  logic         rejoin_active;
  logic [5:0]   rejoin_step;
  logic [23:0]  rejoin_block;
  logic         rejoin_valid;
  logic [23:0]  rejoin_lowest;
  logic         rejoin_none;
  logic [29:0]  rejoin_value;
  logic [9:0]   rejoin_rest;
  logic [10:0]  rejoin_trial;
  logic         rejoin_bit;

  assign settled = !init_pending && !rejoin_active;

  always_comb begin
    rejoin_block = passed_block[23:0];
    rejoin_valid = passed_valid[0];
    for (int l = 1; l < LANES; l++) begin
      if (rejoin_step == 6'(l)) begin
        rejoin_block = passed_block[24*l +: 24];
        rejoin_valid = passed_valid[l];
      end
    end
  end
  assign rejoin_trial = {rejoin_rest, rejoin_value[29]};
  assign rejoin_bit = rejoin_trial >= 11'd1023;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rejoin_active <= 1'b0;
      rejoin_step <= '0;
    end else if (halting && !updating) begin
      rejoin_active <= 1'b1;
      rejoin_step <= '0;
    end else if (rejoin_active) begin
      rejoin_active <= rejoin_step != 6'(REJOIN_LAST);
      rejoin_step <= rejoin_step + 6'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rejoin_lowest <= '0;
      rejoin_none <= 1'b0;
    end else if (rejoin_active && rejoin_step < 6'(LANES)) begin
      if (rejoin_step == '0 || rejoin_block - rejoin_lowest >= 24'h800000) begin
        rejoin_lowest <= rejoin_block;
      end
      rejoin_none <= (rejoin_none && rejoin_step != '0) || !rejoin_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rejoin_value <= '0;
      rejoin_rest <= '0;
    end else if (rejoin_active && rejoin_step == 6'(LANES)) begin
      rejoin_value <= rejoin_none ? '0 : {rejoin_lowest + 24'd1, 6'd0};
      rejoin_rest <= '0;
    end else if (rejoin_active && rejoin_step >= 6'(REJOIN_DIVIDE) && rejoin_step < 6'(REJOIN_WINDOW)) begin
      rejoin_value <= {rejoin_value[28:0], rejoin_bit};
      rejoin_rest <= rejoin_bit ? 10'(rejoin_trial - 11'd1023) : rejoin_trial[9:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
    end else if (rejoin_active && rejoin_step == 6'(REJOIN_WINDOW)) begin
      window <= 16'(rejoin_value);
    end else if (clear_parity) begin
      window <= window + 16'd1;
    end
  end

  // 16368 n, then the window's last sample a cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_sample <= WINDOW_SAMPLES - 34'd1;
    end else if (rejoin_active && rejoin_step == 6'(REJOIN_WINDOW)) begin
      last_sample <= 34'({rejoin_value[20:0], 14'd0}) - 34'({rejoin_value[20:0], 4'd0});
    end else if (rejoin_active && rejoin_step == 6'(REJOIN_LAST)) begin
      last_sample <= last_sample + WINDOW_SAMPLES - 34'd1;
    end else if (clear_parity) begin
      last_sample <= last_sample + WINDOW_SAMPLES;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      los_bank <= 1'b0;
      los_swap_done <= 1'b0;
    end else begin
      los_swap_done <= swap_now;
      if (swap_now) begin
        los_bank <= !los_bank;
      end
    end
  end

  // channel sets of the running update
  logic [NCH-1:0] slot_valid [2];
  logic [NCH-1:0] update_set;

  assign update_set = ch_en & ~drop & slot_valid[window[0]];

  // the empty flag is kept beside the set, so the branch on it does not wait for a wide reduction
  logic [NCH-1:0] work_next;
  logic           work_load;

  always_comb begin
    work_next = work & (work - 1'b1);
    if (start_update) begin
      work_next = update_set;
    end else if (mload) begin
      work_next = enabled_snapshot;
    end
  end

  assign work_load = start_update || (advance && (mload || pick));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work <= '0;
      work_empty <= 1'b1;
    end else if (work_load) begin
      work <= work_next;
      work_empty <= work_next == '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled_snapshot <= '0;
    end else if (start_update) begin
      enabled_snapshot <= ch_en;
    end
  end

  // register file: x 0-7, ph 8-15, K 16-23, ex ey ez y and scratch 24-31
  logic [23:0]  regs [32];
  logic         lane_reg_write [2];
  logic [4:0]   lane_reg_index [2];
  logic [23:0]  lane_reg_value [2];
  logic [23:0]  lane_result [2];

  // lane 1 writes the registers of the state pairs 1 and 2 and the odd scratch
  // registers, lane 0 the others, so no register needs a choice of write data
  function automatic int register_lane(input int index);
    int offset;
    offset = index % 8;
    if (index >= 24) begin
      return index % 2;
    end
    return (offset == 1 || offset == 2 || offset == 4 || offset == 5) ? 1 : 0;
  endfunction

  for (genvar r = 0; r < 32; r++) begin : g_regs
    localparam int LANE = register_lane(r);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        regs[r] <= '0;
      end else if (lane_reg_write[LANE] && lane_reg_index[LANE] == 5'(r)) begin
        regs[r] <= lane_reg_value[LANE];
      end
    end
  end

  function automatic logic [4:0] kind_map(input logic [4:0] index, input logic apply);
    logic [2:0] offset;
    offset = index[2:0];
    if (apply && index[4:3] != 2'b11) begin
      case (index[2:0])
        3'd0: offset = 3'd3;
        3'd1: offset = 3'd4;
        3'd2: offset = 3'd5;
        3'd3: offset = 3'd0;
        3'd4: offset = 3'd1;
        3'd5: offset = 3'd2;
        3'd6: offset = 3'd7;
        default: offset = 3'd6;
      endcase
    end
    return {index[4:3], offset};
  endfunction

  // SRAM read registers
  logic [47:0]  read_data [3];

  // operand selection per lane; the fetch decodes every source into a one-hot
  // select with the kind map applied, so the issue cycle is an and-or of
  // registered selects
  localparam int A_REGISTER = 0;
  localparam int A_CODE = 1;
  localparam int A_CARRIER = 2;
  localparam int A_RECIPROCAL = 3;
  localparam int A_CONSTANT = 4;
  localparam int A_READ = 5;
  localparam int B_REGISTER = 0;
  localparam int B_CONSTANT = 1;
  localparam int B_RECIPROCAL = 2;
  localparam int B_READ = 3;
  localparam int C_REGISTER = 0;
  localparam int C_READ = 1;

  logic [23:0]  operand_a [2];
  logic [23:0]  operand_b [2];
  logic [23:0]  addend [2];

  for (genvar l = 0; l < 2; l++) begin : g_operands
    logic [36:0] field;
    logic [3:0]  a_select;
    logic [3:0]  b_select;
    logic [3:0]  c_select;
    logic        mapped;
    logic        flip;
    logic [2:0]  a_read;
    logic [1:0]  b_read;
    logic [1:0]  c_read;
    logic [2:0]  b_offset;
    logic [2:0]  c_offset;
    logic [10:0] a_source_next;
    logic [6:0]  b_source_next;
    logic [4:0]  c_source_next;
    logic [4:0]  a_index_next;
    logic [3:0]  b_index_next;

    // fetch decode
    assign field = fetch_field[l];
    assign a_select = field[4:1];
    assign b_select = field[13:10];
    assign c_select = field[21:18];
    assign mapped = field[35] && kind_next;
    assign flip = field[36] && kind_next;

    // read register halves: select 1 to 6 for a, 3 to 6 for b, 5 to 8 for the addend
    assign a_read = 3'(a_select - 4'd1);
    assign b_read = 2'(b_select - 4'd3);
    assign c_read = 2'(c_select - 4'd5);

    always_comb begin
      a_source_next = '0;
      case (a_select)
        SEL_REG:  a_source_next[A_REGISTER] = 1'b1;
        A_MEAS:   a_source_next[kind_next ? A_CARRIER : A_CODE] = 1'b1;
        A_RECIP:  a_source_next[A_RECIPROCAL] = 1'b1;
        A_CONST:  a_source_next[A_CONSTANT] = 1'b1;
        4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd6:
          a_source_next[A_READ + int'({a_read[2:1], a_read[0] ^ flip})] = 1'b1;
        default:  a_source_next = '0;
      endcase
    end

    always_comb begin
      b_source_next = '0;
      case (b_select)
        SEL_REG:  b_source_next[B_REGISTER] = 1'b1;
        B_CONST:  b_source_next[B_CONSTANT] = 1'b1;
        B_RECIP:  b_source_next[B_RECIPROCAL] = 1'b1;
        4'd3, 4'd4, 4'd5, 4'd6:
          b_source_next[B_READ + int'({b_read[1], b_read[0] ^ flip})] = 1'b1;
        default:  b_source_next = '0;
      endcase
    end

    always_comb begin
      c_source_next = '0;
      case (c_select)
        4'd2:     c_source_next[C_REGISTER] = 1'b1;
        4'd5, 4'd6, 4'd7, 4'd8:
          c_source_next[C_READ + int'({c_read[1], c_read[0] ^ flip})] = 1'b1;
        default:  c_source_next = '0;
      endcase
    end

    // a constant keeps its table index, a register takes the kind map
    assign b_offset = 3'(kind_map({field[17], 1'b1, field[16:14]}, mapped));
    assign c_offset = 3'(kind_map({2'b00, field[24:22]}, mapped));
    assign a_index_next = a_select == A_CONST ? field[9:5] : kind_map(field[9:5], mapped);
    assign b_index_next = b_select == B_CONST ? field[17:14] : {field[17], b_offset};

    // operation register
    logic        enable;
    logic [10:0] a_source;
    logic [6:0]  b_source;
    logic [4:0]  c_source;
    logic [4:0]  a_index;
    logic [3:0]  b_index;
    logic [3:0]  c_index;
    logic        chain;
    logic        negate;
    logic        shift16;
    logic        write;
    logic        write_reg;
    logic [4:0]  write_index;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        enable <= 1'b0;
        a_source <= '0;
        b_source <= '0;
        c_source <= '0;
        a_index <= '0;
        b_index <= '0;
        c_index <= '0;
        chain <= 1'b0;
        negate <= 1'b0;
        shift16 <= 1'b0;
        write <= 1'b0;
        write_reg <= 1'b0;
        write_index <= '0;
      end else if (pc_load) begin
        enable <= field[0];
        a_source <= a_source_next;
        b_source <= b_source_next;
        c_source <= c_source_next;
        a_index <= a_index_next;
        b_index <= b_index_next;
        c_index <= {field[25], c_offset};
        chain <= c_select == C_CHAIN;
        negate <= field[26];
        shift16 <= field[27];
        write <= field[28];
        write_reg <= field[29];
        write_index <= kind_map(field[34:30], mapped);
      end
    end

    assign const_index[l][0] = a_index[3:0];
    assign const_index[l][1] = b_index;

    // operand a reads x and K, lane 0 also ex, ey and ez
    logic [23:0] a_register;
    logic [23:0] b_register;
    logic [23:0] c_register;

    if (l == 0) begin : g_a_wide
      always_comb begin
        if (!a_index[4]) begin
          a_register = regs[{2'b00, a_index[2:0]}];
        end else if (a_index[3]) begin
          a_register = regs[{3'b110, a_index[1:0]}];
        end else begin
          a_register = regs[{2'b10, a_index[2:0]}];
        end
      end
    end else begin : g_a_narrow
      // bit 3 is zero for every register that lane 1 reads as a
      /* verilator lint_off UNUSEDSIGNAL */
      logic [4:0] a_entry;
      /* verilator lint_on UNUSEDSIGNAL */
      assign a_entry = a_index;
      assign a_register = regs[{a_entry[4], 1'b0, a_entry[2:0]}];
    end

    // operand b reads ph and the scratch registers
    assign b_register = regs[{b_index[3], 1'b1, b_index[2:0]}];

    // the addend reads only the x and ph registers of its own lane
    always_comb begin
      c_register = '0;
      for (int r = 0; r < 16; r++) begin
        if (register_lane(r) == l && c_index == 4'(r)) begin
          c_register = regs[r];
        end
      end
    end

    // issue selection
    always_comb begin
      operand_a[l] = {24{a_source[A_REGISTER]}} & a_register;
      operand_a[l] |= {24{a_source[A_CODE]}} & {{7{read_data[0][15]}}, read_data[0][15:0], 1'b0};
      operand_a[l] |= {24{a_source[A_CARRIER]}} & {{7{read_data[0][31]}}, read_data[0][31:16], 1'b0};
      operand_a[l] |= {24{a_source[A_RECIPROCAL]}} & recip_value;
      operand_a[l] |= {24{a_source[A_CONSTANT]}} & const_value[l][0];
      for (int r = 0; r < 3; r++) begin
        operand_a[l] |= {24{a_source[A_READ + 2 * r]}} & read_data[r][47:24];
        operand_a[l] |= {24{a_source[A_READ + 2 * r + 1]}} & read_data[r][23:0];
      end
    end

    always_comb begin
      operand_b[l] = {24{b_source[B_REGISTER]}} & b_register;
      operand_b[l] |= {24{b_source[B_CONSTANT]}} & const_value[l][1];
      operand_b[l] |= {24{b_source[B_RECIPROCAL]}} & recip_value;
      for (int r = 0; r < 2; r++) begin
        operand_b[l] |= {24{b_source[B_READ + 2 * r]}} & read_data[r][47:24];
        operand_b[l] |= {24{b_source[B_READ + 2 * r + 1]}} & read_data[r][23:0];
      end
    end

    always_comb begin
      addend[l] = {24{c_source[C_REGISTER]}} & c_register;
      for (int r = 1; r < 3; r++) begin
        addend[l] |= {24{c_source[C_READ + 2 * r - 2]}} & read_data[r][47:24];
        addend[l] |= {24{c_source[C_READ + 2 * r - 1]}} & read_data[r][23:0];
      end
    end

    bz_nav_lane u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .issue       (advance && enable),
      .operand_a   (operand_a[l]),
      .operand_b   (operand_b[l]),
      .addend      (addend[l]),
      .chain       (chain),
      .negate      (negate),
      .shift16     (shift16),
      .write       (write),
      .write_reg   (write_reg),
      .write_index (write_index),
      .reg_write   (lane_reg_write[l]),
      .reg_index   (lane_reg_index[l]),
      .reg_value   (lane_reg_value[l]),
      .result      (lane_result[l])
    );
  end

  // reciprocal of the variance in lane 0's result
  bz_nav_recip u_recip (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (advance && recip_go),
    .variance   (lane_result[0]),
    .busy       (recip_busy),
    .reciprocal (recip_value)
  );

  // spoof monitor port
  assign mon_valid = running && seq_op == SEQ_WAIT && cond == COND_MON;
  assign mon_channel = chan;
  assign mon_kind = kind;
  assign mon_innovation = regs[27];
  assign mon_recip = recip_value;

  // context write of the rates
  logic [15:0] code_rate;
  logic [4:0]  ctx_channel;

  assign code_rate = (lane_result[1][23:15] == '0 || lane_result[1][23:15] == '1)
                     ? lane_result[1][15:0] : {lane_result[1][23], {15{!lane_result[1][23]}}};
  assign ctx_channel = ctx_prev ? chan_prev : chan;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_pending <= 1'b0;
    end else if (advance && ctx_post) begin
      ctx_pending <= 1'b1;
    end else if (nav_ctx_gnt) begin
      ctx_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nav_ctx_addr <= '0;
      nav_ctx_wdata <= '0;
    end else if (advance && ctx_post) begin
      nav_ctx_addr <= {ctx_channel, 2'b10, window[0]};
      nav_ctx_wdata <= {apply_block, code_rate, lane_result[0]};
    end
  end

  assign nav_ctx_req = ctx_pending;

  // measurement intake
  logic         measurement_accept;
  logic         measurement_store;
  logic [33:0]  measurement_offset;
  logic         measurement_next;
  logic         measurement_now;
  logic         measurement_early;
  logic         measurement_slot;
  logic [4:0]   measurement_channel;
  logic         measurement_parity;
  logic [47:0]  measurement_word;
  logic         measurement_write;
  logic [NCH-1:0] channel_bit;
  logic         overrun_q;

  assign meas_ready = clk_req && !measurement_full;
  assign measurement_accept = meas_valid && meas_ready;

  // offset from the first sample of window n + 1, modulo 2^34 like the sample time, so windows
  // stay matched across its wrap: 0 to 16367 is window n + 1, -16368 to -1 is window n
  assign measurement_offset = meas_time + ~last_sample;
  assign measurement_next = measurement_offset[33:14] == '0 && measurement_offset[13:4] != 10'h3FF;
  assign measurement_now = &measurement_offset[33:14] && measurement_offset[13:4] != '0 && !updating;
  assign measurement_slot = window[0] ^ measurement_next;

  // an epoch that ends in the first three samples of a window can be followed by another in the same window
  assign measurement_early = measurement_offset[1:0] != 2'd3
                             && measurement_offset[13:2] == (measurement_next ? 12'd0 : 12'd4);
  assign measurement_store = measurement_accept && ch_en[meas_channel]
                             && (measurement_next || measurement_now);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_q <= 1'b0;
    end else begin
      overrun_q <= measurement_accept && ch_en[meas_channel] && !measurement_next
                   && !measurement_now;
    end
  end

  assign slot_overrun_set = overrun_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measurement_full <= 1'b0;
    end else if (measurement_store) begin
      measurement_full <= 1'b1;
    end else if (measurement_write) begin
      measurement_full <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measurement_channel <= '0;
      measurement_parity <= 1'b0;
      measurement_word <= '0;
    end else if (measurement_store) begin
      measurement_channel <= meas_channel;
      measurement_parity <= measurement_slot;
      measurement_word <= {meas_power[23:8], meas_carrier, meas_code};
    end
  end

  // slot valid bits; a disabled channel holds no measurement
  always_comb begin
    channel_bit = '0;
    channel_bit[measurement_channel] = 1'b1;
  end

  for (genvar p = 0; p < 2; p++) begin : g_slots
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_valid[p] <= '0;
      end else if (clear_parity && window[0] == 1'(p)) begin
        slot_valid[p] <= '0;
      end else if (measurement_write && measurement_parity == 1'(p)) begin
        slot_valid[p] <= (slot_valid[p] | channel_bit) & ch_en;
      end else if ((slot_valid[p] & ~ch_en) != '0) begin
        slot_valid[p] <= slot_valid[p] & ch_en;
      end
    end
  end

  // window completed per channel, by parity; only an epoch that ended past the
  // window's third sample rules out a second measurement of the same window
  logic [NCH-1:0] completed_next [2];
  logic [1:0]     completed_all;

  for (genvar p = 0; p < 2; p++) begin : g_completed
    always_comb begin
      completed_next[p] = completed[p] & ch_en;
      if (clear_parity && window[0] == 1'(p)) begin
        completed_next[p] = '0;
      end else if (measurement_store && !measurement_early && measurement_slot == 1'(p)) begin
        completed_next[p] = (completed[p] | (NCH'(1) << meas_channel)) & ch_en;
      end
    end

    assign completed_all[p] = ch_en != '0 && (ch_en & ~completed_next[p]) == '0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        completed[p] <= '0;
      end else if (completed_next[p] != completed[p]) begin
        completed[p] <= completed_next[p];
      end
    end
  end

  // latency from the completion of the window to the last rate word, on the
  // always-on cycle count
  logic [15:0] stamp [2];
  logic [1:0]  stamped;
  logic [1:0]  stamp_take;
  logic [1:0]  long_wait;
  logic [15:0] grant_stamp;
  logic        grant_long;
  logic [15:0] latency;

  assign latency = grant_long ? 16'hFFFF : grant_stamp - stamp[window[0]];

  for (genvar p = 0; p < 2; p++) begin : g_stamps
    assign stamp_take[p] = !stamped[p] && (completed_all[p]
                           || (window[0] == 1'(p) && settled && ch_en != '0 && lanes_complete));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stamp[p] <= '0;
        stamped[p] <= 1'b0;
      end else if (clear_parity && window[0] == 1'(p)) begin
        stamped[p] <= 1'b0;
      end else if (stamp_take[p]) begin
        stamp[p] <= cycle_count;
        stamped[p] <= 1'b1;
      end
    end

    // the gated clock may stop while a stamp waits, so the overflow is seen on the free clock
    logic long_next;

    assign long_next = stamped[p] && (long_wait[p] || cycle_count - stamp[p] == 16'hFFFF);

    always_ff @(posedge clk_aon or negedge rst_n) begin
      if (!rst_n) begin
        long_wait[p] <= 1'b0;
      end else if (long_next != long_wait[p]) begin
        long_wait[p] <= long_next;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_stamp <= '0;
      grant_long <= 1'b0;
    end else if (nav_ctx_gnt) begin
      grant_stamp <= cycle_count;
      grant_long <= long_wait[window[0]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_done <= 1'b0;
    end else begin
      update_done <= halting && updating;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_count <= '0;
      update_window <= '0;
      latency_last <= '0;
      latency_max <= '0;
    end else if (halting && updating) begin
      update_count <= update_count + 16'd1;
      update_window <= window[15:0];
      latency_last <= latency;
      if (latency > latency_max) begin
        latency_max <= latency;
      end
    end
  end

  // host writes are held in one buffer and written in a free cycle
  // a parameter word written during an update goes to its shadow word, 32 above,
  // and is copied once the filter is idle, so the update keeps the old value
  logic         host_parameter;
  logic         host_inactive_los;
  logic         host_allowed;
  logic         host_read;
  logic         host_write_take;
  logic [7:0]   posted_addr;
  logic [47:0]  posted_data;
  logic         posted_parameter;
  logic         posted_write;
  logic         posted_shadow;
  logic         initializing;
  logic         sequencer_port;
  logic         host_read_issue;
  logic [7:0]   los_base;
  logic [15:6]  parameter_held;
  logic [47:0]  sram_dout;
  logic [7:0]   copy_addr;
  logic         copy_read;
  logic         copy_load;

  assign los_base = los_bank ? 8'd64 : 8'd128;
  assign host_parameter = host_filt_addr >= FIRST_PARAMETER && host_filt_addr < 8'd32;
  assign host_inactive_los = host_filt_addr >= los_base && host_filt_addr < los_base + 8'd60;
  assign host_allowed = host_parameter || host_inactive_los;
  assign sequencer_port = advance && mem_op != 2'd0;
  assign host_read = host_filt_req && !host_filt_we;
  assign host_read_issue = clk_req && host_read && !sequencer_port;
  assign host_write_take = clk_req && host_filt_req && host_filt_we && host_allowed && !posted_full;
  assign host_filt_gnt = host_read_issue || host_write_take
                         || (clk_req && host_filt_req && host_filt_we && !host_allowed);
  assign host_filt_err = clk_req && host_filt_req && host_filt_we && !host_allowed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      posted_full <= 1'b0;
    end else if (host_write_take || copy_load) begin
      posted_full <= 1'b1;
    end else if (posted_write) begin
      posted_full <= 1'b0;
    end
  end

  // a host write taken in the cycle that a copy loads wins, and the copy is made again
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      posted_addr <= '0;
      posted_parameter <= 1'b0;
    end else if (host_write_take) begin
      posted_addr <= host_filt_addr;
      posted_parameter <= host_parameter;
    end else if (copy_read) begin
      posted_addr <= copy_addr;
      posted_parameter <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      posted_data <= '0;
    end else if (host_write_take) begin
      posted_data <= host_filt_wdata;
    end else if (copy_load) begin
      posted_data <= sram_dout;
    end
  end

  assign initializing = init_pending || (running && !updating);
  assign posted_shadow = posted_parameter && running;

  // held shadow words, replaced by a write of the word itself
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parameter_held <= '0;
    end else if (posted_write && posted_parameter) begin
      parameter_held[posted_addr[3:0]] <= posted_shadow;
    end
  end

  assign parameters_held = parameter_held != '0;

  // copies in SRAM order
  always_comb begin
    copy_addr = '0;
    for (int w = 15; w >= 6; w--) begin
      if (parameter_held[w]) begin
        copy_addr = 8'(16 + w);
      end
    end
  end

  assign copy_read = clk_req && parameters_held && !running && !init_pending && !posted_full && !copy_load
                     && !host_filt_req;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_load <= 1'b0;
    end else begin
      copy_load <= copy_read;
    end
  end

  // SRAM port: the microprogram first, then host reads, held writes, copy reads, slot writes
  logic         sram_men;
  logic         sram_wen;
  logic         sram_ren;
  logic [7:0]   sram_addr;
  logic [47:0]  sram_din;
  logic [47:0]  sram_bm;
  logic [7:0]   sequencer_addr;
  logic [47:0]  sequencer_data;

  assign posted_write = posted_full && !sequencer_port && !host_read_issue && !initializing;
  assign measurement_write = measurement_full && !sequencer_port && !host_read_issue
                             && !posted_write && !copy_read;

  always_comb begin
    case (amode)
      AMODE_LOS:   sequencer_addr = {los_bank, !los_bank, chan, abs_addr[0]};
      AMODE_SLOT:  sequencer_addr = {2'b11, chan, window[0]};
      AMODE_COUNT: sequencer_addr = count;
      default:     sequencer_addr = abs_addr;
    endcase
  end

  assign sequencer_data = wzero ? '0
                          : result_swap ? {lane_result[1], lane_result[0]}
                          : {lane_result[0], lane_result[1]};

  always_comb begin
    sram_men = 1'b1;
    sram_wen = 1'b0;
    sram_ren = 1'b0;
    sram_addr = '0;
    sram_din = '0;
    sram_bm = '1;
    if (sequencer_port) begin
      sram_wen = mem_op == MEM_WRITE;
      sram_ren = mem_op == MEM_READ;
      sram_addr = sequencer_addr;
      sram_din = sequencer_data;
      sram_bm = wmask == 2'd1 ? {{24{1'b1}}, 24'd0} : wmask == 2'd2 ? {24'd0, {24{1'b1}}} : '1;
    end else if (host_read_issue) begin
      sram_ren = 1'b1;
      sram_addr = host_filt_addr;
    end else if (posted_write) begin
      sram_wen = 1'b1;
      sram_addr = posted_addr | (posted_shadow ? 8'd32 : 8'd0);
      sram_din = posted_data;
    end else if (copy_read) begin
      sram_ren = 1'b1;
      sram_addr = copy_addr | 8'd32;
    end else if (measurement_write) begin
      sram_wen = 1'b1;
      sram_addr = {2'b11, measurement_channel, measurement_parity};
      sram_din = measurement_word;
    end else begin
      sram_men = 1'b0;
    end
  end

  bz_sram_filter u_sram (
    .clk  (clk_filt),
    .men  (sram_men),
    .wen  (sram_wen),
    .ren  (sram_ren),
    .addr (sram_addr),
    .din  (sram_din),
    .bm   (sram_bm),
    .dout (sram_dout)
  );

  // read data lands in its register two cycles after the request
  logic       read_pending;
  logic [1:0] read_target;
  logic       host_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      host_pending <= 1'b0;
      host_filt_rvalid <= 1'b0;
    end else begin
      read_pending <= sequencer_port && mem_op == MEM_READ;
      host_pending <= host_read_issue;
      host_filt_rvalid <= host_pending;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_target <= '0;
    end else if (sequencer_port && mem_op == MEM_READ) begin
      read_target <= rdst;
    end
  end

  for (genvar r = 0; r < 3; r++) begin : g_read_data
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_data[r] <= '0;
      end else if (read_pending && read_target == 2'(r)) begin
        read_data[r] <= sram_dout;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_filt_rdata <= '0;
    end else if (host_pending) begin
      host_filt_rdata <= sram_dout;
    end
  end

  // clock request on the ungated clock
  logic clear_needed;
  logic work_left;

  assign clear_needed = ((slot_valid[0] | slot_valid[1] | completed[0] | completed[1]) & ~ch_en) != '0;
  assign work_left = init_pending || rejoin_active || running || ctx_pending || posted_full || measurement_full
                     || parameters_held || copy_load
                     || meas_valid || host_filt_req || due || channels_complete || clear_needed
                     || disable_fall != '0 || update_done || overrun_q || los_swap_done
                     || read_pending || host_pending || host_filt_rvalid;

  always_ff @(posedge clk_aon or negedge rst_n) begin
    if (!rst_n) begin
      clk_req <= 1'b0;
    end else begin
      clk_req <= work_left;
    end
  end

  assign filt_clk_req = clk_req;
  assign busy = running || ctx_pending;

endmodule
