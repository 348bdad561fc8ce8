module bz_spi (
  input  logic        clk_spi,
  input  logic        clk_spi_fall,
  input  logic        rst_spi_n,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_en,

  input  logic        clk_aon,
  input  logic        rst_core_n,
  output logic        host_req,
  output logic        host_we,
  output logic [15:0] host_addr,
  output logic [31:0] host_wdata,
  input  logic        host_ack,
  input  logic [31:0] host_rdata
);

  typedef enum logic [2:0] {
    PHASE_COMMAND,
    PHASE_ADDRESS,
    PHASE_DUMMY,
    PHASE_DATA,
    PHASE_IGNORE
  } phase_t;

  localparam logic [7:0] COMMAND_WRITE = 8'h00;
  localparam logic [7:0] COMMAND_READ = 8'h80;

  phase_t      phase;
  logic [4:0]  bit_count;
  logic [30:0] shift_in;
  logic        is_read;
  logic [15:0] address;
  logic [31:0] shift_out;
  logic        miso_q;

  logic [31:0] word_in;
  logic        last_bit;
  logic        frame_valid;

  logic        held_toggle;
  logic        held_we;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;

  logic        toggle_sync;
  logic        toggle_seen;
  logic        transfer;
  logic        take;
  logic        request_q;
  logic        we_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;
  logic [31:0] read_word;

  assign word_in = {shift_in, spi_mosi};

  always_comb begin
    case (phase)
      PHASE_COMMAND: last_bit = (bit_count == 5'd7);
      PHASE_ADDRESS: last_bit = (bit_count == 5'd15);
      PHASE_DUMMY:   last_bit = (bit_count == 5'd7);
      PHASE_DATA:    last_bit = (bit_count == 5'd31);
      default:       last_bit = 1'b0;
    endcase
  end

  // frame decoding, reset between frames
  always_ff @(posedge clk_spi or negedge rst_spi_n) begin
    if (!rst_spi_n) begin
      phase <= PHASE_COMMAND;
      bit_count <= 5'd0;
      shift_in <= 31'd0;
      is_read <= 1'b0;
      address <= 16'd0;
      shift_out <= 32'd0;
    end else begin
      shift_in <= word_in[30:0];

      if (last_bit) begin
        bit_count <= 5'd0;
      end else if (phase != PHASE_IGNORE) begin
        bit_count <= bit_count + 5'd1;
      end

      if (last_bit && phase == PHASE_COMMAND) begin
        if (word_in[7:0] == COMMAND_WRITE) begin
          phase <= PHASE_ADDRESS;
          is_read <= 1'b0;
        end else if (word_in[7:0] == COMMAND_READ) begin
          phase <= PHASE_ADDRESS;
          is_read <= 1'b1;
        end else begin
          phase <= PHASE_IGNORE;
        end
      end

      if (last_bit && phase == PHASE_ADDRESS) begin
        address <= word_in[15:0];
        if (is_read) begin
          phase <= PHASE_DUMMY;
        end else begin
          phase <= PHASE_DATA;
        end
      end

      if (last_bit && phase == PHASE_DUMMY) begin
        phase <= PHASE_DATA;
      end

      if (last_bit && (phase == PHASE_DATA || phase == PHASE_DUMMY)) begin
        address <= address + 16'd1;
      end

      // the core has held read_word stable since well before this edge
      if (frame_valid && last_bit && is_read && (phase == PHASE_DATA || phase == PHASE_DUMMY)) begin
        shift_out <= read_word;
      end else begin
        shift_out <= {shift_out[30:0], 1'b0};
      end
    end
  end

  // miso changes on the falling edge of spi_sck
  always_ff @(posedge clk_spi_fall or negedge rst_spi_n) begin
    if (!rst_spi_n) begin
      miso_q <= 1'b0;
    end else begin
      miso_q <= shift_out[31];
    end
  end

  assign spi_miso = miso_q;
  assign spi_miso_en = ~spi_cs_n;

  // A frame under way at a chip reset passes none of its words. The chip reset can release these
  // registers at any phase of spi_sck, so none may change at that edge: the held word changes
  // only in a valid frame, and frame_valid rises only at a frame's first edge, where either value
  // is safe.
  always_ff @(posedge clk_spi or negedge rst_core_n) begin
    if (!rst_core_n) begin
      frame_valid <= 1'b0;
    end else if (phase == PHASE_COMMAND && bit_count == 5'd0) begin
      frame_valid <= 1'b1;
    end
  end

  // held word, cleared by the chip reset only
  always_ff @(posedge clk_spi or negedge rst_core_n) begin
    if (!rst_core_n) begin
      held_toggle <= 1'b0;
      held_we <= 1'b0;
      held_addr <= 16'd0;
      held_wdata <= 32'd0;
    end else if (frame_valid) begin
      if (last_bit && phase == PHASE_ADDRESS && is_read) begin
        held_toggle <= ~held_toggle;
        held_we <= 1'b0;
        held_addr <= word_in[15:0];
      end else if (last_bit && is_read && (phase == PHASE_DATA || phase == PHASE_DUMMY)) begin
        held_toggle <= ~held_toggle;
        held_we <= 1'b0;
        held_addr <= address + 16'd1;
      end else if (last_bit && !is_read && phase == PHASE_DATA) begin
        held_toggle <= ~held_toggle;
        held_we <= 1'b1;
        held_addr <= address;
        held_wdata <= word_in;
      end
    end
  end

  // transfer into the core clock
  bz_sync u_toggle_sync (
    .clk   (clk_aon),
    .rst_n (rst_core_n),
    .d     (held_toggle),
    .q     (toggle_sync)
  );

  assign transfer = toggle_sync ^ toggle_seen;

  // a transfer that meets a pending request is dropped, so the pending one stays whole
  assign take = transfer && (!request_q || host_ack);

  always_ff @(posedge clk_aon or negedge rst_core_n) begin
    if (!rst_core_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
    end
  end

  always_ff @(posedge clk_aon or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request_q <= 1'b0;
    end else if (take) begin
      request_q <= 1'b1;
    end else if (host_ack) begin
      request_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_aon or negedge rst_core_n) begin
    if (!rst_core_n) begin
      we_q <= 1'b0;
      addr_q <= 16'd0;
      wdata_q <= 32'd0;
    end else if (take) begin
      we_q <= held_we;
      addr_q <= held_addr;
      wdata_q <= held_wdata;
    end
  end

  always_ff @(posedge clk_aon or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_word <= 32'd0;
    end else if (host_ack && !we_q) begin
      read_word <= host_rdata;
    end
  end

  assign host_req = request_q;
  assign host_we = we_q;
  assign host_addr = addr_q;
  assign host_wdata = wdata_q;

endmodule
