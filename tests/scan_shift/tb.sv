// Shift a random pattern through every scan chain and expect it back one chain length later.
`timescale 1ns/1ps

module tb;

  `include "chains.svh"

  function automatic int longest_chain();
    int result = 0;
    foreach (LENGTH[chain]) begin
      if (LENGTH[chain] > result) begin
        result = LENGTH[chain];
      end
    end
    return result;
  endfunction

  localparam int CYCLES = 2 * longest_chain();

  // CLOCKS
  // Shift runs at 100 MHz on both clocks.
  logic shift_clk = 1'b0;

  always #5 shift_clk = ~shift_clk;

  // DEVICE
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef TOP_LEVEL
  opm_top dut (
    .core_clk     (shift_clk),
    .apb_clk      (shift_clk),
    .core_rst_n   (1'b1),
    .apb_rst_n    (1'b1),
    .tap_valid    (8'd0),
    .tap_data     (640'd0),
    .result_valid (),
    .result_data  (),
    .result_ready (1'b0),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    (14'd0),
    .apb_pwdata   (32'd0),
    .apb_prdata   (),
    .apb_pready   (),
    .apb_pslverr  (),
    .apb_irq      (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  opm_monitor dut (
    .core_clk    (shift_clk),
    .core_rst_n  (1'b1),
    .tap_valid   (1'b0),
    .tap_data    (80'd0),
    .win_start   (1'b0),
    .win_freeze  (1'b0),
    .win_idle    (),
    .reg_valid   (1'b0),
    .reg_write   (1'b0),
    .reg_addr    (8'd0),
    .reg_wdata   (32'd0),
    .reg_rvalid  (),
    .reg_rdata   (),
    .dump_valid  (),
    .dump_last   (),
    .dump_data   (),
    .dump_credit (1'b0),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  // PATTERN
  bit pattern [CHAINS][CYCLES + 1];

  initial begin
    foreach (pattern[chain, cycle]) begin
      pattern[chain][cycle] = 1'($urandom);
    end
  end

  // SHIFT AND COMPARE
  // After n rising edges a chain of length L shows the bit that entered at edge n - L, inverted
  // where the chain holds an odd number of inversions. Every flop starts unknown, so the output
  // must stay unknown until then.
  int early [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  int failed;

  initial begin
    #1;
    foreach (scan_in[chain]) scan_in[chain] = pattern[chain][0];
    for (int edges = 1; edges <= CYCLES; edges++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges < LENGTH[chain]) begin
          if (!$isunknown(scan_out[chain])) begin
            early[chain]++;
          end
        end
        else if (scan_out[chain] !== (pattern[chain][edges - LENGTH[chain]] ^ INVERTED[chain])) begin
          if (wrong[chain] == 0) begin
            first_wrong[chain] = edges;
          end
          wrong[chain]++;
        end
        scan_in[chain] = pattern[chain][edges];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (early[chain] > 0 || wrong[chain] > 0) begin
        failed++;
        $display("chain %0d: %0d flops, known %0d cycles early, %0d of %0d bits wrong from cycle %0d",
                 chain, LENGTH[chain], early[chain], wrong[chain], CYCLES + 1 - LENGTH[chain],
                 first_wrong[chain]);
      end
      else begin
        $display("chain %0d: %0d flops, %0d bits out intact", chain, LENGTH[chain], CYCLES + 1 - LENGTH[chain]);
      end
    end
    if (failed > 0) begin
      $error("scan: %0d of %0d chains failed the shift", failed, CHAINS);
    end
    else begin
      $display("scan: %0d chains shifted %0d cycles intact", CHAINS, CYCLES);
    end
    $finish;
  end

endmodule
