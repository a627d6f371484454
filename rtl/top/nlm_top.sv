// Ranomafana-NLM top level
module nlm_top (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         cfg_clk,
  input  logic         rst_cfg_n,
  input  logic         clk_isp,
  input  logic         rst_isp_n,
  input  logic [63:0]  hist_data,
  input  logic         hist_valid,
  input  logic         hist_sof,
  output logic         hist_ready,
  output logic [63:0]  out_data,
  output logic         out_valid,
  output logic         out_last,
  output logic         out_raw,
  output logic [7:0]   out_row,
  output logic [8:0]   out_col,
  output logic         out_frame,
  input  logic         out_ready,
  input  logic [255:0] pt_in_data,
  input  logic         pt_in_valid,
  output logic [255:0] pt_out_data,
  output logic         pt_out_valid,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  output logic         pwr_req,
  input  logic         pwr_ack,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [13:0]  scan_in,
  output logic [69:0]  scan_out
);

  localparam int BUFFER_DEPTH = 16;
  localparam int TILE_OUT_WIDTH = 97;

  // domain resets
  logic core_rst_n;
  logic hist_port_rst_n;
  logic out_port_rst_n;
  logic cfg_rst_n;
  logic isp_rst_n;
  logic cfg_alive;
  logic core_alive;
  logic rail_on;

  // configuration in the core
  logic [12:0] core_word;
  logic        core_word_strobe;
  logic        core_bypass;
  logic [7:0]  core_frame_rows;
  logic [2:0]  core_filter_shift;
  logic        core_configured;
  logic        bist_request_core;
  logic        halt;

  // register port
  logic        ctrl_bypass;
  logic [7:0]  ctrl_frame_rows;
  logic [2:0]  ctrl_filter_shift;
  logic        ctrl_bist;
  logic [15:0] ctrl_pwr_timeout;
  logic        cfg_ack_reg;
  logic        send;
  logic        send_started;
  logic        send_busy;
  logic        send_finished;
  logic [2:0]  event_set;
  logic [47:0] bist_fail_cfg;
  logic        raw_now_cfg;
  logic        tiles_on_cfg;
  logic        bist_busy_cfg;
  logic        bist_done_cfg;
  logic        configured_cfg;

  // power
  logic        pwr_request;
  logic        command_request;
  logic        command_on;
  logic        command_ack;
  logic        command_result;
  logic        command_request_core;
  logic        command_on_core;
  logic        command_ack_cfg;
  logic        command_result_cfg;
  logic        timed_out;
  logic        force_bypass;
  logic        power_busy;
  logic        clock_on;
  logic        reset_release;
  logic        clamp_open;
  logic        tiles_on;
  logic        off_allowed;

  // input and spine buffer
  logic        hist_ready_reg;
  logic        entry_write;
  logic        entry_drop;
  logic        entry_commit;
  logic        entry_beat;
  logic        entry_first;
  logic        entry_last;
  logic        entry_raw;
  logic        entry_sof;
  logic        entry_row_done;
  logic        entry_frame_done;
  logic        entry_close;
  logic [7:0]  entry_mask;
  logic [63:0] entry_data;
  logic [7:0]  entry_row;
  logic [8:0]  entry_col;
  logic        entry_frame;
  logic [2:0]  entry_filter_shift;
  logic [23:0] entry_sig;
  logic        discard;
  logic        raw_now;
  logic        denoise_open;
  logic        buffer_room;
  logic        tile_work;

  // dealer bus
  logic [7:0]  bus_valid;
  logic [63:0] bus_data;
  logic        bus_last;
  logic [23:0] bus_sig;
  logic        bus_sof;
  logic        bus_row_done;
  logic        bus_frame_done;
  logic [2:0]  bus_filter_shift;
  logic        bus_frame;
  logic        row_sent;

  // raw source
  logic        raw_valid;
  logic        raw_ready;
  logic        tile_head;
  logic [63:0] raw_data;
  logic        raw_last;
  logic [7:0]  raw_row;
  logic [8:0]  raw_col;
  logic        raw_frame;

  // output
  logic        out_valid_reg;
  logic        out_abort;
  logic        drained;

  // tiles
  logic [7:0]                               tile_clk;
  logic [7:0]                               tile_rst_n;
  logic [7:0]                               tile_in_ready;
  logic [7:0]                               ready_near;
  logic [7:0]                               edge_tie;
  logic [7:0][TILE_OUT_WIDTH-1:0]           tile_out;
  logic [7:0][TILE_OUT_WIDTH-1:0]           tile_clamped;
  logic [7:0][7:0]                          tile_scan_in;
  logic [7:0]                               res_valid;
  logic [7:0][63:0]                         res_data;
  logic [7:0]                               res_last;
  logic [7:0][7:0]                          res_row;
  logic [7:0][5:0]                          res_col;
  logic [7:0]                               res_frame;
  logic [7:0]                               res_ready;
  logic [7:0]                               tile_bist_done;
  logic [47:0]                              tile_bist_fail;

  // BIST
  logic        bist_start;
  logic        bist_busy;
  logic        bist_refused;
  logic        bist_reset;
  logic        bist_result_valid;
  logic [47:0] bist_fail;
  logic        bist_delivered;
  logic        bist_done;

  // reset synchronizers
  nlm_reset_sync u_core_reset_sync (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  nlm_reset_sync u_cfg_reset_sync (
    .clk      (cfg_clk),
    .rst_in_n (rst_cfg_n),
    .test_mode(test_mode),
    .rst_out_n(cfg_rst_n)
  );

  nlm_reset_sync u_isp_reset_sync (
    .clk      (clk_isp),
    .rst_in_n (rst_isp_n),
    .test_mode(test_mode),
    .rst_out_n(isp_rst_n)
  );

  // each domain sees the other's reset
  nlm_sync2 u_cfg_alive_sync (
    .clk     (clk_core),
    .async_in(cfg_rst_n),
    .sync_out(cfg_alive)
  );

  nlm_sync2 u_core_alive_sync (
    .clk     (cfg_clk),
    .async_in(core_rst_n),
    .sync_out(core_alive)
  );

  nlm_sync2 u_pwr_ack_sync (
    .clk     (cfg_clk),
    .async_in(pwr_ack),
    .sync_out(rail_on)
  );

  // pass-through
  nlm_top_passthrough u_passthrough (
    .clk_isp     (clk_isp),
    .rst_n       (isp_rst_n),
    .pt_in_data  (pt_in_data),
    .pt_in_valid (pt_in_valid),
    .pt_out_data (pt_out_data),
    .pt_out_valid(pt_out_valid)
  );

  // register port
  nlm_top_regfile u_regfile (
    .clk            (cfg_clk),
    .rst_n          (cfg_rst_n),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack_reg),
    .cfg_rdata      (cfg_rdata),
    .bypass         (ctrl_bypass),
    .frame_rows     (ctrl_frame_rows),
    .filter_shift   (ctrl_filter_shift),
    .bist_request   (ctrl_bist),
    .pwr_timeout    (ctrl_pwr_timeout),
    .core_alive     (core_alive),
    .send           (send),
    .send_started   (send_started),
    .send_busy      (send_busy),
    .send_finished  (send_finished),
    .event_set      (event_set),
    .timed_out      (timed_out),
    .force_bypass   (force_bypass),
    .bist_fail      (bist_fail_cfg),
    .raw_now        (raw_now_cfg),
    .rail_on        (rail_on),
    .power_busy     (power_busy),
    .tiles_on       (tiles_on_cfg),
    .bist_busy      (bist_busy_cfg),
    .bist_done      (bist_done_cfg),
    .core_configured(core_alive && configured_cfg)
  );

  assign cfg_ack = cfg_ack_reg & cfg_rst_n;

  // configuration to the core
  nlm_top_cfg_to_core #(
    .WIDTH(13)
  ) u_cfg_to_core (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .core_alive(core_alive),
    .send      (send),
    .word_in   ({ctrl_bist, ctrl_bypass, ctrl_filter_shift, ctrl_frame_rows}),
    .started   (send_started),
    .busy      (send_busy),
    .finished  (send_finished),
    .clk_core  (clk_core),
    .core_rst_n(core_rst_n),
    .cfg_alive (cfg_alive),
    .word_out  (core_word),
    .strobe    (core_word_strobe)
  );

  // hold the configuration in the core
  always_ff @(posedge clk_core) begin
    if (!core_rst_n || !cfg_alive) begin
      core_configured <= 1'b0;
      core_bypass <= 1'b1;
      core_frame_rows <= 8'd240;
      core_filter_shift <= 3'd2;
      bist_request_core <= 1'b0;
    end else if (core_word_strobe) begin
      core_configured <= 1'b1;
      core_bypass <= core_word[11];
      core_filter_shift <= core_word[10:8];
      core_frame_rows <= core_word[7:0];
      bist_request_core <= core_word[12];
    end else begin
      bist_request_core <= 1'b0;
    end
  end

  assign halt = !cfg_alive || !core_configured || bist_busy;

  // status to the register port
  nlm_top_core_to_cfg u_core_to_cfg (
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .cfg_alive       (cfg_alive),
    .event_in        ({bist_refused, out_abort, discard}),
    .result_valid    (bist_result_valid),
    .result_fail     (bist_fail),
    .result_delivered(bist_delivered),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .core_alive      (core_alive),
    .event_set       (event_set),
    .fail            (bist_fail_cfg)
  );

  // live status bits
  // tiles_on and bist_busy are decoded from state registers, so they are
  // registered here to keep decode glitches away from the synchronizers.
  logic tiles_on_status;
  logic bist_busy_status;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      tiles_on_status <= 1'b0;
      bist_busy_status <= 1'b0;
    end else begin
      tiles_on_status <= tiles_on;
      bist_busy_status <= bist_busy;
    end
  end

  nlm_sync2 u_raw_now_sync (
    .clk     (cfg_clk),
    .async_in(raw_now),
    .sync_out(raw_now_cfg)
  );

  nlm_sync2 u_tiles_on_sync (
    .clk     (cfg_clk),
    .async_in(tiles_on_status),
    .sync_out(tiles_on_cfg)
  );

  nlm_sync2 u_bist_busy_sync (
    .clk     (cfg_clk),
    .async_in(bist_busy_status),
    .sync_out(bist_busy_cfg)
  );

  nlm_sync2 u_bist_done_sync (
    .clk     (cfg_clk),
    .async_in(bist_done),
    .sync_out(bist_done_cfg)
  );

  nlm_sync2 u_configured_sync (
    .clk     (cfg_clk),
    .async_in(core_configured),
    .sync_out(configured_cfg)
  );

  // rail controller
  nlm_top_power u_power (
    .clk            (cfg_clk),
    .rst_n          (cfg_rst_n),
    .core_alive     (core_alive),
    .target_on      (!ctrl_bypass),
    .rail_on        (rail_on),
    .timeout        (ctrl_pwr_timeout),
    .pwr_request    (pwr_request),
    .command_request(command_request),
    .command_on     (command_on),
    .command_ack    (command_ack_cfg),
    .command_result (command_result_cfg),
    .timed_out      (timed_out),
    .force_bypass   (force_bypass),
    .busy           (power_busy)
  );

  // Scan shift and capture hold the rail on.
  assign pwr_req = test_mode | pwr_request;

  // tile power commands
  nlm_sync2 u_command_request_sync (
    .clk     (clk_core),
    .async_in(command_request),
    .sync_out(command_request_core)
  );

  nlm_sync2 u_command_on_sync (
    .clk     (clk_core),
    .async_in(command_on),
    .sync_out(command_on_core)
  );

  nlm_sync2 u_command_ack_sync (
    .clk     (cfg_clk),
    .async_in(command_ack),
    .sync_out(command_ack_cfg)
  );

  nlm_sync2 u_command_result_sync (
    .clk     (cfg_clk),
    .async_in(command_result),
    .sync_out(command_result_cfg)
  );

  // The tiles go off only once a raw frame has started and every result
  // owed by them has left.
  assign off_allowed = core_bypass && !denoise_open && drained && !tile_work && !(entry_write && !entry_raw) && !bist_busy;

  nlm_top_sequencer u_sequencer (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .cfg_alive      (cfg_alive),
    .command_request(command_request_core),
    .command_on     (command_on_core),
    .command_ack    (command_ack),
    .command_result (command_result),
    .bypass         (core_bypass),
    .off_allowed    (off_allowed),
    .bist_reset     (bist_reset),
    .clock_on       (clock_on),
    .reset_release  (reset_release),
    .clamp_open     (clamp_open),
    .tiles_on       (tiles_on)
  );

  // input stage and signatures
  nlm_top_input u_input (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .halt              (halt),
    .hist_data         (hist_data),
    .hist_valid        (hist_valid),
    .hist_sof          (hist_sof),
    .hist_ready        (hist_ready_reg),
    .bypass            (core_bypass),
    .tiles_on          (tiles_on),
    .frame_rows        (core_frame_rows),
    .filter_shift      (core_filter_shift),
    .buffer_room       (buffer_room),
    .entry_write       (entry_write),
    .entry_drop        (entry_drop),
    .entry_commit      (entry_commit),
    .entry_beat        (entry_beat),
    .entry_first       (entry_first),
    .entry_last        (entry_last),
    .entry_raw         (entry_raw),
    .entry_sof         (entry_sof),
    .entry_row_done    (entry_row_done),
    .entry_frame_done  (entry_frame_done),
    .entry_close       (entry_close),
    .entry_mask        (entry_mask),
    .entry_data        (entry_data),
    .entry_row         (entry_row),
    .entry_col         (entry_col),
    .entry_frame       (entry_frame),
    .entry_filter_shift(entry_filter_shift),
    .entry_sig         (entry_sig),
    .discard           (discard),
    .raw_now           (raw_now),
    .denoise_open      (denoise_open)
  );

  // A reset synchronizer of its own beside each port gate clears the port
  // as soon as rst_core_n falls, without a gate at the end of the domain's
  // reset tree. The register stays clear until the domain leaves reset, so
  // the earlier release of this synchronizer opens nothing.
  nlm_reset_sync u_hist_reset_sync (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(hist_port_rst_n)
  );

  assign hist_ready = hist_ready_reg & hist_port_rst_n;

  // spine buffer and dealer
  nlm_top_dealer #(
    .BUFFER_DEPTH(BUFFER_DEPTH)
  ) u_dealer (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .halt              (halt),
    .tiles_on          (tiles_on),
    .entry_write       (entry_write),
    .entry_drop        (entry_drop),
    .entry_commit      (entry_commit),
    .entry_beat        (entry_beat),
    .entry_first       (entry_first),
    .entry_last        (entry_last),
    .entry_raw         (entry_raw),
    .entry_sof         (entry_sof),
    .entry_row_done    (entry_row_done),
    .entry_frame_done  (entry_frame_done),
    .entry_close       (entry_close),
    .entry_mask        (entry_mask),
    .entry_data        (entry_data),
    .entry_row         (entry_row),
    .entry_col         (entry_col),
    .entry_frame       (entry_frame),
    .entry_filter_shift(entry_filter_shift),
    .entry_sig         (entry_sig),
    .buffer_room       (buffer_room),
    .tile_ready        (ready_near),
    .bus_valid         (bus_valid),
    .bus_data          (bus_data),
    .bus_last          (bus_last),
    .bus_sig           (bus_sig),
    .bus_sof           (bus_sof),
    .bus_row_done      (bus_row_done),
    .bus_frame_done    (bus_frame_done),
    .bus_filter_shift  (bus_filter_shift),
    .bus_frame         (bus_frame),
    .row_sent          (row_sent),
    .raw_ready         (raw_ready),
    .raw_valid         (raw_valid),
    .tile_head         (tile_head),
    .raw_data          (raw_data),
    .raw_last          (raw_last),
    .raw_row           (raw_row),
    .raw_col           (raw_col),
    .raw_frame         (raw_frame),
    .tile_work         (tile_work)
  );

  // output arbiter
  nlm_top_arbiter u_arbiter (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .halt      (halt),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_last  (res_last),
    .res_row   (res_row),
    .res_col   (res_col),
    .res_frame (res_frame),
    .res_ready (res_ready),
    .raw_valid (raw_valid),
    .tile_head (tile_head),
    .raw_data  (raw_data),
    .raw_last  (raw_last),
    .raw_row   (raw_row),
    .raw_col   (raw_col),
    .raw_frame (raw_frame),
    .raw_ready (raw_ready),
    .row_sent  (row_sent),
    .out_valid (out_valid_reg),
    .out_data  (out_data),
    .out_last  (out_last),
    .out_raw   (out_raw),
    .out_row   (out_row),
    .out_col   (out_col),
    .out_frame (out_frame),
    .out_ready (out_ready),
    .out_abort (out_abort),
    .drained   (drained)
  );

  nlm_reset_sync u_out_reset_sync (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(out_port_rst_n)
  );

  assign out_valid = out_valid_reg & out_port_rst_n;

  // BIST control
  nlm_top_bist u_bist (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .cfg_alive       (cfg_alive),
    .start_request   (bist_request_core),
    .tiles_on        (tiles_on),
    .tile_done       (tile_bist_done),
    .tile_fail       (tile_bist_fail),
    .bist_start      (bist_start),
    .busy            (bist_busy),
    .refused         (bist_refused),
    .reset_request   (bist_reset),
    .result_valid    (bist_result_valid),
    .fail            (bist_fail),
    .result_delivered(bist_delivered),
    .done            (bist_done)
  );

  // tile clocks, resets and clamps
  for (genvar t = 0; t < 8; t++) begin : g_tile_power
    nlm_top_tile_power #(
      .WIDTH(TILE_OUT_WIDTH)
    ) u_tile_power (
      .clk_core        (clk_core),
      .rst_n           (core_rst_n),
      .test_mode       (test_mode),
      .scan_en         (scan_en),
      .rst_core_n      (rst_core_n),
      .clock_on        (clock_on),
      .reset_release   (reset_release),
      .clamp_open      (clamp_open),
      .tile_clk        (tile_clk[t]),
      .tile_rst_n      (tile_rst_n[t]),
      .scan_in         (scan_in[7:0]),
      .tile_scan_in    (tile_scan_in[t]),
      .tile_in_ready   (tile_in_ready[t]),
      .tile_out        (tile_out[t]),
      .tile_out_clamped(tile_clamped[t]),
      .ready_near      (ready_near[t]),
      .edge_tie        (edge_tie[t])
    );

    assign res_valid[t] = tile_clamped[t][96];
    assign res_data[t] = tile_clamped[t][95:32];
    assign res_last[t] = tile_clamped[t][31];
    assign res_row[t] = tile_clamped[t][30:23];
    assign res_col[t] = tile_clamped[t][22:17];
    assign res_frame[t] = tile_clamped[t][16];
    assign tile_bist_done[t] = tile_clamped[t][14];
    assign tile_bist_fail[6*t +: 6] = tile_clamped[t][13:8];
    assign scan_out[8*t +: 8] = tile_clamped[t][7:0];
  end

  // The top's own chains are stitched in the layout.
  assign scan_out[69:64] = 6'd0;

  nlm_tile u_tile0 (
    .clk_core       (tile_clk[0]),
    .rst_n          (tile_rst_n[0]),
    .in_valid       (bus_valid[0]),
    .in_data        (bus_data),
    .in_last        (bus_last),
    .in_sig         (bus_sig),
    .in_sof         (bus_sof),
    .in_row_done    (bus_row_done),
    .in_frame_done  (bus_frame_done),
    .in_filter_shift(bus_filter_shift),
    .in_frame       (bus_frame),
    .in_west_edge   (edge_tie[0]),
    .in_east_edge   (1'b0),
    .in_ready       (tile_in_ready[0]),
    .res_valid      (tile_out[0][96]),
    .res_data       (tile_out[0][95:32]),
    .res_last       (tile_out[0][31]),
    .res_row        (tile_out[0][30:23]),
    .res_col        (tile_out[0][22:17]),
    .res_frame      (tile_out[0][16]),
    .res_ready      (res_ready[0]),
    .bist_start     (bist_start),
    .bist_busy      (tile_out[0][15]),
    .bist_done      (tile_out[0][14]),
    .bist_fail      (tile_out[0][13:8]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[0]),
    .scan_out       (tile_out[0][7:0])
  );

  nlm_tile u_tile1 (
    .clk_core       (tile_clk[1]),
    .rst_n          (tile_rst_n[1]),
    .in_valid       (bus_valid[1]),
    .in_data        (bus_data),
    .in_last        (bus_last),
    .in_sig         (bus_sig),
    .in_sof         (bus_sof),
    .in_row_done    (bus_row_done),
    .in_frame_done  (bus_frame_done),
    .in_filter_shift(bus_filter_shift),
    .in_frame       (bus_frame),
    .in_west_edge   (1'b0),
    .in_east_edge   (1'b0),
    .in_ready       (tile_in_ready[1]),
    .res_valid      (tile_out[1][96]),
    .res_data       (tile_out[1][95:32]),
    .res_last       (tile_out[1][31]),
    .res_row        (tile_out[1][30:23]),
    .res_col        (tile_out[1][22:17]),
    .res_frame      (tile_out[1][16]),
    .res_ready      (res_ready[1]),
    .bist_start     (bist_start),
    .bist_busy      (tile_out[1][15]),
    .bist_done      (tile_out[1][14]),
    .bist_fail      (tile_out[1][13:8]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[1]),
    .scan_out       (tile_out[1][7:0])
  );

  nlm_tile u_tile2 (
    .clk_core       (tile_clk[2]),
    .rst_n          (tile_rst_n[2]),
    .in_valid       (bus_valid[2]),
    .in_data        (bus_data),
    .in_last        (bus_last),
    .in_sig         (bus_sig),
    .in_sof         (bus_sof),
    .in_row_done    (bus_row_done),
    .in_frame_done  (bus_frame_done),
    .in_filter_shift(bus_filter_shift),
    .in_frame       (bus_frame),
    .in_west_edge   (1'b0),
    .in_east_edge   (1'b0),
    .in_ready       (tile_in_ready[2]),
    .res_valid      (tile_out[2][96]),
    .res_data       (tile_out[2][95:32]),
    .res_last       (tile_out[2][31]),
    .res_row        (tile_out[2][30:23]),
    .res_col        (tile_out[2][22:17]),
    .res_frame      (tile_out[2][16]),
    .res_ready      (res_ready[2]),
    .bist_start     (bist_start),
    .bist_busy      (tile_out[2][15]),
    .bist_done      (tile_out[2][14]),
    .bist_fail      (tile_out[2][13:8]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[2]),
    .scan_out       (tile_out[2][7:0])
  );

  nlm_tile u_tile3 (
    .clk_core       (tile_clk[3]),
    .rst_n          (tile_rst_n[3]),
    .in_valid       (bus_valid[3]),
    .in_data        (bus_data),
    .in_last        (bus_last),
    .in_sig         (bus_sig),
    .in_sof         (bus_sof),
    .in_row_done    (bus_row_done),
    .in_frame_done  (bus_frame_done),
    .in_filter_shift(bus_filter_shift),
    .in_frame       (bus_frame),
    .in_west_edge   (1'b0),
    .in_east_edge   (1'b0),
    .in_ready       (tile_in_ready[3]),
    .res_valid      (tile_out[3][96]),
    .res_data       (tile_out[3][95:32]),
    .res_last       (tile_out[3][31]),
    .res_row        (tile_out[3][30:23]),
    .res_col        (tile_out[3][22:17]),
    .res_frame      (tile_out[3][16]),
    .res_ready      (res_ready[3]),
    .bist_start     (bist_start),
    .bist_busy      (tile_out[3][15]),
    .bist_done      (tile_out[3][14]),
    .bist_fail      (tile_out[3][13:8]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[3]),
    .scan_out       (tile_out[3][7:0])
  );

  nlm_tile u_tile4 (
    .clk_core       (tile_clk[4]),
    .rst_n          (tile_rst_n[4]),
    .in_valid       (bus_valid[4]),
    .in_data        (bus_data),
    .in_last        (bus_last),
    .in_sig         (bus_sig),
    .in_sof         (bus_sof),
    .in_row_done    (bus_row_done),
    .in_frame_done  (bus_frame_done),
    .in_filter_shift(bus_filter_shift),
    .in_frame       (bus_frame),
    .in_west_edge   (1'b0),
    .in_east_edge   (1'b0),
    .in_ready       (tile_in_ready[4]),
    .res_valid      (tile_out[4][96]),
    .res_data       (tile_out[4][95:32]),
    .res_last       (tile_out[4][31]),
    .res_row        (tile_out[4][30:23]),
    .res_col        (tile_out[4][22:17]),
    .res_frame      (tile_out[4][16]),
    .res_ready      (res_ready[4]),
    .bist_start     (bist_start),
    .bist_busy      (tile_out[4][15]),
    .bist_done      (tile_out[4][14]),
    .bist_fail      (tile_out[4][13:8]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[4]),
    .scan_out       (tile_out[4][7:0])
  );

  nlm_tile u_tile5 (
    .clk_core       (tile_clk[5]),
    .rst_n          (tile_rst_n[5]),
    .in_valid       (bus_valid[5]),
    .in_data        (bus_data),
    .in_last        (bus_last),
    .in_sig         (bus_sig),
    .in_sof         (bus_sof),
    .in_row_done    (bus_row_done),
    .in_frame_done  (bus_frame_done),
    .in_filter_shift(bus_filter_shift),
    .in_frame       (bus_frame),
    .in_west_edge   (1'b0),
    .in_east_edge   (1'b0),
    .in_ready       (tile_in_ready[5]),
    .res_valid      (tile_out[5][96]),
    .res_data       (tile_out[5][95:32]),
    .res_last       (tile_out[5][31]),
    .res_row        (tile_out[5][30:23]),
    .res_col        (tile_out[5][22:17]),
    .res_frame      (tile_out[5][16]),
    .res_ready      (res_ready[5]),
    .bist_start     (bist_start),
    .bist_busy      (tile_out[5][15]),
    .bist_done      (tile_out[5][14]),
    .bist_fail      (tile_out[5][13:8]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[5]),
    .scan_out       (tile_out[5][7:0])
  );

  nlm_tile u_tile6 (
    .clk_core       (tile_clk[6]),
    .rst_n          (tile_rst_n[6]),
    .in_valid       (bus_valid[6]),
    .in_data        (bus_data),
    .in_last        (bus_last),
    .in_sig         (bus_sig),
    .in_sof         (bus_sof),
    .in_row_done    (bus_row_done),
    .in_frame_done  (bus_frame_done),
    .in_filter_shift(bus_filter_shift),
    .in_frame       (bus_frame),
    .in_west_edge   (1'b0),
    .in_east_edge   (1'b0),
    .in_ready       (tile_in_ready[6]),
    .res_valid      (tile_out[6][96]),
    .res_data       (tile_out[6][95:32]),
    .res_last       (tile_out[6][31]),
    .res_row        (tile_out[6][30:23]),
    .res_col        (tile_out[6][22:17]),
    .res_frame      (tile_out[6][16]),
    .res_ready      (res_ready[6]),
    .bist_start     (bist_start),
    .bist_busy      (tile_out[6][15]),
    .bist_done      (tile_out[6][14]),
    .bist_fail      (tile_out[6][13:8]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[6]),
    .scan_out       (tile_out[6][7:0])
  );

  nlm_tile u_tile7 (
    .clk_core       (tile_clk[7]),
    .rst_n          (tile_rst_n[7]),
    .in_valid       (bus_valid[7]),
    .in_data        (bus_data),
    .in_last        (bus_last),
    .in_sig         (bus_sig),
    .in_sof         (bus_sof),
    .in_row_done    (bus_row_done),
    .in_frame_done  (bus_frame_done),
    .in_filter_shift(bus_filter_shift),
    .in_frame       (bus_frame),
    .in_west_edge   (1'b0),
    .in_east_edge   (edge_tie[7]),
    .in_ready       (tile_in_ready[7]),
    .res_valid      (tile_out[7][96]),
    .res_data       (tile_out[7][95:32]),
    .res_last       (tile_out[7][31]),
    .res_row        (tile_out[7][30:23]),
    .res_col        (tile_out[7][22:17]),
    .res_frame      (tile_out[7][16]),
    .res_ready      (res_ready[7]),
    .bist_start     (bist_start),
    .bist_busy      (tile_out[7][15]),
    .bist_done      (tile_out[7][14]),
    .bist_fail      (tile_out[7][13:8]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[7]),
    .scan_out       (tile_out[7][7:0])
  );

endmodule
