// Register port
module nlm_top_regfile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        bypass,
  output logic [7:0]  frame_rows,
  output logic [2:0]  filter_shift,
  output logic        bist_request,
  output logic [15:0] pwr_timeout,
  input  logic        core_alive,
  output logic        send,
  input  logic        send_started,
  input  logic        send_busy,
  input  logic        send_finished,
  input  logic [2:0]  event_set,
  input  logic        timed_out,
  input  logic        force_bypass,
  input  logic [47:0] bist_fail,
  input  logic        raw_now,
  input  logic        rail_on,
  input  logic        power_busy,
  input  logic        tiles_on,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        core_configured
);

  localparam logic [31:0] DESIGN_ID = 32'h4E4C4D02;

  localparam logic [7:0] ADDR_ID = 8'd0;
  localparam logic [7:0] ADDR_CTRL = 8'd1;
  localparam logic [7:0] ADDR_FRAME_ROWS = 8'd2;
  localparam logic [7:0] ADDR_FILTER_SHIFT = 8'd3;
  localparam logic [7:0] ADDR_PWR_TIMEOUT = 8'd4;
  localparam logic [7:0] ADDR_STATUS = 8'd5;
  localparam logic [7:0] ADDR_BIST_FAIL0 = 8'd6;
  localparam logic [7:0] ADDR_BIST_FAIL1 = 8'd7;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_WAIT,
    ACCESS_ACK
  } state_t;

  state_t      state;
  logic [3:0]  sticky;
  logic [3:0]  sticky_clear;
  logic [3:0]  sticky_set;
  logic [31:0] status;
  logic [31:0] read_value;
  logic        core_write;
  logic        bist_sent;
  logic        pending;
  logic        listed;
  logic        bad_addr;

  assign sticky_set = {event_set[2], event_set[1], timed_out, event_set[0]};
  assign core_write = cfg_we && (cfg_addr == ADDR_CTRL || cfg_addr == ADDR_FRAME_ROWS || cfg_addr == ADDR_FILTER_SHIFT);
  assign listed = cfg_addr <= ADDR_BIST_FAIL1;
  assign status = {17'd0, !core_configured, bist_done, bist_busy, tiles_on, power_busy, rail_on, raw_now, 3'd0, bad_addr, sticky};

  // read multiplexer
  always_comb begin
    case (cfg_addr)
      ADDR_ID: read_value = DESIGN_ID;
      ADDR_CTRL: read_value = {31'd0, bypass};
      ADDR_FRAME_ROWS: read_value = {24'd0, frame_rows};
      ADDR_FILTER_SHIFT: read_value = {29'd0, filter_shift};
      ADDR_PWR_TIMEOUT: read_value = {16'd0, pwr_timeout};
      ADDR_STATUS: read_value = status;
      ADDR_BIST_FAIL0: read_value = bist_fail[31:0];
      ADDR_BIST_FAIL1: read_value = {16'd0, bist_fail[47:32]};
      default: read_value = 32'd0;
    endcase
  end

  // A write to a core register waits in ACCESS_WAIT until the word that
  // holds it has been taken by the core.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ACCESS_IDLE;
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      case (state)
        ACCESS_IDLE: begin
          if (cfg_req) begin
            state <= ACCESS_DECODE;
          end
        end
        ACCESS_DECODE: begin
          cfg_rdata <= cfg_we ? 32'd0 : read_value;
          if (core_write) begin
            state <= ACCESS_WAIT;
          end else begin
            cfg_ack <= 1'b1;
            state <= ACCESS_ACK;
          end
        end
        ACCESS_WAIT: begin
          if (core_alive && !pending && !send_busy) begin
            cfg_ack <= 1'b1;
            state <= ACCESS_ACK;
          end
        end
        default: begin
          if (!cfg_req) begin
            cfg_ack <= 1'b0;
            state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // write the registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass <= 1'b1;
      frame_rows <= 8'd240;
      filter_shift <= 3'd2;
      pwr_timeout <= 16'd1000;
    end else begin
      if (state == ACCESS_DECODE && cfg_we && cfg_addr == ADDR_CTRL) begin
        bypass <= cfg_wdata[0];
      end else if (force_bypass) begin
        bypass <= 1'b1;
      end
      if (state == ACCESS_DECODE && cfg_we && cfg_addr == ADDR_FRAME_ROWS) begin
        frame_rows <= cfg_wdata[7:0];
      end
      if (state == ACCESS_DECODE && cfg_we && cfg_addr == ADDR_FILTER_SHIFT) begin
        filter_shift <= cfg_wdata[2:0];
      end
      if (state == ACCESS_DECODE && cfg_we && cfg_addr == ADDR_PWR_TIMEOUT) begin
        pwr_timeout <= cfg_wdata[15:0];
      end
    end
  end

  // clear and set the sticky bits, set winning
  assign sticky_clear = (state == ACCESS_DECODE && cfg_we && cfg_addr == ADDR_STATUS) ? cfg_wdata[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky <= 4'd0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  // An access to an address that the table does not list sets BAD_ADDR when
  // it is decoded; a write of 1 to STATUS bit 4 clears it. Both need an
  // access in ACCESS_DECODE, to different addresses, so they never meet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bad_addr <= 1'b0;
    end else if (state == ACCESS_DECODE) begin
      if (!listed) begin
        bad_addr <= 1'b1;
      end else if (cfg_we && cfg_addr == ADDR_STATUS && cfg_wdata[4]) begin
        bad_addr <= 1'b0;
      end
    end
  end

  // The configuration is sent again after any reset of the core, and the
  // BIST start stays in the word until a transfer that holds it finishes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b1;
      bist_request <= 1'b0;
      bist_sent <= 1'b0;
    end else begin
      if (!core_alive || force_bypass || (state == ACCESS_DECODE && core_write)) begin
        pending <= 1'b1;
      end else if (send_started) begin
        pending <= 1'b0;
      end
      if (state == ACCESS_DECODE && cfg_we && cfg_addr == ADDR_CTRL && cfg_wdata[8]) begin
        bist_request <= 1'b1;
      end else if (send_finished && bist_sent) begin
        bist_request <= 1'b0;
      end
      if (send_started) begin
        bist_sent <= bist_request;
      end
    end
  end

  assign send = pending;

endmodule
