// Signal, noise, SNR and grid displacement of every point from the held LMS state.
module estimator (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             start,
  input  logic [16*32-1:0] centroid_i,
  input  logic [16*32-1:0] centroid_q,
  input  logic [16*32-1:0] var_ii,
  input  logic [16*32-1:0] var_qq,
  input  logic [7:0]       grid_step,
  output logic             done,
  output logic [16*16-1:0] snr_point,
  output logic [16*16-1:0] noise_point,
  output logic [16*16-1:0] disp_i,
  output logic [16*16-1:0] disp_q,
  output logic [15:0]      snr_total,
  output logic [15:0]      disp_max,
  output logic [23:0]      energy
);

  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_SCAN = 2'd1;
  localparam logic [1:0] PHASE_DIVIDE = 2'd2;
  localparam int SCAN_LAST = 18;
  localparam int DIVISION_LAST = 16;

  logic [1:0]  phase;
  logic [4:0]  scan_count;
  logic [3:0]  point_index;
  logic [4:0]  division_index;
  logic        issue_valid;
  logic        divider_start;
  logic        divider_done;
  logic [31:0] divider_dividend;
  logic [31:0] divider_divisor;
  logic [31:0] quotient;
  logic        division_write;
  logic        working_clock;

  // Point data and accumulators are only clocked while estimating.
  clock_gate u_working_gate (
    .clk         (clk),
    .enable      (reset | start | (phase != PHASE_IDLE)),
    .test_enable (scan_en),
    .gated_clk   (working_clock)
  );

  // POINT SELECT
  logic signed [18:0] level_i;
  logic signed [18:0] level_q;

  // Reference level 256 * g * ideal, with ideal = 2 * code - 3.
  function automatic logic signed [18:0] grid_level(input logic [1:0] code, input logic [7:0] grid);
    logic [9:0] magnitude;
    if (code[1] == code[0]) begin
      magnitude = {2'b00, grid} + {1'b0, grid, 1'b0};
    end else begin
      magnitude = {2'b00, grid};
    end
    if (code[1]) begin
      grid_level = {1'b0, magnitude, 8'd0};
    end else begin
      grid_level = 19'd0 - {1'b0, magnitude, 8'd0};
    end
  endfunction

  always_comb begin
    level_i = grid_level(point_index[3:2], grid_step);
    level_q = grid_level(point_index[1:0], grid_step);
  end

  logic               stage1_valid;
  logic [3:0]         stage1_point;
  logic signed [15:0] stage1_high_i;
  logic signed [15:0] stage1_high_q;
  logic signed [31:0] stage1_var_ii;
  logic signed [31:0] stage1_var_qq;
  logic signed [18:0] stage1_level_i;
  logic signed [18:0] stage1_level_q;

  always_ff @(posedge working_clock) begin
    stage1_point <= point_index;
    stage1_high_i <= centroid_i[32*point_index + 16 +: 16];
    stage1_high_q <= centroid_q[32*point_index + 16 +: 16];
    stage1_var_ii <= var_ii[32*point_index +: 32];
    stage1_var_qq <= var_qq[32*point_index +: 32];
    stage1_level_i <= level_i;
    stage1_level_q <= level_q;
  end

  // ENERGY, NOISE AND DISPLACEMENT
  logic signed [11:0] coarse_i;
  logic signed [11:0] coarse_q;
  logic [22:0]        square_i;
  logic [22:0]        square_q;
  logic signed [32:0] variance_sum;
  logic [25:0]        noise;
  logic signed [18:0] offset_i;
  logic signed [18:0] offset_q;
  logic [15:0]        saturated_i;
  logic [15:0]        saturated_q;

  function automatic logic [15:0] saturate_offset(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      saturate_offset = 16'h7FFF;
    end else if (value < -19'sd32768) begin
      saturate_offset = 16'h8000;
    end else begin
      saturate_offset = value[15:0];
    end
  endfunction

  always_comb begin
    coarse_i = stage1_high_i[15:4];
    coarse_q = stage1_high_q[15:4];
    square_i = coarse_i * coarse_i;
    square_q = coarse_q * coarse_q;
    variance_sum = 33'(stage1_var_ii) + 33'(stage1_var_qq);
    if (variance_sum[32]) begin
      noise = '0;
    end else begin
      noise = 26'(variance_sum >>> 6);
    end
    offset_i = 19'(stage1_high_i) - stage1_level_i;
    offset_q = 19'(stage1_high_q) - stage1_level_q;
    saturated_i = saturate_offset(offset_i);
    saturated_q = saturate_offset(offset_q);
  end

  logic        stage2_valid;
  logic [3:0]  stage2_point;
  logic [22:0] stage2_square_i;
  logic [22:0] stage2_square_q;
  logic [25:0] stage2_noise;
  logic [15:0] stage2_disp_i;
  logic [15:0] stage2_disp_q;

  always_ff @(posedge working_clock) begin
    stage2_point <= stage1_point;
    stage2_square_i <= square_i;
    stage2_square_q <= square_q;
    stage2_noise <= noise;
    stage2_disp_i <= saturated_i;
    stage2_disp_q <= saturated_q;
  end

  // DISPLACEMENT MAGNITUDE AND SUMS
  logic [16:0] absolute_i;
  logic [16:0] absolute_q;
  logic [17:0] absolute_sum;
  logic [15:0] magnitude;
  logic [15:0] noise_clipped;

  always_comb begin
    if (stage2_disp_i[15]) begin
      absolute_i = 17'd0 - {stage2_disp_i[15], stage2_disp_i};
    end else begin
      absolute_i = {1'b0, stage2_disp_i};
    end
    if (stage2_disp_q[15]) begin
      absolute_q = 17'd0 - {stage2_disp_q[15], stage2_disp_q};
    end else begin
      absolute_q = {1'b0, stage2_disp_q};
    end
    absolute_sum = {1'b0, absolute_i} + {1'b0, absolute_q};
    if (absolute_sum > 18'd65535) begin
      magnitude = 16'hFFFF;
    end else begin
      magnitude = absolute_sum[15:0];
    end
    if (stage2_noise[25:20] != '0) begin
      noise_clipped = 16'hFFFF;
    end else begin
      noise_clipped = stage2_noise[19:4];
    end
  end

  logic        stage3_valid;
  logic [15:0] stage3_magnitude;
  logic [27:0] energy_sum;
  logic [29:0] noise_sum;
  logic [15:0] magnitude_max;

  always_ff @(posedge working_clock) begin
    stage3_magnitude <= magnitude;
  end

  always_ff @(posedge working_clock) begin
    if (start) begin
      energy_sum <= '0;
      noise_sum <= '0;
    end else if (stage2_valid) begin
      energy_sum <= energy_sum + 28'(stage2_square_i) + 28'(stage2_square_q);
      noise_sum <= noise_sum + 30'(stage2_noise);
    end
  end

  always_ff @(posedge working_clock) begin
    if (start) begin
      magnitude_max <= '0;
    end else if (stage3_valid && stage3_magnitude > magnitude_max) begin
      magnitude_max <= stage3_magnitude;
    end
  end

  // CONTROL
  // Point 0 is selected again while the scan drains, so its noise is ready as the first divisor.
  always_comb begin
    issue_valid = (phase == PHASE_SCAN) && (scan_count < 5'd16);
    division_write = (phase == PHASE_DIVIDE) && divider_done;
    if (phase == PHASE_SCAN) begin
      divider_start = (scan_count == 5'(SCAN_LAST));
    end else begin
      divider_start = division_write && (division_index != 5'(DIVISION_LAST));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_IDLE;
      scan_count <= '0;
      point_index <= '0;
      division_index <= '0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      stage1_valid <= issue_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      done <= division_write && (division_index == 5'(DIVISION_LAST));
      if (start) begin
        phase <= PHASE_SCAN;
        scan_count <= '0;
        point_index <= '0;
      end else if (phase == PHASE_SCAN) begin
        scan_count <= scan_count + 1'b1;
        if (issue_valid) begin
          point_index <= point_index + 1'b1;
        end
        if (divider_start) begin
          phase <= PHASE_DIVIDE;
          division_index <= '0;
          point_index <= 4'd1;
        end
      end else if (phase == PHASE_DIVIDE) begin
        if (divider_start) begin
          division_index <= division_index + 1'b1;
          point_index <= point_index + 1'b1;
        end
        if (division_write && division_index == 5'(DIVISION_LAST)) begin
          phase <= PHASE_IDLE;
        end
      end
    end
  end

  // DIVIDER
  always_comb begin
    divider_dividend = {energy_sum[27:4], 8'd0};
    if (phase == PHASE_DIVIDE && division_index == 5'(DIVISION_LAST - 1)) begin
      divider_divisor = {6'd0, noise_sum[29:4]};
    end else begin
      divider_divisor = {6'd0, stage2_noise};
    end
  end

  seq_divider #(
    .WIDTH (32)
  ) u_divider (
    .clk      (clk),
    .reset    (reset),
    .start    (divider_start),
    .dividend (divider_dividend),
    .divisor  (divider_divisor),
    .done     (divider_done),
    .quotient (quotient)
  );

  logic [15:0] snr_clipped;

  always_comb begin
    if (quotient[31:16] != '0) begin
      snr_clipped = 16'hFFFF;
    end else begin
      snr_clipped = quotient[15:0];
    end
  end

  // RESULT REGISTERS
  for (genvar point = 0; point < 16; point++) begin : g_result
    localparam logic [3:0] POINT = 4'(point);

    logic display_clock;
    logic snr_clock;

    clock_gate u_display_gate (
      .clk         (clk),
      .enable      (reset | (stage2_valid && stage2_point == POINT)),
      .test_enable (scan_en),
      .gated_clk   (display_clock)
    );

    logic [15:0] result_disp_i;
    logic [15:0] result_disp_q;
    logic [15:0] result_noise;
    logic [15:0] result_snr;

    always_ff @(posedge display_clock) begin
      if (reset) begin
        result_disp_i <= '0;
        result_disp_q <= '0;
        result_noise <= '0;
      end else begin
        result_disp_i <= stage2_disp_i;
        result_disp_q <= stage2_disp_q;
        result_noise <= noise_clipped;
      end
    end

    clock_gate u_snr_gate (
      .clk         (clk),
      .enable      (reset | (division_write && division_index == 5'(point))),
      .test_enable (scan_en),
      .gated_clk   (snr_clock)
    );

    always_ff @(posedge snr_clock) begin
      if (reset) begin
        result_snr <= '0;
      end else begin
        result_snr <= snr_clipped;
      end
    end

    assign disp_i[16*point +: 16] = result_disp_i;
    assign disp_q[16*point +: 16] = result_disp_q;
    assign noise_point[16*point +: 16] = result_noise;
    assign snr_point[16*point +: 16] = result_snr;
  end

  logic summary_clock;

  clock_gate u_summary_gate (
    .clk         (clk),
    .enable      (reset | (division_write && division_index == 5'(DIVISION_LAST))),
    .test_enable (scan_en),
    .gated_clk   (summary_clock)
  );

  always_ff @(posedge summary_clock) begin
    if (reset) begin
      snr_total <= '0;
      energy <= '0;
      disp_max <= '0;
    end else begin
      snr_total <= snr_clipped;
      energy <= energy_sum[27:4];
      disp_max <= magnitude_max;
    end
  end

endmodule
