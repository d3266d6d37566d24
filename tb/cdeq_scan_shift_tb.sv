// Scan shift testbench

`timescale 1ns/1ps

module cdeq_scan_shift_tb;

`ifdef CDEQ_SCAN_SLICE
  localparam CHAINS = 37;
`else
  localparam CHAINS = 2;
`endif
  localparam PATTERN = 64;
  localparam real PERIOD = 4.0;

  reg               core_clk = 1'b0;
  reg               cfg_clk = 1'b0;
  reg               scan_en = 1'b1;
  reg  [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  integer           length [0:CHAINS-1];
  integer           inverted [0:CHAINS-1];
  reg [PATTERN-1:0] pattern [0:CHAINS-1];
  integer           mismatches [0:CHAINS-1];
  integer           first_mismatch [0:CHAINS-1];

  // Run both clocks at the shift period
  always #(PERIOD / 2) core_clk = ~core_clk;
  always #(PERIOD / 2) cfg_clk = ~cfg_clk;

  // Hold every other input, resets inactive
`ifdef CDEQ_SCAN_SLICE
  cdeq_slice dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(1'b1),
    .in_valid(1'b0),
    .in_data('0),
    .out_valid(),
    .out_data(),
    .pt_in_data('0),
    .pt_out_data(),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .reg_ack(),
    .reg_rdata(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  cdeq_tile dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .win_valid(1'b0),
    .win_data('0),
    .act_index('0),
    .act_coef('0),
    .act_sum_shift('0),
    .act_out_shift('0),
    .out_valid(),
    .out_data(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // Stop a hung run
  initial begin
    #(PERIOD * 200000);
    $display("SCAN FAIL watchdog");
    $finish;
  end

  // Bit of the value shifted into a chain in a cycle, zero outside the pattern
  function automatic logic shifted(input integer chain, input integer cycle);
    if (cycle < 0 || cycle >= PATTERN)
      shifted = 1'b0;
    else
      shifted = pattern[chain][cycle];
  endfunction

  integer chain;
  integer cycle;
  integer longest;
  integer failed;
  integer table_file;
  integer status;
  string  table_name;
  reg [31:0] state;
  logic expected;

  initial begin
    // Read the chain lengths and polarities found in the netlist
    if (!$value$plusargs("chains=%s", table_name)) begin
      $display("SCAN FAIL no +chains=FILE");
      $finish;
    end
    table_file = $fopen(table_name, "r");
    if (table_file == 0) begin
      $display("SCAN FAIL cannot read %0s", table_name);
      $finish;
    end
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      status = $fscanf(table_file, "%d %d\n", length[chain], inverted[chain]);
      if (status != 2) begin
        $display("SCAN FAIL chain table ends before chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    $fclose(table_file);

    // Draw a pattern for each chain, its first bit set
    state = 32'h1234_5678;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      for (cycle = 0; cycle < PATTERN; cycle = cycle + 1) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][cycle] = state[0];
      end
      pattern[chain][0] = 1'b1;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    // Flush every chain with zeros
    $display("flushing %0d cycles with scan_en high", longest + 4);
    repeat (longest + 4) @(negedge core_clk);

    // Shift the pattern in and compare each output after its chain length
    for (cycle = 0; cycle < longest + PATTERN + 4; cycle = cycle + 1) begin
      @(negedge core_clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = shifted(chain, cycle);
      #(PERIOD / 8);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        expected = shifted(chain, cycle - length[chain]) ^ inverted[chain][0];
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] == 0)
            first_mismatch[chain] = cycle;
          mismatches[chain] = mismatches[chain] + 1;
        end
      end
      if (cycle % 1000 == 999)
        $display("shift cycle %0d of %0d", cycle + 1, longest + PATTERN + 4);
    end

    // Report each chain
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (mismatches[chain] == 0) begin
        $display("chain %0d: pattern back after %0d cycles, pass", chain, length[chain]);
      end else begin
        $display("chain %0d: %0d mismatches against a length of %0d, the first in cycle %0d, fail",
                 chain, mismatches[chain], length[chain], first_mismatch[chain]);
        failed = failed + 1;
      end
    end
    if (failed == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
