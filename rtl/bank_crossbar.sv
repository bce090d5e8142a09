// Merges the bin updates of each tap word and queues them for the eight banks.
module bank_crossbar (
  input  logic           clk,
  input  logic           reset,
  input  logic           scan_en,
  input  logic [3:0]     bin_valid,
  input  logic [4*12-1:0] bin_address,
  output logic [7:0]     update_valid,
  output logic [8*7-1:0] update_word,
  output logic [8*2-1:0] update_lane,
  output logic [8*3-1:0] update_increment,
  output logic [2:0]     drop_symbols,
  output logic           empty
);

  localparam int SYMBOLS = 4;
  localparam int BANKS = 8;
  localparam int DEPTH = 8;
  localparam int ENTRY = 12;        // word, lane, increment

  // MERGE
  logic [11:0] address [SYMBOLS];
  logic        same [SYMBOLS][SYMBOLS];
  logic        leader [SYMBOLS];
  logic [2:0]  increment [SYMBOLS];
  logic [1:0]  rank [SYMBOLS];

  always_comb begin
    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      address[symbol] = bin_address[12*symbol +: 12];
    end

    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      for (int other = 0; other < SYMBOLS; other++) begin
        same[symbol][other] = bin_valid[symbol] && bin_valid[other] && address[symbol] == address[other];
      end
    end

    // An update is led by its lowest symbol and carries the count of its group.
    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      leader[symbol] = bin_valid[symbol];
      increment[symbol] = 3'd0;
      for (int other = 0; other < SYMBOLS; other++) begin
        if (other < symbol && same[symbol][other]) begin
          leader[symbol] = 1'b0;
        end
        if (other >= symbol && same[symbol][other]) begin
          increment[symbol] = increment[symbol] + 3'd1;
        end
      end
    end

    // Position among the updates of the same bank
    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      rank[symbol] = 2'd0;
      for (int other = 0; other < symbol; other++) begin
        if (leader[other] && address[other][11:9] == address[symbol][11:9]) begin
          rank[symbol] = rank[symbol] + 2'd1;
        end
      end
    end
  end

  // MERGE REGISTERS
  logic [BANKS-1:0] merge_bank [SYMBOLS];     // one-hot bank of each update, 0 when no update
  logic [ENTRY-1:0] merge_entry [SYMBOLS];
  logic [1:0]       merge_rank [SYMBOLS];

  always_ff @(posedge clk) begin
    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      if (reset) begin
        merge_bank[symbol] <= '0;
      end else begin
        for (int bank = 0; bank < BANKS; bank++) begin
          merge_bank[symbol][bank] <= leader[symbol] && address[symbol][11:9] == 3'(bank);
        end
      end
      merge_entry[symbol] <= {address[symbol][8:2], address[symbol][1:0], increment[symbol]};
      merge_rank[symbol] <= rank[symbol];
    end
  end

  // QUEUE RULE
  // A bank with occupancy n takes its first 8 - n updates, so n never exceeds 7 at the start of a cycle.
  logic [2:0] occupancy [BANKS];
  logic [2:0] write_pointer [BANKS];
  logic [2:0] read_pointer [BANKS];
  logic       accept [BANKS][SYMBOLS];
  logic [2:0] accepted [BANKS];
  logic [2:0] occupancy_next [BANKS];
  logic [2:0] slot [BANKS][SYMBOLS];
  logic       slot_write [BANKS][DEPTH];
  logic [ENTRY-1:0] slot_data [BANKS][DEPTH];
  logic       taken [SYMBOLS];
  logic [2:0] dropped;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      accepted[bank] = 3'd0;
      for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
        accept[bank][symbol] = merge_bank[symbol][bank] && {1'b0, occupancy[bank]} + {2'b00, merge_rank[symbol]} < 4'd8;
        slot[bank][symbol] = write_pointer[bank] + {1'b0, merge_rank[symbol]};
        if (accept[bank][symbol]) begin
          accepted[bank] = accepted[bank] + 3'd1;
        end
      end

      if (occupancy[bank] != 3'd0) begin
        occupancy_next[bank] = occupancy[bank] - 3'd1 + accepted[bank];
      end else begin
        occupancy_next[bank] = accepted[bank];
      end

      for (int entry = 0; entry < DEPTH; entry++) begin
        slot_write[bank][entry] = 1'b0;
        slot_data[bank][entry] = '0;
        for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
          if (accept[bank][symbol] && slot[bank][symbol] == 3'(entry)) begin
            slot_write[bank][entry] = 1'b1;
            slot_data[bank][entry] = slot_data[bank][entry] | merge_entry[symbol];
          end
        end
      end
    end

    // Drops count symbols, not updates
    dropped = 3'd0;
    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      taken[symbol] = 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        taken[symbol] = taken[symbol] | accept[bank][symbol];
      end
      if (merge_bank[symbol] != '0 && !taken[symbol]) begin
        dropped = dropped + merge_entry[symbol][2:0];
      end
    end
  end

  // QUEUE POINTERS
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (reset) begin
        occupancy[bank] <= 3'd0;
        write_pointer[bank] <= 3'd0;
        read_pointer[bank] <= 3'd0;
      end else begin
        occupancy[bank] <= occupancy_next[bank];
        write_pointer[bank] <= write_pointer[bank] + accepted[bank];
        if (occupancy[bank] != 3'd0) begin
          read_pointer[bank] <= read_pointer[bank] + 3'd1;
        end
      end
    end
  end

  // QUEUE ENTRIES
  logic [ENTRY-1:0] queue [BANKS][DEPTH];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
      logic             entry_clock;
      logic [ENTRY-1:0] entry_data;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (reset | slot_write[bank][entry]),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        if (reset) begin
          entry_data <= '0;
        end else begin
          entry_data <= slot_data[bank][entry];
        end
      end

      assign queue[bank][entry] = entry_data;
    end
  end

  // QUEUE HEADS
  logic [ENTRY-1:0] head [BANKS];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      head[bank] = queue[bank][read_pointer[bank]];
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (reset) begin
        update_valid[bank] <= 1'b0;
      end else begin
        update_valid[bank] <= occupancy[bank] != 3'd0;
      end
      update_word[7*bank +: 7] <= head[bank][11:5];
      update_lane[2*bank +: 2] <= head[bank][4:3];
      update_increment[3*bank +: 3] <= head[bank][2:0];
    end
  end

  // DROPS
  always_ff @(posedge clk) begin
    if (reset) begin
      drop_symbols <= 3'd0;
    end else begin
      drop_symbols <= dropped;
    end
  end

  // EMPTY
  logic merge_busy;
  logic queue_busy;

  always_comb begin
    merge_busy = 1'b0;
    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      merge_busy = merge_busy | (merge_bank[symbol] != '0);
    end
    queue_busy = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      queue_busy = queue_busy | (occupancy[bank] != 3'd0);
    end
  end

  assign empty = !(|bin_valid) && !merge_busy && !queue_busy && !(|update_valid);

endmodule
