// Aggregation of the instance results into the summary word, and the alarm bits and interrupt.
module alarm_aggregate (
  input  logic        clk,
  input  logic        reset,
  input  logic        apb_clk,
  input  logic        apb_reset,
  input  logic        window_start,
  input  logic        dump_valid,         // from the merged return stage
  input  logic        dump_last,
  input  logic [63:0] dump_data,
  input  logic        summary_write,
  input  logic [15:0] snr_threshold,
  input  logic [15:0] disp_threshold,
  input  logic [31:0] drop_threshold,
  input  logic [2:0]  alarm_enable,
  input  logic [2:0]  alarm_clear,        // write one to clear
  output logic [63:0] summary_data,
  output logic [2:0]  alarm_status,
  output logic [15:0] last_snr,
  output logic [15:0] last_disp,
  output logic [31:0] last_drops,
  output logic        apb_irq
);

  // FIRST WORD OF EACH DUMP
  logic first_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_word <= 1'b0;
    end
    else if (window_start) begin
      first_word <= 1'b1;
    end
    else if (dump_valid) begin
      first_word <= dump_last;
    end
  end

  // RUNNING AGGREGATES
  logic [15:0] instance_snr;
  logic [15:0] instance_disp;
  logic [31:0] instance_drops;
  logic [15:0] minimum_snr;
  logic [15:0] maximum_disp;
  logic [31:0] drop_sum;
  logic [32:0] drop_total;

  assign instance_snr = dump_data[63:48];
  assign instance_disp = dump_data[47:32];
  assign instance_drops = dump_data[31:0];
  assign drop_total = {1'b0, drop_sum} + {1'b0, instance_drops};

  always_ff @(posedge clk) begin
    if (reset | window_start) begin
      minimum_snr <= 16'hFFFF;
      maximum_disp <= 16'd0;
      drop_sum <= 32'd0;
    end
    else if (dump_valid & first_word) begin
      if (instance_snr < minimum_snr) begin
        minimum_snr <= instance_snr;
      end
      if (instance_disp > maximum_disp) begin
        maximum_disp <= instance_disp;
      end
      drop_sum <= drop_total[32] ? 32'hFFFF_FFFF : drop_total[31:0];
    end
  end

  assign summary_data = {minimum_snr, maximum_disp, drop_sum};

  // ALARM BITS
  // A bit set by a summary in the same cycle as a clear stays set.
  logic [2:0] alarm_set;
  logic       irq_level;

  assign alarm_set[0] = summary_write & (minimum_snr < snr_threshold);
  assign alarm_set[1] = summary_write & (maximum_disp > disp_threshold);
  assign alarm_set[2] = summary_write & (drop_sum > drop_threshold);

  always_ff @(posedge clk) begin
    if (reset) begin
      alarm_status <= 3'd0;
      irq_level <= 1'b0;
      last_snr <= 16'd0;
      last_disp <= 16'd0;
      last_drops <= 32'd0;
    end
    else begin
      alarm_status <= (alarm_status & ~alarm_clear) | alarm_set;
      irq_level <= |(alarm_status & alarm_enable);
      if (summary_write) begin
        last_snr <= minimum_snr;
        last_disp <= maximum_disp;
        last_drops <= drop_sum;
      end
    end
  end

  // INTERRUPT SYNCHRONIZER
  logic irq_sync;

  synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_irq_sync (
    .clk      (apb_clk),
    .data_in  (irq_level),
    .data_out (irq_sync)
  );

  assign apb_irq = irq_sync & ~apb_reset;

endmodule
