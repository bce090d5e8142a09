// Two-stage tap and window pulse pipeline from the pins to each partition's tap port.
module tap_spine (
  input  logic         clk,
  input  logic         reset,
  input  logic [7:0]   tap_valid,
  input  logic [639:0] tap_data,
  input  logic         window_start,      // aligned with the word in stage 1
  input  logic         window_freeze,
  output logic [7:0]   port_tap_valid,
  output logic [639:0] port_tap_data,
  output logic [7:0]   port_win_start,
  output logic [7:0]   port_win_freeze
);

  localparam logic [4:0] WARMUP_WORDS = 5'd16;

  // WARM-UP GATE
  // The count equals the timestamp of the word that stage 1 captures, until it stops at 16.
  logic [4:0] warmup_count;
  logic       warmup_done;          // aligned with the word in stage 1

  always_ff @(posedge clk) begin
    if (reset) begin
      warmup_count <= 5'd0;
      warmup_done <= 1'b0;
    end
    else begin
      if (warmup_count != WARMUP_WORDS) begin
        warmup_count <= warmup_count + 5'd1;
      end
      warmup_done <= (warmup_count == WARMUP_WORDS);
    end
  end

  // STAGE 1 AT THE PINS
  logic [7:0]   valid_stage1;
  logic [639:0] data_stage1;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_stage1 <= '0;
    end
    else begin
      valid_stage1 <= tap_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_stage1 <= tap_data;
  end

  // STAGE 2 AT THE PARTITION PORTS
  // The window pulses leave the timebase from its own register, which stands for stage 1.
  always_ff @(posedge clk) begin
    if (reset) begin
      port_tap_valid <= '0;
      port_win_start <= '0;
      port_win_freeze <= '0;
    end
    else begin
      port_tap_valid <= valid_stage1 & {8{warmup_done}};
      port_win_start <= {8{window_start}};
      port_win_freeze <= {8{window_freeze}};
    end
  end

  always_ff @(posedge clk) begin
    port_tap_data <= data_stage1;
  end

endmodule
