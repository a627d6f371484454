// NLM tile
module nlm_tile #(
  parameter int NUM_DIST_UNITS = 2
) (
  input  logic        clk_core,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_last,
  input  logic [23:0] in_sig,
  input  logic        in_sof,
  input  logic        in_row_done,
  input  logic        in_frame_done,
  input  logic [2:0]  in_filter_shift,
  input  logic        in_frame,
  input  logic        in_west_edge,
  input  logic        in_east_edge,
  output logic        in_ready,

  output logic        res_valid,
  output logic [63:0] res_data,
  output logic        res_last,
  output logic [7:0]  res_row,
  output logic [5:0]  res_col,
  output logic        res_frame,
  input  logic        res_ready,

  input  logic        bist_start,
  output logic        bist_busy,
  output logic        bist_done,
  output logic [5:0]  bist_fail,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int UNITS = NUM_DIST_UNITS;

  logic clk;
  logic reset;
  logic test_enable;

  assign clk         = clk_core;
  assign test_enable = test_mode | scan_en;

  // Chains are stitched in the layout, so the scan pins only reach the clock gates here.
  assign scan_out = 8'd0;

  // input bus, registered at the pin
  logic        reset_n;
  logic        bist_request;
  logic        bus_valid;
  logic [63:0] bus_data;
  logic        bus_last;
  logic [23:0] bus_sig;
  logic        bus_sof;
  logic        bus_row_done;
  logic        bus_frame_done;
  logic [2:0]  bus_filter_shift;
  logic        bus_frame;
  logic        west_edge;
  logic        east_edge;
  logic        beat_clk;

  always_ff @(posedge clk) begin
    reset_n          <= rst_n;
    bist_request     <= bist_start;
    bus_last         <= in_last;
    bus_filter_shift <= in_filter_shift;
    bus_frame        <= in_frame;
    west_edge        <= in_west_edge;
    east_edge        <= in_east_edge;
  end

  // Clock the beat and signature only with in_valid. Ingest reads them only for a beat, and a marker
  // without a beat may leave them stale.
  nlm_clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(test_enable),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    bus_data <= in_data;
    bus_sig  <= in_sig;
  end

  // A beat or marker that arrives while the tile is held in reset is dropped.
  always_ff @(posedge clk) begin
    if (reset) begin
      bus_valid      <= 1'b0;
      bus_sof        <= 1'b0;
      bus_row_done   <= 1'b0;
      bus_frame_done <= 1'b0;
    end else begin
      bus_valid      <= in_valid;
      bus_sof        <= in_sof;
      bus_row_done   <= in_row_done;
      bus_frame_done <= in_frame_done;
    end
  end

  // BIST gives up all work until the next tile reset
  always_ff @(posedge clk) begin
    reset <= !reset_n || bist_request || bist_busy || bist_done;
  end

  // ingest to scheduler
  logic        hold_valid;
  logic [7:0]  hold_row;
  logic        frame_space;
  logic        frame_start;
  logic        frame_end_prev;
  logic        frame_end;
  logic [7:0]  frame_base;
  logic [3:0]  frame_base10;
  logic [2:0]  frame_shift;
  logic        frame_parity;
  logic [7:0]  frame_end_count;
  logic [7:0]  row_count;
  logic [7:0]  need_row;
  logic [5:0]  need_column;

  // ingest writes
  logic         hist_wr_valid;
  logic [1:0]   hist_wr_bank;
  logic [7:0]   hist_wr_addr;
  logic [127:0] hist_wr_data;
  logic         sig_wr_valid;
  logic         sig_wr_bank;
  logic [7:0]   sig_wr_addr;
  logic [23:0]  sig_wr_data;
  logic [3:0]   hist_wr_busy;
  logic [1:0]   sig_wr_busy;

  // scheduler to window
  logic            row_ready;
  logic            row_start;
  logic [7:0]      row_number;
  logic [7:0]      row_index;
  logic [2:0]      row_shift;
  logic            row_parity;
  logic [8:0][3:0] row_sig_slot;
  logic [6:0][3:0] row_hist_slot;
  logic [6:0]      row_dy_valid;
  logic            row_finish;

  // window reads
  logic [1:0]       sig_rd_ce;
  logic [1:0][7:0]  sig_rd_addr;
  logic [1:0][31:0] sig_rdata;
  logic [3:0][127:0] hist_rdata;

  // candidates
  logic [8:0][23:0]            center;
  logic [UNITS-1:0][8:0][23:0] patch;
  logic [UNITS-1:0]            cand_valid;
  logic [UNITS-1:0][5:0]       cand_rank;
  logic                        cand_first;
  logic                        cand_last;
  logic [7:0]                  info_row;
  logic                        info_parity;
  logic [2:0]                  info_shift;
  logic [6:0][3:0]             info_hist_slot;
  logic [5:0]                  info_column;
  logic                        info_row_last;

  logic [UNITS-1:0]            scored_valid;
  logic [UNITS-1:0][5:0]       scored_rank;
  logic [UNITS-1:0]            scored_first;
  logic [UNITS-1:0]            scored_last;
  logic [UNITS-1:0][8:0]       scored_distance;
  logic [UNITS-1:0][7:0]       list_valid;
  logic [UNITS-1:0][7:0][14:0] list_key;
  logic                        merge_empty;

  // selection
  logic            sel_full;
  logic            sel_take;
  logic [7:0]      sel_valid;
  logic [7:0][14:0] sel_key;
  logic [7:0]      sel_row;
  logic            sel_parity;
  logic [2:0]      sel_shift;
  logic [6:0][3:0] sel_hist_slot;
  logic [5:0]      sel_column;
  logic            sel_row_last;

  // fetch and sums
  logic        rd_valid;
  logic [1:0]  rd_bank;
  logic [7:0]  rd_addr;
  logic        tag_valid;
  logic [1:0]  tag_bank;
  logic [7:0]  tag_weight;
  logic        tag_half;
  logic        tag_first;
  logic        tag_last;
  logic        recip_start;
  logic [10:0] weight_sum;
  logic [7:0]  pixel_row;
  logic        pixel_parity;
  logic [5:0]  pixel_column;
  logic        handoff;
  logic        recip_done;
  logic [10:0] divisor;
  logic [23:0] reciprocal;
  logic        norm_release;
  logic [31:0][18:0] sums;

  // normalize to result
  logic        entry_free;
  logic        entry_start;
  logic [7:0]  entry_row;
  logic        entry_parity;
  logic [5:0]  entry_column;
  logic        write_valid;
  logic [3:0]  write_pair;
  logic [15:0] write_data;

  // BIST port
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic        bist_data;

  nlm_tile_ingest u_ingest (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (test_enable),
    .bus_valid       (bus_valid),
    .bus_data        (bus_data),
    .bus_last        (bus_last),
    .bus_sig         (bus_sig),
    .bus_sof         (bus_sof),
    .bus_row_done    (bus_row_done),
    .bus_frame_done  (bus_frame_done),
    .bus_filter_shift(bus_filter_shift),
    .bus_frame       (bus_frame),
    .west_edge       (west_edge),
    .in_ready        (in_ready),
    .hold_valid      (hold_valid),
    .hold_row        (hold_row),
    .need_row        (need_row),
    .need_column     (need_column),
    .frame_space     (frame_space),
    .frame_start     (frame_start),
    .frame_end_prev  (frame_end_prev),
    .frame_end       (frame_end),
    .frame_base      (frame_base),
    .frame_base10    (frame_base10),
    .frame_shift     (frame_shift),
    .frame_parity    (frame_parity),
    .frame_end_count (frame_end_count),
    .row_count       (row_count),
    .hist_wr_valid   (hist_wr_valid),
    .hist_wr_bank    (hist_wr_bank),
    .hist_wr_addr    (hist_wr_addr),
    .hist_wr_data    (hist_wr_data),
    .sig_wr_valid    (sig_wr_valid),
    .sig_wr_bank     (sig_wr_bank),
    .sig_wr_addr     (sig_wr_addr),
    .sig_wr_data     (sig_wr_data)
  );

  nlm_tile_control u_control (
    .clk            (clk),
    .reset          (reset),
    .test_enable    (test_enable),
    .frame_start    (frame_start),
    .frame_end_prev (frame_end_prev),
    .frame_end      (frame_end),
    .frame_base     (frame_base),
    .frame_base10   (frame_base10),
    .frame_shift    (frame_shift),
    .frame_parity   (frame_parity),
    .frame_end_count(frame_end_count),
    .row_count      (row_count),
    .frame_space    (frame_space),
    .hold_valid     (hold_valid),
    .hold_row       (hold_row),
    .row_ready      (row_ready),
    .row_start      (row_start),
    .row_number     (row_number),
    .row_index      (row_index),
    .row_shift      (row_shift),
    .row_parity     (row_parity),
    .row_sig_slot   (row_sig_slot),
    .row_hist_slot  (row_hist_slot),
    .row_dy_valid   (row_dy_valid),
    .row_finish     (row_finish)
  );

  nlm_tile_window #(
    .UNITS(UNITS)
  ) u_window (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (test_enable),
    .west_edge     (west_edge),
    .east_edge     (east_edge),
    .row_start     (row_start),
    .row_number    (row_number),
    .row_index     (row_index),
    .row_shift     (row_shift),
    .row_parity    (row_parity),
    .row_sig_slot  (row_sig_slot),
    .row_hist_slot (row_hist_slot),
    .row_dy_valid  (row_dy_valid),
    .row_ready     (row_ready),
    .sig_rd_ce     (sig_rd_ce),
    .sig_rd_addr   (sig_rd_addr),
    .sig_rdata     (sig_rdata),
    .sig_wr_busy   (sig_wr_busy),
    .need_row      (need_row),
    .need_column   (need_column),
    .merge_empty   (merge_empty),
    .center        (center),
    .patch         (patch),
    .cand_valid    (cand_valid),
    .cand_rank     (cand_rank),
    .cand_first    (cand_first),
    .cand_last     (cand_last),
    .info_row      (info_row),
    .info_parity   (info_parity),
    .info_shift    (info_shift),
    .info_hist_slot(info_hist_slot),
    .info_column   (info_column),
    .info_row_last (info_row_last)
  );

  // distance units and their lists
  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    nlm_tile_distance u_distance (
      .clk         (clk),
      .reset       (reset),
      .test_enable (test_enable),
      .center      (center),
      .patch       (patch[u]),
      .in_valid    (cand_valid[u]),
      .in_rank     (cand_rank[u]),
      .in_first    (cand_first),
      .in_last     (cand_last),
      .out_valid   (scored_valid[u]),
      .out_rank    (scored_rank[u]),
      .out_first   (scored_first[u]),
      .out_last    (scored_last[u]),
      .out_distance(scored_distance[u])
    );

    nlm_tile_sort u_sort (
      .clk        (clk),
      .reset      (reset),
      .test_enable(test_enable),
      .in_valid   (scored_valid[u]),
      .in_rank    (scored_rank[u]),
      .in_distance(scored_distance[u]),
      .in_first   (scored_first[u]),
      .list_valid (list_valid[u]),
      .list_key   (list_key[u])
    );
  end

  nlm_tile_select #(
    .UNITS(UNITS)
  ) u_select (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (test_enable),
    .list_done     (scored_last[0]),
    .list_valid    (list_valid),
    .list_key      (list_key),
    .info_row      (info_row),
    .info_parity   (info_parity),
    .info_shift    (info_shift),
    .info_hist_slot(info_hist_slot),
    .info_column   (info_column),
    .info_row_last (info_row_last),
    .merge_empty   (merge_empty),
    .sel_full      (sel_full),
    .sel_take      (sel_take),
    .sel_valid     (sel_valid),
    .sel_key       (sel_key),
    .sel_row       (sel_row),
    .sel_parity    (sel_parity),
    .sel_shift     (sel_shift),
    .sel_hist_slot (sel_hist_slot),
    .sel_column    (sel_column),
    .sel_row_last  (sel_row_last)
  );

  nlm_tile_fetch u_fetch (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (test_enable),
    .sel_full     (sel_full),
    .sel_take     (sel_take),
    .sel_valid    (sel_valid),
    .sel_key      (sel_key),
    .sel_row      (sel_row),
    .sel_parity   (sel_parity),
    .sel_shift    (sel_shift),
    .sel_hist_slot(sel_hist_slot),
    .sel_column   (sel_column),
    .sel_row_last (sel_row_last),
    .hist_wr_busy (hist_wr_busy),
    .rd_valid     (rd_valid),
    .rd_bank      (rd_bank),
    .rd_addr      (rd_addr),
    .tag_valid    (tag_valid),
    .tag_bank     (tag_bank),
    .tag_weight   (tag_weight),
    .tag_half     (tag_half),
    .tag_first    (tag_first),
    .tag_last     (tag_last),
    .recip_start  (recip_start),
    .weight_sum   (weight_sum),
    .pixel_row    (pixel_row),
    .pixel_parity (pixel_parity),
    .pixel_column (pixel_column),
    .handoff      (handoff),
    .row_finish   (row_finish)
  );

  nlm_tile_reciprocal u_reciprocal (
    .clk       (clk),
    .reset     (reset),
    .test_enable(test_enable),
    .start     (recip_start),
    .weight_sum(weight_sum),
    .clear     (handoff),
    .done      (recip_done),
    .divisor   (divisor),
    .reciprocal(reciprocal)
  );

  nlm_tile_accumulate u_accumulate (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .tag_valid   (tag_valid),
    .tag_bank    (tag_bank),
    .tag_weight  (tag_weight),
    .tag_half    (tag_half),
    .tag_first   (tag_first),
    .tag_last    (tag_last),
    .hist_rdata  (hist_rdata),
    .recip_done  (recip_done),
    .norm_release(norm_release),
    .handoff     (handoff),
    .sums        (sums)
  );

  nlm_tile_normalize u_normalize (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .handoff     (handoff),
    .sums        (sums),
    .divisor     (divisor),
    .reciprocal  (reciprocal),
    .pixel_row   (pixel_row),
    .pixel_parity(pixel_parity),
    .pixel_column(pixel_column),
    .norm_release(norm_release),
    .entry_free  (entry_free),
    .entry_start (entry_start),
    .entry_row   (entry_row),
    .entry_parity(entry_parity),
    .entry_column(entry_column),
    .write_valid (write_valid),
    .write_pair  (write_pair),
    .write_data  (write_data)
  );

  nlm_tile_result u_result (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .row_start   (row_start),
    .entry_free  (entry_free),
    .entry_start (entry_start),
    .entry_row   (entry_row),
    .entry_parity(entry_parity),
    .entry_column(entry_column),
    .write_valid (write_valid),
    .write_pair  (write_pair),
    .write_data  (write_data),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_last    (res_last),
    .res_row     (res_row),
    .res_col     (res_col),
    .res_frame   (res_frame),
    .res_ready   (res_ready)
  );

  nlm_tile_bist u_bist (
    .clk       (clk),
    .rst_n     (reset_n),
    .bist_start(bist_request),
    .bist_busy (bist_busy),
    .bist_done (bist_done),
    .bist_fail (bist_fail),
    .mem_ce    (bist_ce),
    .mem_we    (bist_we),
    .mem_addr  (bist_addr),
    .mem_data  (bist_data),
    .hist_rdata(hist_rdata),
    .sig_rdata (sig_rdata)
  );

  // bank ports: ingest writes first, the readers step around them
  for (genvar k = 0; k < 4; k++) begin : g_hist
    logic       write_hit;
    logic       read_hit;

    assign write_hit       = hist_wr_valid && (hist_wr_bank == k[1:0]);
    assign read_hit        = rd_valid && (rd_bank == k[1:0]);
    assign hist_wr_busy[k] = write_hit;

    nlm_sram_hist u_bank (
      .clk        (clk),
      .ce         (write_hit || read_hit),
      .we         (write_hit),
      .addr       (write_hit ? hist_wr_addr : rd_addr),
      .wdata      (hist_wr_data),
      .rdata      (hist_rdata[k]),
      .bist_active(bist_busy),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data)
    );
  end

  for (genvar k = 0; k < 2; k++) begin : g_sig
    logic write_hit;

    assign write_hit      = sig_wr_valid && (sig_wr_bank == k[0]);
    assign sig_wr_busy[k] = write_hit;

    nlm_sram_sig u_bank (
      .clk        (clk),
      .ce         (write_hit || sig_rd_ce[k]),
      .we         (write_hit),
      .addr       (write_hit ? sig_wr_addr : sig_rd_addr[k]),
      .wdata      (sig_wr_data),
      .rdata      (sig_rdata[k]),
      .bist_active(bist_busy),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data)
    );
  end

endmodule
