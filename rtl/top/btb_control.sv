// Core sequencing: initialization, invalidation and the commands written on the register clock.
module btb_control (
  input  logic       clk,
  input  logic       rst_n,

  // COMMANDS
  input  logic       invalidate_flag,  // held for one axi_clk cycle per command
  input  logic       clear_flag,

  // STATUS
  input  logic       dir_sweep_done,
  input  logic [3:0] way_busy,
  input  logic       drained,
  input  logic       pipeline_empty,

  output logic       run_next,         // ready outputs may be high in the next cycle
  output logic       busy,
  output logic       inv_req,
  output logic       clear_recent,
  output logic       clear_counters
);

  typedef enum logic [1:0] {
    INIT,
    RUN,
    DRAIN,
    SWEEP
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [1:0] sweep_wait;

  // COMMAND EDGES
  // The flags come from axi_clk flops and are read as synchronous. These
  // flops have no reset, so a core reset leaves no stale edge behind.
  logic invalidate_seen;
  logic clear_seen;
  logic invalidate_command;

  always_ff @(posedge clk) begin
    invalidate_seen <= invalidate_flag;
    clear_seen <= clear_flag;
  end

  assign invalidate_command = invalidate_flag & !invalidate_seen;
  assign clear_counters = clear_flag & !clear_seen & (state != INIT);

  // SEQUENCE
  // The ways raise busy two cycles after inv_req, so busy is read only
  // from the third cycle on.
  always_comb begin
    state_next = state;
    case (state)
      INIT: begin
        if (dir_sweep_done & !(|way_busy)) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (invalidate_command) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (drained & pipeline_empty) begin
          state_next = SWEEP;
        end
      end
      default: begin
        if ((sweep_wait == 2'd3) & !(|way_busy)) begin
          state_next = RUN;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= INIT;
      inv_req <= 1'b0;
      sweep_wait <= '0;
    end else begin
      state <= state_next;
      inv_req <= (state == DRAIN) & (state_next == SWEEP);
      if (state != SWEEP) begin
        sweep_wait <= '0;
      end else if (sweep_wait != 2'd3) begin
        sweep_wait <= sweep_wait + 2'd1;
      end
    end
  end

  assign run_next = state_next == RUN;
  assign busy = state != RUN;
  assign clear_recent = (state == SWEEP) & (state_next == RUN);

endmodule
