// Error and histogram bin of one tap symbol against its point's centroid.
module bin_lane (
  input  logic               clk,
  input  logic               reset,
  input  logic               symbol_adapt,
  input  logic               symbol_count,
  input  logic [19:0]        symbol,
  input  logic [16*32-1:0]   centroid_i,
  input  logic [16*32-1:0]   centroid_q,
  input  logic [2:0]         bin_width,
  output logic               error_adapt,
  output logic [3:0]         error_point,
  output logic signed [17:0] error_i,
  output logic signed [17:0] error_q,
  output logic               bin_valid,
  output logic [11:0]        bin_address
);

  // ERROR
  logic [3:0] point;
  logic signed [15:0] centroid_high_i;
  logic signed [15:0] centroid_high_q;
  logic signed [17:0] sample_i;
  logic signed [17:0] sample_q;

  always_comb begin
    point = symbol[3:0];
    centroid_high_i = centroid_i[32*point + 16 +: 16];
    centroid_high_q = centroid_q[32*point + 16 +: 16];
    sample_i = {symbol[19], symbol[19], symbol[19:12], 8'd0};
    sample_q = {symbol[11], symbol[11], symbol[11:4], 8'd0};
  end

  logic count_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      error_adapt <= 1'b0;
      count_valid <= 1'b0;
    end else begin
      error_adapt <= symbol_adapt;
      count_valid <= symbol_count;
    end
  end

  always_ff @(posedge clk) begin
    error_point <= point;
    error_i <= sample_i - 18'(centroid_high_i);
    error_q <= sample_q - 18'(centroid_high_q);
  end

  // BIN
  logic signed [17:0] shifted_i;
  logic signed [17:0] shifted_q;
  logic [3:0] bin_i;
  logic [3:0] bin_q;

  always_comb begin
    shifted_i = (error_i >>> 8) >>> bin_width;
    shifted_q = (error_q >>> 8) >>> bin_width;
    if (shifted_i < -18'sd8) begin
      bin_i = 4'd0;
    end else if (shifted_i > 18'sd7) begin
      bin_i = 4'd15;
    end else begin
      bin_i = {~shifted_i[3], shifted_i[2:0]};
    end
    if (shifted_q < -18'sd8) begin
      bin_q = 4'd0;
    end else if (shifted_q > 18'sd7) begin
      bin_q = 4'd15;
    end else begin
      bin_q = {~shifted_q[3], shifted_q[2:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= count_valid;
    end
  end

  always_ff @(posedge clk) begin
    bin_address <= {error_point, bin_i, bin_q};
  end

endmodule
