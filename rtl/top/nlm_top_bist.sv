// BIST control
module nlm_top_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_alive,
  input  logic        start_request,
  input  logic        tiles_on,
  input  logic [7:0]  tile_done,
  input  logic [47:0] tile_fail,
  output logic        bist_start,
  output logic        busy,
  output logic        refused,
  output logic        reset_request,
  output logic        result_valid,
  output logic [47:0] fail,
  input  logic        result_delivered,
  output logic        done
);

  typedef enum logic [2:0] {
    BIST_IDLE,
    BIST_PULSE,
    BIST_SETTLE,
    BIST_RUN,
    BIST_RESET,
    BIST_RESTART,
    BIST_REPORT
  } state_t;

  state_t state;
  logic   tiles_done;

  // Register the done flags before they steer the 48 fail registers. The
  // tiles hold done and the fail bits until the next start or reset, and
  // every run ends with a tile reset, so no done is left over at a start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tiles_done <= 1'b0;
    end else begin
      tiles_done <= &tile_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !cfg_alive) begin
      state <= BIST_IDLE;
      bist_start <= 1'b0;
      refused <= 1'b0;
      reset_request <= 1'b0;
      result_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      bist_start <= 1'b0;
      refused <= 1'b0;
      reset_request <= 1'b0;
      result_valid <= 1'b0;
      case (state)
        BIST_IDLE: begin
          if (start_request && !tiles_on) begin
            refused <= 1'b1;
          end else if (start_request) begin
            state <= BIST_PULSE;
            done <= 1'b0;
          end
        end
        BIST_PULSE: begin
          bist_start <= 1'b1;
          state <= BIST_SETTLE;
        end
        // skip the cycle in which the tiles take the pulse
        BIST_SETTLE: begin
          state <= BIST_RUN;
        end
        BIST_RUN: begin
          if (!tiles_on) begin
            state <= BIST_IDLE;
          end else if (tiles_done) begin
            reset_request <= 1'b1;
            state <= BIST_RESET;
          end
        end
        BIST_RESET: begin
          if (!tiles_on) begin
            state <= BIST_RESTART;
          end
        end
        BIST_RESTART: begin
          if (tiles_on) begin
            result_valid <= 1'b1;
            state <= BIST_REPORT;
          end
        end
        default: begin
          if (result_delivered) begin
            done <= 1'b1;
            state <= BIST_IDLE;
          end
        end
      endcase
    end
  end

  // Take the fail bits with the last done. The register port copies them
  // only with a result, so they need no reset.
  always_ff @(posedge clk) begin
    if (state == BIST_RUN && tiles_done) begin
      fail <= tile_fail;
    end
  end

  assign busy = state != BIST_IDLE;

endmodule
