// One constellation monitor instance, hardened as the partition of the block.
module opm_monitor #(
  parameter int ADAPT_LANES = 1
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        tap_valid,
  input  logic [79:0] tap_data,
  input  logic        win_start,
  input  logic        win_freeze,
  output logic        win_idle,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_rvalid,
  output logic [31:0] reg_rdata,
  output logic        dump_valid,
  output logic        dump_last,
  output logic [63:0] dump_data,
  input  logic        dump_credit,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,         // chains are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  localparam int LANES = 4;
  localparam int BANKS = 8;
  localparam int HOLD_CYCLES = 1024;
  localparam int DRAIN_MINIMUM = 3;

  typedef enum logic [2:0] {
    STATE_CLEAR,
    STATE_IDLE,
    STATE_WINDOW,
    STATE_DRAIN,
    STATE_ESTIMATE,
    STATE_DUMP
  } state_type;

  // PORT REGISTERS
  logic        reset;
  logic        tap_valid_port;
  logic [79:0] tap_data_port;
  logic        win_start_port;
  logic        win_freeze_port;
  logic        reg_valid_port;
  logic        reg_write_port;
  logic [7:0]  reg_addr_port;
  logic [31:0] reg_wdata_port;
  logic        dump_credit_port;

  always_ff @(posedge core_clk) begin
    reset <= ~core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      tap_valid_port <= 1'b0;
      win_start_port <= 1'b0;
      win_freeze_port <= 1'b0;
      reg_valid_port <= 1'b0;
      dump_credit_port <= 1'b0;
    end
    else begin
      tap_valid_port <= tap_valid;
      win_start_port <= win_start;
      win_freeze_port <= win_freeze;
      reg_valid_port <= reg_valid;
      dump_credit_port <= dump_credit;
    end
  end

  always_ff @(posedge core_clk) begin
    tap_data_port <= tap_data;
    reg_write_port <= reg_write;
    reg_addr_port <= reg_addr;
    reg_wdata_port <= reg_wdata;
  end

  // INTERNAL SIGNALS
  state_type state;

  logic                   lms_enable;
  logic                   lms_reload;
  logic [LANES-1:0]       lane_enable;
  logic [3:0]             step_kc;
  logic [3:0]             step_kv;
  logic [2:0]             bin_width;
  logic [7:0]             grid_step;

  logic                   start_accept;
  logic                   freeze_accept;
  logic                   window_word;
  logic                   hold_active;
  logic [9:0]             hold_count;
  logic                   lms_hold;
  logic [LANES-1:0]       symbol_adapt;
  logic [LANES-1:0]       symbol_count;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]       error_adapt;
  logic [LANES*4-1:0]     error_point;
  logic [LANES*18-1:0]    error_i;
  logic [LANES*18-1:0]    error_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES-1:0]       bin_valid;
  logic [LANES*12-1:0]    bin_address;

  logic [16*32-1:0]       centroid_i;
  logic [16*32-1:0]       centroid_q;
  logic [16*32-1:0]       var_ii;
  logic [16*32-1:0]       var_qq;
  logic [16*32-1:0]       cov_iq;

  logic [BANKS-1:0]       update_valid;
  logic [BANKS*7-1:0]     update_word;
  logic [BANKS*2-1:0]     update_lane;
  logic [BANKS*3-1:0]     update_increment;
  logic [2:0]             drop_symbols;
  logic                   crossbar_empty;
  logic [BANKS-1:0]       bank_busy;

  logic [BANKS-1:0]       maint_read;
  logic [BANKS-1:0]       maint_write;
  logic [6:0]             maint_read_word;
  logic [6:0]             maint_write_word;
  logic [BANKS*64-1:0]    maint_read_data;

  logic                   estimator_start;
  logic                   estimator_done;
  logic [16*16-1:0]       snr_point;
  logic [16*16-1:0]       noise_point;
  logic [16*16-1:0]       disp_i;
  logic [16*16-1:0]       disp_q;
  logic [15:0]            snr_total;
  logic [15:0]            disp_max;
  logic [23:0]            energy;

  logic                   dump_start;
  logic                   clearing;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                   dumping;     // status is taken from the state machine
  /* verilator lint_on UNUSEDSIGNAL */
  logic                   dump_done;
  logic                   dump_valid_unit;
  logic                   dump_last_unit;
  logic [63:0]            dump_data_unit;
  logic [18*64-1:0]       result_words;

  logic [31:0]            drops;
  logic [31:0]            offered;
  logic [31:0]            words;
  logic [4:0]             status;
  logic                   reg_rvalid_unit;
  logic [31:0]            reg_rdata_unit;

  // WINDOW PULSES
  // The start word is the window's first, and the freeze word is already outside it.
  assign start_accept = win_start_port & (state == STATE_IDLE);
  assign freeze_accept = win_freeze_port & (state == STATE_WINDOW);
  assign window_word = start_accept | ((state == STATE_WINDOW) & ~win_freeze_port);

  // LMS HOLD
  // The freeze word and the 1023 words after it do not adapt. The count runs from the word after
  // the freeze word, so the hold ends when it reaches HOLD_CYCLES - 2.
  assign lms_hold = freeze_accept | hold_active;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      hold_active <= 1'b0;
      hold_count <= 10'd0;
    end
    else if (freeze_accept) begin
      hold_active <= 1'b1;
      hold_count <= 10'd0;
    end
    else if (hold_active) begin
      hold_count <= hold_count + 10'd1;
      if (hold_count == 10'(HOLD_CYCLES - 2)) begin
        hold_active <= 1'b0;
      end
    end
  end

  // SYMBOL QUALIFICATION
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      symbol_count[lane] = tap_valid_port & lane_enable[lane] & window_word;
      symbol_adapt[lane] = (lane < ADAPT_LANES) & tap_valid_port & lane_enable[lane] & lms_enable & ~lms_hold;
    end
  end

  // BINNING LANES
  bin_lane u_lane_0 (
    .clk          (core_clk),
    .reset        (reset),
    .symbol_adapt (symbol_adapt[0]),
    .symbol_count (symbol_count[0]),
    .symbol       (tap_data_port[19:0]),
    .centroid_i   (centroid_i),
    .centroid_q   (centroid_q),
    .bin_width    (bin_width),
    .error_adapt  (error_adapt[0]),
    .error_point  (error_point[3:0]),
    .error_i      (error_i[17:0]),
    .error_q      (error_q[17:0]),
    .bin_valid    (bin_valid[0]),
    .bin_address  (bin_address[11:0])
  );

  bin_lane u_lane_1 (
    .clk          (core_clk),
    .reset        (reset),
    .symbol_adapt (symbol_adapt[1]),
    .symbol_count (symbol_count[1]),
    .symbol       (tap_data_port[39:20]),
    .centroid_i   (centroid_i),
    .centroid_q   (centroid_q),
    .bin_width    (bin_width),
    .error_adapt  (error_adapt[1]),
    .error_point  (error_point[7:4]),
    .error_i      (error_i[35:18]),
    .error_q      (error_q[35:18]),
    .bin_valid    (bin_valid[1]),
    .bin_address  (bin_address[23:12])
  );

  bin_lane u_lane_2 (
    .clk          (core_clk),
    .reset        (reset),
    .symbol_adapt (symbol_adapt[2]),
    .symbol_count (symbol_count[2]),
    .symbol       (tap_data_port[59:40]),
    .centroid_i   (centroid_i),
    .centroid_q   (centroid_q),
    .bin_width    (bin_width),
    .error_adapt  (error_adapt[2]),
    .error_point  (error_point[11:8]),
    .error_i      (error_i[53:36]),
    .error_q      (error_q[53:36]),
    .bin_valid    (bin_valid[2]),
    .bin_address  (bin_address[35:24])
  );

  bin_lane u_lane_3 (
    .clk          (core_clk),
    .reset        (reset),
    .symbol_adapt (symbol_adapt[3]),
    .symbol_count (symbol_count[3]),
    .symbol       (tap_data_port[79:60]),
    .centroid_i   (centroid_i),
    .centroid_q   (centroid_q),
    .bin_width    (bin_width),
    .error_adapt  (error_adapt[3]),
    .error_point  (error_point[15:12]),
    .error_i      (error_i[71:54]),
    .error_q      (error_q[71:54]),
    .bin_valid    (bin_valid[3]),
    .bin_address  (bin_address[47:36])
  );

  // LMS ADAPTATION
  // Lanes from ADAPT_LANES up never adapt, so their error registers are left to synthesis to remove.
  lms_adapt #(
    .ADAPT_LANES (ADAPT_LANES)
  ) u_lms (
    .clk         (core_clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .error_adapt (error_adapt[ADAPT_LANES-1:0]),
    .error_point (error_point[ADAPT_LANES*4-1:0]),
    .error_i     (error_i[ADAPT_LANES*18-1:0]),
    .error_q     (error_q[ADAPT_LANES*18-1:0]),
    .step_kc     (step_kc),
    .step_kv     (step_kv),
    .grid_step   (grid_step),
    .reload      (lms_reload),
    .centroid_i  (centroid_i),
    .centroid_q  (centroid_q),
    .var_ii      (var_ii),
    .var_qq      (var_qq),
    .cov_iq      (cov_iq)
  );

  // BANK CROSSBAR
  bank_crossbar u_crossbar (
    .clk              (core_clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .bin_valid        (bin_valid),
    .bin_address      (bin_address),
    .update_valid     (update_valid),
    .update_word      (update_word),
    .update_lane      (update_lane),
    .update_increment (update_increment),
    .drop_symbols     (drop_symbols),
    .empty            (crossbar_empty)
  );

  // BANK UPDATE UNITS
  bank_update u_bank_0 (
    .clk              (core_clk),
    .reset            (reset),
    .update_valid     (update_valid[0]),
    .update_word      (update_word[6:0]),
    .update_lane      (update_lane[1:0]),
    .update_increment (update_increment[2:0]),
    .maint_read       (maint_read[0]),
    .maint_write      (maint_write[0]),
    .maint_read_word  (maint_read_word),
    .maint_write_word (maint_write_word),
    .maint_read_data  (maint_read_data[63:0]),
    .busy             (bank_busy[0])
  );

  bank_update u_bank_1 (
    .clk              (core_clk),
    .reset            (reset),
    .update_valid     (update_valid[1]),
    .update_word      (update_word[13:7]),
    .update_lane      (update_lane[3:2]),
    .update_increment (update_increment[5:3]),
    .maint_read       (maint_read[1]),
    .maint_write      (maint_write[1]),
    .maint_read_word  (maint_read_word),
    .maint_write_word (maint_write_word),
    .maint_read_data  (maint_read_data[127:64]),
    .busy             (bank_busy[1])
  );

  bank_update u_bank_2 (
    .clk              (core_clk),
    .reset            (reset),
    .update_valid     (update_valid[2]),
    .update_word      (update_word[20:14]),
    .update_lane      (update_lane[5:4]),
    .update_increment (update_increment[8:6]),
    .maint_read       (maint_read[2]),
    .maint_write      (maint_write[2]),
    .maint_read_word  (maint_read_word),
    .maint_write_word (maint_write_word),
    .maint_read_data  (maint_read_data[191:128]),
    .busy             (bank_busy[2])
  );

  bank_update u_bank_3 (
    .clk              (core_clk),
    .reset            (reset),
    .update_valid     (update_valid[3]),
    .update_word      (update_word[27:21]),
    .update_lane      (update_lane[7:6]),
    .update_increment (update_increment[11:9]),
    .maint_read       (maint_read[3]),
    .maint_write      (maint_write[3]),
    .maint_read_word  (maint_read_word),
    .maint_write_word (maint_write_word),
    .maint_read_data  (maint_read_data[255:192]),
    .busy             (bank_busy[3])
  );

  bank_update u_bank_4 (
    .clk              (core_clk),
    .reset            (reset),
    .update_valid     (update_valid[4]),
    .update_word      (update_word[34:28]),
    .update_lane      (update_lane[9:8]),
    .update_increment (update_increment[14:12]),
    .maint_read       (maint_read[4]),
    .maint_write      (maint_write[4]),
    .maint_read_word  (maint_read_word),
    .maint_write_word (maint_write_word),
    .maint_read_data  (maint_read_data[319:256]),
    .busy             (bank_busy[4])
  );

  bank_update u_bank_5 (
    .clk              (core_clk),
    .reset            (reset),
    .update_valid     (update_valid[5]),
    .update_word      (update_word[41:35]),
    .update_lane      (update_lane[11:10]),
    .update_increment (update_increment[17:15]),
    .maint_read       (maint_read[5]),
    .maint_write      (maint_write[5]),
    .maint_read_word  (maint_read_word),
    .maint_write_word (maint_write_word),
    .maint_read_data  (maint_read_data[383:320]),
    .busy             (bank_busy[5])
  );

  bank_update u_bank_6 (
    .clk              (core_clk),
    .reset            (reset),
    .update_valid     (update_valid[6]),
    .update_word      (update_word[48:42]),
    .update_lane      (update_lane[13:12]),
    .update_increment (update_increment[20:18]),
    .maint_read       (maint_read[6]),
    .maint_write      (maint_write[6]),
    .maint_read_word  (maint_read_word),
    .maint_write_word (maint_write_word),
    .maint_read_data  (maint_read_data[447:384]),
    .busy             (bank_busy[6])
  );

  bank_update u_bank_7 (
    .clk              (core_clk),
    .reset            (reset),
    .update_valid     (update_valid[7]),
    .update_word      (update_word[55:49]),
    .update_lane      (update_lane[15:14]),
    .update_increment (update_increment[23:21]),
    .maint_read       (maint_read[7]),
    .maint_write      (maint_write[7]),
    .maint_read_word  (maint_read_word),
    .maint_write_word (maint_write_word),
    .maint_read_data  (maint_read_data[511:448]),
    .busy             (bank_busy[7])
  );

  // INSTANCE STATE MACHINE
  // The drain waits for two quiet cycles in a row and at least DRAIN_MINIMUM cycles, so that the
  // last in-window bins have reached the crossbar and its last updates have reached the banks.
  logic       clear_wait_done;
  logic [1:0] clear_wait;
  logic [2:0] drain_count;
  logic       drain_quiet;
  logic       drain_quiet_previous;
  logic       drain_done;

  assign drain_quiet = ~|bin_valid & crossbar_empty & ~|update_valid & ~|bank_busy;
  assign drain_done = (drain_count >= 3'(DRAIN_MINIMUM)) & drain_quiet & drain_quiet_previous;
  assign clear_wait_done = (clear_wait == 2'd3);

  always_ff @(posedge core_clk) begin
    if (reset) begin
      state <= STATE_CLEAR;
      clear_wait <= 2'd0;
      drain_count <= 3'd0;
      drain_quiet_previous <= 1'b0;
      estimator_start <= 1'b0;
      dump_start <= 1'b0;
    end
    else begin
      estimator_start <= 1'b0;
      dump_start <= 1'b0;
      drain_quiet_previous <= drain_quiet;
      case (state)
        STATE_CLEAR: begin
          if (!clear_wait_done) begin
            clear_wait <= clear_wait + 2'd1;
          end
          if (clear_wait_done & ~clearing) begin
            state <= STATE_IDLE;
          end
        end
        STATE_IDLE: begin
          if (start_accept) begin
            state <= STATE_WINDOW;
          end
        end
        STATE_WINDOW: begin
          drain_count <= 3'd0;
          if (freeze_accept) begin
            state <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (drain_count != 3'd7) begin
            drain_count <= drain_count + 3'd1;
          end
          if (drain_done) begin
            state <= STATE_ESTIMATE;
            estimator_start <= 1'b1;
          end
        end
        STATE_ESTIMATE: begin
          if (estimator_done) begin
            state <= STATE_DUMP;
            dump_start <= 1'b1;
          end
        end
        STATE_DUMP: begin
          if (dump_done) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // WINDOW COUNTERS
  // Offered symbols and valid words are added one cycle late. The increment dropped by the clear
  // at a window start belongs to a word outside any window, so it is always zero.
  logic [2:0]  offered_increment;
  logic        word_increment;
  logic [32:0] drops_sum;
  logic [32:0] offered_sum;
  logic [32:0] words_sum;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      offered_increment <= 3'd0;
      word_increment <= 1'b0;
    end
    else begin
      offered_increment <= 3'(symbol_count[0]) + 3'(symbol_count[1]) + 3'(symbol_count[2]) + 3'(symbol_count[3]);
      word_increment <= tap_valid_port & window_word;
    end
  end

  assign drops_sum = {1'b0, drops} + 33'(drop_symbols);
  assign offered_sum = {1'b0, offered} + 33'(offered_increment);
  assign words_sum = {1'b0, words} + 33'(word_increment);

  always_ff @(posedge core_clk) begin
    if (reset) begin
      drops <= 32'd0;
      offered <= 32'd0;
      words <= 32'd0;
    end
    else if (start_accept) begin
      drops <= 32'd0;
      offered <= 32'd0;
      words <= 32'd0;
    end
    else begin
      drops <= drops_sum[32] ? 32'hFFFF_FFFF : drops_sum[31:0];
      offered <= offered_sum[32] ? 32'hFFFF_FFFF : offered_sum[31:0];
      words <= words_sum[32] ? 32'hFFFF_FFFF : words_sum[31:0];
    end
  end

  // ESTIMATOR
  estimator u_estimator (
    .clk         (core_clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .start       (estimator_start),
    .centroid_i  (centroid_i),
    .centroid_q  (centroid_q),
    .var_ii      (var_ii),
    .var_qq      (var_qq),
    .grid_step   (grid_step),
    .done        (estimator_done),
    .snr_point   (snr_point),
    .noise_point (noise_point),
    .disp_i      (disp_i),
    .disp_q      (disp_q),
    .snr_total   (snr_total),
    .disp_max    (disp_max),
    .energy      (energy)
  );

  // RESULT WORDS
  // Every source holds its value from the end of estimation until the next window starts.
  always_comb begin
    result_words[63:0] = {snr_total, disp_max, drops};
    result_words[127:64] = {offered, words};
    for (int point = 0; point < 16; point++) begin
      result_words[64*(point+2) +: 64] = {snr_point[16*point +: 16], disp_i[16*point +: 16], disp_q[16*point +: 16], noise_point[16*point +: 16]};
    end
  end

  // DUMP CONTROL
  dump_control u_dump (
    .clk              (core_clk),
    .reset            (reset),
    .dump_start       (dump_start),
    .dump_credit      (dump_credit_port),
    .result_words     (result_words),
    .clearing         (clearing),
    .dumping          (dumping),
    .dump_done        (dump_done),
    .maint_read       (maint_read),
    .maint_write      (maint_write),
    .maint_read_word  (maint_read_word),
    .maint_write_word (maint_write_word),
    .maint_read_data  (maint_read_data),
    .dump_valid       (dump_valid_unit),
    .dump_last        (dump_last_unit),
    .dump_data        (dump_data_unit)
  );

  // REGISTER BLOCK
  assign status[0] = (state == STATE_IDLE);
  assign status[1] = (state == STATE_WINDOW);
  assign status[2] = (state == STATE_DRAIN) | (state == STATE_ESTIMATE);
  assign status[3] = (state == STATE_DUMP);
  assign status[4] = (state == STATE_CLEAR);

  monitor_regs u_regs (
    .clk         (core_clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .reg_valid   (reg_valid_port),
    .reg_write   (reg_write_port),
    .reg_addr    (reg_addr_port),
    .reg_wdata   (reg_wdata_port),
    .reg_rvalid  (reg_rvalid_unit),
    .reg_rdata   (reg_rdata_unit),
    .lms_enable  (lms_enable),
    .lms_reload  (lms_reload),
    .lane_enable (lane_enable),
    .step_kc     (step_kc),
    .step_kv     (step_kv),
    .bin_width   (bin_width),
    .grid_step   (grid_step),
    .status      (status),
    .drops       (drops),
    .offered     (offered),
    .words       (words),
    .centroid_i  (centroid_i),
    .centroid_q  (centroid_q),
    .var_ii      (var_ii),
    .var_qq      (var_qq),
    .cov_iq      (cov_iq),
    .snr_point   (snr_point),
    .noise_point (noise_point),
    .disp_i      (disp_i),
    .disp_q      (disp_q),
    .snr_total   (snr_total),
    .disp_max    (disp_max),
    .energy      (energy)
  );

  // OUTPUT PORT REGISTERS
  always_ff @(posedge core_clk) begin
    if (reset) begin
      win_idle <= 1'b0;
      reg_rvalid <= 1'b0;
      dump_valid <= 1'b0;
      dump_last <= 1'b0;
    end
    else begin
      win_idle <= (state == STATE_IDLE);
      reg_rvalid <= reg_rvalid_unit;
      dump_valid <= dump_valid_unit;
      dump_last <= dump_last_unit;
    end
  end

  always_ff @(posedge core_clk) begin
    reg_rdata <= reg_rdata_unit;
    dump_data <= dump_data_unit;
  end

  assign scan_out = 4'd0;

endmodule
