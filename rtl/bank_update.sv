// Read, increment and write of one histogram bank, one update a cycle.
module bank_update (
  input  logic        clk,
  input  logic        reset,
  input  logic        update_valid,
  input  logic [6:0]  update_word,
  input  logic [1:0]  update_lane,
  input  logic [2:0]  update_increment,
  input  logic        maint_read,
  input  logic        maint_write,
  input  logic [6:0]  maint_read_word,
  input  logic [6:0]  maint_write_word,
  output logic [63:0] maint_read_data,
  output logic        busy
);

  // MACRO PORTS
  logic        ram_read_enable;
  logic [6:0]  ram_read_address;
  logic [63:0] ram_read_data;
  logic        ram_write_enable;
  logic [6:0]  ram_write_address;
  logic [63:0] ram_write_data;
  logic [63:0] ram_write_mask;

  // READ STAGE
  logic        read_valid;
  logic [6:0]  read_word;
  logic [1:0]  read_lane;
  logic [2:0]  read_increment;

  // COMPUTE STAGE
  logic        compute_valid;
  logic [6:0]  compute_word;
  logic [1:0]  compute_lane;
  logic [2:0]  compute_increment;
  logic [63:0] sram_data;           // SRAM output register
  logic        hit_write;           // word is in the write register
  logic        hit_older;           // word is written at the edge after the read
  logic        hit_oldest;          // word is written at the edge of the read
  logic        hit_same;            // counter is the one in the write register
  logic        hit_other;           // counter value comes from forward_value
  logic [15:0] forward_value;

  // WRITE REGISTER AND WRITES IN FLIGHT
  logic        write_valid;
  logic [6:0]  write_word;
  logic [1:0]  write_lane;
  logic [15:0] write_count;
  logic [63:0] write_full;
  logic        older_valid;
  logic [6:0]  older_word;
  logic [63:0] older_full;
  logic [63:0] oldest_full;

  // LOOP
  logic [15:0] lane_count;
  logic [16:0] lane_sum;
  logic [15:0] new_count;
  logic [63:0] forward_full;
  logic [63:0] new_full;

  // NEXT COMPARE
  logic        next_hit_write;
  logic        next_hit_older;
  logic        next_hit_oldest;
  logic        next_same_lane;
  logic [15:0] next_forward_value;

  // MACRO
  // Updates and maintenance never overlap: maintenance runs only while no update is in flight.
  assign ram_read_enable = update_valid | maint_read;
  assign ram_read_address = update_valid ? update_word : maint_read_word;
  assign ram_write_enable = write_valid | maint_write;
  assign ram_write_address = write_valid ? write_word : maint_write_word;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      ram_write_data[16*lane +: 16] = write_valid ? write_count : 16'h0000;
      ram_write_mask[16*lane +: 16] = {16{!write_valid || write_lane == 2'(lane)}};
    end
  end

  histogram_ram u_ram (
    .clk           (clk),
    .read_enable   (ram_read_enable),
    .read_address  (ram_read_address),
    .read_data     (ram_read_data),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_data    (ram_write_data),
    .write_mask    (ram_write_mask)
  );

  // PIPELINE CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      compute_valid <= 1'b0;
      write_valid <= 1'b0;
      older_valid <= 1'b0;
    end else begin
      read_valid <= update_valid;
      compute_valid <= read_valid;
      write_valid <= compute_valid;
      older_valid <= write_valid;
    end
  end

  // NEXT COMPARE
  // The compares and the forwarded lane of the next update are prepared one cycle early, so that the loop
  // through the write register holds only a 3:1 select, the add and the saturation.
  // The oldest write reaches the macro at the edge that samples the read, so a hit there must not use the read data.
  always_comb begin
    next_hit_write = compute_valid && compute_word == read_word;
    next_hit_older = write_valid && write_word == read_word;
    next_hit_oldest = older_valid && older_word == read_word;
    next_same_lane = compute_lane == read_lane;

    if (next_hit_write) begin
      next_forward_value = forward_full[16*read_lane +: 16];
    end else if (next_hit_older) begin
      next_forward_value = write_full[16*read_lane +: 16];
    end else begin
      next_forward_value = older_full[16*read_lane +: 16];
    end
  end

  // READ AND COMPUTE STAGES
  always_ff @(posedge clk) begin
    read_word <= update_word;
    read_lane <= update_lane;
    read_increment <= update_increment;
    compute_word <= read_word;
    compute_lane <= read_lane;
    compute_increment <= read_increment;
    sram_data <= ram_read_data;
    hit_write <= next_hit_write;
    hit_older <= next_hit_older;
    hit_oldest <= next_hit_oldest;
    hit_same <= next_hit_write && next_same_lane;
    hit_other <= (next_hit_write && !next_same_lane) || next_hit_older || next_hit_oldest;
    forward_value <= next_forward_value;
  end

  assign maint_read_data = sram_data;

  // SELECT, FORWARD AND ADD
  // Each in-flight write carries its whole word, because a same-edge write corrupts every lane of the read.
  always_comb begin
    if (hit_write) begin
      forward_full = write_full;
    end else if (hit_older) begin
      forward_full = older_full;
    end else if (hit_oldest) begin
      forward_full = oldest_full;
    end else begin
      forward_full = sram_data;
    end

    if (hit_same) begin
      lane_count = write_count;
    end else if (hit_other) begin
      lane_count = forward_value;
    end else begin
      lane_count = sram_data[16*compute_lane +: 16];
    end

    lane_sum = {1'b0, lane_count} + {14'd0, compute_increment};
    if (lane_sum[16]) begin
      new_count = 16'hFFFF;
    end else begin
      new_count = lane_sum[15:0];
    end

    // Constant lane offsets: Verilator misplaces a variable-offset write once Yosys has flattened it.
    new_full = forward_full;
    for (int lane = 0; lane < 4; lane++) begin
      if (compute_lane == 2'(lane)) begin
        new_full[16*lane +: 16] = new_count;
      end
    end
  end

  // WRITE REGISTER AND WRITES IN FLIGHT
  always_ff @(posedge clk) begin
    write_word <= compute_word;
    write_lane <= compute_lane;
    write_count <= new_count;
    write_full <= new_full;
    older_word <= write_word;
    older_full <= write_full;
    oldest_full <= older_full;
  end

  assign busy = update_valid | read_valid | compute_valid | write_valid;

endmodule
