// Delayed-LMS adaptation of the centroid and covariance of each constellation point.
module lms_adapt #(
  parameter int ADAPT_LANES = 2
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic [ADAPT_LANES-1:0]    error_adapt,
  input  logic [ADAPT_LANES*4-1:0]  error_point,
  input  logic [ADAPT_LANES*18-1:0] error_i,
  input  logic [ADAPT_LANES*18-1:0] error_q,
  input  logic [3:0]                step_kc,
  input  logic [3:0]                step_kv,
  input  logic [7:0]                grid_step,
  input  logic                      reload,
  output logic [16*32-1:0]          centroid_i,
  output logic [16*32-1:0]          centroid_q,
  output logic [16*32-1:0]          var_ii,
  output logic [16*32-1:0]          var_qq,
  output logic [16*32-1:0]          cov_iq
);

  // Errors stay within -65535 to 65280, so two of them still fit in 18 bits.
  localparam int LANE_BITS = (ADAPT_LANES > 2) ? 2 : ((ADAPT_LANES > 1) ? 1 : 0);
  localparam int COUNT_WIDTH = LANE_BITS + 1;
  localparam int ERROR_SUM_WIDTH = (ADAPT_LANES > 2) ? 19 : 18;
  localparam int CENTROID_STEP_WIDTH = ERROR_SUM_WIDTH + 16;
  localparam int CENTROID_SUM_WIDTH = CENTROID_STEP_WIDTH + 1;
  localparam int PRODUCT_WIDTH = 20;
  localparam int DIFFERENCE_WIDTH = 21 + LANE_BITS;
  localparam int COVARIANCE_STEP_WIDTH = DIFFERENCE_WIDTH + 12;
  localparam int COVARIANCE_SUM_WIDTH = COVARIANCE_STEP_WIDTH + 1;
  localparam int SATURATE_WIDTH = 36;

  // SATURATION AND LEVELS
  function automatic logic [31:0] saturate(input logic signed [SATURATE_WIDTH-1:0] value);
    logic [SATURATE_WIDTH-32:0] upper;
    upper = value[SATURATE_WIDTH-1:31];
    if (upper == '0 || upper == '1) begin
      saturate = value[31:0];
    end else if (value[SATURATE_WIDTH-1]) begin
      saturate = 32'h8000_0000;
    end else begin
      saturate = 32'h7FFF_FFFF;
    end
  endfunction

  // Grid level codes 0 to 3 stand for -3, -1, 1 and 3.
  function automatic logic [31:0] reset_level(input logic [1:0] code);
    reset_level = {~code[1], code[0], 30'h2000_0000};
  endfunction

  function automatic logic [31:0] reload_level(input logic [1:0] code, input logic [7:0] grid);
    logic [9:0] magnitude;
    logic [7:0] negative;
    if (code[1] == code[0]) begin
      magnitude = {2'b00, grid} + {1'b0, grid, 1'b0};
    end else begin
      magnitude = {2'b00, grid};
    end
    negative = 8'd0 - magnitude[7:0];
    if (code[1]) begin
      if (magnitude > 10'd127) begin
        reload_level = 32'h7FFF_FFFF;
      end else begin
        reload_level = {magnitude[7:0], 24'd0};
      end
    end else begin
      if (magnitude > 10'd128) begin
        reload_level = 32'h8000_0000;
      end else begin
        reload_level = {negative, 24'd0};
      end
    end
  endfunction

  logic [31:0] reload_value [4];

  always_comb begin
    for (int code = 0; code < 4; code++) begin
      reload_value[code] = reload_level(2'(code), grid_step);
    end
  end

  // LANE MERGE
  // The lowest adapting lane of a point carries the step of every adapting lane of that point, so each point takes at most one step per cycle.
  logic [ADAPT_LANES-1:0] member [ADAPT_LANES];
  logic [ADAPT_LANES-1:0] leader;
  logic [COUNT_WIDTH-1:0] member_count [ADAPT_LANES];
  logic [ERROR_SUM_WIDTH-1:0] member_mask;
  logic signed [ERROR_SUM_WIDTH-1:0] error_sum_i [ADAPT_LANES];
  logic signed [ERROR_SUM_WIDTH-1:0] error_sum_q [ADAPT_LANES];
  logic signed [CENTROID_STEP_WIDTH-1:0] widened_i [ADAPT_LANES];
  logic signed [CENTROID_STEP_WIDTH-1:0] widened_q [ADAPT_LANES];
  logic signed [9:0] half_i [ADAPT_LANES];
  logic signed [9:0] half_q [ADAPT_LANES];

  always_comb begin
    member_mask = '0;
    for (int lane = 0; lane < ADAPT_LANES; lane++) begin
      leader[lane] = error_adapt[lane];
      member_count[lane] = '0;
      error_sum_i[lane] = '0;
      error_sum_q[lane] = '0;
      for (int other = 0; other < ADAPT_LANES; other++) begin
        member[lane][other] = 1'b0;
        if (error_point[4*other +: 4] == error_point[4*lane +: 4]) begin
          if (other < lane && error_adapt[other]) begin
            leader[lane] = 1'b0;
          end
          if (other >= lane) begin
            member[lane][other] = error_adapt[other];
          end
        end
        member_mask = {ERROR_SUM_WIDTH{member[lane][other]}};
        member_count[lane] = member_count[lane] + COUNT_WIDTH'(member[lane][other]);
        error_sum_i[lane] = error_sum_i[lane] + (ERROR_SUM_WIDTH'(signed'(error_i[18*other +: 18])) & member_mask);
        error_sum_q[lane] = error_sum_q[lane] + (ERROR_SUM_WIDTH'(signed'(error_q[18*other +: 18])) & member_mask);
      end
      widened_i[lane] = {error_sum_i[lane], 16'd0};
      widened_q[lane] = {error_sum_q[lane], 16'd0};
      half_i[lane] = error_i[18*lane+7 +: 10];
      half_q[lane] = error_q[18*lane+7 +: 10];
    end
  end

  // CENTROID READ
  // Each lane reads its point one cycle ahead and takes in the update or reload that lands at the same edge.
  logic [ADAPT_LANES-1:0] lane_valid;
  logic [3:0] lane_point [ADAPT_LANES];
  logic [31:0] centroid_result_i [ADAPT_LANES];
  logic [31:0] centroid_result_q [ADAPT_LANES];
  logic [31:0] read_i [ADAPT_LANES];
  logic [31:0] read_q [ADAPT_LANES];
  logic [ADAPT_LANES-1:0] forward [ADAPT_LANES];
  logic [31:0] base_i [ADAPT_LANES];
  logic [31:0] base_q [ADAPT_LANES];

  always_comb begin
    for (int lane = 0; lane < ADAPT_LANES; lane++) begin
      read_i[lane] = centroid_i[32*error_point[4*lane +: 4] +: 32];
      read_q[lane] = centroid_q[32*error_point[4*lane +: 4] +: 32];
      for (int other = 0; other < ADAPT_LANES; other++) begin
        forward[lane][other] = lane_valid[other] && lane_point[other] == error_point[4*lane +: 4];
      end
      if (reload) begin
        base_i[lane] = reload_value[error_point[4*lane+2 +: 2]];
        base_q[lane] = reload_value[error_point[4*lane +: 2]];
      end else if (forward[lane] != '0) begin
        base_i[lane] = '0;
        base_q[lane] = '0;
        for (int other = 0; other < ADAPT_LANES; other++) begin
          base_i[lane] = base_i[lane] | (centroid_result_i[other] & {32{forward[lane][other]}});
          base_q[lane] = base_q[lane] | (centroid_result_q[other] & {32{forward[lane][other]}});
        end
      end else begin
        base_i[lane] = read_i[lane];
        base_q[lane] = read_q[lane];
      end
    end
  end

  // CENTROID STEPS AND PRODUCTS
  logic [15:0] lane_select [ADAPT_LANES];  // one-hot point for the covariance read
  logic [ADAPT_LANES-1:0] lane_member [ADAPT_LANES];
  logic [COUNT_WIDTH-1:0] lane_count [ADAPT_LANES];
  logic signed [CENTROID_STEP_WIDTH-1:0] lane_step_i [ADAPT_LANES];
  logic signed [CENTROID_STEP_WIDTH-1:0] lane_step_q [ADAPT_LANES];
  logic signed [31:0] lane_base_i [ADAPT_LANES];
  logic signed [31:0] lane_base_q [ADAPT_LANES];
  logic signed [PRODUCT_WIDTH-1:0] lane_product_ii [ADAPT_LANES];
  logic signed [PRODUCT_WIDTH-1:0] lane_product_qq [ADAPT_LANES];
  logic signed [PRODUCT_WIDTH-1:0] lane_product_iq [ADAPT_LANES];

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= leader;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < ADAPT_LANES; lane++) begin
      lane_point[lane] <= error_point[4*lane +: 4];
      lane_select[lane] <= 16'd1 << error_point[4*lane +: 4];
      lane_member[lane] <= member[lane];
      lane_count[lane] <= member_count[lane];
      lane_step_i[lane] <= widened_i[lane] >>> step_kc;
      lane_step_q[lane] <= widened_q[lane] >>> step_kc;
      lane_base_i[lane] <= base_i[lane];
      lane_base_q[lane] <= base_q[lane];
      lane_product_ii[lane] <= half_i[lane] * half_i[lane];
      lane_product_qq[lane] <= half_q[lane] * half_q[lane];
      lane_product_iq[lane] <= half_i[lane] * half_q[lane];
    end
  end

  // CENTROID UPDATE
  logic signed [CENTROID_SUM_WIDTH-1:0] centroid_sum_i [ADAPT_LANES];
  logic signed [CENTROID_SUM_WIDTH-1:0] centroid_sum_q [ADAPT_LANES];

  always_comb begin
    for (int lane = 0; lane < ADAPT_LANES; lane++) begin
      centroid_sum_i[lane] = CENTROID_SUM_WIDTH'(lane_base_i[lane]) + CENTROID_SUM_WIDTH'(lane_step_i[lane]);
      centroid_sum_q[lane] = CENTROID_SUM_WIDTH'(lane_base_q[lane]) + CENTROID_SUM_WIDTH'(lane_step_q[lane]);
      centroid_result_i[lane] = saturate(SATURATE_WIDTH'(centroid_sum_i[lane]));
      centroid_result_q[lane] = saturate(SATURATE_WIDTH'(centroid_sum_q[lane]));
    end
  end

  // COVARIANCE READ AND STEPS
  // A merged lane subtracts the covariance of its point once for every lane merged into it.
  logic [ADAPT_LANES-1:0] covariance_valid;
  logic [3:0] covariance_point [ADAPT_LANES];
  logic [31:0] covariance_result_ii [ADAPT_LANES];
  logic [31:0] covariance_result_qq [ADAPT_LANES];
  logic [31:0] covariance_result_iq [ADAPT_LANES];
  logic [3:0] kv_limited;
  logic signed [31:0] read_ii [ADAPT_LANES];
  logic signed [31:0] read_qq [ADAPT_LANES];
  logic signed [31:0] read_iq [ADAPT_LANES];
  logic [DIFFERENCE_WIDTH-1:0] merge_mask;
  logic signed [DIFFERENCE_WIDTH-1:0] product_sum_ii [ADAPT_LANES];
  logic signed [DIFFERENCE_WIDTH-1:0] product_sum_qq [ADAPT_LANES];
  logic signed [DIFFERENCE_WIDTH-1:0] product_sum_iq [ADAPT_LANES];
  logic signed [DIFFERENCE_WIDTH-1:0] scaled_ii [ADAPT_LANES];
  logic signed [DIFFERENCE_WIDTH-1:0] scaled_qq [ADAPT_LANES];
  logic signed [DIFFERENCE_WIDTH-1:0] scaled_iq [ADAPT_LANES];
  logic signed [DIFFERENCE_WIDTH-1:0] difference_ii [ADAPT_LANES];
  logic signed [DIFFERENCE_WIDTH-1:0] difference_qq [ADAPT_LANES];
  logic signed [DIFFERENCE_WIDTH-1:0] difference_iq [ADAPT_LANES];
  logic signed [COVARIANCE_STEP_WIDTH-1:0] widened_ii [ADAPT_LANES];
  logic signed [COVARIANCE_STEP_WIDTH-1:0] widened_qq [ADAPT_LANES];
  logic signed [COVARIANCE_STEP_WIDTH-1:0] widened_iq [ADAPT_LANES];
  logic [ADAPT_LANES-1:0] covariance_forward [ADAPT_LANES];
  logic [31:0] base_ii [ADAPT_LANES];
  logic [31:0] base_qq [ADAPT_LANES];
  logic [31:0] base_iq [ADAPT_LANES];

  // Integer part of a covariance times the number of lanes merged (1 to 4), as a shifted row and, for three lanes, a second row.
  function automatic logic signed [DIFFERENCE_WIDTH-1:0] scale(input logic signed [19:0] value, input logic [COUNT_WIDTH-1:0] count);
    logic signed [DIFFERENCE_WIDTH-1:0] single;
    single = DIFFERENCE_WIDTH'(value);
    if (ADAPT_LANES > 2 && count == COUNT_WIDTH'(4)) begin
      scale = single <<< 2;
    end else if (ADAPT_LANES > 1 && count == COUNT_WIDTH'(2)) begin
      scale = single <<< 1;
    end else begin
      scale = single;
    end
  endfunction

  function automatic logic signed [DIFFERENCE_WIDTH-1:0] scale_extra(input logic signed [19:0] value, input logic [COUNT_WIDTH-1:0] count);
    if (ADAPT_LANES > 2 && count == COUNT_WIDTH'(3)) begin
      scale_extra = DIFFERENCE_WIDTH'(value) <<< 1;
    end else begin
      scale_extra = '0;
    end
  endfunction

  always_comb begin
    if (step_kv > 4'd12) begin
      kv_limited = 4'd12;
    end else begin
      kv_limited = step_kv;
    end
  end

  always_comb begin
    merge_mask = '0;
    for (int lane = 0; lane < ADAPT_LANES; lane++) begin
      read_ii[lane] = '0;
      read_qq[lane] = '0;
      read_iq[lane] = '0;
      for (int point = 0; point < 16; point++) begin
        read_ii[lane] = read_ii[lane] | (var_ii[32*point +: 32] & {32{lane_select[lane][point]}});
        read_qq[lane] = read_qq[lane] | (var_qq[32*point +: 32] & {32{lane_select[lane][point]}});
        read_iq[lane] = read_iq[lane] | (cov_iq[32*point +: 32] & {32{lane_select[lane][point]}});
      end

      // step from the covariance before this edge
      product_sum_ii[lane] = DIFFERENCE_WIDTH'(lane_product_ii[lane]);
      product_sum_qq[lane] = DIFFERENCE_WIDTH'(lane_product_qq[lane]);
      product_sum_iq[lane] = DIFFERENCE_WIDTH'(lane_product_iq[lane]);
      for (int other = lane + 1; other < ADAPT_LANES; other++) begin
        merge_mask = {DIFFERENCE_WIDTH{lane_member[lane][other]}};
        product_sum_ii[lane] = product_sum_ii[lane] + (DIFFERENCE_WIDTH'(lane_product_ii[other]) & merge_mask);
        product_sum_qq[lane] = product_sum_qq[lane] + (DIFFERENCE_WIDTH'(lane_product_qq[other]) & merge_mask);
        product_sum_iq[lane] = product_sum_iq[lane] + (DIFFERENCE_WIDTH'(lane_product_iq[other]) & merge_mask);
      end
      scaled_ii[lane] = scale(read_ii[lane][31:12], lane_count[lane]);
      scaled_qq[lane] = scale(read_qq[lane][31:12], lane_count[lane]);
      scaled_iq[lane] = scale(read_iq[lane][31:12], lane_count[lane]);
      difference_ii[lane] = product_sum_ii[lane] - scaled_ii[lane] - scale_extra(read_ii[lane][31:12], lane_count[lane]);
      difference_qq[lane] = product_sum_qq[lane] - scaled_qq[lane] - scale_extra(read_qq[lane][31:12], lane_count[lane]);
      difference_iq[lane] = product_sum_iq[lane] - scaled_iq[lane] - scale_extra(read_iq[lane][31:12], lane_count[lane]);
      widened_ii[lane] = {difference_ii[lane], 12'd0};
      widened_qq[lane] = {difference_qq[lane], 12'd0};
      widened_iq[lane] = {difference_iq[lane], 12'd0};

      // base as it stands after this edge
      for (int other = 0; other < ADAPT_LANES; other++) begin
        covariance_forward[lane][other] = covariance_valid[other] && covariance_point[other] == lane_point[lane];
      end
      if (reload) begin
        base_ii[lane] = '0;
        base_qq[lane] = '0;
        base_iq[lane] = '0;
      end else if (covariance_forward[lane] != '0) begin
        base_ii[lane] = '0;
        base_qq[lane] = '0;
        base_iq[lane] = '0;
        for (int other = 0; other < ADAPT_LANES; other++) begin
          base_ii[lane] = base_ii[lane] | (covariance_result_ii[other] & {32{covariance_forward[lane][other]}});
          base_qq[lane] = base_qq[lane] | (covariance_result_qq[other] & {32{covariance_forward[lane][other]}});
          base_iq[lane] = base_iq[lane] | (covariance_result_iq[other] & {32{covariance_forward[lane][other]}});
        end
      end else begin
        base_ii[lane] = read_ii[lane];
        base_qq[lane] = read_qq[lane];
        base_iq[lane] = read_iq[lane];
      end
    end
  end

  logic signed [COVARIANCE_STEP_WIDTH-1:0] covariance_step_ii [ADAPT_LANES];
  logic signed [COVARIANCE_STEP_WIDTH-1:0] covariance_step_qq [ADAPT_LANES];
  logic signed [COVARIANCE_STEP_WIDTH-1:0] covariance_step_iq [ADAPT_LANES];
  logic signed [31:0] covariance_base_ii [ADAPT_LANES];
  logic signed [31:0] covariance_base_qq [ADAPT_LANES];
  logic signed [31:0] covariance_base_iq [ADAPT_LANES];

  always_ff @(posedge clk) begin
    if (reset) begin
      covariance_valid <= '0;
    end else begin
      covariance_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < ADAPT_LANES; lane++) begin
      covariance_point[lane] <= lane_point[lane];
      covariance_step_ii[lane] <= widened_ii[lane] >>> kv_limited;
      covariance_step_qq[lane] <= widened_qq[lane] >>> kv_limited;
      covariance_step_iq[lane] <= widened_iq[lane] >>> kv_limited;
      covariance_base_ii[lane] <= base_ii[lane];
      covariance_base_qq[lane] <= base_qq[lane];
      covariance_base_iq[lane] <= base_iq[lane];
    end
  end

  // COVARIANCE UPDATE
  logic signed [COVARIANCE_SUM_WIDTH-1:0] covariance_sum_ii [ADAPT_LANES];
  logic signed [COVARIANCE_SUM_WIDTH-1:0] covariance_sum_qq [ADAPT_LANES];
  logic signed [COVARIANCE_SUM_WIDTH-1:0] covariance_sum_iq [ADAPT_LANES];

  always_comb begin
    for (int lane = 0; lane < ADAPT_LANES; lane++) begin
      covariance_sum_ii[lane] = COVARIANCE_SUM_WIDTH'(covariance_base_ii[lane]) + COVARIANCE_SUM_WIDTH'(covariance_step_ii[lane]);
      covariance_sum_qq[lane] = COVARIANCE_SUM_WIDTH'(covariance_base_qq[lane]) + COVARIANCE_SUM_WIDTH'(covariance_step_qq[lane]);
      covariance_sum_iq[lane] = COVARIANCE_SUM_WIDTH'(covariance_base_iq[lane]) + COVARIANCE_SUM_WIDTH'(covariance_step_iq[lane]);
      covariance_result_ii[lane] = saturate(SATURATE_WIDTH'(covariance_sum_ii[lane]));
      covariance_result_qq[lane] = saturate(SATURATE_WIDTH'(covariance_sum_qq[lane]));
      covariance_result_iq[lane] = saturate(SATURATE_WIDTH'(covariance_sum_iq[lane]));
    end
  end

  // POINT STATE
  // A point takes the result of lane 0 unless a higher lane hits it. The result is not masked by the hit, because the point's clock only runs on a hit, a reset or a reload.
  for (genvar point = 0; point < 16; point++) begin : g_point
    localparam logic [3:0] POINT = 4'(point);

    logic centroid_hit;
    logic covariance_hit;
    logic centroid_clock;
    logic covariance_clock;
    logic [31:0] next_i;
    logic [31:0] next_q;
    logic [31:0] next_ii;
    logic [31:0] next_qq;
    logic [31:0] next_iq;
    logic [31:0] state_i;
    logic [31:0] state_q;
    logic [31:0] state_ii;
    logic [31:0] state_qq;
    logic [31:0] state_iq;

    // lane select
    always_comb begin
      centroid_hit = 1'b0;
      covariance_hit = 1'b0;
      next_i = centroid_result_i[0];
      next_q = centroid_result_q[0];
      next_ii = covariance_result_ii[0];
      next_qq = covariance_result_qq[0];
      next_iq = covariance_result_iq[0];
      for (int lane = 0; lane < ADAPT_LANES; lane++) begin
        if (lane_valid[lane] && lane_point[lane] == POINT) begin
          centroid_hit = 1'b1;
          if (lane > 0) begin
            next_i = centroid_result_i[lane];
            next_q = centroid_result_q[lane];
          end
        end
        if (covariance_valid[lane] && covariance_point[lane] == POINT) begin
          covariance_hit = 1'b1;
          if (lane > 0) begin
            next_ii = covariance_result_ii[lane];
            next_qq = covariance_result_qq[lane];
            next_iq = covariance_result_iq[lane];
          end
        end
      end
    end

    // centroid
    clock_gate u_centroid_gate (
      .clk         (clk),
      .enable      (reset | reload | centroid_hit),
      .test_enable (scan_en),
      .gated_clk   (centroid_clock)
    );

    always_ff @(posedge centroid_clock) begin
      if (reset) begin
        state_i <= reset_level(POINT[3:2]);
        state_q <= reset_level(POINT[1:0]);
      end else if (reload) begin
        state_i <= reload_value[POINT[3:2]];
        state_q <= reload_value[POINT[1:0]];
      end else begin
        state_i <= next_i;
        state_q <= next_q;
      end
    end

    // covariance
    clock_gate u_covariance_gate (
      .clk         (clk),
      .enable      (reset | reload | covariance_hit),
      .test_enable (scan_en),
      .gated_clk   (covariance_clock)
    );

    always_ff @(posedge covariance_clock) begin
      if (reset || reload) begin
        state_ii <= '0;
        state_qq <= '0;
        state_iq <= '0;
      end else begin
        state_ii <= next_ii;
        state_qq <= next_qq;
        state_iq <= next_iq;
      end
    end

    assign centroid_i[32*point +: 32] = state_i;
    assign centroid_q[32*point +: 32] = state_q;
    assign var_ii[32*point +: 32] = state_ii;
    assign var_qq[32*point +: 32] = state_qq;
    assign cov_iq[32*point +: 32] = state_iq;
  end

endmodule
