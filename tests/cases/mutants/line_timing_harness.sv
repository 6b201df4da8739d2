// Line timing alone, from reset, with every input free.
module fdms_line_timing_harness #(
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

  always_comb begin
    if (!started)
      reset_first : assume (!rst_n);
  end

  // DESIGN
  fdms_line_timing line_timing (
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

endmodule
