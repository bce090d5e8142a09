// APB3 slave that passes each access to the core by a request and acknowledge handshake.
module apb_bridge (
  input  logic        apb_clk,
  input  logic        apb_reset,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [13:0] apb_paddr,          // bits 1 and 0 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        core_in_reset,      // core domain level
  output logic        access_valid,       // core domain, one-cycle pulse
  output logic        access_write,
  output logic [11:0] access_address,     // word address
  output logic [31:0] access_wdata,
  input  logic        access_rvalid,
  input  logic [31:0] access_rdata
);

  // CROSSINGS
  // Address, data and read data are held stable while the request or acknowledge that
  // qualifies them crosses.
  logic        request;                   // APB domain
  logic        acknowledge;               // core domain
  logic        request_sync;
  logic        acknowledge_sync;
  logic        core_in_reset_sync;
  logic        hold_write;
  logic [11:0] hold_address;
  logic [31:0] hold_wdata;
  logic [31:0] read_hold;                 // core domain

  synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_request_sync (
    .clk      (core_clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_acknowledge_sync (
    .clk      (apb_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_core_in_reset_sync (
    .clk      (apb_clk),
    .data_in  (core_in_reset),
    .data_out (core_in_reset_sync)
  );

  // APB ADDRESS DECODE
  logic mapped;
  logic accept;

  assign mapped = apb_paddr[13] | (apb_paddr[12:2] < 11'd14);

  // APB STATE MACHINE
  typedef enum logic [1:0] {
    APB_IDLE,
    APB_ISSUE,
    APB_WAIT,
    APB_DONE
  } apb_state_type;

  apb_state_type apb_state;

  assign accept = ~apb_reset & (apb_state == APB_IDLE) & apb_psel & mapped & ~core_in_reset_sync;

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      apb_state <= APB_IDLE;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end
    else begin
      case (apb_state)
        APB_IDLE: begin
          if (accept) begin
            apb_state <= APB_ISSUE;
          end
          else if (apb_psel) begin
            apb_state <= APB_DONE;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end
        end
        APB_ISSUE: begin
          // A new request waits for the acknowledge of the previous one to fall, also after
          // either reset.
          if (core_in_reset_sync) begin
            apb_state <= APB_DONE;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end
          else if (!acknowledge_sync) begin
            apb_state <= APB_WAIT;
            request <= 1'b1;
          end
        end
        APB_WAIT: begin
          // An answer seen before the core reset completes the access normally.
          if (acknowledge_sync) begin
            apb_state <= APB_DONE;
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_prdata <= hold_write ? 32'd0 : read_hold;
          end
          else if (core_in_reset_sync) begin
            apb_state <= APB_DONE;
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end
        end
        default: begin
          if (apb_penable) begin
            apb_state <= APB_IDLE;
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata <= 32'd0;
          end
        end
      endcase
    end
  end

  // The held access has no reset, so that an APB reset never changes it while the core may
  // still be sampling it.
  always_ff @(posedge apb_clk) begin
    if (accept) begin
      hold_write <= apb_pwrite;
      hold_address <= apb_paddr[13:2];
      hold_wdata <= apb_pwdata;
    end
  end

  // CORE HANDSHAKE
  // After reset the core takes a request only once it has seen the request low, so a request
  // cut by the reset is never executed late. A request that falls while the core executes it
  // was abandoned by an APB reset: the access completes and its answer is discarded.
  logic armed;
  logic core_busy;
  logic abandoned;
  logic take;
  logic answer;

  assign take = armed & request_sync & ~core_busy & ~acknowledge;
  assign answer = core_busy & access_rvalid & ~abandoned & request_sync;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      armed <= 1'b0;
      core_busy <= 1'b0;
      abandoned <= 1'b0;
      acknowledge <= 1'b0;
      access_valid <= 1'b0;
    end
    else begin
      access_valid <= take;
      if (take) begin
        armed <= 1'b0;
        core_busy <= 1'b1;
        abandoned <= 1'b0;
      end
      else if (core_busy) begin
        if (!request_sync) begin
          abandoned <= 1'b1;
        end
        if (access_rvalid) begin
          core_busy <= 1'b0;
          acknowledge <= answer;
          armed <= ~answer;
        end
      end
      else if (!request_sync) begin
        acknowledge <= 1'b0;
        armed <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (take) begin
      access_write <= hold_write;
      access_address <= hold_address;
      access_wdata <= hold_wdata;
    end
  end

  // The read data register has no reset: an answer given just before a core reset is still
  // read by the APB side after it.
  always_ff @(posedge core_clk) begin
    if (answer) begin
      read_hold <= access_rdata;
    end
  end

endmodule
