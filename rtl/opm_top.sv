// Top level of the constellation margin monitor: eight monitor instances and their shared logic.
module opm_top (
  input  logic         core_clk,
  input  logic         apb_clk,
  input  logic         core_rst_n,
  input  logic         apb_rst_n,
  input  logic [7:0]   tap_valid,
  input  logic [639:0] tap_data,
  output logic         result_valid,
  output logic [63:0]  result_data,
  input  logic         result_ready,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [13:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  // RESETS
  logic       core_reset;
  logic [7:0] partition_rst_n;
  logic       core_in_reset;
  logic       apb_reset;

  reset_pipeline u_reset_pipeline (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .core_reset      (core_reset),
    .partition_rst_n (partition_rst_n),
    .core_in_reset   (core_in_reset),
    .apb_reset       (apb_reset)
  );

  // TAP SPINE
  logic         window_start;
  logic         window_freeze;
  logic [7:0]   port_tap_valid;
  logic [639:0] port_tap_data;
  logic [7:0]   port_win_start;
  logic [7:0]   port_win_freeze;

  tap_spine u_tap_spine (
    .clk             (core_clk),
    .reset           (core_reset),
    .tap_valid       (tap_valid),
    .tap_data        (tap_data),
    .window_start    (window_start),
    .window_freeze   (window_freeze),
    .port_tap_valid  (port_tap_valid),
    .port_tap_data   (port_tap_data),
    .port_win_start  (port_win_start),
    .port_win_freeze (port_win_freeze)
  );

  // APB BRIDGE
  logic        access_valid;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_wdata;
  logic        access_rvalid;
  logic [31:0] access_rdata;

  apb_bridge u_apb_bridge (
    .apb_clk        (apb_clk),
    .apb_reset      (apb_reset),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .core_in_reset  (core_in_reset),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_rvalid  (access_rvalid),
    .access_rdata   (access_rdata)
  );

  // TOP REGISTERS
  logic [7:0]  reg_valid;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_rvalid_merged;
  logic [31:0] reg_rdata_merged;
  logic        start_request;
  logic        continuous;
  logic [31:0] window_length;
  logic        window_busy;
  logic        start_pending;
  logic        summary_write;
  logic [2:0]  alarm_enable;
  logic [2:0]  alarm_clear;
  logic [15:0] snr_threshold;
  logic [15:0] disp_threshold;
  logic [31:0] drop_threshold;
  logic [2:0]  alarm_status;
  logic [15:0] last_snr;
  logic [15:0] last_disp;
  logic [31:0] last_drops;

  top_regs u_top_regs (
    .clk            (core_clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_rvalid  (access_rvalid),
    .access_rdata   (access_rdata),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rvalid     (reg_rvalid_merged),
    .reg_rdata      (reg_rdata_merged),
    .start_request  (start_request),
    .continuous     (continuous),
    .window_length  (window_length),
    .window_busy    (window_busy),
    .start_pending  (start_pending),
    .summary_write  (summary_write),
    .alarm_enable   (alarm_enable),
    .alarm_clear    (alarm_clear),
    .snr_threshold  (snr_threshold),
    .disp_threshold (disp_threshold),
    .drop_threshold (drop_threshold),
    .alarm_status   (alarm_status),
    .last_snr       (last_snr),
    .last_disp      (last_disp),
    .last_drops     (last_drops)
  );

  // WINDOW TIMEBASE
  logic [7:0]  idle_merged;
  logic        stream_end;
  logic [31:0] header_timestamp;
  logic [31:0] header_length;

  window_timebase u_window_timebase (
    .clk              (core_clk),
    .reset            (core_reset),
    .start_request    (start_request),
    .continuous       (continuous),
    .window_length    (window_length),
    .idle             (idle_merged),
    .stream_end       (stream_end),
    .window_start     (window_start),
    .window_freeze    (window_freeze),
    .header_timestamp (header_timestamp),
    .header_length    (header_length),
    .busy             (window_busy),
    .start_pending    (start_pending)
  );

  // AGGREGATION AND ALARMS
  logic        dump_valid_merged;
  logic        dump_last_merged;
  logic [63:0] dump_data_merged;
  logic [63:0] summary_data;

  alarm_aggregate u_alarm_aggregate (
    .clk            (core_clk),
    .reset          (core_reset),
    .apb_clk        (apb_clk),
    .apb_reset      (apb_reset),
    .window_start   (window_start),
    .dump_valid     (dump_valid_merged),
    .dump_last      (dump_last_merged),
    .dump_data      (dump_data_merged),
    .summary_write  (summary_write),
    .snr_threshold  (snr_threshold),
    .disp_threshold (disp_threshold),
    .drop_threshold (drop_threshold),
    .alarm_enable   (alarm_enable),
    .alarm_clear    (alarm_clear),
    .summary_data   (summary_data),
    .alarm_status   (alarm_status),
    .last_snr       (last_snr),
    .last_disp      (last_disp),
    .last_drops     (last_drops),
    .apb_irq        (apb_irq)
  );

  // RESULT STREAM
  logic [7:0] dump_credit;

  result_stream u_result_stream (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .window_start     (window_start),
    .header_timestamp (header_timestamp),
    .header_length    (header_length),
    .dump_valid       (dump_valid_merged),
    .dump_last        (dump_last_merged),
    .dump_data        (dump_data_merged),
    .summary_data     (summary_data),
    .dump_credit      (dump_credit),
    .summary_write    (summary_write),
    .stream_end       (stream_end),
    .result_valid     (result_valid),
    .result_data      (result_data),
    .result_ready     (result_ready)
  );

  // PARTITION PIPELINES
  // Register bus and credits leave from their stage 1 registers above. Only one register access
  // and one dump run at a time, so the answers are merged in stage 1 by an OR of qualified words.
  logic [7:0]      port_reg_valid;
  logic [7:0]      port_reg_write;
  logic [8*8-1:0]  port_reg_addr;
  logic [8*32-1:0] port_reg_wdata;
  logic [7:0]      port_dump_credit;

  logic [7:0]      monitor_idle;
  logic [7:0]      monitor_reg_rvalid;
  logic [8*32-1:0] monitor_reg_rdata;
  logic [7:0]      monitor_dump_valid;
  logic [7:0]      monitor_dump_last;
  logic [8*64-1:0] monitor_dump_data;

  logic [7:0]      idle_stage2;
  logic [7:0]      reg_rvalid_stage2;
  logic [8*32-1:0] reg_rdata_stage2;
  logic [7:0]      dump_valid_stage2;
  logic [7:0]      dump_last_stage2;
  logic [8*64-1:0] dump_data_stage2;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      port_reg_valid <= 8'd0;
      port_dump_credit <= 8'd0;
      idle_stage2 <= 8'd0;
      reg_rvalid_stage2 <= 8'd0;
      dump_valid_stage2 <= 8'd0;
      dump_last_stage2 <= 8'd0;
    end
    else begin
      port_reg_valid <= reg_valid;
      port_dump_credit <= dump_credit;
      idle_stage2 <= monitor_idle;
      reg_rvalid_stage2 <= monitor_reg_rvalid;
      dump_valid_stage2 <= monitor_dump_valid;
      dump_last_stage2 <= monitor_dump_last & monitor_dump_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int index = 0; index < 8; index++) begin
      if (reg_valid[index]) begin
        port_reg_write[index] <= reg_write;
        port_reg_addr[8*index +: 8] <= reg_addr;
        port_reg_wdata[32*index +: 32] <= reg_wdata;
      end
      if (monitor_reg_rvalid[index]) begin
        reg_rdata_stage2[32*index +: 32] <= monitor_reg_rdata[32*index +: 32];
      end
      if (monitor_dump_valid[index]) begin
        dump_data_stage2[64*index +: 64] <= monitor_dump_data[64*index +: 64];
      end
    end
  end

  // MERGED STAGE 1
  logic [31:0] reg_rdata_qualified;
  logic [63:0] dump_data_qualified;

  always_comb begin
    reg_rdata_qualified = 32'd0;
    dump_data_qualified = 64'd0;
    for (int index = 0; index < 8; index++) begin
      reg_rdata_qualified = reg_rdata_qualified | (reg_rdata_stage2[32*index +: 32] & {32{reg_rvalid_stage2[index]}});
      dump_data_qualified = dump_data_qualified | (dump_data_stage2[64*index +: 64] & {64{dump_valid_stage2[index]}});
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      idle_merged <= 8'd0;
      reg_rvalid_merged <= 1'b0;
      dump_valid_merged <= 1'b0;
      dump_last_merged <= 1'b0;
    end
    else begin
      idle_merged <= idle_stage2;
      reg_rvalid_merged <= |reg_rvalid_stage2;
      dump_valid_merged <= |dump_valid_stage2;
      dump_last_merged <= |dump_last_stage2;
    end
  end

  always_ff @(posedge core_clk) begin
    if (|reg_rvalid_stage2) begin
      reg_rdata_merged <= reg_rdata_qualified;
    end
    if (|dump_valid_stage2) begin
      dump_data_merged <= dump_data_qualified;
    end
  end

  // MONITOR INSTANCES
  // Chain 4 n + k of the top is chain k of instance n. The top's own chains 32 to 35 are
  // stitched in the layout.
  logic [3:0] unused_scan_in;

  assign unused_scan_in = scan_in[35:32];
  assign scan_out[35:32] = 4'd0;

  opm_monitor u_monitor_0 (
    .core_clk    (core_clk),
    .core_rst_n  (partition_rst_n[0]),
    .tap_valid   (port_tap_valid[0]),
    .tap_data    (port_tap_data[79:0]),
    .win_start   (port_win_start[0]),
    .win_freeze  (port_win_freeze[0]),
    .win_idle    (monitor_idle[0]),
    .reg_valid   (port_reg_valid[0]),
    .reg_write   (port_reg_write[0]),
    .reg_addr    (port_reg_addr[7:0]),
    .reg_wdata   (port_reg_wdata[31:0]),
    .reg_rvalid  (monitor_reg_rvalid[0]),
    .reg_rdata   (monitor_reg_rdata[31:0]),
    .dump_valid  (monitor_dump_valid[0]),
    .dump_last   (monitor_dump_last[0]),
    .dump_data   (monitor_dump_data[63:0]),
    .dump_credit (port_dump_credit[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  opm_monitor u_monitor_1 (
    .core_clk    (core_clk),
    .core_rst_n  (partition_rst_n[1]),
    .tap_valid   (port_tap_valid[1]),
    .tap_data    (port_tap_data[159:80]),
    .win_start   (port_win_start[1]),
    .win_freeze  (port_win_freeze[1]),
    .win_idle    (monitor_idle[1]),
    .reg_valid   (port_reg_valid[1]),
    .reg_write   (port_reg_write[1]),
    .reg_addr    (port_reg_addr[15:8]),
    .reg_wdata   (port_reg_wdata[63:32]),
    .reg_rvalid  (monitor_reg_rvalid[1]),
    .reg_rdata   (monitor_reg_rdata[63:32]),
    .dump_valid  (monitor_dump_valid[1]),
    .dump_last   (monitor_dump_last[1]),
    .dump_data   (monitor_dump_data[127:64]),
    .dump_credit (port_dump_credit[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  opm_monitor u_monitor_2 (
    .core_clk    (core_clk),
    .core_rst_n  (partition_rst_n[2]),
    .tap_valid   (port_tap_valid[2]),
    .tap_data    (port_tap_data[239:160]),
    .win_start   (port_win_start[2]),
    .win_freeze  (port_win_freeze[2]),
    .win_idle    (monitor_idle[2]),
    .reg_valid   (port_reg_valid[2]),
    .reg_write   (port_reg_write[2]),
    .reg_addr    (port_reg_addr[23:16]),
    .reg_wdata   (port_reg_wdata[95:64]),
    .reg_rvalid  (monitor_reg_rvalid[2]),
    .reg_rdata   (monitor_reg_rdata[95:64]),
    .dump_valid  (monitor_dump_valid[2]),
    .dump_last   (monitor_dump_last[2]),
    .dump_data   (monitor_dump_data[191:128]),
    .dump_credit (port_dump_credit[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  opm_monitor u_monitor_3 (
    .core_clk    (core_clk),
    .core_rst_n  (partition_rst_n[3]),
    .tap_valid   (port_tap_valid[3]),
    .tap_data    (port_tap_data[319:240]),
    .win_start   (port_win_start[3]),
    .win_freeze  (port_win_freeze[3]),
    .win_idle    (monitor_idle[3]),
    .reg_valid   (port_reg_valid[3]),
    .reg_write   (port_reg_write[3]),
    .reg_addr    (port_reg_addr[31:24]),
    .reg_wdata   (port_reg_wdata[127:96]),
    .reg_rvalid  (monitor_reg_rvalid[3]),
    .reg_rdata   (monitor_reg_rdata[127:96]),
    .dump_valid  (monitor_dump_valid[3]),
    .dump_last   (monitor_dump_last[3]),
    .dump_data   (monitor_dump_data[255:192]),
    .dump_credit (port_dump_credit[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  opm_monitor u_monitor_4 (
    .core_clk    (core_clk),
    .core_rst_n  (partition_rst_n[4]),
    .tap_valid   (port_tap_valid[4]),
    .tap_data    (port_tap_data[399:320]),
    .win_start   (port_win_start[4]),
    .win_freeze  (port_win_freeze[4]),
    .win_idle    (monitor_idle[4]),
    .reg_valid   (port_reg_valid[4]),
    .reg_write   (port_reg_write[4]),
    .reg_addr    (port_reg_addr[39:32]),
    .reg_wdata   (port_reg_wdata[159:128]),
    .reg_rvalid  (monitor_reg_rvalid[4]),
    .reg_rdata   (monitor_reg_rdata[159:128]),
    .dump_valid  (monitor_dump_valid[4]),
    .dump_last   (monitor_dump_last[4]),
    .dump_data   (monitor_dump_data[319:256]),
    .dump_credit (port_dump_credit[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16])
  );

  opm_monitor u_monitor_5 (
    .core_clk    (core_clk),
    .core_rst_n  (partition_rst_n[5]),
    .tap_valid   (port_tap_valid[5]),
    .tap_data    (port_tap_data[479:400]),
    .win_start   (port_win_start[5]),
    .win_freeze  (port_win_freeze[5]),
    .win_idle    (monitor_idle[5]),
    .reg_valid   (port_reg_valid[5]),
    .reg_write   (port_reg_write[5]),
    .reg_addr    (port_reg_addr[47:40]),
    .reg_wdata   (port_reg_wdata[191:160]),
    .reg_rvalid  (monitor_reg_rvalid[5]),
    .reg_rdata   (monitor_reg_rdata[191:160]),
    .dump_valid  (monitor_dump_valid[5]),
    .dump_last   (monitor_dump_last[5]),
    .dump_data   (monitor_dump_data[383:320]),
    .dump_credit (port_dump_credit[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:20]),
    .scan_out    (scan_out[23:20])
  );

  opm_monitor u_monitor_6 (
    .core_clk    (core_clk),
    .core_rst_n  (partition_rst_n[6]),
    .tap_valid   (port_tap_valid[6]),
    .tap_data    (port_tap_data[559:480]),
    .win_start   (port_win_start[6]),
    .win_freeze  (port_win_freeze[6]),
    .win_idle    (monitor_idle[6]),
    .reg_valid   (port_reg_valid[6]),
    .reg_write   (port_reg_write[6]),
    .reg_addr    (port_reg_addr[55:48]),
    .reg_wdata   (port_reg_wdata[223:192]),
    .reg_rvalid  (monitor_reg_rvalid[6]),
    .reg_rdata   (monitor_reg_rdata[223:192]),
    .dump_valid  (monitor_dump_valid[6]),
    .dump_last   (monitor_dump_last[6]),
    .dump_data   (monitor_dump_data[447:384]),
    .dump_credit (port_dump_credit[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[27:24]),
    .scan_out    (scan_out[27:24])
  );

  opm_monitor u_monitor_7 (
    .core_clk    (core_clk),
    .core_rst_n  (partition_rst_n[7]),
    .tap_valid   (port_tap_valid[7]),
    .tap_data    (port_tap_data[639:560]),
    .win_start   (port_win_start[7]),
    .win_freeze  (port_win_freeze[7]),
    .win_idle    (monitor_idle[7]),
    .reg_valid   (port_reg_valid[7]),
    .reg_write   (port_reg_write[7]),
    .reg_addr    (port_reg_addr[63:56]),
    .reg_wdata   (port_reg_wdata[255:224]),
    .reg_rvalid  (monitor_reg_rvalid[7]),
    .reg_rdata   (monitor_reg_rdata[255:224]),
    .dump_valid  (monitor_dump_valid[7]),
    .dump_last   (monitor_dump_last[7]),
    .dump_data   (monitor_dump_data[511:448]),
    .dump_credit (port_dump_credit[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[31:28]),
    .scan_out    (scan_out[31:28])
  );

endmodule
