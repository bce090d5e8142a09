// Self-checking top-level testbench of the constellation margin monitor.
`timescale 1ns/1ps
module opm_tb;
  import opm_reference::*;

  // TIMING
  localparam real APB_PERIOD = 10.0;
  localparam real APB_PHASE = 3.217;
  localparam real APB_DRIVE = 1.0;
  localparam real APB_SAMPLE = 8.0;
  localparam real APB_RESET_DRIVE = 0.5;
  localparam real CORE_DRIVE = 0.1;
  localparam int CORE_RESET_CYCLES = 48;
  localparam int APB_RESET_CYCLES = 4;
  localparam int APB_TIMEOUT = 300;
  localparam int CORE_IN_RESET_TRIES = 12;
  localparam int EARLY_WORDS = 80;
  localparam int SATURATE_CYCLES = 16400;
  localparam int CLIMB_CYCLES = 7 * 4100;
  localparam int LANE_BLOCK = 60;
  localparam int LANE_CYCLES = 36 * LANE_BLOCK;
  localparam int REHIT_CYCLES = 4000;
  localparam int LANE_THREE_CYCLES = 400;
  localparam int WINDOW_CYCLES = SATURATE_CYCLES + CLIMB_CYCLES + LANE_CYCLES + REHIT_CYCLES + LANE_THREE_CYCLES + 800;

  // TOP REGISTERS
  localparam logic [13:0] ID = 14'h000;
  localparam logic [13:0] WIN_CONTROL = 14'h004;
  localparam logic [13:0] WIN_LENGTH = 14'h008;
  localparam logic [13:0] WIN_STATUS = 14'h00C;
  localparam logic [13:0] WIN_COUNT = 14'h010;
  localparam logic [13:0] ALARM_STATUS = 14'h014;
  localparam logic [13:0] ALARM_ENABLE = 14'h018;
  localparam logic [13:0] SNR_THRESHOLD = 14'h01C;
  localparam logic [13:0] DISP_THRESHOLD = 14'h020;
  localparam logic [13:0] DROP_THRESHOLD = 14'h024;
  localparam logic [13:0] LAST_SNR = 14'h028;
  localparam logic [13:0] LAST_DISP = 14'h02C;
  localparam logic [13:0] LAST_DROPS = 14'h030;
  localparam logic [13:0] SCRATCH = 14'h034;
  localparam logic [31:0] ID_VALUE = 32'h4F504D01;

  // INSTANCE REGISTER WORDS
  localparam int CONTROL = 8'h00;
  localparam int STEP = 8'h01;
  localparam int BIN_WIDTH = 8'h02;
  localparam int GRID_STEP = 8'h03;
  localparam int STATUS = 8'h04;
  localparam int DROPS = 8'h05;
  localparam int OFFERED = 8'h06;
  localparam int WORDS = 8'h07;
  localparam int CENTROID_I = 8'h10;
  localparam int CENTROID_Q = 8'h20;
  localparam int VAR_II = 8'h30;
  localparam int VAR_QQ = 8'h40;
  localparam int COV_IQ = 8'h50;
  localparam int RESULT_POINT = 8'h60;
  localparam int RESULT_DISP = 8'h70;
  localparam int RESULT_SUMMARY = 8'h80;
  localparam int RESULT_ENERGY = 8'h81;

  typedef enum {TAP_IDLE, TAP_NOISE, TAP_SATURATE, TAP_CROWD, TAP_VECTORS, TAP_BOUNDARY, TAP_EARLY, TAP_REHIT, TAP_CLIMB, TAP_LANES, TAP_LANE_THREE} tap_mode_t;
  typedef enum {READY_HIGH, READY_MIXED} ready_mode_t;

  // PORTS
  logic         core_clk = 0;
  logic         apb_clk = 0;
  logic         core_rst_n = 0;
  logic         apb_rst_n = 0;
  logic [7:0]   tap_valid = '0;
  logic [639:0] tap_data = '0;
  logic         result_valid;
  logic [63:0]  result_data;
  logic         result_ready = 0;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [13:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic         scan_en = 0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;

  opm_top dut (
    .core_clk    (core_clk),
    .apb_clk     (apb_clk),
    .core_rst_n  (core_rst_n),
    .apb_rst_n   (apb_rst_n),
    .tap_valid   (tap_valid),
    .tap_data    (tap_data),
    .result_valid(result_valid),
    .result_data (result_data),
    .result_ready(result_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN STATE
  string          test_name = "workload";
  int             errors = 0;
  longint         cycle_limit = 150000;
  monitor_model   model = new();

  // CORE DRIVER STATE
  longint         cycle_count = 0;
  longint         edge_index = -1;
  bit             epoch_active = 0;
  bit             core_started = 0;
  int             core_reset_request = 0;
  int             core_reset_length = CORE_RESET_CYCLES;
  int             core_reset_count = 0;
  int             edges_since_fall = 0;
  event           core_reset_released;

  // TAP GENERATOR
  tap_mode_t      tap_mode = TAP_IDLE;
  bit             tap_paused = 0;
  int             valid_percent = 100;
  real            noise_sigma = 6.0;
  tap_word_t      burst[2048];
  longint         mode_start = 0;
  int             burst_index = 0;

  // RESULT STREAM CHECKER
  ready_mode_t    ready_mode = READY_HIGH;
  int             stall_left = 0;
  bit             stall_level = 1;
  bit             last_valid = 0;
  logic [63:0]    last_data = '0;
  bit             last_ready = 0;
  int             boundary_stall = 0;
  int             boundary_index = -1;
  int             stream_index = 0;
  int             windows_done = 0;
  longint         expected_length = 16;
  longint         earliest_start = 0;
  longint         previous_start = -1;
  longint         previous_length = 0;
  bit             header_seen = 0;
  bit             compare_vectors = 0;
  logic [63:0]    burst_expect[STREAM_WORDS];
  int             model_mismatches = 0;
  int             vector_mismatches = 0;
  longint         seen_drops = 0;
  longint         seen_offered = 0;
  longint         seen_counted = 0;

  // TOP REGISTER SHADOWS
  logic [2:0]     alarm_expected = '0;
  logic [2:0]     alarm_enable = '0;
  logic [15:0]    snr_threshold = 16'h0000;
  logic [15:0]    disp_threshold = 16'hFFFF;
  logic [31:0]    drop_threshold = 32'hFFFFFFFF;
  logic [31:0]    last_snr = '0;
  logic [31:0]    last_disp = '0;
  logic [31:0]    last_drops = '0;

  // INSTANCE SETTINGS AS WRITTEN
  settings_t      shadow[MONITORS];

  // APB MASTER STATE
  bit             apb_abort = 0;
  int             apb_last_cycles = 0;

  // CLOCKS
  real core_period = 0.888;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(APB_PHASE);
    forever begin
      apb_clk = 1;
      #(APB_PERIOD / 2.0);
      apb_clk = 0;
      #(APB_PERIOD / 2.0);
    end
  end

  // ERRORS
  // A run ends at its twentieth error, so that a broken design does not wait for the watchdog.
  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= 20) finish_run();
  endfunction

  // CORE CYCLE
  always begin
    @(posedge core_clk);
    #(CORE_DRIVE);
    core_step();
  end

  function automatic int gaussian(real sigma);
    real first;
    real second;
    first = (real'($urandom) + 1.0) / 4294967297.0;
    second = real'($urandom) / 4294967296.0;
    return int'($sqrt(-2.0 * $ln(first)) * $cos(6.283185307179586 * second) * sigma);
  endfunction

  function automatic logic [7:0] sample(longint value);
    return 8'(saturate(value, -128, 127));
  endfunction

  function automatic logic [19:0] noise_symbol(int grid);
    int point;
    point = $urandom_range(15, 0);
    return {sample(grid * ideal_i(point) + gaussian(noise_sigma)), sample(grid * ideal_q(point) + gaussian(noise_sigma)), 4'(point)};
  endfunction

  function automatic logic [19:0] crowd_symbol();
    int offsets[5] = '{-20, -8, 0, 8, 20};
    int point;
    point = $urandom_range(1, 0);
    return {sample(32 * ideal_i(point) + offsets[$urandom_range(4, 0)]), sample(32 * ideal_q(point) + offsets[$urandom_range(4, 0)]), 4'(point)};
  endfunction

  // Isolated words on both edges of the window's end and of the LMS hold, one point each.
  function automatic int boundary_word(longint timestamp);
    longint finish;
    finish = previous_start + previous_length;
    if (!header_seen || timestamp < finish - 8) return -1;
    if (timestamp == finish - 1) return 0;
    if (timestamp == finish) return 1;
    if (timestamp == finish + HOLD_CYCLES - 1) return 2;
    if (timestamp == finish + HOLD_CYCLES) return 3;
    return -2;
  endfunction

  function automatic int boundary_point(int index);
    return 3 * index + 3;
  endfunction

  // Valid words from timestamp 0 to well past the first one that adapts, point timestamp mod 16.
  function automatic int early_word(longint timestamp);
    if (!epoch_active || timestamp < 0 || timestamp >= EARLY_WORDS) return -2;
    return int'(timestamp);
  endfunction

  // All four symbols of an instance go to one counter, so that each hit adds 4. The hit lands on
  // the saturated counter of point 14 or on one of two counters in other banks that the climb has
  // already taken past 16384, chosen at random, so each word is hit again after 1 to 4 cycles.
  function automatic int rehit_point(int monitor);
    int draw;
    draw = $urandom_range(31, 0);
    if (draw < 2) return 14;
    if (draw < 17) return (11 + 2 * monitor) % POINTS;
    return (4 + 2 * monitor) % 14;
  endfunction

  // High counter of each bank, at the ideal position in lane 0: the saturated point 14 in bank 7,
  // the even point of the re-hits, else the odd point.
  function automatic int high_point(int monitor, int bank);
    int even;
    even = (4 + 2 * monitor) % 14;
    if (bank == 7) return 14;
    if (bank == even / 2) return even;
    return 2 * bank + 1;
  endfunction

  function automatic logic [19:0] placed_symbol(int monitor, int point, int lane);
    return {sample(32 * ideal_i(point)), sample(32 * ideal_q(point) + (lane << shadow[monitor].bin_width)), 4'(point)};
  endfunction

  // Symbols 1 to 3 each serve a pair of banks. In each bank the high counter A is updated, its word
  // is left alone for two cycles, a counter B in another lane of the same word is updated, and A
  // again 1, 2 or 3 cycles later. B then reads the word while A's write reaches the macro, so B
  // carries the whole word from the write in flight and hands A's count on to A's next update.
  // Symbol 0 adapts the LMS state, so it stays on the high counters of the idle pair, where its
  // error is zero and the centroids keep the bins in place.
  function automatic logic [19:0] lane_symbol(int monitor, int symbol, longint cycle);
    int block;
    int gap;
    int period;
    int slot;
    int lane;
    int first;
    int bank;
    bit high;
    block = int'(cycle / LANE_BLOCK);
    gap = 1 + block % 3;
    period = 3 + gap;
    slot = int'(cycle % LANE_BLOCK) % period;
    lane = 1 + (int'(cycle % LANE_BLOCK) / period + block) % 3;
    if (symbol == 0) return placed_symbol(monitor, high_point(monitor, 2 * (block % 4) + int'(cycle % 2)), 0);
    first = 2 * ((block + symbol) % 4);
    if (gap == 1) begin
      bank = first + (slot == 1 || slot == 2);
      high = slot == 0 || slot == 2;
    end else begin
      bank = first + (slot == 1 || slot == 4);
      high = slot < 2;
      if (slot == 2 || slot == 5) return placed_symbol(monitor, high_point(monitor, bank) ^ 1, 0);
    end
    return placed_symbol(monitor, high_point(monitor, bank), high ? 0 : lane);
  endfunction

  // Symbols 1 to 3 go to lane 3 of point 8 and of point 9 in turn, so that both counters of bank 4
  // end between 512 and 1023. Symbol 0 stays on the saturated counter of point 14, where its error
  // is zero.
  function automatic logic [19:0] lane_three_symbol(int monitor, int symbol, longint cycle);
    if (symbol == 0) return placed_symbol(monitor, 14, 0);
    return placed_symbol(monitor, 8 + int'(cycle % 2), 3);
  endfunction

  task automatic start_mode(tap_mode_t mode, int cycles);
    mode_start = edge_index + 1;
    tap_mode = mode;
    wait_core(cycles);
  endtask

  function automatic tap_word_t next_tap();
    tap_word_t word;
    int boundary;
    word = '0;
    boundary = -1;
    if (tap_mode == TAP_BOUNDARY) boundary = boundary_word(edge_index - 1);
    if (tap_mode == TAP_EARLY) boundary = early_word(edge_index - 1);
    if (tap_mode == TAP_VECTORS) begin
      if (burst_index < 2048) begin
        word = burst[burst_index];
        burst_index++;
      end
      return word;
    end
    if (tap_mode == TAP_IDLE || tap_paused || boundary == -2) begin
      for (int part = 0; part < 20; part++) word[32 * part +: 32] = $urandom;
      word[647:640] = '0;
      return word;
    end
    for (int monitor = 0; monitor < MONITORS; monitor++) begin
      bit valid;
      int target;
      valid = $urandom_range(99, 0) < valid_percent;
      target = tap_mode == TAP_REHIT ? rehit_point(monitor) : 0;
      for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
        logic [19:0] field;
        if (boundary >= 0) begin
          int point;
          int pass;
          point = tap_mode == TAP_EARLY ? boundary % POINTS : boundary_point(boundary);
          pass = tap_mode == TAP_EARLY ? boundary / POINTS : 0;
          valid = 1;
          field = {sample(shadow[monitor].grid * ideal_i(point) + 11 - 5 * symbol + 2 * pass),
                   sample(shadow[monitor].grid * ideal_q(point) - 9 + 3 * symbol - pass), 4'(point)};
        end else if (!valid) field = 20'($urandom);
        else if (tap_mode == TAP_SATURATE) field = {8'sd96, 8'sd32, 4'd14};
        else if (tap_mode == TAP_REHIT) field = {sample(32 * ideal_i(target)), sample(32 * ideal_q(target)), 4'(target)};
        else if (tap_mode == TAP_CLIMB) field = placed_symbol(monitor, high_point(monitor, int'((edge_index - mode_start) % 7)), 0);
        else if (tap_mode == TAP_LANES) field = lane_symbol(monitor, symbol, edge_index - mode_start);
        else if (tap_mode == TAP_LANE_THREE) field = lane_three_symbol(monitor, symbol, edge_index - mode_start);
        else if (tap_mode == TAP_CROWD) field = crowd_symbol();
        else field = noise_symbol(shadow[monitor].grid);
        word[80 * monitor + 20 * symbol +: 20] = field;
      end
      word[640 + monitor] = valid;
    end
    return word;
  endfunction

  function automatic bit long_stalls();
    if (stall_left == 0) begin
      stall_level = !stall_level;
      stall_left = stall_level ? $urandom_range(200, 1) : $urandom_range(400, 1);
    end
    stall_left--;
    return stall_level;
  endfunction

  // Toggling for the first quarter of the stream, random for the second, long stalls after.
  // Long stalls also start just before instance 0's last word and before the summary, so that the
  // FIFO is full when a turn ends and the next instance or the summary must wait for room.
  function automatic bit next_ready();
    if (ready_mode == READY_HIGH) return 1;
    if (boundary_stall > 0) begin
      boundary_stall--;
      return 0;
    end
    if (stream_index != boundary_index && (stream_index == 1 + 1042 - 4 || stream_index == STREAM_WORDS - 4)) begin
      boundary_index = stream_index;
      boundary_stall = 300;
      return 0;
    end
    if (stream_index < STREAM_WORDS / 4) return !last_ready;
    if (stream_index < STREAM_WORDS / 2) return $urandom_range(1, 0) == 1;
    return long_stalls();
  endfunction

  task automatic core_step();
    tap_word_t word;
    longint timestamp;

    cycle_count++;
    edge_index++;
    if (cycle_count == cycle_limit) begin
      fail($sformatf("watchdog: %0d core cycles", cycle_limit));
      finish_run();
    end

    // RESULT STREAM
    if (last_valid && last_ready && core_started && (core_rst_n || edges_since_fall < 3)) take_word(last_data);
    if (!core_rst_n) begin
      edges_since_fall++;
      if (edges_since_fall >= 3 && result_valid !== 1'b0) fail("result_valid is not 0 in core reset");
    end else if (last_valid && !last_ready) begin
      if (result_valid !== 1'b1 || result_data !== last_data) fail($sformatf("waiting word %0d withdrawn or changed", stream_index));
    end
    last_valid = result_valid === 1'b1;
    last_data = result_data;

    // CORE RESET PIN
    if (core_reset_request > 0) begin
      core_rst_n = 0;
      core_reset_length = core_reset_request;
      core_reset_request = 0;
      core_reset_count = 0;
      edges_since_fall = 0;
      epoch_active = 0;
    end else if (!core_rst_n) begin
      core_reset_count++;
      if (core_reset_count >= core_reset_length) begin
        core_rst_n = 1;
        edge_index = -1;
        epoch_active = 1;
        core_started = 1;
        model.reset();
        stream_index = 0;
        previous_start = -1;
        header_seen = 0;
        alarm_expected = '0;
        alarm_enable = '0;
        snr_threshold = 16'h0000;
        disp_threshold = 16'hFFFF;
        drop_threshold = 32'hFFFFFFFF;
        foreach (shadow[monitor]) shadow[monitor] = default_settings();
        last_snr = '0;
        last_disp = '0;
        last_drops = '0;
        -> core_reset_released;
      end
    end

    // TAP
    word = next_tap();
    tap_valid = word[647:640];
    tap_data = word[639:0];
    timestamp = edge_index - 1;
    if (epoch_active && timestamp >= 0) begin
      if (model.recorded() != timestamp) fail("tap history out of step");
      model.record(word);
    end

    result_ready = next_ready();
    last_ready = result_ready;
  endtask

  // STREAM CHECK
  task automatic take_word(logic [63:0] word);
    logic [63:0] expected;
    if (stream_index == 0) begin
      longint start;
      start = longint'(word[63:32]);
      if (longint'(word[31:0]) != expected_length) fail($sformatf("header length %0d, expected %0d", word[31:0], expected_length));
      if (start < earliest_start || start > edge_index) fail($sformatf("header start %0d outside %0d to %0d", start, earliest_start, edge_index));
      if (previous_start >= 0 && start < previous_start + previous_length + HOLD_CYCLES)
        fail($sformatf("header start %0d overlaps the window at %0d", start, previous_start));
      previous_start = start;
      previous_length = longint'(word[31:0]);
      header_seen = 1;
      model.open_window(start, longint'(word[31:0]));
    end
    if (stream_index == 1 && !model.close_window()) fail("dump began before the window ended");

    expected = model.stream_word(stream_index);
    in_order: assert (word === expected) else begin
      model_mismatches++;
      fail($sformatf("stream word %0d (instance %0d index %0d): %h, model %h", stream_index,
                     (stream_index - 1) / DUMP_WORDS, (stream_index - 1) % DUMP_WORDS, word, expected));
    end
    if (compare_vectors) begin
      logic [63:0] mask;
      mask = stream_index == 0 ? 64'h00000000FFFFFFFF : '1;
      if ((word & mask) !== (burst_expect[stream_index] & mask)) begin
        vector_mismatches++;
        fail($sformatf("stream word %0d: %h, expected file %h", stream_index, word, burst_expect[stream_index]));
      end
    end

    // FIGURES FROM THE DESIGN
    if (stream_index > 0 && stream_index < STREAM_WORDS - 1) begin
      int index;
      index = (stream_index - 1) % DUMP_WORDS;
      if (index == 0) seen_drops += word[31:0];
      else if (index == 1) seen_offered += word[63:32];
      else if (index >= 18) seen_counted += word[15:0] + word[31:16] + word[47:32] + word[63:48];
    end

    stream_index++;
    if (stream_index == STREAM_WORDS) begin
      stream_index = 0;
      windows_done++;
      if (model.summary_snr < snr_threshold) alarm_expected[0] = 1;
      if (model.summary_displacement > disp_threshold) alarm_expected[1] = 1;
      if (model.summary_drops > drop_threshold) alarm_expected[2] = 1;
      last_snr = 32'(model.summary_snr);
      last_disp = 32'(model.summary_displacement);
      last_drops = 32'(model.summary_drops);
    end
  endtask

  // A waiting word stays on the port until it is taken.
  property word_waits;
    @(posedge core_clk) disable iff (!core_rst_n) result_valid && !result_ready |=> result_valid && $stable(result_data);
  endproperty
  assert property (word_waits) else fail("result_valid fell or result_data changed while a word waited");

  // WAITS
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_apb(int cycles);
    repeat (cycles) @(posedge apb_clk);
  endtask

  task automatic wait_windows(int count);
    wait (windows_done >= count);
    wait_core(2);
  endtask

  task automatic wait_stream_index(int index);
    wait (stream_index >= index);
  endtask

  // APB MASTER
  task automatic apb_transfer(input bit write, input logic [13:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit aborted,
                              input bit immediate = 0);
    int cycles;
    aborted = 0;
    error = 0;
    read_data = '0;
    if (!immediate) @(posedge apb_clk);
    #(APB_DRIVE);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    cycles = 1;
    @(posedge apb_clk);
    #(APB_DRIVE);
    if (apb_abort) aborted = 1;
    else apb_penable = 1;
    while (!aborted) begin
      #(APB_SAMPLE - APB_DRIVE);
      if (apb_pready === 1'b1) break;
      @(posedge apb_clk);
      #(APB_DRIVE);
      cycles++;
      if (apb_abort) aborted = 1;
      else if (cycles > APB_TIMEOUT) begin
        fail($sformatf("APB access to %h never completed", address));
        aborted = 1;
      end
    end
    if (!aborted) begin
      read_data = apb_prdata;
      error = apb_pslverr === 1'b1;
      if ((write || error) && read_data !== '0) fail($sformatf("apb_prdata %h on a write or error at %h", read_data, address));
      if (apb_pslverr === 1'bx || ^apb_prdata === 1'bx) fail($sformatf("unknown APB response at %h", address));
      @(posedge apb_clk);
      #(APB_DRIVE);
    end
    apb_last_cycles = cycles + 1;
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic apb_write(logic [13:0] address, logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    bit aborted;
    apb_transfer(1, address, data, read_data, error, aborted);
    if (error) fail($sformatf("write to %h answered PSLVERR", address));
  endtask

  task automatic apb_read(input logic [13:0] address, output logic [31:0] data, input bit immediate = 0);
    bit error;
    bit aborted;
    apb_transfer(0, address, '0, data, error, aborted, immediate);
    if (error) fail($sformatf("read of %h answered PSLVERR", address));
  endtask

  task automatic apb_expect(logic [13:0] address, logic [31:0] expected, string what = "", bit immediate = 0);
    logic [31:0] data;
    apb_read(address, data, immediate);
    if (data !== expected) fail($sformatf("%s at %h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic apb_expect_error(bit write, logic [13:0] address);
    logic [31:0] data;
    bit error;
    bit aborted;
    apb_transfer(write, address, 32'hFFFFFFFF, data, error, aborted);
    if (!error) fail($sformatf("access to %h answered OKAY, expected PSLVERR", address));
    if (apb_last_cycles != 2) fail($sformatf("error response at %h after %0d cycles, expected the first access cycle", address, apb_last_cycles));
  endtask

  // Reads until the APB domain sees the core out of reset, which it may do three apb_clk edges late.
  task automatic wait_core_ready(logic [13:0] address, logic [31:0] expected, bit immediate = 0);
    logic [31:0] data;
    bit error;
    bit aborted;
    int tries;
    tries = 0;
    do begin
      apb_transfer(0, address, '0, data, error, aborted, immediate && tries == 0);
      tries++;
    end while (error && tries < CORE_IN_RESET_TRIES);
    if (error) fail($sformatf("core still seen in reset after %0d accesses", tries));
    else if (data !== expected) fail($sformatf("first read after reset at %h: %h, expected %h", address, data, expected));
  endtask

  function automatic logic [13:0] register_address(int monitor, int word);
    return 14'h2000 + 14'(monitor) * 14'h400 + 14'(word) * 14'd4;
  endfunction

  // RESETS
  task automatic core_reset_pulse();
    core_reset_request = CORE_RESET_CYCLES;
    @(core_reset_released);
  endtask

  // Holds the APB reset pin low for its minimum length and checks the outputs that it clears.
  task automatic apb_reset_pulse();
    @(posedge apb_clk);
    #(APB_RESET_DRIVE);
    apb_rst_n = 0;
    apb_abort = 1;
    for (int cycle = 1; cycle <= APB_RESET_CYCLES; cycle++) begin
      @(posedge apb_clk);
      if (cycle == 3) begin
        #(APB_SAMPLE);
        if (apb_pready !== 1'b0) fail("apb_pready is not 0 in APB reset");
        if (apb_irq !== 1'b0) fail("apb_irq is not 0 in APB reset");
      end
    end
    #(APB_RESET_DRIVE);
    apb_rst_n = 1;
    apb_abort = 0;
  endtask

  // Both resets are low from time 0, so the design starts from whatever state the simulator gives it.
  task automatic release_resets();
    fork
      begin
        repeat (APB_RESET_CYCLES) @(posedge apb_clk);
        #(APB_RESET_DRIVE);
        apb_rst_n = 1;
      end
      @(core_reset_released);
    join
  endtask

  task automatic power_up();
    release_resets();
    wait_core_ready(ID, ID_VALUE);
  endtask

  // TAP CONTROL
  task automatic pause_tap();
    tap_paused = 1;
    wait_core(8);
  endtask

  function automatic bit tap_quiet();
    return tap_paused || tap_mode == TAP_IDLE || (tap_mode == TAP_VECTORS && burst_index >= 2048);
  endfunction

  task automatic resume_tap();
    wait_core(8);
    tap_paused = 0;
  endtask

  // Writes an instance's LMS or binning settings, with the tap quiet so that the model can place the change.
  task automatic write_settings(int monitor, int word, logic [31:0] value);
    bit reload;
    if (!tap_quiet()) fail("settings written with the tap running");
    apb_write(register_address(monitor, word), value);
    reload = 0;
    case (word)
      CONTROL: begin
        shadow[monitor].lms_enable = value[0];
        shadow[monitor].lanes = value[11:8];
        reload = value[1];
      end
      STEP: begin
        shadow[monitor].kc = int'(value[3:0]);
        shadow[monitor].kv = int'(value[11:8]);
      end
      BIN_WIDTH: shadow[monitor].bin_width = int'(value[2:0]);
      GRID_STEP: shadow[monitor].grid = int'(value[7:0]);
      default: ;
    endcase
    model.change_settings(model.recorded(), monitor, shadow[monitor], reload);
  endtask

  // WINDOW CONTROL
  task automatic start_window(longint length, bit continuous = 0);
    expected_length = length < MINIMUM_LENGTH ? MINIMUM_LENGTH : length;
    earliest_start = edge_index - 1;
    apb_write(WIN_CONTROL, {30'b0, continuous, 1'b1});
  endtask

  // A start written while the instances clear their histograms is held until they are idle.
  task automatic start_after_reset(longint length);
    logic [31:0] data;
    bit error;
    bit aborted;
    int tries;
    expected_length = length;
    earliest_start = 128 - 2;
    tries = 0;
    do begin
      apb_transfer(1, WIN_CONTROL, 32'h1, data, error, aborted);
      tries++;
    end while (error && tries < CORE_IN_RESET_TRIES);
    if (error) fail("window start refused after core reset");
    if (edge_index >= 128) $display("note: the start reached the core after the clear pass");
  endtask

  task automatic wait_window_running();
    logic [31:0] data;
    int tries;
    tries = 0;
    do begin
      apb_read(register_address(0, STATUS), data);
      tries++;
    end while (!data[1] && tries < 100);
    if (!data[1]) fail("instance 0 never reported its window");
  endtask

  task automatic check_idle_after(int cycles);
    int finished;
    finished = windows_done;
    wait_core(cycles);
    if (stream_index != 0 || windows_done != finished) fail("a window stream started that was not requested");
    apb_expect(WIN_STATUS, 32'h0, "WIN_STATUS");
  endtask

  task automatic check_alarms();
    apb_expect(ALARM_STATUS, {29'b0, alarm_expected}, "ALARM_STATUS");
    apb_expect(LAST_SNR, last_snr, "LAST_SNR");
    apb_expect(LAST_DISP, last_disp, "LAST_DISP");
    apb_expect(LAST_DROPS, last_drops, "LAST_DROPS");
    wait_apb(4);
    if (apb_irq !== |(alarm_expected & alarm_enable)) fail($sformatf("apb_irq %b with alarms %b enabled %b", apb_irq, alarm_expected, alarm_enable));
  endtask

  task automatic set_alarms(logic [2:0] enable, logic [15:0] snr, logic [15:0] disp, logic [31:0] drops);
    apb_write(ALARM_ENABLE, {29'b0, enable});
    apb_write(SNR_THRESHOLD, {16'b0, snr});
    apb_write(DISP_THRESHOLD, {16'b0, disp});
    apb_write(DROP_THRESHOLD, drops);
    alarm_enable = enable;
    snr_threshold = snr;
    disp_threshold = disp;
    drop_threshold = drops;
  endtask

  // REGISTER CHECKS
  task automatic check_reset_values(int monitors);
    apb_expect(ID, ID_VALUE, "ID");
    apb_expect(WIN_CONTROL, 32'h0, "WIN_CONTROL");
    apb_expect(WIN_LENGTH, 32'd4096, "WIN_LENGTH");
    apb_expect(WIN_STATUS, 32'h0, "WIN_STATUS");
    apb_expect(WIN_COUNT, 32'h0, "WIN_COUNT");
    apb_expect(ALARM_STATUS, 32'h0, "ALARM_STATUS");
    apb_expect(ALARM_ENABLE, 32'h0, "ALARM_ENABLE");
    apb_expect(SNR_THRESHOLD, 32'h0, "SNR_THRESHOLD");
    apb_expect(DISP_THRESHOLD, 32'h0000FFFF, "DISP_THRESHOLD");
    apb_expect(DROP_THRESHOLD, 32'hFFFFFFFF, "DROP_THRESHOLD");
    apb_expect(LAST_SNR, 32'h0, "LAST_SNR");
    apb_expect(LAST_DISP, 32'h0, "LAST_DISP");
    apb_expect(LAST_DROPS, 32'h0, "LAST_DROPS");
    apb_expect(SCRATCH, 32'h0, "SCRATCH");
    for (int monitor = 0; monitor < monitors; monitor++) begin
      apb_expect(register_address(monitor, CONTROL), 32'h00000F01, "CONTROL");
      apb_expect(register_address(monitor, STEP), 32'h00000806, "STEP");
      apb_expect(register_address(monitor, BIN_WIDTH), 32'h2, "BIN_WIDTH");
      apb_expect(register_address(monitor, GRID_STEP), 32'd32, "GRID_STEP");
      apb_expect(register_address(monitor, STATUS), 32'h1, "STATUS");
    end
    apb_expect(register_address(monitors - 1, DROPS), 32'h0, "DROPS");
    apb_expect(register_address(monitors - 1, OFFERED), 32'h0, "OFFERED");
    apb_expect(register_address(monitors - 1, WORDS), 32'h0, "WORDS");
    apb_expect(register_address(monitors - 1, RESULT_SUMMARY), 32'h0, "RESULT_SUMMARY");
    if (apb_irq !== 1'b0) fail("apb_irq set after core reset");
  endtask

  task automatic check_lms(int monitor, int point);
    apb_expect(register_address(monitor, CENTROID_I + point), model.lms_register(monitor, CENTROID_I + point), "CENTROID_I");
    apb_expect(register_address(monitor, CENTROID_Q + point), model.lms_register(monitor, CENTROID_Q + point), "CENTROID_Q");
    apb_expect(register_address(monitor, VAR_II + point), model.lms_register(monitor, VAR_II + point), "VAR_II");
    apb_expect(register_address(monitor, VAR_QQ + point), model.lms_register(monitor, VAR_QQ + point), "VAR_QQ");
    apb_expect(register_address(monitor, COV_IQ + point), model.lms_register(monitor, COV_IQ + point), "COV_IQ");
  endtask

  task automatic check_results(int monitor, int point);
    apb_expect(register_address(monitor, DROPS), model.result_register(monitor, DROPS), "DROPS");
    apb_expect(register_address(monitor, OFFERED), model.result_register(monitor, OFFERED), "OFFERED");
    apb_expect(register_address(monitor, WORDS), model.result_register(monitor, WORDS), "WORDS");
    apb_expect(register_address(monitor, RESULT_POINT + point), model.result_register(monitor, RESULT_POINT + point), "RESULT_POINT");
    apb_expect(register_address(monitor, RESULT_DISP + point), model.result_register(monitor, RESULT_DISP + point), "RESULT_DISP");
    apb_expect(register_address(monitor, RESULT_SUMMARY), model.result_register(monitor, RESULT_SUMMARY), "RESULT_SUMMARY");
    apb_expect(register_address(monitor, RESULT_ENERGY), model.result_register(monitor, RESULT_ENERGY), "RESULT_ENERGY");
  endtask

  // Stops the tap and brings the model up to the last word before the LMS state is read.
  task automatic stop_tap();
    tap_mode = TAP_IDLE;
    wait_core(16);
    model.advance_all();
  endtask

  // TEST: SUSTAINED GAUSSIAN WORKLOAD
  task automatic test_workload();
    longint total;
    tap_mode = TAP_NOISE;
    valid_percent = 100;
    noise_sigma = 6.0;
    release_resets();
    start_after_reset(4096);
    wait_windows(1);
    stop_tap();

    total = seen_counted + seen_drops;
    $display("FIGURE dropped_ppm %0d", seen_offered == 0 ? 0 : (seen_drops * 1000000 + seen_offered / 2) / seen_offered);
    $display("FIGURE symbols_per_cycle %0.4f", real'(total) / real'(MONITORS * previous_length));

    for (int point = 0; point < POINTS; point++) begin
      apb_expect(register_address(0, CENTROID_I + point), model.lms_register(0, CENTROID_I + point), "CENTROID_I");
      apb_expect(register_address(0, CENTROID_Q + point), model.lms_register(0, CENTROID_Q + point), "CENTROID_Q");
    end
    for (int monitor = 0; monitor < MONITORS; monitor++) check_lms(monitor, (5 * monitor + 3) % POINTS);
    check_results(7, 9);
    apb_expect(WIN_COUNT, 32'd1, "WIN_COUNT");
    check_alarms();
  endtask

  // TEST: REPLAY OF THE REFERENCE MODEL'S BURST
  task automatic test_vectors();
    int handle;
    handle = $fopen("tests/cases/burst_tap.hex", "r");
    if (handle == 0) fail("tests/cases/burst_tap.hex is missing");
    else $fclose(handle);
    handle = $fopen("tests/cases/burst_expect.hex", "r");
    if (handle == 0) fail("tests/cases/burst_expect.hex is missing");
    else $fclose(handle);
    if (errors > 0) return;
    $readmemh("tests/cases/burst_tap.hex", burst);
    $readmemh("tests/cases/burst_expect.hex", burst_expect);
    compare_vectors = 1;

    tap_mode = TAP_VECTORS;
    burst_index = 2048;
    power_up();
    for (int monitor = 0; monitor < MONITORS; monitor++) begin
      write_settings(monitor, STEP, 32'h0604);
      write_settings(monitor, BIN_WIDTH, 32'h1);
      write_settings(monitor, GRID_STEP, 32'd30);
    end
    start_window(4096);
    wait_window_running();
    burst_index = 0;
    wait_windows(1);
    if (burst_index != 2048) fail("burst not fully driven");
    $display("stream against the expected file: %0d mismatches, against the bench model: %0d", vector_mismatches, model_mismatches);
  endtask

  // TEST: EACH RESET IN MID-TRAFFIC
  task automatic test_resets();
    logic [31:0] data;
    bit error;
    bit aborted;
    int transfer_cycles;

    tap_mode = TAP_NOISE;
    valid_percent = 90;
    power_up();

    // NON-RESET SETTINGS
    pause_tap();
    for (int monitor = 0; monitor < MONITORS; monitor++) begin
      write_settings(monitor, CONTROL, 32'h00000D01);
      write_settings(monitor, STEP, 32'h00000705);
      write_settings(monitor, BIN_WIDTH, 32'h3);
      write_settings(monitor, GRID_STEP, 32'd33);
    end
    resume_tap();
    apb_write(WIN_LENGTH, 32'd200);
    set_alarms(3'b111, 16'hFFFF, 16'h1234, 32'h0000ABCD);
    apb_write(SCRATCH, 32'hC0FFEE01);

    // APB RESET DURING A WRITE AND A DUMP
    start_window(200, 1);
    wait_stream_index(3000);
    apb_write(SCRATCH, 32'hC0FFEE02);
    transfer_cycles = apb_last_cycles;
    fork
      apb_transfer(1, SCRATCH, 32'h5EED0002, data, error, aborted);
      begin
        wait_apb(transfer_cycles > 5 ? transfer_cycles - 4 : 1);
        apb_reset_pulse();
      end
    join
    apb_expect(SCRATCH, 32'h5EED0002, "SCRATCH written before APB reset", 1);
    wait_windows(1);
    wait_apb(6);
    if (apb_irq !== |(alarm_expected & alarm_enable)) fail("apb_irq did not return after APB reset");

    // CORE RESET IN THE CONTINUOUS WINDOW
    wait_core(60);
    core_reset_pulse();
    wait_core_ready(SCRATCH, 32'h0);
    if (stream_index != 0 || windows_done != 1) fail("stream continued through core reset");
    check_reset_values(MONITORS);

    // WINDOW AFTER CORE RESET
    apb_write(WIN_LENGTH, 32'd200);
    start_window(200);
    earliest_start = 126;
    wait_windows(2);

    // BOTH RESETS IN THE NEXT DUMP
    start_window(200);
    wait_stream_index(2000);
    fork
      apb_reset_pulse();
      core_reset_pulse();
    join
    wait_core_ready(ID, ID_VALUE, 1);
    check_reset_values(1);
    wait_core(300);
    if (windows_done != 2) fail("a window stream survived both resets");

    stop_tap();
    for (int monitor = 0; monitor < MONITORS; monitor += 3) check_lms(monitor, (7 * monitor + 2) % POINTS);
  endtask

  // TEST: CORE RESET IN EACH CYCLE OF AN APB TRANSFER
  task automatic test_reset_apb();
    logic [31:0] data;
    bit error;
    bit aborted;
    int transfer_cycles;
    real phases[3] = '{1.3, 4.9, 8.1};

    tap_mode = TAP_IDLE;
    power_up();
    apb_write(SCRATCH, 32'h1);
    transfer_cycles = apb_last_cycles;
    $display("core register write takes %0d apb_clk cycles", transfer_cycles);

    // ACCESSES WELL INSIDE A LONG CORE RESET
    core_reset_request = 4 * CORE_RESET_CYCLES;
    wait_apb(6);
    apb_expect_error(1, SCRATCH);
    apb_expect_error(0, register_address(2, GRID_STEP));
    @(core_reset_released);
    wait_core_ready(SCRATCH, 32'h0);

    for (int target = 0; target < 2; target++) begin
      for (int write = 0; write < 2; write++) begin
        string responses;
        responses = "";
        for (int cycle = 0; cycle <= transfer_cycles; cycle++) begin
          for (int phase = 0; phase < (target == 0 ? 3 : 1); phase++) begin
            logic [13:0] address;
            logic [31:0] pattern;
            logic [31:0] reset_value;
            address = target == 0 ? SCRATCH : register_address(cycle % MONITORS, GRID_STEP);
            reset_value = target == 0 ? 32'h0 : 32'd32;
            pattern = target == 0 ? {8'hA5, 8'(cycle), 8'(phase), 8'(write)} : 32'(8'h40 + cycle);
            if (!write) apb_write(address, pattern);
            fork
              apb_transfer(write[0], address, pattern ^ 32'h00FF00FF, data, error, aborted);
              begin
                @(posedge apb_clk);
                repeat (cycle) @(posedge apb_clk);
                #(phases[phase]);
                core_reset_request = CORE_RESET_CYCLES;
                @(core_reset_released);
              end
            join
            if (!write && !error && data !== pattern)
              fail($sformatf("read cut by core reset at cycle %0d answered OKAY with %h, expected %h", cycle, data, pattern));
            responses = {responses, error ? "E" : "O"};
            wait_core_ready(address, reset_value);
            wait_apb(3);
            apb_expect(address, reset_value, "register after core reset in a transfer");
          end
        end
        $display("core reset in each cycle of %s to %0s: %s", write ? "writes" : "reads ", target == 0 ? "SCRATCH  " : "GRID_STEP", responses);
      end
    end
  endtask

  // TEST: QUEUE OVERFLOW, COUNTER SATURATION AND FORWARDING OF HIGH COUNTS
  // The climb takes the high counters of banks 0 to 6 to 16400, so that the lane pattern and the
  // re-hits forward counts with bit 14 set. The last phase writes counts with bit 9 set to lane 3.
  task automatic test_overflow();
    tap_mode = TAP_IDLE;
    power_up();
    set_alarms(3'b100, 16'h0000, 16'hFFFF, 32'd5);
    apb_write(WIN_LENGTH, 32'(WINDOW_CYCLES));
    start_window(WINDOW_CYCLES);
    wait_window_running();
    start_mode(TAP_SATURATE, SATURATE_CYCLES);
    start_mode(TAP_CLIMB, CLIMB_CYCLES);
    start_mode(TAP_LANES, LANE_CYCLES);
    start_mode(TAP_REHIT, REHIT_CYCLES);
    start_mode(TAP_LANE_THREE, LANE_THREE_CYCLES);
    tap_mode = TAP_CROWD;
    wait_core(200);
    tap_mode = TAP_IDLE;
    wait_windows(1);
    model.advance_all();
    check_alarms();
    for (int monitor = 0; monitor < MONITORS; monitor += 7) check_results(monitor, 14);
    check_lane_three();
  endtask

  // The dump has already matched the model, so this only confirms that the stimulus reached the range.
  task automatic check_lane_three();
    for (int monitor = 0; monitor < MONITORS; monitor++) begin
      for (int point = 8; point <= 9; point++) begin
        int count;
        count = model.result_histogram[monitor][point * 256 + 8 * 16 + 11];
        if (count < 512 || count > 1023) fail($sformatf("lane-3 counter of point %0d in instance %0d ended at %0d", point, monitor, count));
      end
    end
  endtask

  // TEST: RESULT_READY TOGGLING, RANDOM AND IN LONG STALLS
  task automatic test_ready();
    tap_mode = TAP_NOISE;
    valid_percent = 80;
    ready_mode = READY_MIXED;
    power_up();
    apb_write(WIN_LENGTH, 32'd128);
    start_window(128);
    wait_windows(1);
    check_idle_after(200);
  endtask

  // TEST: SHORT WINDOWS, SINGLE AND CONTINUOUS
  task automatic test_window_lengths();
    tap_mode = TAP_NOISE;
    valid_percent = 80;
    power_up();
    set_alarms(3'b011, 16'h0400, 16'h0100, 32'hFFFFFFFF);

    // LENGTH 1 WITH A HELD START
    apb_write(WIN_LENGTH, 32'd1);
    start_window(1);
    wait_stream_index(100);
    apb_write(WIN_CONTROL, 32'h1);
    apb_write(WIN_CONTROL, 32'h1);
    apb_expect(WIN_STATUS, 32'h3, "WIN_STATUS with a held start");
    wait_windows(2);
    check_idle_after(300);
    check_alarms();
    apb_write(ALARM_STATUS, 32'h1);
    alarm_expected[0] = 0;
    check_alarms();

    // LENGTH 0, CONTINUOUS
    apb_write(WIN_LENGTH, 32'd0);
    start_window(0, 1);
    apb_expect(WIN_CONTROL, 32'h2, "WIN_CONTROL");
    wait_windows(3);
    wait_stream_index(100);
    apb_write(WIN_CONTROL, 32'h0);
    wait_windows(4);
    check_idle_after(300);

    // LENGTH 16
    apb_write(WIN_LENGTH, 32'd16);
    start_window(16);
    wait_windows(5);
    check_idle_after(100);
    apb_expect(WIN_COUNT, 32'd5, "WIN_COUNT");
    check_alarms();
    apb_write(ALARM_STATUS, 32'h7);
    alarm_expected = '0;
    check_alarms();
  endtask

  // TEST: REGISTER MAP EDGES
  task automatic test_registers();
    logic [31:0] data;
    bit error;
    bit aborted;
    int tries;

    // STATUS IN THE CLEAR PASS
    tap_mode = TAP_EARLY;
    release_resets();
    tries = 0;
    do begin
      apb_transfer(0, register_address(0, STATUS), '0, data, error, aborted);
      tries++;
    end while (error && tries < CORE_IN_RESET_TRIES);
    if (error || (data !== 32'h10 && data !== 32'h01)) fail($sformatf("first STATUS after reset reads %h, error %b", data, error));
    else $display("first STATUS after reset reads %h", data);
    check_first_words(0, 1);

    // TOP
    apb_expect(ID, ID_VALUE, "ID");
    apb_write(ID, 32'h0);
    apb_expect(ID, ID_VALUE, "ID after a write");
    apb_write(SCRATCH, 32'hDEADBEEF);
    apb_expect(SCRATCH, 32'hDEADBEEF, "SCRATCH");
    apb_expect(SCRATCH | 14'h3, 32'hDEADBEEF, "SCRATCH with address bits 1:0 set");
    apb_expect_error(0, 14'h0038);
    apb_expect_error(1, 14'h0038);
    apb_expect_error(0, 14'h1FFC);
    apb_expect_error(1, 14'h1FFF);
    apb_expect_error(0, 14'h1000);
    apb_expect(SCRATCH, 32'hDEADBEEF, "SCRATCH after unmapped writes");

    // TOP FIELD WIDTHS
    apb_write(WIN_LENGTH, 32'hFFFFFFFF);
    apb_expect(WIN_LENGTH, 32'hFFFFFFFF, "WIN_LENGTH");
    apb_write(WIN_LENGTH, 32'd4096);
    apb_write(ALARM_ENABLE, 32'hFFFFFFFF);
    apb_expect(ALARM_ENABLE, 32'h7, "ALARM_ENABLE");
    apb_write(SNR_THRESHOLD, 32'hFFFFFFFF);
    apb_expect(SNR_THRESHOLD, 32'hFFFF, "SNR_THRESHOLD");
    apb_write(DISP_THRESHOLD, 32'h12345678);
    apb_expect(DISP_THRESHOLD, 32'h5678, "DISP_THRESHOLD");
    apb_write(DROP_THRESHOLD, 32'h87654321);
    apb_expect(DROP_THRESHOLD, 32'h87654321, "DROP_THRESHOLD");
    apb_write(WIN_STATUS, 32'hFFFFFFFF);
    apb_write(WIN_COUNT, 32'hFFFFFFFF);
    apb_write(LAST_SNR, 32'hFFFFFFFF);
    apb_write(LAST_DROPS, 32'hFFFFFFFF);
    apb_write(ALARM_STATUS, 32'hFFFFFFFF);
    apb_expect(WIN_STATUS, 32'h0, "WIN_STATUS");
    apb_expect(WIN_COUNT, 32'h0, "WIN_COUNT");
    apb_expect(LAST_SNR, 32'h0, "LAST_SNR");
    apb_expect(LAST_DROPS, 32'h0, "LAST_DROPS");
    apb_expect(ALARM_STATUS, 32'h0, "ALARM_STATUS");

    // FIRST AND LAST WORD OF EVERY INSTANCE
    for (int monitor = 0; monitor < MONITORS; monitor++) begin
      apb_expect(register_address(monitor, CONTROL), 32'h00000F01, "CONTROL");
      write_settings(monitor, CONTROL, {20'h0, 4'(monitor + 1), 8'h00});
      apb_expect(register_address(monitor, 8'hFF), 32'h0, "last word");
      apb_write(register_address(monitor, 8'hFF), 32'hFFFFFFFF);
      apb_expect(14'h23FC + 14'(monitor) * 14'h400, 32'h0, "last word after a write");
    end
    for (int monitor = 0; monitor < MONITORS; monitor++) begin
      apb_expect(register_address(monitor, CONTROL) | 14'h2, {20'h0, 4'(monitor + 1), 8'h00}, "CONTROL");
    end

    // INSTANCE FIELDS
    write_settings(3, STEP, 32'hFFFFFFFF);
    apb_expect(register_address(3, STEP), 32'h00000F0F, "STEP");
    write_settings(3, BIN_WIDTH, 32'hFFFFFFFF);
    apb_expect(register_address(3, BIN_WIDTH), 32'h7, "BIN_WIDTH");
    write_settings(3, GRID_STEP, 32'hFFFFFFFF);
    apb_expect(register_address(3, GRID_STEP), 32'hFF, "GRID_STEP");
    write_settings(3, CONTROL, 32'hFFFFFFFF);
    apb_expect(register_address(3, CONTROL), 32'h00000F01, "CONTROL after reload");
    write_settings(5, GRID_STEP, 32'd5);
    write_settings(5, CONTROL, 32'h00000F03);
    wait_core(20);
    model.advance_all();
    for (int point = 0; point < POINTS; point += 5) begin
      check_lms(3, point);
      check_lms(5, point);
    end
    check_lms(6, 15);
    apb_expect(register_address(6, STATUS), 32'h1, "STATUS");
    apb_write(register_address(6, STATUS), 32'hFFFFFFFF);
    apb_write(register_address(6, CENTROID_I), 32'h0);
    apb_write(register_address(6, DROPS), 32'hFFFFFFFF);
    apb_expect(register_address(6, STATUS), 32'h1, "STATUS after a write");
    apb_expect(register_address(6, DROPS), 32'h0, "DROPS");
    apb_expect(register_address(6, OFFERED), 32'h0, "OFFERED");
    apb_expect(register_address(6, WORDS), 32'h0, "WORDS");
    apb_expect(register_address(6, CENTROID_I), model.lms_register(6, CENTROID_I), "CENTROID_I after a write");
    apb_expect(register_address(6, RESULT_SUMMARY), 32'h0, "RESULT_SUMMARY");
    apb_expect(register_address(6, RESULT_ENERGY), 32'h0, "RESULT_ENERGY");
    apb_expect(register_address(6, RESULT_POINT + 4), 32'h0, "RESULT_POINT");
    apb_expect(register_address(6, RESULT_DISP + 4), 32'h0, "RESULT_DISP");
    apb_expect(register_address(6, 8'h08), 32'h0, "unlisted word");
    apb_expect(register_address(6, 8'h0F), 32'h0, "unlisted word");
    apb_expect(register_address(6, 8'h82), 32'h0, "unlisted word");
    check_register_writes();

    // FIRST WORDS AFTER LATER CORE RESETS
    for (int round = 1; round <= 2; round++) begin
      tap_mode = TAP_EARLY;
      core_reset_pulse();
      wait_core_ready(ID, ID_VALUE);
      check_first_words(3 * round, 0);
    end
  endtask

  // Waits for the early words of this reset and compares every point's state with the model.
  task automatic check_first_words(int other, bit variances);
    wait (epoch_active && edge_index > EARLY_WORDS + 8);
    tap_mode = TAP_IDLE;
    model.advance_all();
    for (int point = 0; point < POINTS; point++) begin
      apb_expect(register_address(0, CENTROID_I + point), model.lms_register(0, CENTROID_I + point), "CENTROID_I after the first words");
      if (variances) apb_expect(register_address(0, VAR_QQ + point), model.lms_register(0, VAR_QQ + point), "VAR_QQ after the first words");
    end
    if (other != 0) begin
      for (int point = 0; point < POINTS; point += 7) check_lms(other, point);
    end
  endtask

  // Writes every writable register with its own value, then writes the read-only ones, and reads
  // all back, so that a write that also lands in another register is seen.
  task automatic check_register_writes();
    logic [13:0] writable[6] = '{DROP_THRESHOLD, WIN_LENGTH, ALARM_ENABLE, SNR_THRESHOLD, DISP_THRESHOLD, SCRATCH};
    logic [31:0] written[6] = '{32'hA5C30F96, 32'h13579BDF, 32'h5, 32'h2468, 32'h7531, 32'h6E2D91B4};
    logic [31:0] width[6] = '{32'hFFFFFFFF, 32'hFFFFFFFF, 32'h7, 32'hFFFF, 32'hFFFF, 32'hFFFFFFFF};
    logic [13:0] fixed[8] = '{ID, WIN_CONTROL, WIN_STATUS, WIN_COUNT, ALARM_STATUS, LAST_SNR, LAST_DISP, LAST_DROPS};
    logic [31:0] reset_value[8] = '{ID_VALUE, 0, 0, 0, 0, 0, 0, 0};

    foreach (writable[index]) apb_write(writable[index], written[index]);
    for (int monitor = 0; monitor < MONITORS; monitor++) begin
      for (int word = CONTROL; word <= GRID_STEP; word++) write_settings(monitor, word, distinct_setting(monitor, word));
    end
    foreach (fixed[index]) apb_write(fixed[index], fixed[index] == WIN_CONTROL ? 32'h0 : 32'h01010101 * (index + 9));

    foreach (writable[index]) apb_expect(writable[index], written[index] & width[index], "written register");
    foreach (fixed[index]) apb_expect(fixed[index], reset_value[index], "read-only register after writes");
    for (int monitor = 0; monitor < MONITORS; monitor++) begin
      for (int word = CONTROL; word <= GRID_STEP; word++)
        apb_expect(register_address(monitor, word), distinct_setting(monitor, word), "instance setting");
    end
  endtask

  // A value of each setting that differs between registers and instances, with no reload.
  function automatic logic [31:0] distinct_setting(int monitor, int word);
    case (word)
      CONTROL: return {20'h0, 4'(monitor + 3), 7'h0, 1'(monitor)};
      STEP: return {20'h0, 4'(monitor + 5), 4'h0, 4'(monitor + 2)};
      BIN_WIDTH: return 32'((monitor + 4) % 8);
      default: return 32'(29 * monitor + 50);
    endcase
  endfunction

  // TEST: SETTINGS THAT DIFFER BY INSTANCE
  task automatic test_settings();
    tap_mode = TAP_BOUNDARY;
    valid_percent = 90;
    noise_sigma = 14.0;
    power_up();

    // Grids of 128 and above put the ideal levels outside the centroid range, so the reloaded
    // centroids and the large displacements saturate.
    pause_tap();
    write_settings(0, STEP, 32'h00000000);
    write_settings(0, BIN_WIDTH, 32'h0);
    write_settings(0, GRID_STEP, 32'd255);
    write_settings(0, CONTROL, 32'h00000F03);
    write_settings(1, STEP, 32'h00000F0F);
    write_settings(1, BIN_WIDTH, 32'h7);
    write_settings(1, GRID_STEP, 32'd200);
    write_settings(1, CONTROL, 32'h00000F03);
    write_settings(2, GRID_STEP, 32'd1);
    write_settings(2, CONTROL, 32'h00000A02);
    write_settings(3, CONTROL, 32'h00000001);
    write_settings(4, CONTROL, 32'h00000101);
    write_settings(4, STEP, 32'h00000D03);
    write_settings(4, GRID_STEP, 32'd20);
    write_settings(5, STEP, 32'h00000408);
    write_settings(5, BIN_WIDTH, 32'h3);
    write_settings(5, GRID_STEP, 32'd40);
    write_settings(5, CONTROL, 32'h00000F03);
    write_settings(6, GRID_STEP, 32'd0);
    write_settings(7, STEP, 32'h00000C02);
    write_settings(7, BIN_WIDTH, 32'h1);
    write_settings(7, GRID_STEP, 32'd150);
    write_settings(7, CONTROL, 32'h00000F03);
    resume_tap();

    apb_write(WIN_LENGTH, 32'd600);
    start_window(600);
    wait_windows(1);
    stop_tap();
    for (int monitor = 0; monitor < MONITORS; monitor++) check_results(monitor, (3 * monitor + 1) % POINTS);
    for (int index = 0; index < 4; index++) begin
      for (int monitor = 5; monitor < MONITORS; monitor += 2) begin
        apb_expect(register_address(monitor, CENTROID_I + boundary_point(index)), model.lms_register(monitor, CENTROID_I + boundary_point(index)), "CENTROID_I");
        apb_expect(register_address(monitor, CENTROID_Q + boundary_point(index)), model.lms_register(monitor, CENTROID_Q + boundary_point(index)), "CENTROID_Q");
        apb_expect(register_address(monitor, VAR_II + boundary_point(index)), model.lms_register(monitor, VAR_II + boundary_point(index)), "VAR_II");
      end
    end
    check_lms(0, 1);
    check_lms(1, 4);
    check_alarms();
  endtask

  // RUN
  function automatic void finish_run();
    if (stream_index != 0) begin
      errors++;
      $display("ERROR: stream stopped at word %0d", stream_index);
    end
    $display("FIGURE cycles %0d", cycle_count);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case (test_name)
      "workload": test_workload();
      "vectors": test_vectors();
      "resets": test_resets();
      "reset_apb": test_reset_apb();
      "overflow": test_overflow();
      "ready": test_ready();
      "window_lengths": test_window_lengths();
      "registers": test_registers();
      "settings": test_settings();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_core(20);
    finish_run();
  end

endmodule
