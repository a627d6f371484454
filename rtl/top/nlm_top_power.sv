// Rail power controller
module nlm_top_power (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_alive,
  input  logic        target_on,
  input  logic        rail_on,
  input  logic [15:0] timeout,
  output logic        pwr_request,
  output logic        command_request,
  output logic        command_on,
  input  logic        command_ack,
  input  logic        command_result,
  output logic        timed_out,
  output logic        force_bypass,
  output logic        busy
);

  typedef enum logic [2:0] {
    POWER_WAIT_OFF,
    POWER_OFF,
    POWER_WAIT_ON,
    POWER_RAIL_ON,
    POWER_ISSUE,
    POWER_COMMAND,
    POWER_RELEASE,
    POWER_TILES_ON
  } state_t;

  state_t      state;
  logic [15:0] wait_count;
  logic        wait_expired;
  logic        expiry_reported;
  logic        tiles_result;

  assign wait_expired = timeout != 16'd0 && wait_count >= timeout;

  // The rail wait starts in POWER_WAIT_OFF after a reset, since the switch
  // may still hold the rail on from before it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= POWER_WAIT_OFF;
      wait_count <= 16'd0;
      expiry_reported <= 1'b0;
      tiles_result <= 1'b0;
      pwr_request <= 1'b0;
      command_request <= 1'b0;
      command_on <= 1'b0;
      timed_out <= 1'b0;
      force_bypass <= 1'b0;
    end else begin
      timed_out <= 1'b0;
      force_bypass <= 1'b0;
      case (state)
        POWER_WAIT_OFF: begin
          wait_count <= wait_count + 16'(!wait_expired);
          if (!rail_on) begin
            state <= POWER_OFF;
          end else if (wait_expired && !expiry_reported) begin
            timed_out <= 1'b1;
            expiry_reported <= 1'b1;
          end
        end
        // Wait for pwr_ack to fall before raising pwr_req, because the switch
        // can answer a withdrawn request late and POWER_WAIT_ON would take
        // that answer for the new one.
        POWER_OFF: begin
          wait_count <= 16'd0;
          expiry_reported <= 1'b0;
          if (target_on && rail_on) begin
            state <= POWER_WAIT_OFF;
          end else if (target_on) begin
            pwr_request <= 1'b1;
            state <= POWER_WAIT_ON;
          end
        end
        POWER_WAIT_ON: begin
          wait_count <= wait_count + 16'(!wait_expired);
          if (rail_on) begin
            state <= POWER_RAIL_ON;
          end else if (wait_expired) begin
            pwr_request <= 1'b0;
            timed_out <= 1'b1;
            force_bypass <= 1'b1;
            expiry_reported <= 1'b1;
            wait_count <= 16'd0;
            state <= POWER_WAIT_OFF;
          end
        end
        // the rail is on and the tiles are off
        POWER_RAIL_ON: begin
          wait_count <= 16'd0;
          expiry_reported <= 1'b0;
          if (!target_on) begin
            pwr_request <= 1'b0;
            state <= POWER_WAIT_OFF;
          end else if (core_alive) begin
            command_on <= 1'b1;
            state <= POWER_ISSUE;
          end
        end
        // raise the request a cycle after its level is set
        POWER_ISSUE: begin
          if (!core_alive) begin
            state <= POWER_RAIL_ON;
          end else begin
            command_request <= 1'b1;
            state <= POWER_COMMAND;
          end
        end
        POWER_COMMAND: begin
          if (!core_alive) begin
            command_request <= 1'b0;
            tiles_result <= 1'b0;
            state <= POWER_RELEASE;
          end else if (command_ack) begin
            command_request <= 1'b0;
            tiles_result <= command_result;
            state <= POWER_RELEASE;
          end
        end
        POWER_RELEASE: begin
          if (!core_alive) begin
            state <= POWER_RAIL_ON;
          end else if (!command_ack && tiles_result) begin
            state <= POWER_TILES_ON;
          end else if (!command_ack) begin
            pwr_request <= 1'b0;
            wait_count <= 16'd0;
            expiry_reported <= 1'b0;
            state <= POWER_WAIT_OFF;
          end
        end
        default: begin
          if (!core_alive) begin
            state <= POWER_RAIL_ON;
          end else if (!target_on) begin
            command_on <= 1'b0;
            state <= POWER_ISSUE;
          end
        end
      endcase
    end
  end

  assign busy = state != POWER_OFF && state != POWER_TILES_ON;

endmodule
