// Status crossing to cfg_clk
module nlm_top_core_to_cfg (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        cfg_alive,
  input  logic [2:0]  event_in,
  input  logic        result_valid,
  input  logic [47:0] result_fail,
  output logic        result_delivered,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        core_alive,
  output logic [2:0]  event_set,
  output logic [47:0] fail
);

  logic [2:0]  pending_events;
  logic        pending_result;
  logic        request_toggle;
  logic        busy;
  logic        busy_result;
  logic [51:0] word_held;
  logic        ack_seen;
  logic        request_seen;
  logic        ack_toggle;
  logic        idle;
  logic        start;
  logic        core_alive_seen;
  logic        cfg_was_alive;

  nlm_sync2 u_ack_sync (
    .clk     (clk_core),
    .async_in(ack_toggle),
    .sync_out(ack_seen)
  );

  assign idle = ack_seen == request_toggle;
  assign start = cfg_alive && !busy && idle && (pending_events != 3'd0 || pending_result);

  // register port's view of the core reset
  nlm_sync2 u_core_alive_seen_sync (
    .clk     (clk_core),
    .async_in(core_alive),
    .sync_out(core_alive_seen)
  );

  // start of rst_cfg_n
  always_ff @(posedge clk_core) begin
    cfg_was_alive <= cfg_alive;
  end

  // Clear the events only when the register port has seen both resets at
  // once, as at power-on, so that rst_core_n alone keeps them. The core's
  // own view would also count a core reset in the two cfg_clk cycles after
  // rst_cfg_n ends, and lose the abort that rst_cfg_n caused. Events taken
  // before rst_cfg_n are dropped at its start.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n && !cfg_alive && !core_alive_seen) begin
      pending_events <= 3'd0;
    end else if (start || (cfg_was_alive && !cfg_alive)) begin
      pending_events <= event_in;
    end else begin
      pending_events <= pending_events | event_in;
    end
  end

  // Reset the send side with the register port alone, so that a word in
  // flight is finished through rst_core_n and both toggles restart together.
  always_ff @(posedge clk_core) begin
    if (!cfg_alive) begin
      pending_result <= 1'b0;
      request_toggle <= 1'b0;
      busy <= 1'b0;
      busy_result <= 1'b0;
      result_delivered <= 1'b0;
    end else begin
      result_delivered <= 1'b0;
      if (start) begin
        pending_result <= result_valid;
        request_toggle <= !request_toggle;
        busy <= 1'b1;
        busy_result <= pending_result;
      end else begin
        pending_result <= pending_result || result_valid;
        if (busy && idle) begin
          busy <= 1'b0;
          result_delivered <= busy_result;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (start) begin
      word_held <= {pending_result, result_fail, pending_events};
    end
  end

  // receive side, reset with its own domain alone
  nlm_sync2 u_request_sync (
    .clk     (cfg_clk),
    .async_in(request_toggle),
    .sync_out(request_seen)
  );

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      ack_toggle <= 1'b0;
      event_set <= 3'd0;
    end else begin
      ack_toggle <= request_seen;
      event_set <= (request_seen != ack_toggle) ? word_held[2:0] : 3'd0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      fail <= 48'd0;
    end else if (request_seen != ack_toggle && word_held[51]) begin
      fail <= word_held[50:3];
    end
  end

endmodule
