// Staging and active configuration banks

`include "cdeq_defines.vh"

module cdeq_slice_config #(
  parameter NUM_CLUSTERS = `CDEQ_NUM_CLUSTERS
) (
  input  wire                       core_clk,
  input  wire                       core_rst_sync_n,
  input  wire                       swap_req,
  input  wire                       core_reset_flag_held,
  input  wire [67:0]                shadow_index,
  input  wire [16*NUM_CLUSTERS-1:0] shadow_coef,
  input  wire [2:0]                 shadow_sum_shift,
  input  wire [3:0]                 shadow_out_shift,
  output reg                        swap_ack,
  output reg                        core_reset_flag,
  output reg  [67:0]                active_index,
  output reg  [16*NUM_CLUSTERS-1:0] active_coef,
  output reg  [2:0]                 active_sum_shift,
  output reg  [3:0]                 active_out_shift
);

  // Tile lag of each field
  // The word sampled at the input port one edge after the copy is the first
  // to use the new bank. Each field loads that many edges later again, the
  // lag at which the tile stage that uses it sees the word.
  localparam [3:0] LAG_INDEX = 4'd1;
  localparam [3:0] LAG_SUM_SHIFT = 4'd3;
  localparam [3:0] LAG_COEF = 4'd4;
  localparam [3:0] LAG_OUT_SHIFT = 4'd8;
  localparam [3:0] STEP_DONE = LAG_OUT_SHIFT + 4'd1;

  // core_clk cycles after a core reset in which the flag ignores its echo
  localparam [4:0] ECHO_WAIT = 5'd26;

  wire swap_req_sync;
  wire core_reset_flag_echo;

  reg       swap_busy;
  reg [3:0] swap_step;
  reg [4:0] echo_wait;

  reg [67:0]                staging_index;
  reg [16*NUM_CLUSTERS-1:0] staging_coef;
  reg [2:0]                 staging_sum_shift;
  reg [3:0]                 staging_out_shift;

  // Synchronize the swap request
  // This synchronizer and swap_ack keep running through a core reset, so that
  // a swap acknowledged before the reset is not copied a second time after it
  // while the cfg side may already be writing the shadow bank.
  cdeq_sync2 #(
    .RESET_VALUE(1'b0)
  ) u_swap_req_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(swap_req),
    .q(swap_req_sync)
  );

  // Synchronize the flag echo
  cdeq_sync2 #(
    .RESET_VALUE(1'b0)
  ) u_reset_flag_sync (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .d(core_reset_flag_held),
    .q(core_reset_flag_echo)
  );

  // Decode the swap steps
  wire swap_start = swap_req_sync & ~swap_ack & ~swap_busy;
  wire load_index = swap_busy & (swap_step == LAG_INDEX);
  wire load_sum_shift = swap_busy & (swap_step == LAG_SUM_SHIFT);
  wire load_coef = swap_busy & (swap_step == LAG_COEF);
  wire load_out_shift = swap_busy & (swap_step == LAG_OUT_SHIFT);
  wire swap_done = swap_busy & (swap_step == STEP_DONE);

  // Run the swap steps
  // A core reset stops the steps before the acknowledge, so a request that it
  // interrupts is carried out again after the reset.
  always @(posedge core_clk) begin
    if (!core_rst_sync_n)
      swap_busy <= 1'b0;
    else if (swap_start)
      swap_busy <= 1'b1;
    else if (swap_done)
      swap_busy <= 1'b0;
  end

  // Acknowledge a request that is still raised
  // A request that a cfg reset withdrew during the steps gets no acknowledge,
  // so no late acknowledge can end a swap that software starts after that reset.
  always @(posedge core_clk) begin
    if (!swap_req_sync)
      swap_ack <= 1'b0;
    else if (swap_done)
      swap_ack <= 1'b1;
  end

  // Count edges since the copy
  always @(posedge core_clk) begin
    if (swap_start)
      swap_step <= 4'd0;
    else if (swap_busy)
      swap_step <= swap_step + 4'd1;
  end

  // Copy the shadow bank
  always @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      staging_index <= {17{4'hf}};
      staging_coef <= {16*NUM_CLUSTERS{1'b0}};
      staging_sum_shift <= 3'd0;
      staging_out_shift <= 4'd0;
    end else if (swap_start) begin
      staging_index <= shadow_index;
      staging_coef <= shadow_coef;
      staging_sum_shift <= shadow_sum_shift;
      staging_out_shift <= shadow_out_shift;
    end
  end

  // Load the cluster indices
  always @(posedge core_clk) begin
    if (!core_rst_sync_n)
      active_index <= {17{4'hf}};
    else if (load_index)
      active_index <= staging_index;
  end

  // Load the sum shift
  always @(posedge core_clk) begin
    if (!core_rst_sync_n)
      active_sum_shift <= 3'd0;
    else if (load_sum_shift)
      active_sum_shift <= staging_sum_shift;
  end

  // Load the coefficients
  always @(posedge core_clk) begin
    if (!core_rst_sync_n)
      active_coef <= {16*NUM_CLUSTERS{1'b0}};
    else if (load_coef)
      active_coef <= staging_coef;
  end

  // Load the output shift
  always @(posedge core_clk) begin
    if (!core_rst_sync_n)
      active_out_shift <= 4'd0;
    else if (load_out_shift)
      active_out_shift <= staging_out_shift;
  end

  // Count out the echo's round trip after a core reset
  // The echo is the cfg side's held copy of a sample of the flag, and the
  // sample that an echo seen at a core_clk edge reflects was taken at most
  // 21.8 ns before it: two core_clk periods, the 4.0 ns crossing bound and
  // four cfg_clk periods. An echo seen sooner after the flag is set can come
  // from a sample taken before, of an earlier record that a cfg reset may
  // still erase. The flag is set at edge a + 2 and the count ends at edge
  // r + 1 + ECHO_WAIT, at least ECHO_WAIT + 2 core_clk periods (24.9 ns)
  // later, so the flag falls only on the echo of a sample of itself.
  always @(posedge core_clk) begin
    if (!core_rst_sync_n)
      echo_wait <= ECHO_WAIT;
    else if (echo_wait != 5'd0)
      echo_wait <= echo_wait - 5'd1;
  end

  // Hold the reset flag until the cfg side has seen it after the reset
  always @(posedge core_clk) begin
    if (!core_rst_sync_n)
      core_reset_flag <= 1'b1;
    else if (core_reset_flag_echo && echo_wait == 5'd0)
      core_reset_flag <= 1'b0;
  end

endmodule
