// Cycle-exact reference model of the monitor instances as seen at the ports.
package opm_reference;

  // SIZES
  localparam int MONITORS = 8;
  localparam int POINTS = 16;
  localparam int SYMBOLS = 4;
  localparam int ADAPT_LANES = 1;
  localparam int BANKS = 8;
  localparam int QUEUE_DEPTH = 8;
  localparam int COUNTERS = 4096;
  localparam int IGNORED_WORDS = 16;
  localparam int HOLD_CYCLES = 1024;
  localparam int MINIMUM_LENGTH = 16;
  localparam int DUMP_WORDS = 1042;
  localparam int STREAM_WORDS = 2 + MONITORS * DUMP_WORDS;
  localparam int TAP_BITS = 648;

  // {tap_valid[7:0], tap_data[639:0]}
  typedef logic [TAP_BITS-1:0] tap_word_t;

  typedef struct {
    bit       lms_enable;
    bit [3:0] lanes;
    int       kc;
    int       kv;
    int       bin_width;
    int       grid;
  } settings_t;

  typedef struct {
    longint    timestamp;
    int        monitor;
    settings_t settings;
    bit        reload;
  } settings_event_t;

  typedef struct {
    longint start;
    longint length;
  } window_t;

  function automatic settings_t default_settings();
    settings_t settings;
    settings.lms_enable = 1;
    settings.lanes = 4'hF;
    settings.kc = 6;
    settings.kv = 8;
    settings.bin_width = 2;
    settings.grid = 32;
    return settings;
  endfunction

  // ARITHMETIC
  function automatic longint saturate(longint value, longint low, longint high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int sat32(longint value);
    return int'(saturate(value, -64'sd2147483648, 64'sd2147483647));
  endfunction

  function automatic longint sat16(longint value);
    return saturate(value, -32768, 32767);
  endfunction

  function automatic longint absolute(longint value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int ideal_i(int point);
    return 2 * ((point >> 2) & 3) - 3;
  endfunction

  function automatic int ideal_q(int point);
    return 2 * (point & 3) - 3;
  endfunction

  function automatic int grid_centroid(longint level);
    return sat32(level <<< 24);
  endfunction

  // Counter address of bank k, word w, lane j.
  function automatic int counter_address(int bank, int word, int lane);
    int point;
    int bin_i;
    int bin_q;
    point = bank * 2 + ((word >> 6) & 1);
    bin_i = (word >> 2) & 15;
    bin_q = ((word & 3) << 2) | lane;
    return point * 256 + bin_i * 16 + bin_q;
  endfunction

  class monitor_model;

    // STIMULUS AND TIMELINE
    tap_word_t       history[$];
    longint          processed;
    window_t         windows[$];
    settings_event_t events[$];
    int              next_event;
    settings_t       settings[MONITORS];

    // LMS STATE, RING OF THE LAST FOUR WORDS
    int centroid_i[4][MONITORS][POINTS];
    int centroid_q[4][MONITORS][POINTS];
    int var_ii[4][MONITORS][POINTS];
    int var_qq[4][MONITORS][POINTS];
    int cov_iq[4][MONITORS][POINTS];

    // COUNTING
    int     occupancy[MONITORS][BANKS];
    int     histogram[MONITORS][COUNTERS];
    longint drops[MONITORS];
    longint offered[MONITORS];
    longint words[MONITORS];

    // RESULTS OF THE LAST CLOSED WINDOW
    bit      results_ready;
    int     result_histogram[MONITORS][COUNTERS];
    longint result_drops[MONITORS];
    longint result_offered[MONITORS];
    longint result_words[MONITORS];
    longint snr_point[MONITORS][POINTS];
    longint noise_point[MONITORS][POINTS];
    longint disp_i[MONITORS][POINTS];
    longint disp_q[MONITORS][POINTS];
    longint snr[MONITORS];
    longint displacement[MONITORS];
    longint energy[MONITORS];
    longint summary_snr;
    longint summary_displacement;
    longint summary_drops;

    function new();
      reset();
    endfunction

    function void reset();
      history.delete();
      windows.delete();
      events.delete();
      next_event = 0;
      processed = -1;
      results_ready = 0;
      for (int monitor = 0; monitor < MONITORS; monitor++) begin
        settings[monitor] = default_settings();
        drops[monitor] = 0;
        offered[monitor] = 0;
        words[monitor] = 0;
        for (int bank = 0; bank < BANKS; bank++) occupancy[monitor][bank] = 0;
        for (int address = 0; address < COUNTERS; address++) histogram[monitor][address] = 0;
        for (int slot = 0; slot < 4; slot++) begin
          for (int point = 0; point < POINTS; point++) begin
            centroid_i[slot][monitor][point] = grid_centroid(32 * ideal_i(point));
            centroid_q[slot][monitor][point] = grid_centroid(32 * ideal_q(point));
            var_ii[slot][monitor][point] = 0;
            var_qq[slot][monitor][point] = 0;
            cov_iq[slot][monitor][point] = 0;
          end
        end
      end
    endfunction

    function void record(tap_word_t word);
      history.push_back(word);
    endfunction

    function longint recorded();
      return longint'(history.size());
    endfunction

    // Settings apply from the given timestamp on, and are changed only while the tap is idle.
    function void change_settings(longint timestamp, int monitor, settings_t value, bit reload);
      settings_event_t entry;
      entry.timestamp = timestamp;
      entry.monitor = monitor;
      entry.settings = value;
      entry.reload = reload;
      events.push_back(entry);
    endfunction

    function void open_window(longint start, longint length);
      window_t window;
      window.start = start;
      window.length = length;
      windows.push_back(window);
    endfunction

    function bit in_window(longint timestamp);
      foreach (windows[index]) begin
        if (timestamp >= windows[index].start && timestamp < windows[index].start + windows[index].length) return 1;
      end
      return 0;
    endfunction

    function bit in_hold(longint timestamp);
      foreach (windows[index]) begin
        longint finish = windows[index].start + windows[index].length;
        if (timestamp >= finish && timestamp < finish + HOLD_CYCLES) return 1;
      end
      return 0;
    endfunction

    function bit window_begins(longint timestamp);
      foreach (windows[index]) begin
        if (timestamp == windows[index].start) return 1;
      end
      return 0;
    endfunction

    function void apply_event(settings_event_t entry);
      settings[entry.monitor] = entry.settings;
      if (entry.reload) begin
        for (int slot = 0; slot < 4; slot++) begin
          for (int point = 0; point < POINTS; point++) begin
            centroid_i[slot][entry.monitor][point] = grid_centroid(longint'(entry.settings.grid) * ideal_i(point));
            centroid_q[slot][entry.monitor][point] = grid_centroid(longint'(entry.settings.grid) * ideal_q(point));
            var_ii[slot][entry.monitor][point] = 0;
            var_qq[slot][entry.monitor][point] = 0;
            cov_iq[slot][entry.monitor][point] = 0;
          end
        end
      end
    endfunction

    // ONE TAP WORD
    function void process_word(longint timestamp);
      tap_word_t word;
      int now;
      int previous;
      int view;
      int covariance_view;
      bit counting;
      bit adapting;

      while (next_event < events.size() && events[next_event].timestamp <= timestamp) begin
        apply_event(events[next_event]);
        next_event++;
      end

      word = history[timestamp];
      now = int'(timestamp & 3);
      previous = int'((timestamp - 1) & 3);
      view = int'((timestamp - 3) & 3);
      covariance_view = int'((timestamp - 2) & 3);
      counting = in_window(timestamp);
      adapting = !in_hold(timestamp);

      if (window_begins(timestamp)) begin
        for (int monitor = 0; monitor < MONITORS; monitor++) begin
          drops[monitor] = 0;
          offered[monitor] = 0;
          words[monitor] = 0;
          for (int address = 0; address < COUNTERS; address++) histogram[monitor][address] = 0;
        end
      end

      for (int monitor = 0; monitor < MONITORS; monitor++) begin
        settings_t active;
        bit valid;
        longint step_i[POINTS];
        longint step_q[POINTS];
        longint step_ii[POINTS];
        longint step_qq[POINTS];
        longint step_iq[POINTS];
        bit touched[POINTS];
        int update_address[SYMBOLS];
        int update_increment[SYMBOLS];
        int updates;

        active = settings[monitor];
        valid = word[640 + monitor] && timestamp >= IGNORED_WORDS;
        updates = 0;
        for (int point = 0; point < POINTS; point++) begin
          centroid_i[now][monitor][point] = centroid_i[previous][monitor][point];
          centroid_q[now][monitor][point] = centroid_q[previous][monitor][point];
          var_ii[now][monitor][point] = var_ii[previous][monitor][point];
          var_qq[now][monitor][point] = var_qq[previous][monitor][point];
          cov_iq[now][monitor][point] = cov_iq[previous][monitor][point];
          step_i[point] = 0;
          step_q[point] = 0;
          step_ii[point] = 0;
          step_qq[point] = 0;
          step_iq[point] = 0;
          touched[point] = 0;
        end

        if (valid) begin
          if (counting) words[monitor]++;
          for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
            logic [19:0] field;
            longint sample_i;
            longint sample_q;
            int point;
            longint error_i;
            longint error_q;
            longint bin_i;
            longint bin_q;
            int address;
            bit merged;

            if (!active.lanes[symbol]) continue;
            field = word[80 * monitor + 20 * symbol +: 20];
            sample_i = longint'($signed(field[19:12]));
            sample_q = longint'($signed(field[11:4]));
            point = int'(field[3:0]);

            // BINNING
            error_i = 256 * sample_i - longint'(centroid_i[view][monitor][point] >>> 16);
            error_q = 256 * sample_q - longint'(centroid_q[view][monitor][point] >>> 16);
            bin_i = saturate(error_i >>> (8 + active.bin_width), -8, 7) + 8;
            bin_q = saturate(error_q >>> (8 + active.bin_width), -8, 7) + 8;
            address = point * 256 + int'(bin_i) * 16 + int'(bin_q);

            // MERGING
            if (counting) begin
              offered[monitor]++;
              merged = 0;
              for (int update = 0; update < updates; update++) begin
                if (update_address[update] == address) begin
                  update_increment[update]++;
                  merged = 1;
                end
              end
              if (!merged) begin
                update_address[updates] = address;
                update_increment[updates] = 1;
                updates++;
              end
            end

            // LMS STEPS
            if (adapting && active.lms_enable && symbol < ADAPT_LANES) begin
              longint half_i;
              longint half_q;
              int shift;
              half_i = error_i >>> 7;
              half_q = error_q >>> 7;
              shift = active.kv > 12 ? 0 : 12 - active.kv;
              step_i[point] += error_i <<< (16 - active.kc);
              step_q[point] += error_q <<< (16 - active.kc);
              step_ii[point] += (half_i * half_i - longint'(var_ii[covariance_view][monitor][point] >>> 12)) <<< shift;
              step_qq[point] += (half_q * half_q - longint'(var_qq[covariance_view][monitor][point] >>> 12)) <<< shift;
              step_iq[point] += (half_i * half_q - longint'(cov_iq[covariance_view][monitor][point] >>> 12)) <<< shift;
              touched[point] = 1;
            end
          end
        end

        for (int point = 0; point < POINTS; point++) begin
          if (touched[point]) begin
            centroid_i[now][monitor][point] = sat32(longint'(centroid_i[previous][monitor][point]) + step_i[point]);
            centroid_q[now][monitor][point] = sat32(longint'(centroid_q[previous][monitor][point]) + step_q[point]);
            var_ii[now][monitor][point] = sat32(longint'(var_ii[previous][monitor][point]) + step_ii[point]);
            var_qq[now][monitor][point] = sat32(longint'(var_qq[previous][monitor][point]) + step_qq[point]);
            cov_iq[now][monitor][point] = sat32(longint'(cov_iq[previous][monitor][point]) + step_iq[point]);
          end
        end

        // BANK QUEUES
        for (int bank = 0; bank < BANKS; bank++) begin
          int held;
          int accepted;
          held = occupancy[monitor][bank];
          accepted = 0;
          for (int update = 0; update < updates; update++) begin
            if ((update_address[update] >> 9) != bank) continue;
            if (accepted < QUEUE_DEPTH - held) begin
              accepted++;
              histogram[monitor][update_address[update]] = int'(saturate(histogram[monitor][update_address[update]] + update_increment[update], 0, 65535));
            end else begin
              drops[monitor] = saturate(drops[monitor] + update_increment[update], 0, 64'hFFFFFFFF);
            end
          end
          occupancy[monitor][bank] = (held == 0 ? 0 : held - 1) + accepted;
        end
      end
    endfunction

    function void advance(longint last);
      while (processed < last) begin
        processed++;
        process_word(processed);
      end
    endfunction

    function void advance_all();
      advance(recorded() - 1);
    endfunction

    // ESTIMATION AT THE END OF THE LAST OPENED WINDOW
    function bit close_window();
      window_t window;
      int slot;
      longint lowest_snr;
      longint largest_displacement;
      longint drop_sum;

      if (windows.size() == 0) return 0;
      window = windows[windows.size() - 1];
      if (recorded() < window.start + window.length) return 0;
      advance(window.start + window.length - 1);
      slot = int'((window.start + window.length - 1) & 3);
      lowest_snr = 65535;
      largest_displacement = 0;
      drop_sum = 0;

      for (int monitor = 0; monitor < MONITORS; monitor++) begin
        longint energy_sum;
        longint noise_sum;
        longint mean_energy;
        longint mean_noise;
        longint largest;
        longint grid;

        grid = settings[monitor].grid;
        energy_sum = 0;
        noise_sum = 0;
        largest = 0;
        for (int point = 0; point < POINTS; point++) begin
          longint coarse_i;
          longint coarse_q;
          longint noise;
          longint distance;
          coarse_i = longint'(centroid_i[slot][monitor][point] >>> 20);
          coarse_q = longint'(centroid_q[slot][monitor][point] >>> 20);
          energy_sum += coarse_i * coarse_i + coarse_q * coarse_q;
          noise = longint'(var_ii[slot][monitor][point]) + longint'(var_qq[slot][monitor][point]);
          if (noise < 0) noise = 0;
          noise = noise >>> 6;
          noise_point[monitor][point] = noise;
          noise_sum += noise;
          disp_i[monitor][point] = sat16(longint'(centroid_i[slot][monitor][point] >>> 16) - 256 * grid * ideal_i(point));
          disp_q[monitor][point] = sat16(longint'(centroid_q[slot][monitor][point] >>> 16) - 256 * grid * ideal_q(point));
          distance = saturate(absolute(disp_i[monitor][point]) + absolute(disp_q[monitor][point]), 0, 65535);
          if (distance > largest) largest = distance;
        end
        mean_energy = energy_sum >> 4;
        mean_noise = noise_sum >> 4;
        energy[monitor] = mean_energy;
        for (int point = 0; point < POINTS; point++) begin
          snr_point[monitor][point] = noise_point[monitor][point] == 0 ? 65535 :
                                      saturate((256 * mean_energy) / noise_point[monitor][point], 0, 65535);
        end
        snr[monitor] = mean_noise == 0 ? 65535 : saturate((256 * mean_energy) / mean_noise, 0, 65535);
        displacement[monitor] = largest;

        result_drops[monitor] = drops[monitor];
        result_offered[monitor] = offered[monitor];
        result_words[monitor] = words[monitor];
        for (int address = 0; address < COUNTERS; address++) result_histogram[monitor][address] = histogram[monitor][address];

        if (snr[monitor] < lowest_snr) lowest_snr = snr[monitor];
        if (displacement[monitor] > largest_displacement) largest_displacement = displacement[monitor];
        drop_sum = saturate(drop_sum + drops[monitor], 0, 64'hFFFFFFFF);
      end
      summary_snr = lowest_snr;
      summary_displacement = largest_displacement;
      summary_drops = drop_sum;
      results_ready = 1;
      return 1;
    endfunction

    // RESULT STREAM WORDS
    function logic [63:0] dump_word(int monitor, int index);
      logic [63:0] word;
      word = '0;
      if (index == 0) begin
        word = {snr[monitor][15:0], displacement[monitor][15:0], result_drops[monitor][31:0]};
      end else if (index == 1) begin
        word = {result_offered[monitor][31:0], result_words[monitor][31:0]};
      end else if (index < 18) begin
        longint noise_field;
        int point;
        point = index - 2;
        noise_field = saturate(noise_point[monitor][point] >> 4, 0, 65535);
        word = {snr_point[monitor][point][15:0], disp_i[monitor][point][15:0], disp_q[monitor][point][15:0], noise_field[15:0]};
      end else begin
        int bank;
        int line;
        bank = (index - 18) / 128;
        line = (index - 18) % 128;
        for (int lane = 0; lane < 4; lane++) begin
          word[16 * lane +: 16] = 16'(result_histogram[monitor][counter_address(bank, line, lane)]);
        end
      end
      return word;
    endfunction

    function logic [63:0] stream_word(int index);
      if (index == 0) begin
        window_t opened;
        opened = windows[windows.size() - 1];
        return {opened.start[31:0], opened.length[31:0]};
      end
      if (index == STREAM_WORDS - 1) return {summary_snr[15:0], summary_displacement[15:0], summary_drops[31:0]};
      return dump_word((index - 1) / DUMP_WORDS, (index - 1) % DUMP_WORDS);
    endfunction

    // REGISTER VIEWS OF THE PROCESSED STATE
    function logic [31:0] lms_register(int monitor, int word);
      int slot;
      int point;
      slot = int'(processed & 3);
      point = word & 15;
      case (word >> 4)
        1: return centroid_i[slot][monitor][point];
        2: return centroid_q[slot][monitor][point];
        3: return var_ii[slot][monitor][point];
        4: return var_qq[slot][monitor][point];
        5: return cov_iq[slot][monitor][point];
        default: return 0;
      endcase
    endfunction

    function logic [31:0] result_register(int monitor, int word);
      longint noise_field;
      int point;
      point = word & 15;
      if (!results_ready) return 0;
      noise_field = saturate(noise_point[monitor][point] >> 4, 0, 65535);
      case (word)
        8'h05: return result_drops[monitor][31:0];
        8'h06: return result_offered[monitor][31:0];
        8'h07: return result_words[monitor][31:0];
        8'h80: return {snr[monitor][15:0], displacement[monitor][15:0]};
        8'h81: return {8'h00, energy[monitor][23:0]};
        default: begin
          if ((word >> 4) == 6) return {snr_point[monitor][point][15:0], noise_field[15:0]};
          if ((word >> 4) == 7) return {disp_i[monitor][point][15:0], disp_q[monitor][point][15:0]};
        end
      endcase
      return 0;
    endfunction

  endclass

endpackage
