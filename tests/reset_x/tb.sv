// Control outputs of the block come out of reset known, from an unknown start.
`timescale 1ps/1ps

module tb;

  localparam int CORE_HALF = 444;
  localparam int APB_HALF = 5000;
  localparam int CORE_RESET_CYCLES = 48;
  localparam int APB_RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 2000;

  // CLOCKS
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;

  always #CORE_HALF core_clk = ~core_clk;
  always #APB_HALF apb_clk = ~apb_clk;

  // IDLE INPUTS
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  logic         result_valid;
  logic [63:0]  result_data;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic [35:0]  scan_out;

  opm_top dut (
    .core_clk     (core_clk),
    .apb_clk      (apb_clk),
    .core_rst_n   (core_rst_n),
    .apb_rst_n    (apb_rst_n),
    .tap_valid    (8'd0),
    .tap_data     (640'd0),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_ready (1'b1),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    (14'd0),
    .apb_pwdata   (32'd0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .apb_irq      (apb_irq),
    .scan_en      (1'b0),
    .scan_in      (36'd0),
    .scan_out     (scan_out)
  );

  // PARTITION PORTS
  logic [7:0] win_idle;
  logic [7:0] dump_valid;
  logic [7:0] dump_last;
  logic [7:0] reg_rvalid;

  assign win_idle = {dut.u_monitor_7.win_idle, dut.u_monitor_6.win_idle, dut.u_monitor_5.win_idle,
                     dut.u_monitor_4.win_idle, dut.u_monitor_3.win_idle, dut.u_monitor_2.win_idle,
                     dut.u_monitor_1.win_idle, dut.u_monitor_0.win_idle};
  assign dump_valid = {dut.u_monitor_7.dump_valid, dut.u_monitor_6.dump_valid, dut.u_monitor_5.dump_valid,
                       dut.u_monitor_4.dump_valid, dut.u_monitor_3.dump_valid, dut.u_monitor_2.dump_valid,
                       dut.u_monitor_1.dump_valid, dut.u_monitor_0.dump_valid};
  assign dump_last = {dut.u_monitor_7.dump_last, dut.u_monitor_6.dump_last, dut.u_monitor_5.dump_last,
                      dut.u_monitor_4.dump_last, dut.u_monitor_3.dump_last, dut.u_monitor_2.dump_last,
                      dut.u_monitor_1.dump_last, dut.u_monitor_0.dump_last};
  assign reg_rvalid = {dut.u_monitor_7.reg_rvalid, dut.u_monitor_6.reg_rvalid, dut.u_monitor_5.reg_rvalid,
                       dut.u_monitor_4.reg_rvalid, dut.u_monitor_3.reg_rvalid, dut.u_monitor_2.reg_rvalid,
                       dut.u_monitor_1.reg_rvalid, dut.u_monitor_0.reg_rvalid};

  // CHECKS
  bit checking = 1'b0;
  int cycles = 0;
  int failures = 0;

  task automatic expect_known(string name, logic [7:0] value, int width);
    if ($isunknown(value)) begin
      failures++;
      if (failures > 20) begin
        return;
      end
      if (width == 1) begin
        $display("%0t ps: %s is %b in cycle %0d after the release", $time, name, value[0], cycles);
      end
      else begin
        $display("%0t ps: %s is %b in cycle %0d after the release", $time, name, value, cycles);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      expect_known("result_valid", 8'(result_valid), 1);
      expect_known("apb_pready", 8'(apb_pready), 1);
      expect_known("apb_pslverr", 8'(apb_pslverr), 1);
      expect_known("apb_irq", 8'(apb_irq), 1);
      expect_known("win_idle", win_idle, 8);
      expect_known("dump_valid", dump_valid, 8);
      expect_known("dump_last", dump_last, 8);
      expect_known("reg_rvalid", reg_rvalid, 8);
      cycles++;
    end
  end

  // RESETS
  initial begin
    repeat (APB_RESET_CYCLES) @(posedge apb_clk);
    @(negedge apb_clk) apb_rst_n = 1'b1;
  end

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk) core_rst_n = 1'b1;
    checking = 1'b1;
    wait (cycles == CHECK_CYCLES);
    if (failures > 0) begin
      $error("reset: %0d unknown control outputs in %0d core cycles", failures, cycles);
    end
    else begin
      $display("reset: every control output known for %0d core cycles", cycles);
    end
    $finish;
  end

endmodule
