// Unsigned restoring divider giving one quotient bit per cycle.
module seq_divider #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             start,
  input  logic [WIDTH-1:0] dividend,
  input  logic [WIDTH-1:0] divisor,
  output logic             done,
  output logic [WIDTH-1:0] quotient
);

  function automatic int count_width(input int count);
    count_width = 1;
    while ((1 << count_width) <= count) begin
      count_width = count_width + 1;
    end
  endfunction

  localparam int COUNT_WIDTH = count_width(WIDTH);

  logic                   busy;
  logic [COUNT_WIDTH-1:0] remaining;
  logic [WIDTH-1:0]       remainder;
  logic [WIDTH-1:0]       divisor_held;

  // TRIAL SUBTRACTION
  // A zero divisor always subtracts, so the quotient comes out as all ones.
  logic [WIDTH:0]   shifted;
  logic [WIDTH+1:0] difference;
  logic             fits;

  always_comb begin
    shifted = {remainder, quotient[WIDTH-1]};
    difference = {1'b0, shifted} - {2'b00, divisor_held};
    fits = ~difference[WIDTH+1];
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      done <= 1'b0;
      remaining <= '0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      remaining <= COUNT_WIDTH'(WIDTH);
    end else if (busy) begin
      busy <= (remaining != COUNT_WIDTH'(1));
      done <= (remaining == COUNT_WIDTH'(1));
      remaining <= remaining - 1'b1;
    end else begin
      done <= 1'b0;
    end
  end

  // DATAPATH
  // The quotient register shifts the dividend out at the top while the quotient bits enter at the bottom.
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= '0;
      quotient <= dividend;
      divisor_held <= divisor;
    end else if (busy) begin
      quotient <= {quotient[WIDTH-2:0], fits};
      if (fits) begin
        remainder <= difference[WIDTH-1:0];
      end else begin
        remainder <= shifted[WIDTH-1:0];
      end
    end
  end

endmodule
