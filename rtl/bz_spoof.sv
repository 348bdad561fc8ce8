module bz_spoof #(
  parameter int LANES = 4,
  localparam int NCH = 6 * LANES
) (
  input  logic           clk,
  input  logic           clk_aon,
  input  logic           rst_n,

  input  logic           mon_valid,
  input  logic [4:0]     mon_channel,
  input  logic           mon_kind,
  // the low eight fraction bits never reach y16 or r16
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]    mon_innovation,
  input  logic [23:0]    mon_recip,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic           mon_done,
  output logic           mon_reject,

  input  logic [15:0]    spoof_k,
  input  logic [15:0]    spoof_h,
  input  logic [NCH-1:0] ch_en,
  input  logic [NCH-1:0] enable_rise,
  input  logic           update_done,

  output logic           sram_men,
  output logic           sram_wen,
  output logic           sram_ren,
  output logic [7:0]     sram_addr,
  output logic [31:0]    sram_din,
  output logic [31:0]    sram_bm,
  input  logic [31:0]    sram_dout,
  output logic           sram_clk_req,

  input  logic           host_mon_req,
  input  logic [7:0]     host_mon_addr,
  output logic           host_mon_gnt,
  output logic           host_mon_rvalid,
  output logic [31:0]    host_mon_rdata,

  output logic [NCH-1:0] drop,
  output logic           spoof_set,
  output logic           clk_req
);

  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_UPDATE,
    MODE_CLEAR,
    MODE_SINCE
  } mode_t;

  typedef enum logic [2:0] {
    ACCESS_READ,
    ACCESS_ZERO,
    ACCESS_MAXIMUM,
    ACCESS_COUNT,
    ACCESS_INNOVATION,
    ACCESS_STATISTIC,
    ACCESS_DROP,
    ACCESS_SINCE
  } access_t;

  localparam logic [2:0] WORD_STATISTIC = 3'd4;
  localparam logic [2:0] WORD_COUNT = 3'd5;
  localparam logic [2:0] WORD_MAXIMUM = 3'd6;
  localparam logic [2:0] WORD_DROP = 3'd7;

  mode_t         mode;
  logic [3:0]    step;
  logic [4:0]    channel_q;
  logic          kind_q;
  logic          dropped_q;
  logic [15:0]   innovation_q;
  logic [15:0]   recip_q;

  logic          host_take;
  logic          update_take;
  logic          clear_take;
  logic          since_take;
  logic          job_wait;
  logic [4:0]    clear_pick;
  logic [4:0]    since_pick;
  logic          pending_any;
  logic          since_any;

  logic [15:0]   magnitude;
  logic [15:0]   factor_a;
  logic [15:0]   factor_b;
  logic [31:8]   product;
  logic [15:0]   product_scaled;
  logic [15:0]   nis_q;
  logic signed [17:0] statistic_sum;
  logic [15:0]   statistic_next;
  logic [15:0]   statistic_q;
  logic [15:0]   maximum;
  logic [7:0]    since_next;
  logic [1:0]    pair_index;
  logic          reject;

  logic          men_q;
  logic          wen_q;
  logic [7:0]    addr_q;
  access_t       access_q;

  logic          grant_q;
  logic          read_return_q;
  logic          host_return_q;
  logic          rvalid_q;
  logic [31:0]   read_q;

  logic          done_q;
  logic          reject_q;
  logic          set_q;
  logic          clear_done_q;
  logic          since_done_q;

  logic [NCH-1:0] drop_q;
  logic [NCH-1:0] pending_q;
  logic [NCH-1:0] fresh_q;
  logic [NCH-1:0] since_q;
  logic           work;
  logic           clk_req_q;

  // arbitration: host, drop ages, updates, then slot clears
  // a finished job still shows as pending for one cycle, so no job starts in that cycle
  assign pending_any = pending_q != '0;
  assign since_any = since_q != '0;
  assign job_wait = clear_done_q || since_done_q;
  assign host_take = host_mon_req && !grant_q && (mode == MODE_IDLE || mode == MODE_CLEAR);
  assign since_take = mode == MODE_IDLE && !host_take && !job_wait && since_any;
  assign update_take = mode == MODE_IDLE && !host_take && !since_take && !job_wait && mon_valid
                       && !pending_q[mon_channel];
  assign clear_take = mode == MODE_IDLE && !host_take && !since_take && !update_take && !job_wait && pending_any;

  always_comb begin
    clear_pick = '0;
    since_pick = '0;
    for (int c = NCH - 1; c >= 0; c--) begin
      if (pending_q[c]) begin
        clear_pick = 5'(c);
      end
      if (since_q[c]) begin
        since_pick = 5'(c);
      end
    end
  end

  // sequencer and sram requests for the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_IDLE;
      step <= '0;
      channel_q <= '0;
      men_q <= 1'b0;
      wen_q <= 1'b0;
      addr_q <= '0;
      access_q <= ACCESS_READ;
      clear_done_q <= 1'b0;
      since_done_q <= 1'b0;
    end else begin
      men_q <= 1'b0;
      clear_done_q <= 1'b0;
      since_done_q <= 1'b0;
      if (host_take) begin
        men_q <= 1'b1;
        wen_q <= 1'b0;
        addr_q <= host_mon_addr;
        access_q <= ACCESS_READ;
      end else if (since_take) begin
        mode <= MODE_SINCE;
        step <= 4'd1;
        channel_q <= since_pick;
        men_q <= 1'b1;
        wen_q <= 1'b0;
        addr_q <= {since_pick, WORD_DROP};
        access_q <= ACCESS_READ;
      end else if (update_take) begin
        mode <= MODE_UPDATE;
        step <= 4'd1;
        channel_q <= mon_channel;
        men_q <= !drop_q[mon_channel];
        wen_q <= 1'b0;
        addr_q <= {mon_channel, WORD_STATISTIC};
        access_q <= ACCESS_READ;
      end else if (clear_take) begin
        mode <= MODE_CLEAR;
        step <= 4'd1;
        channel_q <= clear_pick;
        men_q <= 1'b1;
        wen_q <= 1'b1;
        addr_q <= {clear_pick, 3'd0};
        access_q <= ACCESS_ZERO;
      end else if (mode == MODE_SINCE) begin
        step <= step + 4'd1;
        if (step == 4'd3) begin
          men_q <= 1'b1;
          wen_q <= 1'b1;
          addr_q <= {channel_q, WORD_DROP};
          access_q <= ACCESS_SINCE;
          mode <= MODE_IDLE;
          since_done_q <= 1'b1;
        end
      end else if (mode == MODE_CLEAR) begin
        men_q <= 1'b1;
        wen_q <= 1'b1;
        addr_q <= {channel_q, step[2:0]};
        access_q <= ACCESS_ZERO;
        step <= step + 4'd1;
        if (step == 4'd7) begin
          mode <= MODE_IDLE;
          clear_done_q <= 1'b1;
        end
      end else if (mode == MODE_UPDATE) begin
        step <= step + 4'd1;
        case (step)
          4'd1: begin
            men_q <= !dropped_q;
            wen_q <= 1'b0;
            addr_q <= {channel_q, WORD_MAXIMUM};
            access_q <= ACCESS_READ;
          end
          4'd2: begin
            men_q <= !dropped_q;
            wen_q <= 1'b0;
            addr_q <= {channel_q, WORD_COUNT};
            access_q <= ACCESS_READ;
          end
          4'd3: begin
            men_q <= !dropped_q;
            wen_q <= 1'b1;
            addr_q <= {channel_q, WORD_MAXIMUM};
            access_q <= ACCESS_MAXIMUM;
          end
          4'd4: begin
            men_q <= !dropped_q && !kind_q;
            wen_q <= 1'b1;
            addr_q <= {channel_q, WORD_COUNT};
            access_q <= ACCESS_COUNT;
          end
          4'd5: begin
            men_q <= !dropped_q;
            wen_q <= 1'b1;
            addr_q <= {channel_q, 1'b0, pair_index};
            access_q <= ACCESS_INNOVATION;
          end
          4'd6: begin
            men_q <= !dropped_q;
            wen_q <= 1'b1;
            addr_q <= {channel_q, WORD_STATISTIC};
            access_q <= ACCESS_STATISTIC;
          end
          4'd7: begin
            men_q <= !dropped_q && reject_q;
            wen_q <= 1'b1;
            addr_q <= {channel_q, WORD_DROP};
            access_q <= ACCESS_DROP;
          end
          default: begin
            mode <= MODE_IDLE;
          end
        endcase
      end
    end
  end

  // request capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind_q <= 1'b0;
      dropped_q <= 1'b0;
      innovation_q <= '0;
      recip_q <= '0;
    end else if (update_take) begin
      kind_q <= mon_kind;
      dropped_q <= drop_q[mon_channel];
      innovation_q <= mon_innovation[23:8];
      recip_q <= mon_recip[23:8];
    end
  end

  // one multiplier: y16 * y16 in step 1, t * r16 in step 2; its operands are registered, so that
  // the step decode stays out of the multiplier's path
  assign magnitude = mon_innovation[23] ? 16'(-mon_innovation[23:8]) : mon_innovation[23:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_a <= '0;
      factor_b <= '0;
    end else if (update_take) begin
      factor_a <= magnitude;
      factor_b <= magnitude;
    end else if (mode == MODE_UPDATE && step == 4'd1) begin
      factor_a <= product_scaled;
      factor_b <= recip_q;
    end
  end

  assign product = 24'((32'(factor_a) * 32'(factor_b)) >> 8);
  assign product_scaled = (product[31:24] != '0) ? 16'hFFFF : product[23:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nis_q <= '0;
    end else if (mode == MODE_UPDATE && step == 4'd2) begin
      nis_q <= product_scaled;
    end
  end

  // sequential test, S read back in step 3
  assign statistic_sum = 18'(read_q[15:0]) + 18'(nis_q) - 18'(spoof_k);

  always_comb begin
    if (statistic_sum < 0) begin
      statistic_next = '0;
    end else if (statistic_sum > 18'sd65535) begin
      statistic_next = 16'hFFFF;
    end else begin
      statistic_next = statistic_sum[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      statistic_q <= '0;
    end else if (mode == MODE_UPDATE && step == 4'd3) begin
      statistic_q <= statistic_next;
    end
  end

  assign reject = dropped_q || statistic_q > spoof_h;
  assign maximum = (read_q[15:0] > statistic_q) ? read_q[15:0] : statistic_q;
  assign since_next = (read_q[15:8] == 8'hFF) ? 8'hFF : read_q[15:8] + 8'd1;

  // a code update opens pair u and counts it, the carrier update completes pair u - 1
  assign pair_index = kind_q ? read_q[1:0] - 2'd1 : read_q[1:0];

  // answer to the filter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      reject_q <= 1'b0;
      set_q <= 1'b0;
    end else begin
      done_q <= mode == MODE_UPDATE && step == 4'd4;
      set_q <= mode == MODE_UPDATE && step == 4'd4 && !dropped_q && reject;
      if (mode == MODE_UPDATE && step == 4'd4) begin
        reject_q <= reject;
      end
    end
  end

  assign mon_done = done_q;
  assign mon_reject = reject_q;
  assign spoof_set = set_q;

  // sram port
  always_comb begin
    case (access_q)
      ACCESS_MAXIMUM: sram_din = {16'd0, maximum};
      ACCESS_COUNT: sram_din = read_q + 32'd1;
      ACCESS_INNOVATION: sram_din = kind_q ? {innovation_q, 16'd0} : {16'd0, innovation_q};
      ACCESS_STATISTIC: sram_din = {nis_q, statistic_q};
      ACCESS_DROP: sram_din = 32'd1;
      ACCESS_SINCE: sram_din = {read_q[31:16], since_next, read_q[7:0]};
      default: sram_din = '0;
    endcase
  end

  // a carrier innovation goes into the upper half only
  assign sram_bm = (access_q == ACCESS_INNOVATION && kind_q) ? 32'hFFFF0000 : 32'hFFFFFFFF;
  assign sram_men = men_q;
  assign sram_wen = wen_q;
  assign sram_ren = !wen_q;
  assign sram_addr = addr_q;

  // read data register beside the sram
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_q <= 1'b0;
      read_return_q <= 1'b0;
      host_return_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      grant_q <= host_take;
      read_return_q <= men_q && !wen_q;
      host_return_q <= grant_q;
      rvalid_q <= host_return_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= '0;
    end else if (read_return_q) begin
      read_q <= sram_dout;
    end
  end

  assign host_mon_gnt = grant_q;
  assign host_mon_rvalid = rvalid_q;
  assign host_mon_rdata = read_q;

  // per-channel flags on the ungated clock so that enable_rise and update_done are never missed.
  // the next state is written without per-channel hold terms, so that synthesis puts every flag
  // behind one clock gate on the update condition instead of a mux enable per flag
  logic [NCH-1:0] channel_select;
  logic [NCH-1:0] flag_set;
  logic [NCH-1:0] flag_cleared;
  logic [NCH-1:0] flag_since_done;
  logic [NCH-1:0] flag_since;
  logic           flags_update;

  assign channel_select = NCH'(1) << channel_q;
  assign flag_set = set_q ? channel_select : '0;
  assign flag_cleared = clear_done_q ? channel_select : '0;
  assign flag_since_done = since_done_q ? channel_select : '0;
  assign flag_since = {NCH{update_done}} & drop_q & ch_en & ~fresh_q;
  assign flags_update = enable_rise != '0 || update_done || set_q || clear_done_q || since_done_q;

  always_ff @(posedge clk_aon or negedge rst_n) begin
    if (!rst_n) begin
      drop_q <= '0;
      pending_q <= '0;
      fresh_q <= '0;
      since_q <= '0;
    end else if (flags_update) begin
      drop_q <= ~enable_rise & (drop_q | flag_set);
      pending_q <= enable_rise | (pending_q & ~flag_cleared);
      fresh_q <= ~enable_rise & ~{NCH{update_done}} & (fresh_q | flag_set);
      since_q <= ~enable_rise & (flag_since | (since_q & ~flag_since_done));
    end
  end

  assign drop = drop_q;

  // clock request
  assign work = mon_valid || host_mon_req || pending_any || since_any || mode != MODE_IDLE || men_q || grant_q
                || read_return_q || host_return_q || rvalid_q || done_q || set_q || clear_done_q || since_done_q;

  always_ff @(posedge clk_aon or negedge rst_n) begin
    if (!rst_n) begin
      clk_req_q <= 1'b0;
    end else begin
      clk_req_q <= work;
    end
  end

  assign clk_req = clk_req_q;
  assign sram_clk_req = clk_req_q;

endmodule
