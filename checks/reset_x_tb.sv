`timescale 1ns / 1ps

module fdms_reset_x_tb;

  localparam real CLK_PERIOD_NS = 8.70;
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam int RESET_CLK_CYCLES = 4;
  localparam int RESET_PCLK_CYCLES = 4;
  localparam int WATCH_CLK_CYCLES = 400;
  localparam logic [31:0] ID_VALUE = 32'h4644_4D53;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic [9:0]  in_data = '0;
  logic        in_valid = 1'b0;
  logic        in_line_start = 1'b0;
  logic        in_frame_start = 1'b0;
  logic [9:0]  out_red;
  logic [9:0]  out_green;
  logic [9:0]  out_blue;
  logic        out_valid;
  logic        out_line_start;
  logic        out_frame_start;
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;
  logic        bist_en = 1'b0;
  logic [2:0]  bist_sel = '0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [8:0]  bist_addr = '0;
  logic [63:0] bist_din = '0;
  logic [63:0] bist_mask = '0;
  logic [63:0] bist_dout;

  fdms dut (.*);

  // CLOCKS
  // The APB clock starts at an odd offset from the core clock, as the two are asynchronous.
  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(3.1);
    forever #(PCLK_PERIOD_NS / 2) pclk = ~pclk;
  end

  // RESETS AT THEIR MINIMUM LENGTHS
  // Both are asserted at power-up, while every register is still unknown.
  bit core_released;
  bit apb_released;
  int errors;

  initial begin
    #(RESET_CLK_CYCLES * CLK_PERIOD_NS);
    rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    #(RESET_PCLK_CYCLES * PCLK_PERIOD_NS);
    presetn = 1'b1;
    apb_released = 1'b1;
  end

  // CORE OUTPUTS
  // Sampled at the falling edge, half a period away from the edge that changes them.
  int core_samples;

  always @(negedge clk)
    if (core_released) begin
      core_samples++;
      if ($isunknown({out_valid, out_line_start, out_frame_start, scan_out})) begin
        errors++;
        if (errors <= 10)
          $display("RESET X: at %0t unknown control output: valid %b line_start %b frame_start %b scan_out %b",
                   $time, out_valid, out_line_start, out_frame_start, scan_out);
      end
      if ({out_red, out_green, out_blue} !== '0) begin
        errors++;
        if (errors <= 10)
          $display("RESET X: at %0t data output not zero: out_red %h out_green %h out_blue %h",
                   $time, out_red, out_green, out_blue);
      end
    end

  // APB OUTPUTS
  int apb_samples;

  always @(negedge pclk)
    if (apb_released) begin
      apb_samples++;
      if ($isunknown({pready, pslverr})) begin
        errors++;
        if (errors <= 10)
          $display("RESET X: at %0t APB output unknown: pready %b pslverr %b", $time, pready, pslverr);
      end
    end

  // REGISTER READS
  // Every register and one unlisted address are read once the APB side is out of reset.
  int reads;
  logic [31:0] id_read;

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    int waits;
    logic ready;
    @(posedge pclk);
    paddr <= address;
    pwrite <= 1'b0;
    psel <= 1'b1;
    penable <= 1'b0;
    @(posedge pclk);
    penable <= 1'b1;
    waits = 0;
    do begin
      @(negedge pclk);
      waits++;
    end while (pready !== 1'b1 && waits < 16);
    ready = pready;
    data = prdata;
    @(posedge pclk);
    psel <= 1'b0;
    penable <= 1'b0;
    reads++;
    if (ready !== 1'b1 || $isunknown(data)) begin
      errors++;
      $display("RESET X: at %0t read of 0x%03h gave pready %b prdata %h", $time, address, ready, data);
    end
  endtask

  initial begin
    logic [31:0] data;
    wait (apb_released);
    repeat (8) @(posedge pclk);
    for (int address = 0; address <= 'h28; address += 4) begin
      apb_read(12'(address), data);
      if (address == 0)
        id_read = data;
    end
    if (id_read !== ID_VALUE) begin
      errors++;
      $display("RESET X: ID read as %h", id_read);
    end

    wait (core_samples >= WATCH_CLK_CYCLES);
    $display("RESET X: %0d errors, %0d core samples, %0d APB samples, %0d reads, ID %h, at %0t",
             errors, core_samples, apb_samples, reads, id_read, $time);
    if (errors != 0)
      $error("RESET X FAIL");
    else
      $display("RESET X PASS");
    $finish;
  end

endmodule
