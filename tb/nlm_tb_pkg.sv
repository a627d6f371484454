// NLM testbench classes
package nlm_tb_pkg;
  import nlm_model_pkg::*;

  typedef enum int {
    MODE_DENOISE,
    MODE_RAW,
    MODE_EITHER
  } frame_mode_t;

  typedef bit [63:0] beat_t;

  // Cycles from a tile's row start to the release of the row's first result
  localparam int RELEASE_CYCLES = 192;

  function automatic string mode_name(frame_mode_t mode);
    case (mode)
      MODE_DENOISE: return "denoised";
      MODE_RAW: return "raw";
      default: return "undecided";
    endcase
  endfunction

  // FRAME_ROWS as the core uses it
  function automatic int effective_rows(int value);
    value = value & 8'hff;
    if (value == 0 || value > MAX_ROWS) return MAX_ROWS;
    return value;
  endfunction

  // One frame as the input accepted it
  class tb_frame;
    int number;
    bit parity;
    frame_mode_t mode;
    int rows_limit;
    int shift;
    nlm_image image;
    bit accepted[];
    bit received[];
    longint out_cycle[];
    longint row_first_cycle[];
    longint row_last_cycle[];
    int complete_rows;
    int histograms;
    int received_count;
    int strip_last[8];
    bit ended;
    bit cut;
    bit retired;
    bit measure_flag;

    function new(int number, bit parity, frame_mode_t mode, int rows_limit, int shift);
      this.number = number;
      this.parity = parity;
      this.mode = mode;
      this.rows_limit = rows_limit;
      this.shift = shift;
      image = new(rows_limit);
      accepted = new[rows_limit * COLUMNS];
      received = new[rows_limit * COLUMNS];
      out_cycle = new[rows_limit * COLUMNS];
      row_first_cycle = new[rows_limit];
      row_last_cycle = new[rows_limit];
      foreach (strip_last[t]) strip_last[t] = -1;
    endfunction

    function int last_known_row();
      return complete_rows - 1;
    endfunction

    // Histograms that the design owes for this frame so far
    function bit owed(int row, int col);
      int index = row * COLUMNS + col;
      if (received[index]) return 0;
      if (mode == MODE_RAW) return accepted[index];
      if (mode == MODE_DENOISE) return row < complete_rows && (ended || row + 4 <= last_known_row());
      return 0;
    endfunction

    function string name();
      return $sformatf("frame %0d (parity %0d, %s, %0d rows, shift %0d)", number, parity, mode_name(mode),
                       rows_limit, shift);
    endfunction
  endclass

  // Input framing rules and output scoreboard
  class tb_checker;
    tb_frame frames[$];
    tb_frame open;
    int frame_count;
    bit next_parity;

    // values the core takes at the next frame start
    frame_mode_t next_mode;
    int next_rows;
    int next_shift;

    // input position
    int beat;
    int column;
    int row;
    beat_t pending[4];

    // abort in progress: beats still go to the open frame, which is cut
    bit aborting;

    // tallies
    int errors;
    int error_prints;
    int discards;
    int checked;
    int zero_completions;
    int unexpected;
    int raw_seen;
    int denoised_seen;
    longint release_margin;

    // workload figures
    bit measure;

    function new();
      next_mode = MODE_RAW;
      next_rows = MAX_ROWS;
      next_shift = 2;
      error_prints = 20;
      release_margin = -1;
      reset_input();
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= error_prints) $display("[%0t] ERROR %s", $time, text);
    endfunction

    function void reset_input();
      open = null;
      beat = 0;
      column = 0;
      row = 0;
      next_parity = 0;
      aborting = 0;
    endfunction

    // A core reset loses everything in flight
    function void core_reset();
      foreach (frames[i]) retire(frames[i]);
      frames.delete();
      reset_input();
    endfunction

    function void retire(tb_frame frame);
      frame.retired = 1;
      frame.image = null;
    endfunction

    function void end_frame();
      if (open == null) return;
      open.ended = 1;
      open.image.set_last_row(open.complete_rows - 1);
      open = null;
    endfunction

    function void start_frame();
      tb_frame frame;
      end_frame();

      // an older cut frame of the same parity can no longer be told apart
      foreach (frames[i]) begin
        if (!frames[i].retired && frames[i].parity == next_parity && frames[i].cut) retire(frames[i]);
      end

      frame = new(frame_count, next_parity, next_mode, next_rows, next_shift);
      frame.measure_flag = measure;
      frame_count++;
      next_parity = !next_parity;
      frames.push_back(frame);
      open = frame;
      beat = 0;
      column = 0;
      row = 0;
    endfunction

    function void discard();
      discards++;
    endfunction

    // Accepted input beat
    function void accept_beat(beat_t data, bit sof, longint cycle);
      if (sof && open != null && beat != 0 && !aborting) begin
        end_frame();
        discard();
        return;
      end
      if (sof && !aborting) start_frame();
      if (open == null) begin
        discard();
        return;
      end

      if (beat == 0 && column == 0) open.row_first_cycle[row] = cycle;
      pending[beat] = data;
      beat++;
      if (beat < 4) return;

      // complete histogram
      beat = 0;
      open.image.set(row, column, {pending[3], pending[2], pending[1], pending[0]});
      open.accepted[row * COLUMNS + column] = 1;
      open.histograms++;
      column++;
      if (column < COLUMNS) return;

      // complete row
      open.row_last_cycle[row] = cycle;
      column = 0;
      row++;
      open.complete_rows = row;
      if (row == open.rows_limit) end_frame();
    endfunction

    function void abort_begin();
      foreach (frames[i]) frames[i].cut = 1;
      aborting = 1;
    endfunction

    function void abort_end();
      aborting = 0;
      end_frame();
    endfunction

    function bit data_matches(beat_t beats[4], hist_t expected, bit cut, output bit zero_completed);
      int good = 0;
      zero_completed = 0;
      while (good < 4 && beats[good] == beat_of(expected, good)) good++;
      if (good == 4) return 1;
      if (!cut || good == 0) return 0;
      for (int k = good; k < 4; k++) begin
        if (beats[k] != 0) return 0;
      end
      zero_completed = 1;
      return 1;
    endfunction

    function string describe(beat_t beats[4], hist_t expected);
      for (int k = 0; k < 4; k++) begin
        if (beats[k] != beat_of(expected, k)) begin
          return $sformatf("first failing beat %0d: got %016h, expected %016h", k, beats[k], beat_of(expected, k));
        end
      end
      return "all beats equal";
    endfunction

    // A row starts no earlier than the input completes row r + 4, or the frame's last row, and its first
    // result leaves no earlier than RELEASE_CYCLES after that start.
    function void check_release(tb_frame frame, int out_row, int out_col, longint first_cycle);
      int gate_row = out_row + 4;
      longint margin;
      if (frame.ended && gate_row > frame.complete_rows - 1) gate_row = frame.complete_rows - 1;
      margin = first_cycle - frame.row_last_cycle[gate_row] - RELEASE_CYCLES;
      if (margin < 0) begin
        fail($sformatf("%s: row %0d column %0d left %0d cycles after row %0d was complete, before the release at %0d",
                       frame.name(), out_row, out_col, first_cycle - frame.row_last_cycle[gate_row], gate_row,
                       RELEASE_CYCLES));
      end
      if (release_margin < 0 || margin < release_margin) release_margin = margin;
    endfunction

    // An output histogram: find the frame that expects it
    function void check_output(beat_t beats[4], bit parity, int out_row, int out_col, bit raw, longint cycle,
                               longint first_cycle);
      string first_problem = "";
      checked++;
      if (raw) raw_seen++;
      else denoised_seen++;
      if (out_col >= COLUMNS) begin
        fail($sformatf("output column %0d out of range (row %0d, parity %0d)", out_col, out_row, parity));
        return;
      end

      foreach (frames[i]) begin
        tb_frame frame = frames[i];
        int index;
        hist_t expected;
        bit zero_completed;
        if (frame.retired || frame.parity != parity) continue;
        if (frame.mode == MODE_RAW && !raw) continue;
        if (frame.mode == MODE_DENOISE && raw) continue;
        if (out_row >= frame.rows_limit) continue;
        index = out_row * COLUMNS + out_col;
        if (frame.received[index]) continue;

        if (raw) begin
          if (!frame.accepted[index]) continue;
          expected = frame.image.get(out_row, out_col);
        end else begin
          if (out_row >= frame.complete_rows) continue;
          if (!frame.ended && out_row + 4 > frame.last_known_row()) begin
            if (first_problem == "") begin
              first_problem = $sformatf("%s: row %0d column %0d left before row %0d was complete", frame.name(), out_row,
                                        out_col, out_row + 4);
            end
            continue;
          end
          frame.image.set_last_row(frame.complete_rows - 1);
          expected = frame.image.denoise(out_row, out_col, frame.shift);
        end

        if (!data_matches(beats, expected, frame.cut, zero_completed)) begin
          if (first_problem == "") begin
            first_problem = $sformatf("%s row %0d column %0d raw %0d: %s", frame.name(), out_row, out_col, raw,
                                      describe(beats, expected));
          end
          continue;
        end

        // match; a tile sends its strip in raster order
        if (!raw) begin
          int strip = out_col / 40;
          if (index < frame.strip_last[strip]) begin
            fail($sformatf("%s: row %0d column %0d left after row %0d column %0d of the same strip", frame.name(),
                           out_row, out_col, frame.strip_last[strip] / COLUMNS, frame.strip_last[strip] % COLUMNS));
          end
          frame.strip_last[strip] = index;
          check_release(frame, out_row, out_col, first_cycle);
        end
        if (zero_completed) zero_completions++;
        if (frame.mode == MODE_EITHER) frame.mode = raw ? MODE_RAW : MODE_DENOISE;
        frame.received[index] = 1;
        frame.received_count++;
        frame.out_cycle[index] = cycle;
        retire_if_done(frame);
        return;
      end

      unexpected++;
      if (first_problem == "") begin
        first_problem = $sformatf("no frame expects row %0d column %0d raw %0d parity %0d (duplicate or stray)",
                                  out_row, out_col, raw, parity);
      end
      fail(first_problem);
    endfunction

    function int missing_of(tb_frame frame);
      int eligible;
      if (frame.retired || frame.cut) return 0;

      // an undecided frame owes the smaller of its raw and denoised sets
      if (frame.mode == MODE_EITHER) begin
        if (!frame.ended) return 0;
        eligible = frame.complete_rows * COLUMNS;
        return (frame.histograms < eligible) ? frame.histograms : eligible;
      end
      if (frame.mode == MODE_RAW) return frame.histograms - frame.received_count;
      eligible = frame.ended ? frame.complete_rows : frame.complete_rows - 4;
      if (eligible < 0) eligible = 0;
      return eligible * COLUMNS - frame.received_count;
    endfunction

    function void retire_if_done(tb_frame frame);
      if (frame.ended && !frame.cut && missing_of(frame) == 0 && (frame.mode != MODE_EITHER || frame.histograms == 0)) begin
        retire(frame);
      end
    endfunction

    // Histograms still owed by the design
    function int outstanding();
      int count = 0;
      foreach (frames[i]) count += missing_of(frames[i]);
      return count;
    endfunction

    function void final_check();
      foreach (frames[i]) begin
        tb_frame frame = frames[i];
        int missing = missing_of(frame);
        int first_row = -1;
        int first_col = -1;
        if (missing == 0) continue;
        for (int index = 0; index < frame.rows_limit * COLUMNS && first_row < 0; index++) begin
          if (frame.mode == MODE_EITHER || frame.owed(index / COLUMNS, index % COLUMNS)) begin
            first_row = index / COLUMNS;
            first_col = index % COLUMNS;
          end
        end
        fail($sformatf("%s: %0d histograms never arrived, the first at row %0d column %0d", frame.name(), missing,
                       first_row, first_col));
      end
    endfunction

    // Latest frame that the input opened
    function tb_frame last_frame();
      if (frames.size() == 0) return null;
      return frames[$];
    endfunction
  endclass

endpackage
