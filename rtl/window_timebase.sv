// Timestamp and window sequencing for all monitor instances.
module window_timebase (
  input  logic        clk,
  input  logic        reset,
  input  logic        start_request,      // WIN_CONTROL.start written with 1
  input  logic        continuous,
  input  logic [31:0] window_length,
  input  logic [7:0]  idle,               // win_idle after the return pipeline
  input  logic        stream_end,         // the summary word has left at the pins
  output logic        window_start,       // aligned with the tap word in stage 1
  output logic        window_freeze,
  output logic [31:0] header_timestamp,
  output logic [31:0] header_length,
  output logic        busy,
  output logic        start_pending
);

  localparam logic [31:0] MINIMUM_LENGTH = 32'd16;

  // TIMESTAMP
  // The register holds the timestamp of the tap word in stage 1. It leaves reset at all ones, so
  // that the first word captured after reset has timestamp 0.
  logic [31:0] timestamp;

  always_ff @(posedge clk) begin
    if (reset) begin
      timestamp <= 32'hFFFF_FFFF;
    end
    else begin
      timestamp <= timestamp + 32'd1;
    end
  end

  // START DECISION
  logic        armed;
  logic [7:0]  left_idle;
  logic [7:0]  left_idle_next;
  logic        start_fire;
  logic [31:0] length_raised;

  assign start_fire = start_pending & ~busy & armed & (&idle);
  assign left_idle_next = left_idle | ~idle;
  assign length_raised = (window_length < MINIMUM_LENGTH) ? MINIMUM_LENGTH : window_length;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_pending <= 1'b0;
      busy <= 1'b0;
      armed <= 1'b1;
      left_idle <= '0;
    end
    else begin
      if (start_fire) begin
        start_pending <= start_request;
      end
      else if (start_request | (stream_end & continuous)) begin
        start_pending <= 1'b1;
      end

      if (start_fire) begin
        busy <= 1'b1;
      end
      else if (stream_end) begin
        busy <= 1'b0;
      end

      // The idle flags return through pipeline stages, so after a start they are trusted again
      // only once every instance has been seen to leave idle.
      if (start_fire) begin
        armed <= 1'b0;
        left_idle <= '0;
      end
      else begin
        left_idle <= left_idle_next;
        if (&left_idle_next) begin
          armed <= 1'b1;
        end
      end
    end
  end

  // WINDOW COUNT
  logic        window_active;
  logic [31:0] remaining;
  logic        window_end;

  assign window_end = window_active & (remaining == 32'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      window_active <= 1'b0;
      window_start <= 1'b0;
      window_freeze <= 1'b0;
    end
    else begin
      window_start <= start_fire;
      window_freeze <= window_end;
      if (start_fire) begin
        window_active <= 1'b1;
      end
      else if (window_end) begin
        window_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_fire) begin
      remaining <= length_raised - 32'd1;
    end
    else if (window_active) begin
      remaining <= remaining - 32'd1;
    end
  end

  // HEADER
  always_ff @(posedge clk) begin
    if (start_fire) begin
      header_timestamp <= timestamp + 32'd1;
      header_length <= length_raised;
    end
  end

endmodule
