// Top register map and the pipelined register bus to the monitor instances.
module top_regs (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        access_valid,       // one access from the bridge, a one-cycle pulse
  input  logic        access_write,
  input  logic [11:0] access_address,     // word address
  input  logic [31:0] access_wdata,
  output logic        access_rvalid,
  output logic [31:0] access_rdata,
  output logic [7:0]  reg_valid,          // stage 1 of the register bus, one select per instance
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_rvalid,         // merged answer from the return stages
  input  logic [31:0] reg_rdata,
  output logic        start_request,
  output logic        continuous,
  output logic [31:0] window_length,
  input  logic        window_busy,
  input  logic        start_pending,
  input  logic        summary_write,
  output logic [2:0]  alarm_enable,
  output logic [2:0]  alarm_clear,
  output logic [15:0] snr_threshold,
  output logic [15:0] disp_threshold,
  output logic [31:0] drop_threshold,
  input  logic [2:0]  alarm_status,
  input  logic [15:0] last_snr,
  input  logic [15:0] last_disp,
  input  logic [31:0] last_drops
);

  // ADDRESS MAP
  localparam logic [10:0] ADDRESS_ID = 11'h000;
  localparam logic [10:0] ADDRESS_WIN_CONTROL = 11'h001;
  localparam logic [10:0] ADDRESS_WIN_LENGTH = 11'h002;
  localparam logic [10:0] ADDRESS_WIN_STATUS = 11'h003;
  localparam logic [10:0] ADDRESS_WIN_COUNT = 11'h004;
  localparam logic [10:0] ADDRESS_ALARM_STATUS = 11'h005;
  localparam logic [10:0] ADDRESS_ALARM_ENABLE = 11'h006;
  localparam logic [10:0] ADDRESS_SNR_THRESHOLD = 11'h007;
  localparam logic [10:0] ADDRESS_DISP_THRESHOLD = 11'h008;
  localparam logic [10:0] ADDRESS_DROP_THRESHOLD = 11'h009;
  localparam logic [10:0] ADDRESS_LAST_SNR = 11'h00A;
  localparam logic [10:0] ADDRESS_LAST_DISP = 11'h00B;
  localparam logic [10:0] ADDRESS_LAST_DROPS = 11'h00C;
  localparam logic [10:0] ADDRESS_SCRATCH = 11'h00D;

  localparam logic [31:0] IDENTIFICATION = 32'h4F50_4D01;

  logic        instance_access;
  logic        top_access;
  logic        top_write;
  logic [10:0] top_address;

  assign instance_access = access_valid & access_address[11];
  assign top_access = access_valid & ~access_address[11];
  assign top_write = top_access & access_write;
  assign top_address = access_address[10:0];

  // CONFIGURATION
  // The gate opens on reset too, so that the synchronous reset reaches these registers.
  logic        config_clk;
  logic [31:0] scratch;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (top_write | reset),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (reset) begin
      continuous <= 1'b0;
      window_length <= 32'd4096;
      alarm_enable <= 3'd0;
      snr_threshold <= 16'd0;
      disp_threshold <= 16'hFFFF;
      drop_threshold <= 32'hFFFF_FFFF;
      scratch <= 32'd0;
    end
    else begin
      if (top_write && top_address == ADDRESS_WIN_CONTROL) begin
        continuous <= access_wdata[1];
      end
      if (top_write && top_address == ADDRESS_WIN_LENGTH) begin
        window_length <= access_wdata;
      end
      if (top_write && top_address == ADDRESS_ALARM_ENABLE) begin
        alarm_enable <= access_wdata[2:0];
      end
      if (top_write && top_address == ADDRESS_SNR_THRESHOLD) begin
        snr_threshold <= access_wdata[15:0];
      end
      if (top_write && top_address == ADDRESS_DISP_THRESHOLD) begin
        disp_threshold <= access_wdata[15:0];
      end
      if (top_write && top_address == ADDRESS_DROP_THRESHOLD) begin
        drop_threshold <= access_wdata;
      end
      if (top_write && top_address == ADDRESS_SCRATCH) begin
        scratch <= access_wdata;
      end
    end
  end

  // COMMAND PULSES
  always_ff @(posedge clk) begin
    if (reset) begin
      start_request <= 1'b0;
      alarm_clear <= 3'd0;
    end
    else begin
      start_request <= top_write & (top_address == ADDRESS_WIN_CONTROL) & access_wdata[0];
      if (top_write && top_address == ADDRESS_ALARM_STATUS) begin
        alarm_clear <= access_wdata[2:0];
      end
      else begin
        alarm_clear <= 3'd0;
      end
    end
  end

  // WINDOW COUNT
  logic [31:0] window_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      window_count <= 32'd0;
    end
    else if (summary_write) begin
      window_count <= window_count + 32'd1;
    end
  end

  // READ DECODE
  logic [31:0] top_rdata;

  always_comb begin
    case (top_address)
      ADDRESS_ID: top_rdata = IDENTIFICATION;
      ADDRESS_WIN_CONTROL: top_rdata = {30'd0, continuous, 1'b0};
      ADDRESS_WIN_LENGTH: top_rdata = window_length;
      ADDRESS_WIN_STATUS: top_rdata = {30'd0, start_pending, window_busy};
      ADDRESS_WIN_COUNT: top_rdata = window_count;
      ADDRESS_ALARM_STATUS: top_rdata = {29'd0, alarm_status};
      ADDRESS_ALARM_ENABLE: top_rdata = {29'd0, alarm_enable};
      ADDRESS_SNR_THRESHOLD: top_rdata = {16'd0, snr_threshold};
      ADDRESS_DISP_THRESHOLD: top_rdata = {16'd0, disp_threshold};
      ADDRESS_DROP_THRESHOLD: top_rdata = drop_threshold;
      ADDRESS_LAST_SNR: top_rdata = {16'd0, last_snr};
      ADDRESS_LAST_DISP: top_rdata = {16'd0, last_disp};
      ADDRESS_LAST_DROPS: top_rdata = last_drops;
      ADDRESS_SCRATCH: top_rdata = scratch;
      default: top_rdata = 32'd0;
    endcase
  end

  // INSTANCE REGISTER BUS
  always_ff @(posedge clk) begin
    if (reset) begin
      reg_valid <= 8'd0;
    end
    else begin
      for (int instance_index = 0; instance_index < 8; instance_index++) begin
        reg_valid[instance_index] <= instance_access & (access_address[10:8] == 3'(instance_index));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (instance_access) begin
      reg_write <= access_write;
      reg_addr <= access_address[7:0];
      reg_wdata <= access_wdata;
    end
  end

  // ANSWER
  always_ff @(posedge clk) begin
    if (reset) begin
      access_rvalid <= 1'b0;
    end
    else begin
      access_rvalid <= top_access | reg_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    if (top_access) begin
      access_rdata <= access_write ? 32'd0 : top_rdata;
    end
    else if (reg_rvalid) begin
      access_rdata <= reg_rdata;
    end
  end

endmodule
