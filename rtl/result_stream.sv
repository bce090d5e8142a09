// Result stream of the block: header, the dump of every instance in turn, then the summary.
module result_stream (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        window_start,
  input  logic [31:0] header_timestamp,
  input  logic [31:0] header_length,
  input  logic        dump_valid,         // from the merged return stage
  input  logic        dump_last,
  input  logic [63:0] dump_data,
  input  logic [63:0] summary_data,
  output logic [7:0]  dump_credit,        // stage 1 of the credit path
  output logic        summary_write,      // the summary word enters the FIFO
  output logic        stream_end,         // the summary word has been taken at the pins
  output logic        result_valid,
  output logic [63:0] result_data,
  input  logic        result_ready
);

  localparam int DEPTH = 16;
  localparam logic [10:0] DUMP_WORDS = 11'd1042;

  typedef enum logic [1:0] {
    STREAM_IDLE,
    STREAM_DUMP,
    STREAM_SUMMARY,
    STREAM_DRAIN
  } stream_state_type;

  stream_state_type state;
  logic [2:0]       turn;
  logic [10:0]      credits_given;
  logic [4:0]       free_places;        // neither filled nor reserved
  logic             header_write;
  logic             credit_fire;
  logic             reserve;
  logic             pop;

  // PLACE RESERVATION
  // Every word reserves its FIFO place before it is written: the header and the summary in the
  // cycle that writes them, a dump word when its credit is sent.
  assign header_write = (state == STREAM_IDLE) & window_start;
  assign credit_fire = (state == STREAM_DUMP) & (credits_given != DUMP_WORDS) & (free_places != 5'd0);
  assign summary_write = (state == STREAM_SUMMARY) & (free_places != 5'd0);
  assign reserve = header_write | credit_fire | summary_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      free_places <= 5'(DEPTH);
    end
    else begin
      free_places <= free_places - 5'(reserve) + 5'(pop);
    end
  end

  // SEQUENCE
  // The next instance gets credits only after the last word of the previous one has arrived,
  // so the words of two instances never meet in the return stages.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STREAM_IDLE;
      turn <= 3'd0;
      credits_given <= 11'd0;
    end
    else begin
      case (state)
        STREAM_IDLE: begin
          turn <= 3'd0;
          credits_given <= 11'd0;
          if (header_write) begin
            state <= STREAM_DUMP;
          end
        end
        STREAM_DUMP: begin
          if (dump_valid & dump_last) begin
            turn <= turn + 3'd1;
            credits_given <= 11'd0;
            if (turn == 3'd7) begin
              state <= STREAM_SUMMARY;
            end
          end
          else if (credit_fire) begin
            credits_given <= credits_given + 11'd1;
          end
        end
        STREAM_SUMMARY: begin
          if (summary_write) begin
            state <= STREAM_DRAIN;
          end
        end
        default: begin
          if (stream_end) begin
            state <= STREAM_IDLE;
          end
        end
      endcase
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (reset) begin
      dump_credit <= 8'd0;
    end
    else begin
      for (int instance_index = 0; instance_index < 8; instance_index++) begin
        dump_credit[instance_index] <= credit_fire & (turn == 3'(instance_index));
      end
    end
  end

  // FIFO
  // Bit 64 marks the summary word.
  logic        fifo_write;
  logic [64:0] write_word;
  logic [64:0] fifo_word [DEPTH];
  logic [64:0] head_word;
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  fifo_count;
  logic        skid_valid;

  assign fifo_write = dump_valid | header_write | summary_write;

  always_comb begin
    if (dump_valid) begin
      write_word = {1'b0, dump_data};
    end
    else if (header_write) begin
      write_word = {1'b0, header_timestamp, header_length};
    end
    else begin
      write_word = {1'b1, summary_data};
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [64:0] entry_word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (fifo_write & (write_pointer == 4'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= write_word;
    end

    assign fifo_word[entry] = entry_word;
  end

  assign head_word = fifo_word[read_pointer];
  assign pop = (fifo_count != 5'd0) & ~skid_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      fifo_count <= 5'd0;
    end
    else begin
      if (fifo_write) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      fifo_count <= fifo_count + 5'(fifo_write) - 5'(pop);
    end
  end

  // OUTPUT AND SKID REGISTERS
  // result_ready at the pin drives the load enable of the output register in the same cycle. The
  // FIFO pops only into an empty skid register, so no pop depends on the pin.
  logic        load;
  logic [64:0] skid_word;
  logic        output_last;

  assign load = ~result_valid | result_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
      skid_valid <= 1'b0;
      stream_end <= 1'b0;
    end
    else begin
      if (load) begin
        result_valid <= skid_valid | pop;
      end
      skid_valid <= ~load & (skid_valid | pop);
      stream_end <= result_valid & result_ready & output_last;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      skid_word <= head_word;
    end
    if (load & (skid_valid | pop)) begin
      if (skid_valid) begin
        {output_last, result_data} <= skid_word;
      end
      else begin
        {output_last, result_data} <= head_word;
      end
    end
  end

endmodule
