// Clears the histograms after reset and streams the dump against credits.
module dump_control (
  input  logic            clk,
  input  logic            reset,
  input  logic            dump_start,
  input  logic            dump_credit,
  input  logic [18*64-1:0] result_words,
  output logic            clearing,
  output logic            dumping,
  output logic            dump_done,
  output logic [7:0]      maint_read,
  output logic [7:0]      maint_write,
  output logic [6:0]      maint_read_word,
  output logic [6:0]      maint_write_word,
  input  logic [8*64-1:0] maint_read_data,
  output logic            dump_valid,
  output logic            dump_last,
  output logic [63:0]     dump_data
);

  localparam int RESULT_WORDS = 18;
  localparam int LAST_WORD = 1041;

  // CLEAR PASS
  logic       clear_active;
  logic [6:0] clear_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_active <= 1'b1;
      clear_word <= 7'd0;
      clearing <= 1'b1;
    end else begin
      if (clear_active) begin
        clear_word <= clear_word + 7'd1;
      end
      if (clear_active && clear_word == 7'd127) begin
        clear_active <= 1'b0;
      end
      clearing <= clear_active;
    end
  end

  // CREDITS
  logic [10:0] credit_count;
  logic [10:0] issue_index;
  logic        issuing;
  logic        issue;

  assign issue = issuing && (credit_count != 11'd0 || dump_credit);

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_count <= 11'd0;
    end else if (dump_credit && !issue) begin
      credit_count <= credit_count + 11'd1;
    end else if (!dump_credit && issue) begin
      credit_count <= credit_count - 11'd1;
    end
  end

  // DUMP SEQUENCE
  logic dump_finished;

  always_ff @(posedge clk) begin
    if (reset) begin
      dumping <= 1'b0;
      issuing <= 1'b0;
      issue_index <= 11'd0;
    end else if (dump_start && !dumping && !clear_active) begin
      dumping <= 1'b1;
      issuing <= 1'b1;
      issue_index <= 11'd0;
    end else begin
      if (issue) begin
        issue_index <= issue_index + 11'd1;
      end
      if (issue && issue_index == 11'(LAST_WORD)) begin
        issuing <= 1'b0;
      end
      if (dump_finished) begin
        dumping <= 1'b0;
      end
    end
  end

  // READ ISSUE
  logic        issue_result;
  logic [9:0]  histogram_index;
  logic        stage_valid [3];
  logic        stage_result [3];
  logic        stage_last [3];
  logic [32*64-1:0] result_padded;
  logic [4:0]  stage_select [3];       // result word, or bank in the low bits

  assign issue_result = issue_index < 11'(RESULT_WORDS);
  assign histogram_index = 10'(issue_index - 11'(RESULT_WORDS));

  always_ff @(posedge clk) begin
    if (reset) begin
      maint_read <= 8'h00;
      stage_valid[0] <= 1'b0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        maint_read[bank] <= issue && !issue_result && histogram_index[9:7] == 3'(bank);
      end
      stage_valid[0] <= issue;
    end
    maint_read_word <= histogram_index[6:0];
    stage_result[0] <= issue_result;
    stage_last[0] <= issue_index == 11'(LAST_WORD);
    if (issue_result) begin
      stage_select[0] <= issue_index[4:0];
    end else begin
      stage_select[0] <= {2'b00, histogram_index[9:7]};
    end
  end

  // ZERO WRITE
  // Each word is written to zero one edge after its read, never at the edge that samples the read.
  always_ff @(posedge clk) begin
    if (reset) begin
      maint_write <= 8'h00;
    end else if (clear_active) begin
      maint_write <= 8'hFF;
    end else begin
      maint_write <= maint_read;
    end
    if (clear_active) begin
      maint_write_word <= clear_word;
    end else begin
      maint_write_word <= maint_read_word;
    end
  end

  // READ DATA ALIGNMENT
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid[1] <= 1'b0;
      stage_valid[2] <= 1'b0;
    end else begin
      stage_valid[1] <= stage_valid[0];
      stage_valid[2] <= stage_valid[1];
    end
    stage_result[1] <= stage_result[0];
    stage_result[2] <= stage_result[1];
    stage_last[1] <= stage_last[0];
    stage_last[2] <= stage_last[1];
    stage_select[1] <= stage_select[0];
    stage_select[2] <= stage_select[1];
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    if (reset) begin
      dump_valid <= 1'b0;
      dump_last <= 1'b0;
      dump_done <= 1'b0;
    end else begin
      dump_valid <= stage_valid[2];
      dump_last <= stage_valid[2] && stage_last[2];
      dump_done <= dump_valid && dump_last;
    end
  end

  // Selects past word 17 never occur; the padding gives them a defined value.
  assign result_padded = {{(14*64){1'b0}}, result_words};

  always_ff @(posedge clk) begin
    if (reset) begin
      dump_data <= 64'd0;
    end else if (stage_result[2]) begin
      dump_data <= result_padded[64*stage_select[2] +: 64];
    end else begin
      dump_data <= maint_read_data[64*stage_select[2][2:0] +: 64];
    end
  end

  assign dump_finished = dump_valid && dump_last;

endmodule
