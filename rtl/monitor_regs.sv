// Register block of one monitor instance: configuration, status and read-back.
module monitor_regs (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              reg_valid,
  input  logic              reg_write,
  input  logic [7:0]        reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              reg_rvalid,
  output logic [31:0]       reg_rdata,
  output logic              lms_enable,
  output logic              lms_reload,
  output logic [3:0]        lane_enable,
  output logic [3:0]        step_kc,
  output logic [3:0]        step_kv,
  output logic [2:0]        bin_width,
  output logic [7:0]        grid_step,
  input  logic [4:0]        status,
  input  logic [31:0]       drops,
  input  logic [31:0]       offered,
  input  logic [31:0]       words,
  input  logic [16*32-1:0]  centroid_i,
  input  logic [16*32-1:0]  centroid_q,
  input  logic [16*32-1:0]  var_ii,
  input  logic [16*32-1:0]  var_qq,
  input  logic [16*32-1:0]  cov_iq,
  input  logic [16*16-1:0]  snr_point,
  input  logic [16*16-1:0]  noise_point,
  input  logic [16*16-1:0]  disp_i,
  input  logic [16*16-1:0]  disp_q,
  input  logic [15:0]       snr_total,
  input  logic [15:0]       disp_max,
  input  logic [23:0]       energy
);

  // ADDRESS MAP
  localparam logic [7:0] ADDRESS_CONTROL = 8'h00;
  localparam logic [7:0] ADDRESS_STEP = 8'h01;
  localparam logic [7:0] ADDRESS_BIN_WIDTH = 8'h02;
  localparam logic [7:0] ADDRESS_GRID_STEP = 8'h03;
  localparam logic [7:0] ADDRESS_STATUS = 8'h04;
  localparam logic [7:0] ADDRESS_DROPS = 8'h05;
  localparam logic [7:0] ADDRESS_OFFERED = 8'h06;
  localparam logic [7:0] ADDRESS_WORDS = 8'h07;
  localparam logic [7:0] ADDRESS_SUMMARY = 8'h80;
  localparam logic [7:0] ADDRESS_ENERGY = 8'h81;

  logic        write_strobe;
  logic        config_write;
  logic        config_clk;
  logic [3:0]  step_kv_raw;          // read back as written
  logic [3:0]  point;
  logic [31:0] read_value;

  // WRITE DECODE
  assign write_strobe = reg_valid & reg_write;
  assign config_write = write_strobe & (reg_addr[7:2] == 6'd0);

  // CONFIGURATION
  // The gate opens on reset too, so that the synchronous reset reaches these registers.
  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_write | reset),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (reset) begin
      lms_enable <= 1'b1;
      lane_enable <= 4'hF;
      step_kc <= 4'd6;
      step_kv_raw <= 4'd8;
      bin_width <= 3'd2;
      grid_step <= 8'd32;
    end
    else begin
      if (reg_addr == ADDRESS_CONTROL) begin
        lms_enable <= reg_wdata[0];
        lane_enable <= reg_wdata[11:8];
      end
      if (reg_addr == ADDRESS_STEP) begin
        step_kc <= reg_wdata[3:0];
        step_kv_raw <= reg_wdata[11:8];
      end
      if (reg_addr == ADDRESS_BIN_WIDTH) begin
        bin_width <= reg_wdata[2:0];
      end
      if (reg_addr == ADDRESS_GRID_STEP) begin
        grid_step <= reg_wdata[7:0];
      end
    end
  end

  // Values of kv above 12 act as 12.
  assign step_kv = (step_kv_raw > 4'd12) ? 4'd12 : step_kv_raw;

  // RELOAD PULSE
  always_ff @(posedge clk) begin
    if (reset) begin
      lms_reload <= 1'b0;
    end
    else begin
      lms_reload <= write_strobe & (reg_addr == ADDRESS_CONTROL) & reg_wdata[1];
    end
  end

  // READ SELECT
  assign point = reg_addr[3:0];

  always_comb begin
    read_value = 32'd0;
    case (reg_addr[7:4])
      4'h0: begin
        case (reg_addr)
          ADDRESS_CONTROL: read_value = {20'd0, lane_enable, 7'd0, lms_enable};
          ADDRESS_STEP: read_value = {20'd0, step_kv_raw, 4'd0, step_kc};
          ADDRESS_BIN_WIDTH: read_value = {29'd0, bin_width};
          ADDRESS_GRID_STEP: read_value = {24'd0, grid_step};
          ADDRESS_STATUS: read_value = {27'd0, status};
          ADDRESS_DROPS: read_value = drops;
          ADDRESS_OFFERED: read_value = offered;
          ADDRESS_WORDS: read_value = words;
          default: read_value = 32'd0;
        endcase
      end
      4'h1: read_value = centroid_i[32*point +: 32];
      4'h2: read_value = centroid_q[32*point +: 32];
      4'h3: read_value = var_ii[32*point +: 32];
      4'h4: read_value = var_qq[32*point +: 32];
      4'h5: read_value = cov_iq[32*point +: 32];
      4'h6: read_value = {snr_point[16*point +: 16], noise_point[16*point +: 16]};
      4'h7: read_value = {disp_i[16*point +: 16], disp_q[16*point +: 16]};
      4'h8: begin
        case (reg_addr)
          ADDRESS_SUMMARY: read_value = {snr_total, disp_max};
          ADDRESS_ENERGY: read_value = {8'd0, energy};
          default: read_value = 32'd0;
        endcase
      end
      default: read_value = 32'd0;
    endcase
  end

  // ANSWER
  always_ff @(posedge clk) begin
    if (reset) begin
      reg_rvalid <= 1'b0;
      reg_rdata <= 32'd0;
    end
    else begin
      reg_rvalid <= reg_valid;
      reg_rdata <= (reg_valid & ~reg_write) ? read_value : 32'd0;
    end
  end

endmodule
