// Reset synchronizers of both clock domains and the core reset pipeline to the partitions.
module reset_pipeline (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       apb_clk,
  input  logic       apb_rst_n,
  output logic       core_reset,          // top core logic
  output logic [7:0] partition_rst_n,     // to each partition's reset port register
  output logic       core_in_reset,       // some stage of the core is still in reset
  output logic       apb_reset
);

  // CORE RESET SYNCHRONIZER
  logic core_rst_sync_n;

  synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_core_sync (
    .clk      (core_clk),
    .data_in  (core_rst_n),
    .data_out (core_rst_sync_n)
  );

  assign core_reset = ~core_rst_sync_n;

  // PARTITION PIPELINE
  // One root register feeds a stage 1 and a stage 2 copy for each partition, so every partition
  // leaves reset at the same edge. The copies are equal and must be kept apart in synthesis.
  logic       reset_root;
  logic [7:0] reset_stage1;
  logic       reset_port_shadow;     // follows the partitions' own port registers

  always_ff @(posedge core_clk) begin
    reset_root <= core_reset;
    reset_stage1 <= {8{reset_root}};
    partition_rst_n <= ~reset_stage1;
    reset_port_shadow <= ~&partition_rst_n;
  end

  // CORE IN RESET LEVEL
  always_ff @(posedge core_clk) begin
    core_in_reset <= core_reset | reset_root | (|reset_stage1) | ~&partition_rst_n | reset_port_shadow;
  end

  // APB RESET SYNCHRONIZER
  logic apb_rst_sync_n;

  synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_apb_sync (
    .clk      (apb_clk),
    .data_in  (apb_rst_n),
    .data_out (apb_rst_sync_n)
  );

  assign apb_reset = ~apb_rst_sync_n;

endmodule
