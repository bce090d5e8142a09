// Flip-flop chain that brings a signal into the clock domain of clk.
module synchronizer #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] sync_stage [STAGES];

  // STAGE CHAIN
  always_ff @(posedge clk) begin
    sync_stage[0] <= data_in;
    for (int stage = 1; stage < STAGES; stage++) begin
      sync_stage[stage] <= sync_stage[stage-1];
    end
  end

  assign data_out = sync_stage[STAGES-1];

endmodule
