// Slice four-state reset testbench

`timescale 1ns/1ps

module cdeq_slice_xcheck_tb;

  localparam [7:0] ADDR_CONTROL = 8'h00;
  localparam [7:0] ADDR_STATUS = 8'h01;
  localparam [7:0] ADDR_INDEX0 = 8'h04;
  localparam real CFG_HALF = 2.0;
  localparam real CFG_PHASE = 1.234;
  localparam integer RESET_CYCLES = 6;
  localparam integer ACCESS_LIMIT = 200;

  reg          core_clk = 1'b0;
  reg          core_rst_n = 1'b0;
  reg          cfg_clk = 1'b0;
  reg          cfg_rst_n = 1'b0;
  reg          in_valid = 1'b0;
  reg  [767:0] in_data = '0;
  wire         out_valid;
  wire [319:0] out_data;
  reg  [639:0] pt_in_data = '0;
  wire [639:0] pt_out_data;
  reg          reg_req = 1'b0;
  reg          reg_write = 1'b0;
  reg  [7:0]   reg_addr = '0;
  reg  [31:0]  reg_wdata = '0;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  reg          scan_en = 1'b0;
  reg  [36:0]  scan_in = '0;
  wire [36:0]  scan_out;

  // The design starts from X, since nothing in it has an initial value
  cdeq_slice dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_data(out_data),
    .pt_in_data(pt_in_data),
    .pt_out_data(pt_out_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run both clocks from time 0, through the resets
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    forever begin
      #(period_ns / 2.0) core_clk = 1'b1;
      #(period_ns / 2.0) core_clk = 1'b0;
    end
  end

  initial begin
    #(CFG_PHASE);
    forever #(CFG_HALF) cfg_clk = ~cfg_clk;
  end

  initial begin
    #(20000.0);
    $display("XCHECK FAIL watchdog");
    $finish;
  end

  // Count the core and cfg edges
  integer core_edges = 0;
  integer cfg_edges = 0;
  integer failures = 0;
  string  names [0:4] = '{"out_valid", "out_data", "pt_out_data", "reg_ack", "reg_rdata"};
  integer unknown [0:4] = '{0, 0, 0, 0, 0};

  always @(posedge core_clk)
    core_edges <= core_edges + 1;

  always @(posedge cfg_clk)
    cfg_edges <= cfg_edges + 1;

  // Count an unknown bit of an output, reporting the first of each
  task automatic report_unknown(input integer output_index, input integer edge_count, input string domain);
    if (unknown[output_index] == 0)
      $display("first unknown %0s after %0s edge %0d at %0.3f ns", names[output_index], domain, edge_count, $realtime);
    unknown[output_index] = unknown[output_index] + 1;
    failures = failures + 1;
  endtask

  // Check the core outputs once reset has reached them, two edges after the first edge
  // scan_out is left out, because in a netlist it comes from the last flop of a chain, which no
  // reset clears.
  always @(negedge core_clk) begin
    if (core_edges >= 3) begin
      if (^out_valid === 1'bx)
        report_unknown(0, core_edges, "core_clk");
      if (^out_data === 1'bx)
        report_unknown(1, core_edges, "core_clk");
      if (^pt_out_data === 1'bx)
        report_unknown(2, core_edges, "core_clk");
    end
  end

  // Check the register port the same way on cfg_clk
  always @(negedge cfg_clk) begin
    if (cfg_edges >= 3) begin
      if (^reg_ack === 1'bx)
        report_unknown(3, cfg_edges, "cfg_clk");
      if (^reg_rdata === 1'bx)
        report_unknown(4, cfg_edges, "cfg_clk");
    end
  end

  // One register access, held until acknowledged
  task automatic access(input bit write, input [7:0] address, input [31:0] data, output [31:0] read_data);
    integer waited;
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited = waited + 1;
    end while (reg_ack !== 1'b1 && waited < ACCESS_LIMIT);
    read_data = reg_rdata;
    reg_req = 1'b0;
    reg_write = 1'b0;
    if (waited >= ACCESS_LIMIT) begin
      $display("no acknowledge for address %0h in %0d cycles", address, ACCESS_LIMIT);
      failures = failures + 1;
    end
  endtask

  integer word;
  integer polls;
  reg [31:0] status;
  reg [31:0] data;

  initial begin
    $display("both resets low, clocks running, design from X");

    // Hold both resets, then release cfg first and core later
    repeat (RESET_CYCLES) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("resets released at %0.3f ns", $realtime);
    repeat (8) @(negedge cfg_clk);

    // Read the status and a shadow register after the resets
    access(1'b0, ADDR_STATUS, 32'd0, status);
    $display("STATUS read %b", status[2:0]);
    if (^status === 1'bx || status[2:0] !== 3'b100) begin
      $display("STATUS after both resets should be 100");
      failures = failures + 1;
    end
    access(1'b0, ADDR_INDEX0, 32'd0, data);
    if (data !== 32'hFFFF_FFFF) begin
      $display("INDEX0 after the cfg reset reads %h", data);
      failures = failures + 1;
    end

    // Swap once, then stream valid words through every lane
    access(1'b1, ADDR_STATUS, 32'd4, data);
    access(1'b1, ADDR_INDEX0, 32'h7654_3210, data);
    access(1'b1, ADDR_CONTROL, 32'd1, data);
    polls = 0;
    do begin
      access(1'b0, ADDR_STATUS, 32'd0, status);
      polls = polls + 1;
    end while (status[0] !== 1'b0 && polls < 20);
    $display("swap done after %0d polls, STATUS %b", polls, status[2:0]);
    if (status[2:0] !== 3'b000) begin
      $display("STATUS after the swap should be 000");
      failures = failures + 1;
    end
    for (word = 0; word < 40; word = word + 1) begin
      @(negedge core_clk);
      in_valid = word[0] | word[2];
      in_data = {24{word[7:0] + 8'd1, 8'd3 * word[7:0] + 8'd5, 16'h0101}};
      pt_in_data = {20{word[31:0]}};
    end
    in_valid = 1'b0;
    repeat (16) @(negedge core_clk);

    for (word = 0; word < 5; word = word + 1)
      $display("%0s: %0d checked cycles with X or Z", names[word], unknown[word]);
    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d unknown outputs or wrong reads", failures);
    $finish;
  end

endmodule
