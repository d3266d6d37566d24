// Four-state test slice: out_valid left undriven

module cdeq_slice (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         cfg_clk,
  input  wire         cfg_rst_n,
  input  wire         in_valid,
  input  wire [767:0] in_data,
  output wire         out_valid,
  output wire [319:0] out_data,
  input  wire [639:0] pt_in_data,
  output reg  [639:0] pt_out_data,
  input  wire         reg_req,
  input  wire         reg_write,
  input  wire [7:0]   reg_addr,
  input  wire [31:0]  reg_wdata,
  output reg          reg_ack,
  output wire [31:0]  reg_rdata,
  input  wire         scan_en,
  input  wire [36:0]  scan_in,
  output wire [36:0]  scan_out
);

  always @(posedge core_clk)
    pt_out_data <= pt_in_data;

  // Acknowledge each request for one cycle
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n)
      reg_ack <= 1'b0;
    else
      reg_ack <= reg_req & ~reg_ack;
  end

  assign out_data = 320'd0;
  assign reg_rdata = 32'd0;
  assign scan_out = 37'd0;

endmodule
