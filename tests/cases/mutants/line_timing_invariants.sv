// Invariants of the line timing that make its blanking term redundant in IDLE.
module fdms_line_timing_invariants
  import fdms_pkg::*;
#(
  parameter int WIDTH_BITS = 11
) (
  input logic [1:0]  state,
  input logic [1:0]  current_state,
  input logic [15:0] since_start,
  input logic [15:0] period,
  input logic [15:0] flush_timer,
  input logic [2:0]  flush_count,
  input logic [WIDTH_BITS-1:0] stream_width
);

  localparam logic [1:0] IDLE = 2'd0;   // state_t of the line timing
  localparam logic [1:0] FLUSH = 2'd2;

  // Same width and sum as the blanking comparison of the RTL.
  logic [15:0] blanking_limit;

  assign blanking_limit = 16'(stream_width) + 16'(MINIMUM_BLANKING);

  // IDLE
  always_comb begin
    state_known : assert (state != 2'd3);
    idle_past_blanking : assert (state != IDLE || since_start >= blanking_limit);
  end

  // FLUSH
  always_comb begin
    if (state == FLUSH) begin
      flush_period_past_blanking : assert (period >= blanking_limit);
      flush_timer_in_period : assert (flush_timer >= 16'd1 && flush_timer <= period);
      flush_since_timer : assert (since_start >= flush_timer);
      flush_since_period : assert (flush_count == '0 || since_start >= period);
      flush_count_range : assert (flush_count <= 3'(FLUSH_LINES));
    end
  end

  // Where the mutant's term differs from the original, the comparison alone is already 0.
  always_comb begin
    blanking_term_redundant : assert (current_state != IDLE || since_start >= blanking_limit);
  end

endmodule

bind fdms_line_timing fdms_line_timing_invariants #(.WIDTH_BITS($bits(stream_width))) invariants (
  .state         (state),
  .current_state (current_state),
  .since_start   (since_start),
  .period        (period),
  .flush_timer   (flush_timer),
  .flush_count   (flush_count),
  .stream_width  (stream_width)
);
