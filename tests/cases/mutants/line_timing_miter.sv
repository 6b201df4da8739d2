// Line timing against a mutated copy, both from the same reset and the same free inputs.
module fdms_line_timing_miter #(
  parameter int WIDTH_BITS = 11     // next_width of the release under proof
) (
  input logic        rst_n,
  input logic        scan_en,
  input logic [9:0]  in_data,
  input logic        in_valid,
  input logic        in_line_start,
  input logic        in_frame_start,
  input logic [WIDTH_BITS-1:0] next_width,
  input logic [11:0] next_height,
  input logic [1:0]  next_phase,
  input logic        next_valid,
  input logic        next_option,
  input logic        next_swap
);

  // CLOCK AND RESET
  // The clock gate of the stream data needs a model with both clock phases, so the clock is a register
  // that toggles at every step of the solver.
  (* gclk *) logic formal_step;
  logic clk = 1'b0;
  logic started = 1'b0;

  always_ff @(posedge formal_step) begin
    clk <= !clk;
    started <= 1'b1;
  end

  // DESIGNS
  fdms_line_timing reference (
    .clk,
    .rst_n,
    .scan_en,
    .in_data,
    .in_valid,
    .in_line_start,
    .in_frame_start,
    .next_width,
    .next_height,
    .next_phase,
    .next_valid,
    .next_option,
    .next_swap
  );

  fdms_line_timing_mutant mutant (
    .clk,
    .rst_n,
    .scan_en,
    .in_data,
    .in_valid,
    .in_line_start,
    .in_frame_start,
    .next_width,
    .next_height,
    .next_phase,
    .next_valid,
    .next_option,
    .next_swap
  );

  // RESET AND POWER-UP
  // The two registers without reset start from the same unknown value in both copies.
  always_comb begin
    if (!started) begin
      reset_first : assume (!rst_n);
      same_power_up : assume (reference.input_data == mutant.input_data
                              && reference.stream_data == mutant.stream_data);
    end
  end

  // OUTPUTS
  always_comb begin
    outputs_equal : assert (reference.stream_valid == mutant.stream_valid
                            && reference.stream_first == mutant.stream_first
                            && reference.stream_first_ahead == mutant.stream_first_ahead
                            && reference.stream_last == mutant.stream_last
                            && reference.stream_column == mutant.stream_column
                            && reference.stream_data == mutant.stream_data
                            && reference.stream_line == mutant.stream_line
                            && reference.stream_last_row == mutant.stream_last_row
                            && reference.stream_phase == mutant.stream_phase
                            && reference.stream_width == mutant.stream_width
                            && reference.stream_option == mutant.stream_option
                            && reference.stream_swap == mutant.stream_swap
                            && reference.status_event == mutant.status_event);
  end

  // REGISTERS
  // Paired one to one, so that the induction never starts from two different states.
  always_comb begin
    registers_equal : assert (reference.input_data == mutant.input_data
                              && reference.input_valid == mutant.input_valid
                              && reference.input_line_start == mutant.input_line_start
                              && reference.input_frame_start == mutant.input_frame_start
                              && reference.state == mutant.state
                              && reference.since_start == mutant.since_start
                              && reference.period == mutant.period
                              && reference.flush_timer == mutant.flush_timer
                              && reference.flush_count == mutant.flush_count
                              && reference.dropping == mutant.dropping
                              && reference.long_window == mutant.long_window
                              && reference.ignored_line == mutant.ignored_line
                              && reference.stream_is_row == mutant.stream_is_row
                              && reference.data_enable == mutant.data_enable
                              && reference.u_data_gate.u_cell.open_latch
                                 == mutant.u_data_gate.u_cell.open_latch);
  end

endmodule
