`timescale 1ns / 1ps

module fdms_scan_tb;

  localparam int CHAINS = 4;
  localparam real HALF_PERIOD_NS = 20.0;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        pclk;
  logic        presetn = 1'b1;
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
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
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

  // The tester drives both clocks from one source in shift.
  assign pclk = clk;

  fdms dut (.*);

  always #(HALF_PERIOD_NS) clk = ~clk;

  // SHIFT AND COMPARE
  int length [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int first_miss [CHAINS];
  int cycles;
  int longest;
  int seed;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "SCAN SHIFT: no +length%0d", chain);
      inverted[chain] = $test$plusargs($sformatf("inverted%0d", chain));
      longest = length[chain] > longest ? length[chain] : longest;
      first_miss[chain] = -1;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    cycles = 2 * longest + 8;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = cycle - length[chain];
        if (source >= 0) begin
          logic expected;
          expected = pattern[chain][source] ^ inverted[chain];
          compared[chain]++;
          if ($isunknown(scan_out[chain]))
            unknown[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_miss[chain] < 0)
              first_miss[chain] = source;
          end
        end
        pattern[chain].push_back($urandom_range(1));
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN CHAIN %0d length %0d compared %0d mismatches %0d unknown %0d first_miss %0d",
               chain, length[chain], compared[chain], mismatches[chain], unknown[chain], first_miss[chain]);
    $display("SCAN SHIFT DONE");
    $finish;
  end

endmodule
