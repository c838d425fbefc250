// Untimed reference model of Biarritz-SWI, written from the specification

package swi_model_pkg;

  localparam int ROW_PIXELS = 1024;
  localparam int ROW_BEATS = 256;
  localparam int FRAME_ROWS = 128;
  localparam int BAND_ROWS = 16;
  localparam int VIEWS = 3;
  localparam int VIEW_BINS = 200;
  localparam int REMAP_BINS = VIEWS * VIEW_BINS;
  localparam int OUT_BINS = 512;
  localparam int OUT_BEATS = 128;
  localparam int MAP_MACROS = 4;
  localparam int MAP_WORDS = 512;
  localparam int CLUSTERS = 16;
  localparam int OFFSET_MAX = 8;
  localparam int OFFSETS = 2 * OFFSET_MAX + 1;
  localparam int SEAM_WIDTH = 12;
  localparam int RADIUS_LIMIT = 160;
  localparam int X_MAX = 16368;

  typedef byte unsigned pixel_row_t[ROW_PIXELS];
  typedef byte unsigned remap_row_t[REMAP_BINS];
  typedef byte unsigned out_row_t[OUT_BINS];
  typedef bit fail_row_t[OUT_BINS];
  typedef bit [31:0] map_t[MAP_MACROS][MAP_WORDS];

  // Register addresses
  localparam int ADDR_ID = 'h000;
  localparam int ADDR_TRACK_THRESHOLD = 'h008;
  localparam int ADDR_TRACK_GAIN = 'h00C;
  localparam int ADDR_RADIUS_MAX = 'h010;
  localparam int ADDR_COMPARE_K = 'h014;
  localparam int ADDR_STITCH_DEFAULT = 'h018;
  localparam int ADDR_VIEW_WINDOW = 'h020;
  localparam int ADDR_VIEW_INIT = 'h030;
  localparam int ADDR_VIEW_STATE = 'h040;
  localparam int ADDR_STITCH_STATE = 'h050;
  localparam int ADDR_ROWS_DROPPED = 'h060;
  localparam int ADDR_ROWS_MALFORMED = 'h064;
  localparam int ADDR_ROWS_DISCARDED = 'h068;
  localparam int ADDR_RECORDS_DROPPED = 'h06C;
  localparam int ADDR_CLUSTERS_LOST = 'h070;
  localparam int ADDR_WALLS_LOST = 'h074;
  localparam int ADDR_FRAMES = 'h078;
  localparam int ADDR_MODEL_MAP = 'h2000;

  localparam bit [31:0] ID_VALUE = 32'h5357_4901;
  localparam bit [31:0] ABORTED_SUMMARY = 32'h8000_0000;

  // Seam blend weights for positions 0 to 11
  function automatic int seam_weight(int position);
    int weights[SEAM_WIDTH] = '{1, 2, 3, 5, 6, 7, 9, 10, 11, 13, 14, 15};
    return weights[position];
  endfunction

  function automatic int sine_rom(int index);
    real angle;
    angle = (real'(index) + 0.5) * 3.14159265358979323846 / 256.0;
    return int'($floor(65536.0 * $sin(angle) + 0.5));
  endfunction

  function automatic int saturate(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int abs_int(int value);
    return (value < 0) ? -value : value;
  endfunction

  // Arithmetic shift right, rounding towards minus infinity
  function automatic int shift_signed(int value, int amount);
    return value >>> amount;
  endfunction

  function automatic int signed5(bit [4:0] field);
    return (field[4]) ? int'(field) - 32 : int'(field);
  endfunction

  // Model-map entry of band h and output bin b
  function automatic int map_macro(int bin);
    return bin & 3;
  endfunction

  function automatic int map_word(int band, int bin);
    return 64 * band + (bin >> 3);
  endfunction

  function automatic int map_half(int bin);
    return (bin >> 2) & 1;
  endfunction

  function automatic bit [15:0] map_entry(bit [31:0] word, int bin);
    return (map_half(bin) != 0) ? word[31:16] : word[15:0];
  endfunction

  function automatic bit compare_fail(int value, bit [15:0] entry, int k);
    int mean;
    int variance;
    longint difference;
    mean = int'(entry[7:0]);
    variance = int'(entry[15:8]);
    difference = longint'(value - mean);
    return (16 * difference * difference) > longint'(k) * longint'(variance);
  endfunction

  // Records and summaries
  function automatic bit [31:0] record_word(int first_bin, int last_bin, int first_row, int last_row);
    bit [31:0] word;
    word[8:0] = 9'(first_bin);
    word[17:9] = 9'(last_bin);
    word[24:18] = 7'(first_row);
    word[31:25] = 7'(last_row);
    return word;
  endfunction

  function automatic bit [31:0] summary_word(int records_dropped, int frames, int clusters_lost,
                                             bit row_dropped, bit malformed);
    bit [31:0] word;
    word = '0;
    word[15:0] = 16'(saturate(records_dropped, 0, 65535));
    word[19:16] = 4'(saturate(frames, 0, 15));
    word[27:20] = 8'(saturate(clusters_lost, 0, 255));
    word[29] = row_dropped;
    word[30] = malformed;
    return word;
  endfunction

  function automatic string record_text(bit [31:0] word, bit last);
    if (last)
      return $sformatf("summary %08h (dropped %0d frames %0d lost %0d row-dropped %0d malformed %0d aborted %0d)",
                       word, word[15:0], word[19:16], word[27:20], word[29], word[30], word[31]);
    return $sformatf("record %08h (bins %0d..%0d rows %0d..%0d)", word, word[8:0], word[17:9], word[24:18],
                     word[31:25]);
  endfunction

  // Register file
  class swi_regs_model;
    bit [7:0] threshold;
    bit [2:0] gain;
    bit [7:0] radius_max;
    bit [7:0] compare_k;
    int default_d01;
    int default_d20;
    bit [9:0] window_start[VIEWS];
    bit [9:0] window_end[VIEWS];
    bit [13:0] init_centre[VIEWS];
    bit [11:0] init_radius[VIEWS];
    bit init_written[VIEWS];

    function new();
      reset();
    endfunction

    function void reset();
      threshold = 8'h20;
      gain = 3'd2;
      radius_max = 8'hA0;
      compare_k = 8'h40;
      default_d01 = 0;
      default_d20 = 0;
      window_start = '{10'd16, 10'd357, 10'd698};
      window_end = '{10'd325, 10'd666, 10'd1007};
      init_centre = '{14'h0AA8, 14'h1FF8, 14'h3548};
      init_radius = '{12'h960, 12'h960, 12'h960};
      init_written = '{0, 0, 0};
    endfunction

    function void copy_from(swi_regs_model other);
      threshold = other.threshold;
      gain = other.gain;
      radius_max = other.radius_max;
      compare_k = other.compare_k;
      default_d01 = other.default_d01;
      default_d20 = other.default_d20;
      window_start = other.window_start;
      window_end = other.window_end;
      init_centre = other.init_centre;
      init_radius = other.init_radius;
      init_written = other.init_written;
    endfunction

    function bit is_counter(int address);
      return address >= ADDR_ROWS_DROPPED && address <= ADDR_FRAMES;
    endfunction

    function bit is_map(int address);
      return address >= ADDR_MODEL_MAP && address < ADDR_MODEL_MAP + 4 * MAP_MACROS * MAP_WORDS;
    endfunction

    // Whether an address is in the register map and may be written
    function bit decode(int address, bit write, output bit error);
      int word_address;
      word_address = address & 'h3FFC;
      error = 1'b0;
      if (is_map(word_address))
        return 1'b1;
      case (word_address)
        ADDR_TRACK_THRESHOLD, ADDR_TRACK_GAIN, ADDR_RADIUS_MAX, ADDR_COMPARE_K, ADDR_STITCH_DEFAULT,
        ADDR_VIEW_WINDOW, ADDR_VIEW_WINDOW + 4, ADDR_VIEW_WINDOW + 8,
        ADDR_VIEW_INIT, ADDR_VIEW_INIT + 4, ADDR_VIEW_INIT + 8:
          return 1'b1;
        ADDR_ID, ADDR_VIEW_STATE, ADDR_VIEW_STATE + 4, ADDR_VIEW_STATE + 8, ADDR_STITCH_STATE: begin
          error = write;
          return 1'b1;
        end
        default: begin
          if (is_counter(word_address))
            return 1'b1;
          error = 1'b1;
          return 1'b0;
        end
      endcase
    endfunction

    // Write of a configuration register; returns the view whose load it arms, or -1
    function int write(int address, bit [31:0] data);
      int word_address;
      int view;
      word_address = address & 'h3FFC;
      case (word_address)
        ADDR_TRACK_THRESHOLD: threshold = data[7:0];
        ADDR_TRACK_GAIN: gain = data[2:0];
        ADDR_RADIUS_MAX: radius_max = (data[7:0] > RADIUS_LIMIT) ? 8'(RADIUS_LIMIT) : data[7:0];
        ADDR_COMPARE_K: compare_k = data[7:0];
        ADDR_STITCH_DEFAULT: begin
          default_d01 = saturate(signed5(data[4:0]), -OFFSET_MAX, OFFSET_MAX);
          default_d20 = saturate(signed5(data[12:8]), -OFFSET_MAX, OFFSET_MAX);
        end
        ADDR_VIEW_WINDOW, ADDR_VIEW_WINDOW + 4, ADDR_VIEW_WINDOW + 8: begin
          view = (word_address - ADDR_VIEW_WINDOW) / 4;
          window_start[view] = data[9:0];
          window_end[view] = data[25:16];
        end
        ADDR_VIEW_INIT, ADDR_VIEW_INIT + 4, ADDR_VIEW_INIT + 8: begin
          view = (word_address - ADDR_VIEW_INIT) / 4;
          init_centre[view] = data[13:0];
          init_radius[view] = data[27:16];
          return view;
        end
        default: ;
      endcase
      return -1;
    endfunction

    function bit [31:0] read_config(int address);
      int word_address;
      int view;
      bit [31:0] data;
      word_address = address & 'h3FFC;
      data = '0;
      case (word_address)
        ADDR_ID: data = ID_VALUE;
        ADDR_TRACK_THRESHOLD: data[7:0] = threshold;
        ADDR_TRACK_GAIN: data[2:0] = gain;
        ADDR_RADIUS_MAX: data[7:0] = radius_max;
        ADDR_COMPARE_K: data[7:0] = compare_k;
        ADDR_STITCH_DEFAULT: begin
          data[4:0] = 5'(default_d01);
          data[12:8] = 5'(default_d20);
        end
        ADDR_VIEW_WINDOW, ADDR_VIEW_WINDOW + 4, ADDR_VIEW_WINDOW + 8: begin
          view = (word_address - ADDR_VIEW_WINDOW) / 4;
          data[9:0] = window_start[view];
          data[25:16] = window_end[view];
        end
        ADDR_VIEW_INIT, ADDR_VIEW_INIT + 4, ADDR_VIEW_INIT + 8: begin
          view = (word_address - ADDR_VIEW_INIT) / 4;
          data[13:0] = init_centre[view];
          data[27:16] = init_radius[view];
        end
        default: ;
      endcase
      return data;
    endfunction
  endclass

  // Edge tracker
  class swi_tracker_model;
    int centre[VIEWS];
    int radius[VIEWS];
    bit lost[VIEWS];
    bit armed[VIEWS];
    int first_wall[VIEWS];
    int last_wall[VIEWS];

    function void reset(swi_regs_model regs);
      for (int view = 0; view < VIEWS; view++) begin
        centre[view] = int'(regs.init_centre[view]);
        radius[view] = int'(regs.init_radius[view]);
        lost[view] = 1'b0;
        armed[view] = 1'b0;
        first_wall[view] = -1;
        last_wall[view] = -1;
      end
    endfunction

    function void arm(int view);
      armed[view] = 1'b1;
    endfunction

    function void copy_from(swi_tracker_model other);
      centre = other.centre;
      radius = other.radius;
      lost = other.lost;
      armed = other.armed;
      first_wall = other.first_wall;
      last_wall = other.last_wall;
    endfunction

    // One view's state taken from another model
    function void take_view(swi_tracker_model other, int view);
      centre[view] = other.centre[view];
      radius[view] = other.radius[view];
      lost[view] = other.lost[view];
      armed[view] = other.armed[view];
      first_wall[view] = other.first_wall[view];
      last_wall[view] = other.last_wall[view];
    endfunction

    // Update of one good row; returns the number of views whose walls were lost
    function int update(const ref pixel_row_t pixels, input swi_regs_model regs);
      int lost_views;
      int first;
      int last;
      int gradient;
      int measured_centre;
      int measured_radius;
      int radius_limit;
      lost_views = 0;
      radius_limit = 16 * int'(regs.radius_max);
      for (int view = 0; view < VIEWS; view++) begin
        first = -1;
        last = -1;
        for (int i = int'(regs.window_start[view]); i <= int'(regs.window_end[view]); i++) begin
          if (i < 1 || i >= ROW_PIXELS)
            continue;
          gradient = abs_int(int'(pixels[i]) - int'(pixels[i - 1]));
          if (gradient >= int'(regs.threshold)) begin
            if (first < 0)
              first = i;
            last = i;
          end
        end
        first_wall[view] = first;
        last_wall[view] = last;
        lost[view] = (first < 0) || (first == last);
        if (lost[view])
          lost_views++;
        if (armed[view]) begin
          centre[view] = int'(regs.init_centre[view]);
          radius[view] = int'(regs.init_radius[view]);
          armed[view] = 1'b0;
        end else if (!lost[view]) begin
          measured_centre = (first + last) * 8;
          measured_radius = (last - first) * 8;
          if (measured_radius > radius_limit)
            measured_radius = radius_limit;
          centre[view] = centre[view] + shift_signed(measured_centre - centre[view], int'(regs.gain));
          radius[view] = radius[view] + shift_signed(measured_radius - radius[view], int'(regs.gain));
          if (radius[view] > radius_limit)
            radius[view] = radius_limit;
        end
      end
      return lost_views;
    endfunction

    // One view's state as VIEWv_STATE shows it; the walls behind it are not known
    function void load_state_word(int view, bit [31:0] word);
      centre[view] = int'(word[13:0]);
      radius[view] = int'(word[27:16]);
      lost[view] = word[31];
      first_wall[view] = -1;
      last_wall[view] = -1;
    endfunction

    function bit [31:0] state_word(int view);
      bit [31:0] word;
      word = '0;
      word[13:0] = 14'(centre[view]);
      word[27:16] = 12'(radius[view]);
      word[31] = lost[view];
      return word;
    endfunction
  endclass

  // Remap of one row into three views of 200 bins
  function automatic void remap_row(const ref pixel_row_t pixels, input int centre[VIEWS], input int radius[VIEWS],
                                    ref remap_row_t remapped);
    int rom_value;
    int offset;
    int x;
    int index;
    int fraction;
    int next;
    for (int view = 0; view < VIEWS; view++) begin
      for (int j = 0; j < VIEW_BINS; j++) begin
        rom_value = (j >= 100) ? sine_rom(j - 100) : sine_rom(99 - j);
        offset = (saturate(radius[view], 0, 16 * RADIUS_LIMIT) * rom_value + 32768) >>> 16;
        x = (j >= 100) ? centre[view] + offset : centre[view] - offset;
        x = saturate(x, 0, X_MAX);
        index = x >> 4;
        fraction = x & 15;
        next = (index + 1 > ROW_PIXELS - 1) ? ROW_PIXELS - 1 : index + 1;
        remapped[VIEW_BINS * view + j] = 8'((int'(pixels[index]) * (16 - fraction) + int'(pixels[next]) * fraction + 8)
                                         >> 4);
      end
    end
  endfunction

  // Stitcher
  class swi_stitch_model;
    int accumulator[VIEWS][OFFSETS];
    int d01;
    int d12;
    int d20;
    int rows_added;
    bit defaults_pending;

    function new();
      reset();
    endfunction

    function void reset();
      clear();
      d01 = 0;
      d12 = 0;
      d20 = 0;
      defaults_pending = 1'b1;
    endfunction

    function void clear();
      foreach (accumulator[seam, offset])
        accumulator[seam][offset] = 0;
      rows_added = 0;
    endfunction

    function void copy_from(swi_stitch_model other);
      accumulator = other.accumulator;
      d01 = other.d01;
      d12 = other.d12;
      d20 = other.d20;
      rows_added = other.rows_added;
      defaults_pending = other.defaults_pending;
    endfunction

    // The first row stitched after a reset or a frame end takes STITCH_DEFAULT as it stands then
    function void start_row(int default_d01, int default_d20);
      if (!defaults_pending)
        return;
      d01 = default_d01;
      d20 = default_d20;
      d12 = -(default_d01 + default_d20);
      defaults_pending = 1'b0;
    endfunction

    static function int blend(int a, int b, int position);
      int weight;
      weight = seam_weight(position);
      return (a * (16 - weight) + b * weight + 8) >> 4;
    endfunction

    function void row_output(const ref remap_row_t remapped, ref out_row_t out);
      int e1;
      int e2;
      int position;
      e1 = d01;
      e2 = -d20;
      for (int b = 0; b < OUT_BINS; b++) begin
        if (b <= 5) begin
          position = b + 6;
          out[b] = 8'(blend(remapped[2 * VIEW_BINS + 178 + position + e2], remapped[8 + position], position));
        end else if (b <= 164) begin
          out[b] = remapped[b + 14];
        end else if (b <= 176) begin
          position = b - 165;
          out[b] = 8'(blend(remapped[179 + position], remapped[VIEW_BINS + 8 + position + e1], position));
        end else if (b <= 335) begin
          out[b] = remapped[VIEW_BINS + b - 171 + 14 + e1];
        end else if (b <= 347) begin
          position = b - 336;
          out[b] = 8'(blend(remapped[VIEW_BINS + 179 + position + e1], remapped[2 * VIEW_BINS + 8 + position + e2],
                            position));
        end else if (b <= 505) begin
          out[b] = remapped[2 * VIEW_BINS + b - 342 + 14 + e2];
        end else begin
          position = b - 506;
          out[b] = 8'(blend(remapped[2 * VIEW_BINS + 178 + position + e2], remapped[8 + position], position));
        end
      end
    endfunction

    function int sad(const ref remap_row_t remapped, input int seam, input int offset);
      int total;
      int a;
      int b;
      total = 0;
      for (int p = 0; p < SEAM_WIDTH; p++) begin
        case (seam)
          0: begin
            a = remapped[179 + p];
            b = remapped[VIEW_BINS + 8 + p + offset];
          end
          1: begin
            a = remapped[VIEW_BINS + 179 + p];
            b = remapped[2 * VIEW_BINS + 8 + p + offset];
          end
          default: begin
            a = remapped[2 * VIEW_BINS + 178 + p];
            b = remapped[8 + p + offset];
          end
        endcase
        total += abs_int(a - b);
      end
      return total;
    endfunction

    function void add_row(const ref remap_row_t remapped);
      for (int seam = 0; seam < VIEWS; seam++)
        for (int offset = -OFFSET_MAX; offset <= OFFSET_MAX; offset++)
          accumulator[seam][offset + OFFSET_MAX] += sad(remapped, seam, offset);
      rows_added++;
    endfunction

    // Joint search with the order-free tie-break
    function void choose();
      int best_total;
      int best_spread;
      int best_d01;
      int best_d20;
      int total;
      int spread;
      int candidate_d12;
      bit better;
      best_total = -1;
      best_spread = 0;
      best_d01 = 0;
      best_d20 = 0;
      for (int candidate_d01 = -OFFSET_MAX; candidate_d01 <= OFFSET_MAX; candidate_d01++) begin
        for (int candidate_d20 = -OFFSET_MAX; candidate_d20 <= OFFSET_MAX; candidate_d20++) begin
          candidate_d12 = -(candidate_d01 + candidate_d20);
          if (candidate_d12 < -OFFSET_MAX || candidate_d12 > OFFSET_MAX)
            continue;
          total = accumulator[0][candidate_d01 + OFFSET_MAX] + accumulator[1][candidate_d12 + OFFSET_MAX] +
                  accumulator[2][candidate_d20 + OFFSET_MAX];
          spread = abs_int(candidate_d01) + abs_int(candidate_d12) + abs_int(candidate_d20);
          if (best_total < 0)
            better = 1'b1;
          else if (total != best_total)
            better = total < best_total;
          else if (spread != best_spread)
            better = spread < best_spread;
          else if (candidate_d01 != best_d01)
            better = candidate_d01 < best_d01;
          else
            better = candidate_d20 < best_d20;
          if (better) begin
            best_total = total;
            best_spread = spread;
            best_d01 = candidate_d01;
            best_d20 = candidate_d20;
          end
        end
      end
      d01 = best_d01;
      d20 = best_d20;
      d12 = -(best_d01 + best_d20);
    endfunction

    function void band_end();
      if (rows_added > 0) begin
        choose();
        clear();
      end
    endfunction

    function void frame_end();
      clear();
      defaults_pending = 1'b1;
    endfunction

    function bit [31:0] state_word();
      bit [31:0] word;
      word = '0;
      word[4:0] = 5'(d01);
      word[12:8] = 5'(d12);
      word[20:16] = 5'(d20);
      return word;
    endfunction
  endclass

  // Comparator
  function automatic void compare_row(const ref out_row_t out, input int row_index, const ref map_t map,
                                      input int k, ref fail_row_t fail);
    int band;
    bit [31:0] word;
    band = row_index >> 4;
    for (int b = 0; b < OUT_BINS; b++) begin
      word = map[map_macro(b)][map_word(band, b)];
      fail[b] = compare_fail(int'(out[b]), map_entry(word, b), k);
    end
  endfunction

  // One entry of the expected m_def stream: a record, or the end of a frame
  typedef struct {
    bit frame_end;
    bit [31:0] record;
    int lost;
    bit row_dropped;
    bit malformed;
    bit row_processed;
    int frame_records;
  } def_item_t;

  // Clusterer
  class swi_cluster_model;
    bit open[CLUSTERS];
    bit joined[CLUSTERS];
    bit opened[CLUSTERS];
    int first_bin[CLUSTERS];
    int last_bin[CLUSTERS];
    int first_row[CLUSTERS];
    int last_row[CLUSTERS];
    int span_start[CLUSTERS];
    int span_end[CLUSTERS];
    int next_start[CLUSTERS];
    int next_end[CLUSTERS];
    int frame_lost;
    int frame_records;
    bit frame_row_processed;
    int total_lost;
    int total_records;
    def_item_t items[$];

    function new();
      reset();
    endfunction

    function void reset();
      for (int n = 0; n < CLUSTERS; n++) begin
        open[n] = 1'b0;
        joined[n] = 1'b0;
        opened[n] = 1'b0;
      end
      frame_lost = 0;
      frame_records = 0;
      frame_row_processed = 1'b0;
      total_lost = 0;
      total_records = 0;
      items.delete();
    endfunction

    function void copy_from(swi_cluster_model other);
      open = other.open;
      joined = other.joined;
      opened = other.opened;
      first_bin = other.first_bin;
      last_bin = other.last_bin;
      first_row = other.first_row;
      last_row = other.last_row;
      span_start = other.span_start;
      span_end = other.span_end;
      next_start = other.next_start;
      next_end = other.next_end;
      frame_lost = other.frame_lost;
      frame_records = other.frame_records;
      frame_row_processed = other.frame_row_processed;
      total_lost = other.total_lost;
      total_records = other.total_records;
      items = other.items;
    endfunction

    function string signature();
      string text;
      text = $sformatf("%0d/%0d/%0d/%0d/%0d:", frame_lost, frame_records, frame_row_processed, total_lost,
                       items.size());
      for (int n = 0; n < CLUSTERS; n++)
        if (open[n])
          text = {text, $sformatf("%0d,%0d,%0d,%0d,%0d,%0d,%0d;", n, first_bin[n], last_bin[n], first_row[n],
                                  last_row[n], span_start[n], span_end[n])};
      return text;
    endfunction

    function void emit_record(int n);
      def_item_t item;
      item = '{default: 0};
      item.record = record_word(first_bin[n], last_bin[n], first_row[n], last_row[n]);
      items.push_back(item);
      open[n] = 1'b0;
      frame_records++;
      total_records++;
    endfunction

    function void add_run(int run_start, int run_end, int row_index);
      int target;
      target = -1;
      for (int n = 0; n < CLUSTERS; n++) begin
        if (open[n] && !opened[n] && run_start <= span_end[n] && run_end >= span_start[n]) begin
          target = n;
          break;
        end
      end
      if (target >= 0) begin
        if (run_start < first_bin[target])
          first_bin[target] = run_start;
        if (run_end > last_bin[target])
          last_bin[target] = run_end;
        last_row[target] = row_index;
        if (!joined[target]) begin
          next_start[target] = run_start;
          next_end[target] = run_end;
          joined[target] = 1'b1;
        end else begin
          if (run_start < next_start[target])
            next_start[target] = run_start;
          if (run_end > next_end[target])
            next_end[target] = run_end;
        end
        return;
      end
      for (int n = 0; n < CLUSTERS; n++) begin
        if (!open[n]) begin
          open[n] = 1'b1;
          opened[n] = 1'b1;
          first_bin[n] = run_start;
          last_bin[n] = run_end;
          first_row[n] = row_index;
          last_row[n] = row_index;
          span_start[n] = run_start;
          span_end[n] = run_end;
          return;
        end
      end
      frame_lost++;
      total_lost++;
    endfunction

    function void process_row(input fail_row_t fail, input int row_index);
      int run_start;
      for (int n = 0; n < CLUSTERS; n++) begin
        joined[n] = 1'b0;
        opened[n] = 1'b0;
      end
      run_start = -1;
      for (int b = 0; b <= OUT_BINS; b++) begin
        if (b < OUT_BINS && fail[b]) begin
          if (run_start < 0)
            run_start = b;
        end else if (run_start >= 0) begin
          add_run(run_start, b - 1, row_index);
          run_start = -1;
        end
      end
      for (int n = 0; n < CLUSTERS; n++) begin
        if (!open[n] || opened[n])
          continue;
        if (joined[n]) begin
          span_start[n] = next_start[n];
          span_end[n] = next_end[n];
        end else begin
          emit_record(n);
        end
      end
      for (int n = 0; n < CLUSTERS; n++) begin
        joined[n] = 1'b0;
        opened[n] = 1'b0;
      end
      frame_row_processed = 1'b1;
    endfunction

    function void frame_end(bit row_dropped, bit malformed);
      def_item_t item;
      for (int n = 0; n < CLUSTERS; n++)
        if (open[n])
          emit_record(n);
      item = '{default: 0};
      item.frame_end = 1'b1;
      item.lost = frame_lost;
      item.row_dropped = row_dropped;
      item.malformed = malformed;
      item.row_processed = frame_row_processed;
      item.frame_records = frame_records;
      items.push_back(item);
      frame_lost = 0;
      frame_records = 0;
      frame_row_processed = 1'b0;
    endfunction

    function int open_count();
      int count;
      count = 0;
      for (int n = 0; n < CLUSTERS; n++)
        if (open[n])
          count++;
      return count;
    endfunction
  endclass

  // Events that leave the pixel input, in row order
  typedef enum int {
    EVENT_ROW,
    EVENT_MALFORMED_ROW,
    EVENT_BAND_END,
    EVENT_FRAME_END
  } event_kind_t;

  class swi_row_event;
    event_kind_t kind;
    int frame;
    int row_index;
    bit malformed;
    pixel_row_t pixels;
    remap_row_t remapped;
    int compare_k;
    int end_cycle;
  endclass

  // Pixel input
  typedef enum int {
    INPUT_WAIT_FRAME,
    INPUT_ROW,
    INPUT_SKIP
  } input_state_t;

  class swi_pix_in_model;
    input_state_t state;
    bit frame_open;
    int row_index;
    int beat;
    int frame;
    bit frame_malformed;
    pixel_row_t pixels;
    swi_row_event events[$];
    int rows_malformed;
    int rows_discarded;
    int frames_ended;

    function new();
      frame = 0;
      reset();
    endfunction

    function void reset();
      state = INPUT_WAIT_FRAME;
      frame_open = 1'b0;
      row_index = 0;
      beat = 0;
      frame_malformed = 1'b0;
      events.delete();
      rows_malformed = 0;
      rows_discarded = 0;
      frames_ended = 0;
    endfunction

    function void push(event_kind_t kind);
      swi_row_event item;
      item = new();
      item.kind = kind;
      item.frame = frame;
      item.row_index = row_index;
      item.malformed = frame_malformed;
      if (kind == EVENT_ROW)
        item.pixels = pixels;
      events.push_back(item);
    endfunction

    function void end_frame();
      push(EVENT_FRAME_END);
      frames_ended++;
      frame_open = 1'b0;
    endfunction

    function void end_row(bit good);
      if (good) begin
        push(EVENT_ROW);
      end else begin
        rows_malformed++;
        frame_malformed = 1'b1;
        push(EVENT_MALFORMED_ROW);
      end
      if ((row_index % BAND_ROWS) == BAND_ROWS - 1)
        push(EVENT_BAND_END);
      if (row_index == FRAME_ROWS - 1) begin
        end_frame();
        state = INPUT_WAIT_FRAME;
      end else begin
        row_index++;
        state = INPUT_ROW;
      end
      beat = 0;
    endfunction

    function void accept(bit [31:0] data, bit last, bit user);
      if (user) begin
        if (frame_open) begin
          if (state == INPUT_ROW && beat > 0) begin
            rows_malformed++;
            frame_malformed = 1'b1;
            push(EVENT_MALFORMED_ROW);
          end
          frame_malformed = 1'b1;
          end_frame();
        end
        frame++;
        frame_open = 1'b1;
        frame_malformed = 1'b0;
        row_index = 0;
        beat = 0;
        state = INPUT_ROW;
      end
      case (state)
        INPUT_WAIT_FRAME: begin
          if (last)
            rows_discarded++;
        end
        INPUT_SKIP: begin
          if (last)
            state = frame_open ? INPUT_ROW : INPUT_WAIT_FRAME;
        end
        default: begin
          for (int i = 0; i < 4; i++)
            pixels[4 * beat + i] = data[8 * i +: 8];
          if (last) begin
            end_row(beat == ROW_BEATS - 1);
          end else if (beat == ROW_BEATS - 1) begin
            end_row(1'b0);
            state = INPUT_SKIP;
          end else begin
            beat++;
          end
        end
      endcase
    endfunction
  endclass

  // Merge of summaries that share one beat
  function automatic bit [31:0] merge_summaries(def_item_t frames[$], int records_dropped);
    int lost;
    bit row_dropped;
    bit malformed;
    lost = 0;
    row_dropped = 1'b0;
    malformed = 1'b0;
    foreach (frames[n]) begin
      lost += frames[n].lost;
      row_dropped |= frames[n].row_dropped;
      malformed |= frames[n].malformed;
    end
    return summary_word(records_dropped, frames.size(), lost, row_dropped, malformed);
  endfunction

endpackage
