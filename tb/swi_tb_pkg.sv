// Synthetic container images, model-map learning and the defect-stream scoreboard

package swi_tb_pkg;
  import swi_model_pkg::*;

  localparam real TWO_PI = 6.28318530717958647692;

  // A defect on the container, placed by output bin and row
  typedef struct {
    int frame;
    int first_row;
    int last_row;
    real bin;
    real width;
    int value;
  } defect_t;

  // One view of the image: wall pixels and how its texture is drawn
  typedef struct {
    int first_wall;
    int last_wall;
    real texture_shift;
    real texture_scale;
    bit flat;
    bit single_wall;
  } view_shape_t;

  class swi_scene;
    view_shape_t views[VIEWS];
    defect_t defects[$];
    int noise;
    int seed;
    int background;
    int wall_value;
    bit dots;
    int dot_count;
    int dot_frame;
    int mark_pixel[$];
    int mark_value[$];

    function new();
      views[0] = '{first_wall: 20, last_wall: 321, texture_shift: 0.0, texture_scale: 1.0, flat: 0,
                   single_wall: 0};
      views[1] = '{first_wall: 361, last_wall: 662, texture_shift: 0.0, texture_scale: 1.0, flat: 0,
                   single_wall: 0};
      views[2] = '{first_wall: 702, last_wall: 1003, texture_shift: 0.0, texture_scale: 1.0, flat: 0,
                   single_wall: 0};
      noise = 2;
      seed = 1;
      background = 24;
      wall_value = 230;
      dots = 1'b0;
      dot_count = 20;
      dot_frame = -1;
    endfunction

    function void add_defect(int frame, int first_row, int last_row, real bin, real width, int value);
      defect_t defect;
      defect.frame = frame;
      defect.first_row = first_row;
      defect.last_row = last_row;
      defect.bin = bin;
      defect.width = width;
      defect.value = value;
      defects.push_back(defect);
    endfunction

    function int hash(int frame, int row, int index);
      int unsigned h;
      h = 32'(frame) * 32'd2654435761 ^ 32'(row) * 32'd40503 ^ 32'(index) * 32'd2246822519 ^ 32'(seed) * 32'd3266489917;
      h ^= h >> 15;
      h *= 32'd2246822519;
      h ^= h >> 13;
      h *= 32'd3266489917;
      h ^= h >> 16;
      return int'(h & 32'h7FFF_FFFF);
    endfunction

    function int noise_at(int frame, int row, int index);
      if (noise == 0)
        return 0;
      return (hash(frame, row, index) % (2 * noise + 1)) - noise;
    endfunction

    // Texture of the container surface at a position in output bins, periodic over the 512 bins of a turn
    function real texture(real position);
      real turn;
      turn = TWO_PI * position / 512.0;
      return 120.0 + 30.0 * $sin(40.0 * turn) + 22.0 * $sin(18.0 * turn + 1.0) + 12.0 * $sin(70.0 * turn + 2.0);
    endfunction

    function real wrap_distance(real a, real b);
      real d;
      d = a - b;
      while (d > 256.0)
        d -= 512.0;
      while (d < -256.0)
        d += 512.0;
      return (d < 0.0) ? -d : d;
    endfunction

    function int surface(int frame, int row, real position);
      real value;
      real spacing;
      value = texture(position);
      foreach (defects[n]) begin
        if ((defects[n].frame < 0 || defects[n].frame == frame) && row >= defects[n].first_row &&
            row <= defects[n].last_row && wrap_distance(position, defects[n].bin) <= defects[n].width / 2.0)
          value = real'(defects[n].value);
      end
      if (dots && (dot_frame < 0 || dot_frame == frame) && (row % 2) == 0) begin
        spacing = 512.0 / real'(dot_count);
        for (int n = 0; n < dot_count; n++)
          if (wrap_distance(position, spacing * real'(n) + 9.0) <= 1.2)
            value = 10.0;
      end
      return int'(value);
    endfunction

    function void row_pixels(int frame, int row, ref pixel_row_t pixels);
      real centre;
      real radius;
      real s;
      real angle;
      real position;
      int value;
      int start_of_view[VIEWS] = '{0, 171, 342};
      for (int i = 0; i < ROW_PIXELS; i++)
        pixels[i] = 8'(background + noise_at(frame, row, i));
      for (int view = 0; view < VIEWS; view++) begin
        if (views[view].flat)
          continue;
        centre = real'(views[view].first_wall + views[view].last_wall) / 2.0;
        radius = real'(views[view].last_wall - views[view].first_wall) / 2.0;
        for (int i = views[view].first_wall; i < views[view].last_wall && i < ROW_PIXELS; i++) begin
          if (i < 0)
            continue;
          if (views[view].single_wall) begin
            value = background + 40;
          end else if (i <= views[view].first_wall + 2 || i >= views[view].last_wall - 3) begin
            value = wall_value;
          end else begin
            s = (real'(i) - centre) / (radius * views[view].texture_scale);
            if (s > 1.0)
              s = 1.0;
            if (s < -1.0)
              s = -1.0;
            angle = $asin(s);
            position = angle * 512.0 / TWO_PI + 85.5 + real'(start_of_view[view]) + views[view].texture_shift;
            value = surface(frame, row, position);
          end
          value += noise_at(frame, row, i);
          pixels[i] = 8'(saturate(value, 0, 255));
        end
      end
      foreach (mark_pixel[n])
        pixels[mark_pixel[n]] = 8'(mark_value[n]);
    endfunction
  endclass

  // Statistics of clean rows for one model map
  class swi_map_learner;
    longint sum[8][OUT_BINS];
    longint square[8][OUT_BINS];
    int count[8];
    int variance_floor;

    function new();
      foreach (sum[h, b]) begin
        sum[h][b] = 0;
        square[h][b] = 0;
      end
      foreach (count[h])
        count[h] = 0;
      variance_floor = 36;
    endfunction

    function void add(const ref out_row_t out, input int row_index);
      int band;
      band = row_index >> 4;
      for (int b = 0; b < OUT_BINS; b++) begin
        sum[band][b] += longint'(out[b]);
        square[band][b] += longint'(out[b]) * longint'(out[b]);
      end
      count[band]++;
    endfunction

    function void build(ref map_t map);
      int mean;
      int variance;
      real average;
      bit [15:0] entry;
      foreach (map[m, a])
        map[m][a] = '0;
      for (int band = 0; band < 8; band++) begin
        for (int b = 0; b < OUT_BINS; b++) begin
          if (count[band] == 0) begin
            mean = 128;
            variance = 255;
          end else begin
            average = real'(sum[band][b]) / real'(count[band]);
            mean = int'(average + 0.5);
            variance = int'(real'(square[band][b]) / real'(count[band]) - average * average + 0.5) + 4;
          end
          if (variance < variance_floor)
            variance = variance_floor;
          if (variance > 255)
            variance = 255;
          entry = {8'(variance), 8'(mean)};
          if (map_half(b) != 0)
            map[map_macro(b)][map_word(band, b)][31:16] = entry;
          else
            map[map_macro(b)][map_word(band, b)][15:0] = entry;
        end
      end
    endfunction
  endclass

  // Learn a model map from a clean frame of a scene
  function automatic void learn_map(swi_scene scene, swi_regs_model regs, ref map_t map);
    swi_scene clean;
    swi_tracker_model tracker;
    swi_stitch_model stitch;
    swi_map_learner learner;
    pixel_row_t pixels;
    remap_row_t remapped;
    out_row_t out;
    int lost;
    clean = new();
    clean.views = scene.views;
    clean.noise = scene.noise;
    clean.seed = scene.seed + 17;
    clean.background = scene.background;
    clean.wall_value = scene.wall_value;
    tracker = new();
    tracker.reset(regs);
    stitch = new();
    learner = new();
    for (int pass = 0; pass < 2; pass++) begin
      for (int row = 0; row < FRAME_ROWS; row++) begin
        clean.row_pixels(1000 + pass, row, pixels);
        lost = tracker.update(pixels, regs);
        remap_row(pixels, tracker.centre, tracker.radius, remapped);
        stitch.start_row(regs.default_d01, regs.default_d20);
        stitch.row_output(remapped, out);
        stitch.add_row(remapped);
        if ((row % BAND_ROWS) == BAND_ROWS - 1)
          stitch.band_end();
        if (pass == 1)
          learner.add(out, row);
      end
      stitch.frame_end();
    end
    learner.build(map);
  endfunction

  // Entries of the processed-row log that the defect stream is checked against
  typedef enum int {
    LOG_ROW_SENT,
    LOG_ROW_DROPPED,
    LOG_FRAME_END
  } log_kind_t;

  class swi_log_entry;
    log_kind_t kind;
    int frame;
    int row_index;
    bit malformed;
    int compare_k;
    out_row_t out;
    int first_beat;
    longint input_end;
    longint cycle;
  endclass

  typedef struct {
    bit [31:0] data;
    bit last;
    longint cycle;
  } def_beat_t;

  // A model-map write with the cycles between which it may have taken effect
  typedef struct {
    int macro;
    int word;
    bit [31:0] value;
    longint first_cycle;
    longint last_cycle;
  } map_write_t;

  // Reset epoch: what happened between two pixel-domain resets
  class swi_epoch;
    swi_log_entry entries[$];
    def_beat_t received[$];
    bit ended_by_reset;
    bit exact;
    int lost_total;
    int records_dropped;
    bit evaluated;
    int exact_frames;
    longint beat_cycles[$];
    longint stall_start;
    int stall_entry;

    function new();
      exact_frames = 0;
      stall_start = -1;
      stall_entry = -1;
      ended_by_reset = 1'b0;
      exact = 1'b1;
      lost_total = 0;
      records_dropped = 0;
      evaluated = 1'b0;
    endfunction
  endclass

  // Checks the received defect stream of one epoch against the model
  class swi_def_scoreboard;
    string messages[$];
    map_write_t writes[$];
    int lead_beats;
    int max_hypotheses;
    int ambiguous_words;
    int hypotheses_peak;

    function new();
      lead_beats = 16;
      writes_indexed = 0;
      max_hypotheses = 512;
      ambiguous_words = 0;
      hypotheses_peak = 1;
    endfunction

    string remarks[$];

    function void note(string text);
      messages.push_back(text);
    endfunction

    function void remark(string text);
      remarks.push_back(text);
    endfunction

    function longint beat_cycle(swi_epoch epoch, int index);
      if (index < 0)
        return (epoch.beat_cycles.size() > 0) ? epoch.beat_cycles[0] - 1000 : 0;
      if (index >= epoch.beat_cycles.size())
        return 64'h7FFF_FFFF_FFFF_FFFF;
      return epoch.beat_cycles[index];
    endfunction

    // Writes of each map word, by macro * 512 + word
    int writes_of_word[int][$];
    int writes_indexed;

    function void index_writes();
      for (int n = writes_indexed; n < writes.size(); n++)
        writes_of_word[writes[n].macro * MAP_WORDS + writes[n].word].push_back(n);
      writes_indexed = writes.size();
    endfunction

    // Values that the comparator may have read for one word of a sent row
    function void word_values(int macro, int word, longint window_low, longint window_high, ref bit [31:0] values[$]);
      bit [31:0] base;
      bit found;
      int key;
      int n;
      found = 1'b0;
      values.delete();
      key = macro * MAP_WORDS + word;
      if (!writes_of_word.exists(key))
        return;
      foreach (writes_of_word[key][i]) begin
        n = writes_of_word[key][i];
        if (writes[n].last_cycle < window_low) begin
          base = writes[n].value;
          found = 1'b1;
        end
      end
      if (found)
        values.push_back(base);
      foreach (writes_of_word[key][i]) begin
        n = writes_of_word[key][i];
        if (writes[n].last_cycle >= window_low && writes[n].first_cycle <= window_high) begin
          if (!(values.size() > 0 && values[values.size() - 1] == writes[n].value))
            values.push_back(writes[n].value);
        end
      end
    endfunction

    // Every pass/fail row the comparator may have produced for a sent row
    function void fail_rows(swi_epoch epoch, swi_log_entry entry, ref fail_row_t rows[$]);
      int band;
      int word;
      longint low;
      longint high;
      bit [31:0] values[4][64][$];
      bit [31:0] choice[4][64];
      int ambiguous_macro[$];
      int ambiguous_word[$];
      int combinations;
      int pick;
      fail_row_t fail;
      string seen[string];
      string key;
      band = entry.row_index >> 4;
      for (int m = 0; m < MAP_MACROS; m++) begin
        for (int j = 0; j < 64; j++) begin
          word = 64 * band + j;
          low = beat_cycle(epoch, entry.first_beat + 2 * j - lead_beats);
          high = beat_cycle(epoch, entry.first_beat + 2 * j + 1 + lead_beats);
          // The comparator reads a row's words after the row has come in, and not long after it has left
          if (high > beat_cycle(epoch, entry.first_beat + OUT_BEATS - 1) + lead_beats)
            high = beat_cycle(epoch, entry.first_beat + OUT_BEATS - 1) + lead_beats;
          if (low < entry.input_end)
            low = entry.input_end;
          word_values(m, word, low, high, values[m][j]);
          if (values[m][j].size() == 0) begin
            note($sformatf("model map word %0d of macro %0d was never written before row %0d of frame %0d used it",
                           word, m, entry.row_index, entry.frame));
            values[m][j].push_back('0);
          end
          choice[m][j] = values[m][j][0];
          if (values[m][j].size() > 1) begin
            ambiguous_macro.push_back(m);
            ambiguous_word.push_back(j);
            ambiguous_words++;
          end
        end
      end
      combinations = 1;
      foreach (ambiguous_macro[n])
        if (combinations <= 4096)
          combinations *= values[ambiguous_macro[n]][ambiguous_word[n]].size();
      if (combinations > 4096) begin
        note($sformatf("row %0d of frame %0d: %0d map combinations, too many to enumerate", entry.row_index,
                       entry.frame, combinations));
        combinations = 4096;
      end
      rows.delete();
      for (int c = 0; c < combinations; c++) begin
        pick = c;
        foreach (ambiguous_macro[n]) begin
          choice[ambiguous_macro[n]][ambiguous_word[n]] =
              values[ambiguous_macro[n]][ambiguous_word[n]][pick % values[ambiguous_macro[n]][ambiguous_word[n]].size()];
          pick = pick / values[ambiguous_macro[n]][ambiguous_word[n]].size();
        end
        key = "";
        for (int b = 0; b < OUT_BINS; b++) begin
          fail[b] = compare_fail(int'(entry.out[b]), map_entry(choice[map_macro(b)][(b >> 3)], b), entry.compare_k);
          key = {key, fail[b] ? "1" : "0"};
        end
        if (!seen.exists(key)) begin
          seen[key] = "";
          rows.push_back(fail);
        end
      end
    endfunction

    static function bit records_agree(const ref def_item_t items[$], const ref def_beat_t received[$]);
      int r;
      r = 0;
      foreach (items[n]) begin
        if (items[n].frame_end)
          continue;
        while (r < received.size() && received[r].last)
          r++;
        if (r >= received.size())
          return 1'b1;
        if (received[r].data != items[n].record)
          return 1'b0;
        r++;
      end
      return 1'b1;
    endfunction

    // Match the received beats against one expected stream; returns the number of problems
    function int match(swi_epoch epoch, swi_cluster_model model, bit report, output int dropped_total);
      def_item_t frames[$][$];
      def_item_t ends[$];
      def_item_t current[$];
      def_beat_t records[$];
      def_item_t covered[$];
      def_item_t expected[$];
      int problems;
      int frame_index;
      int count;
      int exp_index;
      int dropped;
      bit [31:0] want;
      int start;
      int later;
      bit exact;
      problems = 0;
      dropped_total = 0;
      foreach (model.items[n]) begin
        if (model.items[n].frame_end) begin
          frames.push_back(current);
          ends.push_back(model.items[n]);
          current.delete();
        end else begin
          current.push_back(model.items[n]);
        end
      end
      frame_index = 0;
      start = 0;
      if (epoch.received.size() > 0 && epoch.received[0].last && epoch.received[0].data == ABORTED_SUMMARY)
        start = 1;
      records.delete();
      for (int r = start; r < epoch.received.size(); r++) begin
        if (!epoch.received[r].last) begin
          records.push_back(epoch.received[r]);
          continue;
        end
        if (epoch.received[r].data[31] || epoch.received[r].data[28]) begin
          problems++;
          if (report)
            note($sformatf("m_def beat at cycle %0d: summary %08h has bit 31 or 28 set in mid-epoch",
                           epoch.received[r].cycle, epoch.received[r].data));
        end
        count = int'(epoch.received[r].data[19:16]);
        // A count of 15 may stand for more frames: those that the later summaries do not cover
        if (count == 15) begin
          later = 0;
          for (int q = r + 1; q < epoch.received.size(); q++)
            if (epoch.received[q].last)
              later += int'(epoch.received[q].data[19:16]);
          if (ends.size() - frame_index - later > count)
            count = ends.size() - frame_index - later;
        end
        if (count == 0 || frame_index + count > ends.size()) begin
          problems++;
          if (report)
            note($sformatf("m_def summary at cycle %0d covers %0d frames, but only %0d frame ends are expected",
                           epoch.received[r].cycle, count, ends.size() - frame_index));
          return problems;
        end
        exact = epoch.exact || (frame_index + count <= epoch.exact_frames);
        expected.delete();
        covered.delete();
        for (int f = frame_index; f < frame_index + count; f++) begin
          foreach (frames[f][n])
            expected.push_back(frames[f][n]);
          covered.push_back(ends[f]);
          if (f > frame_index && exact && ends[f].row_processed) begin
            problems++;
            if (report)
              note($sformatf("m_def summary at cycle %0d merges frame end %0d, which followed a processed row",
                             epoch.received[r].cycle, f));
          end
        end
        // Records of the covered frames: all of them, or in order with some dropped
        exp_index = 0;
        foreach (records[n]) begin
          while (exp_index < expected.size() && expected[exp_index].record != records[n].data && !exact)
            exp_index++;
          if (exp_index >= expected.size() || expected[exp_index].record != records[n].data) begin
            problems++;
            if (report)
              note($sformatf("m_def record at cycle %0d: got %s, expected %s", records[n].cycle,
                             record_text(records[n].data, 1'b0),
                             (exp_index < expected.size()) ? record_text(expected[exp_index].record, 1'b0) :
                             "no further record before the summary"));
            return problems;
          end
          exp_index++;
        end
        dropped = expected.size() - records.size();
        if (exact && dropped != 0) begin
          problems++;
          if (report)
            note($sformatf("m_def summary at cycle %0d: %0d records of its frames are missing, first %s",
                           epoch.received[r].cycle, dropped,
                           record_text(expected[records.size()].record, 1'b0)));
          return problems;
        end
        dropped_total += dropped;
        want = merge_summaries(covered, dropped);
        if (epoch.received[r].data != want) begin
          problems++;
          if (report)
            note($sformatf("m_def summary at cycle %0d: got %s, expected %s", epoch.received[r].cycle,
                           record_text(epoch.received[r].data, 1'b1), record_text(want, 1'b1)));
        end
        frame_index += count;
        records.delete();
      end
      // What is left: records of a frame that had not ended, and summaries still owed
      expected.delete();
      if (frame_index < frames.size()) begin
        foreach (frames[frame_index][n])
          expected.push_back(frames[frame_index][n]);
      end else begin
        foreach (current[n])
          expected.push_back(current[n]);
      end
      foreach (records[n]) begin
        if (n >= expected.size() || expected[n].record != records[n].data) begin
          problems++;
          if (report)
            note($sformatf("m_def record at cycle %0d after the last summary: got %s, expected %s",
                           records[n].cycle, record_text(records[n].data, 1'b0),
                           (n < expected.size()) ? record_text(expected[n].record, 1'b0) : "nothing"));
          return problems;
        end
      end
      if (!epoch.ended_by_reset && frame_index < ends.size()) begin
        problems++;
        if (report)
          note($sformatf("m_def: %0d frame summaries never arrived (first owed: frame end %0d, %0d records)",
                         ends.size() - frame_index, frame_index, frames[frame_index].size()));
      end else if (!epoch.ended_by_reset && epoch.exact && records.size() != expected.size()) begin
        problems++;
        if (report)
          note($sformatf("m_def: %0d records of the frame still open never arrived, first %s",
                         expected.size() - records.size(), record_text(expected[records.size()].record, 1'b0)));
      end
      return problems;
    endfunction

    // While m_def is held off from an empty FIFO, what enters the FIFO follows from the order of records and
    // summaries alone. The depth behind the FIFO (skid buffer and read stage) is not specified, so every small
    // extra depth is tried.
    function int check_stall(swi_epoch epoch, swi_cluster_model model, int stall_items);
      def_item_t queued[$];
      def_beat_t after[$];
      bit [31:0] out_data[$];
      bit out_last[$];
      def_item_t held[$];
      def_item_t frame_items[$];
      int received_before;
      int start;
      int consumed;
      int occupied;
      int capacity;
      int frame_drops;
      int held_drops;
      int matched_depth;
      int first_bad;
      string detail;
      start = (epoch.received.size() > 0 && epoch.received[0].data == ABORTED_SUMMARY) ? 1 : 0;
      received_before = 0;
      for (int r = start; r < epoch.received.size(); r++)
        if (epoch.received[r].cycle < epoch.stall_start)
          received_before++;
      // Items received before the stall: each record or single-frame summary stands for one model item
      consumed = 0;
      for (int r = start; r < start + received_before; r++) begin
        while (consumed < model.items.size() && !epoch.received[r].last && model.items[consumed].frame_end)
          consumed++;
        consumed++;
      end
      for (int n = consumed; n < stall_items && n < model.items.size(); n++)
        queued.push_back(model.items[n]);
      for (int r = start + received_before; r < epoch.received.size(); r++)
        after.push_back(epoch.received[r]);
      matched_depth = -1;
      detail = "";
      for (int extra = 0; extra <= 8 && matched_depth < 0; extra++) begin
        capacity = 256 + extra;
        occupied = 0;
        frame_drops = 0;
        held_drops = 0;
        out_data.delete();
        out_last.delete();
        held.delete();
        foreach (queued[n]) begin
          if (!queued[n].frame_end) begin
            if (held.size() == 0 && occupied <= capacity - 2) begin
              out_data.push_back(queued[n].record);
              out_last.push_back(1'b0);
              occupied++;
            end else begin
              frame_drops++;
            end
          end else if (held.size() > 0) begin
            held.push_back(queued[n]);
            held_drops += frame_drops;
            frame_drops = 0;
          end else if (occupied <= capacity - 1) begin
            frame_items.delete();
            frame_items.push_back(queued[n]);
            out_data.push_back(merge_summaries(frame_items, frame_drops));
            out_last.push_back(1'b1);
            occupied++;
            frame_drops = 0;
          end else begin
            held.push_back(queued[n]);
            held_drops = frame_drops;
            frame_drops = 0;
          end
        end
        first_bad = -1;
        foreach (out_data[n]) begin
          if (n >= after.size() || after[n].data != out_data[n] || after[n].last != out_last[n]) begin
            first_bad = n;
            break;
          end
        end
        if (held.size() > 0 && first_bad < 0) begin
          if (out_data.size() >= after.size() || !after[out_data.size()].last ||
              after[out_data.size()].data != merge_summaries(held, held_drops))
            first_bad = out_data.size();
        end
        if (first_bad < 0)
          matched_depth = extra;
        else if (extra == 2)
          detail = $sformatf("item %0d after the stall began: got %s, expected %s", first_bad,
                             (first_bad < after.size()) ? record_text(after[first_bad].data, after[first_bad].last) :
                             "nothing",
                             (first_bad < out_data.size()) ? record_text(out_data[first_bad], out_last[first_bad]) :
                             record_text(merge_summaries(held, held_drops), 1'b1));
      end
      if (matched_depth < 0) begin
        note({"m_def during the stall fits no FIFO of 256 entries plus 0 to 8 downstream (shown for 2): ", detail});
        return 1;
      end
      remark($sformatf("m_def during the stall fits 256 FIFO entries plus %0d downstream, %0d items in the stall",
                     matched_depth, queued.size()));
      return 0;
    endfunction

    // Run the clusterer over the log, keeping every reading the map writes allow
    function int evaluate(swi_epoch epoch);
      swi_cluster_model hypotheses[$];
      swi_cluster_model next[$];
      swi_cluster_model candidate;
      swi_cluster_model first;
      fail_row_t alternatives[$];
      bit frame_dropped;
      string seen[string];
      string key;
      int problems;
      int best;
      int dropped;
      int stall_items;
      index_writes();
      stall_items = -1;
      candidate = new();
      hypotheses.push_back(candidate);
      frame_dropped = 1'b0;
      foreach (epoch.entries[e]) begin
        if (e == epoch.stall_entry && hypotheses.size() == 1)
          stall_items = hypotheses[0].items.size();
        case (epoch.entries[e].kind)
          LOG_ROW_DROPPED:
            frame_dropped = 1'b1;
          LOG_FRAME_END: begin
            foreach (hypotheses[h])
              hypotheses[h].frame_end(frame_dropped, epoch.entries[e].malformed);
            frame_dropped = 1'b0;
          end
          default: begin
            fail_rows(epoch, epoch.entries[e], alternatives);
            next.delete();
            seen.delete();
            first = null;
            foreach (hypotheses[h]) begin
              foreach (alternatives[a]) begin
                candidate = new();
                candidate.copy_from(hypotheses[h]);
                candidate.process_row(alternatives[a], epoch.entries[e].row_index);
                if (first == null)
                  first = candidate;
                if (epoch.exact && (alternatives.size() > 1 || hypotheses.size() > 1)) begin
                  if (!records_agree(candidate.items, epoch.received))
                    continue;
                  key = candidate.signature();
                  if (seen.exists(key))
                    continue;
                  seen[key] = "";
                end
                next.push_back(candidate);
              end
            end
            if (next.size() == 0) begin
              note($sformatf("m_def: no reading of the model map explains the records after row %0d of frame %0d",
                             epoch.entries[e].row_index, epoch.entries[e].frame));
              next.push_back(first);
            end
            if (next.size() > max_hypotheses) begin
              note($sformatf("m_def: %0d readings after row %0d, keeping %0d", next.size(),
                             epoch.entries[e].row_index, max_hypotheses));
              while (next.size() > max_hypotheses)
                void'(next.pop_back());
            end
            if (next.size() > hypotheses_peak)
              hypotheses_peak = next.size();
            hypotheses = next;
          end
        endcase
      end
      best = -1;
      foreach (hypotheses[h]) begin
        problems = match(epoch, hypotheses[h], 1'b0, dropped);
        if (problems == 0) begin
          best = h;
          break;
        end
      end
      epoch.evaluated = 1'b1;
      if (best < 0) begin
        problems = match(epoch, hypotheses[0], 1'b1, dropped);
        epoch.lost_total = hypotheses[0].total_lost;
        epoch.records_dropped = dropped;
        return (problems > 0) ? problems : 1;
      end
      problems = match(epoch, hypotheses[best], 1'b0, dropped);
      epoch.lost_total = hypotheses[best].total_lost;
      epoch.records_dropped = dropped;
      if (epoch.stall_start >= 0) begin
        if (epoch.stall_entry == epoch.entries.size() && hypotheses.size() == 1)
          stall_items = hypotheses[0].items.size();
        if (stall_items < 0) begin
          note("the stall of m_def has no end in the row log");
          return 1;
        end
        return check_stall(epoch, hypotheses[best], stall_items);
      end
      return 0;
    endfunction
  endclass

endpackage
