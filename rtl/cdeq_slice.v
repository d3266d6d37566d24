// Equalizer slice top

`include "cdeq_defines.vh"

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
  output wire [639:0] pt_out_data,
  input  wire         reg_req,
  input  wire         reg_write,
  input  wire [7:0]   reg_addr,
  input  wire [31:0]  reg_wdata,
  output wire         reg_ack,
  output wire [31:0]  reg_rdata,
  input  wire         scan_en,
  // Inputs 32 to 36 feed the slice's own chains, which the flow stitches
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [36:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [36:0]  scan_out
);

  localparam NUM_CLUSTERS = `CDEQ_NUM_CLUSTERS;
  localparam NUM_LANES = 16;

  wire core_rst_sync_n;
  wire cfg_rst_sync_n;

  wire                       swap_req;
  wire                       swap_ack;
  wire                       core_reset_flag;
  wire                       core_reset_flag_held;
  wire [67:0]                shadow_index;
  wire [16*NUM_CLUSTERS-1:0] shadow_coef;
  wire [2:0]                 shadow_sum_shift;
  wire [3:0]                 shadow_out_shift;
  wire [67:0]                active_index;
  wire [16*NUM_CLUSTERS-1:0] active_coef;
  wire [2:0]                 active_sum_shift;
  wire [3:0]                 active_out_shift;

  // Synchronize the core reset
  cdeq_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .rst_n_out(core_rst_sync_n)
  );

  // Synchronize the cfg reset
  cdeq_reset_sync u_cfg_reset_sync (
    .clk(cfg_clk),
    .rst_n_in(cfg_rst_n),
    .rst_n_out(cfg_rst_sync_n)
  );

  // Register the input port
  // The data register loads every cycle with no gate, because an enable from
  // in_valid would have to reach the whole row in the same cycle.
  reg [767:0] in_data_q;
  reg         in_valid_q;

  always @(posedge core_clk) begin
    in_data_q <= in_data;
  end

  always @(posedge core_clk) begin
    if (!core_rst_sync_n)
      in_valid_q <= 1'b0;
    else
      in_valid_q <= in_valid;
  end

  // Serve the register port
  cdeq_slice_reg_port u_reg_port (
    .cfg_clk(cfg_clk),
    .cfg_rst_sync_n(cfg_rst_sync_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .swap_ack(swap_ack),
    .core_reset_flag(core_reset_flag),
    .core_rst_sync_n(core_rst_sync_n),
    .swap_req(swap_req),
    .core_reset_flag_held(core_reset_flag_held),
    .shadow_index(shadow_index),
    .shadow_coef(shadow_coef),
    .shadow_sum_shift(shadow_sum_shift),
    .shadow_out_shift(shadow_out_shift)
  );

  // Swap the configuration
  cdeq_slice_config u_config (
    .core_clk(core_clk),
    .core_rst_sync_n(core_rst_sync_n),
    .swap_req(swap_req),
    .core_reset_flag_held(core_reset_flag_held),
    .shadow_index(shadow_index),
    .shadow_coef(shadow_coef),
    .shadow_sum_shift(shadow_sum_shift),
    .shadow_out_shift(shadow_out_shift),
    .swap_ack(swap_ack),
    .core_reset_flag(core_reset_flag),
    .active_index(active_index),
    .active_coef(active_coef),
    .active_sum_shift(active_sum_shift),
    .active_out_shift(active_out_shift)
  );

  // Carry the pass-through
  cdeq_slice_pass_through u_pass_through (
    .core_clk(core_clk),
    .pt_in_data(pt_in_data),
    .pt_out_data(pt_out_data)
  );

  // Place the lane tiles
  // Lane j takes input samples j to j+32 and drives output lane j. Only
  // lane 0 supplies out_valid, and the other lanes' valid outputs stay open.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [NUM_LANES-1:0] lane_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  genvar lane;
  generate
    for (lane = 0; lane < NUM_LANES; lane = lane + 1) begin : g_lane
      cdeq_tile u_tile (
        .core_clk(core_clk),
        .core_rst_n(core_rst_sync_n),
        .win_valid(in_valid_q),
        .win_data(in_data_q[16*lane+527:16*lane]),
        .act_index(active_index),
        .act_coef(active_coef),
        .act_sum_shift(active_sum_shift),
        .act_out_shift(active_out_shift),
        .out_valid(lane_valid[lane]),
        .out_data(out_data[20*lane+19:20*lane]),
        .scan_en(scan_en),
        .scan_in(scan_in[2*lane+1:2*lane]),
        .scan_out(scan_out[2*lane+1:2*lane])
      );
    end
  endgenerate

  assign out_valid = lane_valid[0];

  // Tie the slice chains' outputs low
  // The flow stitches the slice's own flops into chains 32 to 36 and drives
  // these outputs then.
  assign scan_out[36:32] = 5'd0;

endmodule
