// Register port and shadow bank

`include "cdeq_defines.vh"

module cdeq_slice_reg_port #(
  parameter NUM_CLUSTERS = `CDEQ_NUM_CLUSTERS
) (
  input  wire                       cfg_clk,
  input  wire                       cfg_rst_sync_n,
  input  wire                       reg_req,
  input  wire                       reg_write,
  input  wire [7:0]                 reg_addr,
  input  wire [31:0]                reg_wdata,
  output reg                        reg_ack,
  output reg  [31:0]                reg_rdata,
  input  wire                       swap_ack,
  input  wire                       core_reset_flag,
  input  wire                       core_rst_sync_n,
  output reg                        swap_req,
  output reg                        core_reset_flag_held,
  output reg  [67:0]                shadow_index,
  output reg  [16*NUM_CLUSTERS-1:0] shadow_coef,
  output reg  [2:0]                 shadow_sum_shift,
  output reg  [3:0]                 shadow_out_shift
);

  localparam [7:0] ADDR_CONTROL = 8'h00;
  localparam [7:0] ADDR_STATUS = 8'h01;
  localparam [7:0] ADDR_SHIFT = 8'h02;
  localparam [7:0] ADDR_INDEX0 = 8'h04;
  localparam [7:0] ADDR_INDEX1 = 8'h05;
  localparam [7:0] ADDR_INDEX2 = 8'h06;
  localparam [7:0] ADDR_COEF = 8'h08;

  wire swap_ack_sync;
  wire core_reset_flag_sync;
  wire core_rst_n_sync;

  reg cfg_rst_d1_n;
  reg cfg_rst_d2_n;
  reg core_reset_seen;

  // Synchronize the swap acknowledge
  cdeq_sync2 #(
    .RESET_VALUE(1'b0)
  ) u_swap_ack_sync (
    .clk(cfg_clk),
    .rst_n(cfg_rst_sync_n),
    .d(swap_ack),
    .q(swap_ack_sync)
  );

  // Synchronize the core reset flag
  cdeq_sync2 #(
    .RESET_VALUE(1'b0)
  ) u_reset_flag_sync (
    .clk(cfg_clk),
    .rst_n(cfg_rst_sync_n),
    .d(core_reset_flag),
    .q(core_reset_flag_sync)
  );

  // Hold the synchronized flag for the echo
  // The core clears its flag on the echo of this flop, one edge behind the
  // synchronizer. The internal cfg reset clears both at the same edge, so a
  // flag that the synchronizer first samples at or after the first edge that
  // samples cfg_rst_n low is echoed only after the port has opened again, and
  // is recorded then.
  always @(posedge cfg_clk) begin
    if (!cfg_rst_sync_n)
      core_reset_flag_held <= 1'b0;
    else
      core_reset_flag_held <= core_reset_flag_sync;
  end

  // Synchronize the core reset level
  cdeq_sync2 #(
    .RESET_VALUE(1'b0)
  ) u_core_rst_sync (
    .clk(cfg_clk),
    .rst_n(cfg_rst_sync_n),
    .d(core_rst_sync_n),
    .q(core_rst_n_sync)
  );

  // Delay the cfg reset
  // The shadow bank clears two edges after the swap request does, so a copy
  // that the core started from a request raised before the reset still reads
  // a stable bank.
  always @(posedge cfg_clk) begin
    cfg_rst_d1_n <= cfg_rst_sync_n;
    cfg_rst_d2_n <= cfg_rst_d1_n;
  end

  // Decode the address
  wire select_control = reg_addr == ADDR_CONTROL;
  wire select_status = reg_addr == ADDR_STATUS;
  wire select_shift = reg_addr == ADDR_SHIFT;
  wire select_index0 = reg_addr == ADDR_INDEX0;
  wire select_index1 = reg_addr == ADDR_INDEX1;
  wire select_index2 = reg_addr == ADDR_INDEX2;

  wire [NUM_CLUSTERS-1:0] select_coef;

  genvar cluster;
  generate
    for (cluster = 0; cluster < NUM_CLUSTERS; cluster = cluster + 1) begin : g_coef_select
      localparam [7:0] ADDR = ADDR_COEF + cluster;
      assign select_coef[cluster] = reg_addr == ADDR;
    end
  endgenerate

  wire select_shadow = select_shift | select_index0 | select_index1 | select_index2 | (|select_coef);

  // Hold shadow writes and a second swap while a swap is pending
  wire swap_pending = swap_req | swap_ack_sync;
  wire start_swap = select_control & reg_wdata[0];
  wire access_held = reg_write & swap_pending & (select_shadow | start_swap);

  // Accept an access only with all three reset flops released
  wire port_open = cfg_rst_sync_n & cfg_rst_d1_n & cfg_rst_d2_n;
  wire access = port_open & reg_req & ~reg_ack & ~access_held;
  wire write_access = access & reg_write;
  wire read_access = access & ~reg_write;

  // Select the coefficient to read
  reg [15:0] coef_read_data;
  integer    read_cluster;

  always @(*) begin
    coef_read_data = 16'd0;
    for (read_cluster = 0; read_cluster < NUM_CLUSTERS; read_cluster = read_cluster + 1)
      coef_read_data = coef_read_data | (shadow_coef[16*read_cluster +: 16] & {16{select_coef[read_cluster]}});
  end

  // Select the read data
  // The default row returns the selected coefficient, which is zero at an
  // unmapped address. CORE_RESET_SEEN also reads the synchronized flag itself,
  // so the first read after a cfg reset already reports a pending core reset.
  reg [31:0] read_data;

  always @(*) begin
    case (reg_addr)
      ADDR_STATUS: read_data = {29'd0, core_reset_seen | core_reset_flag_sync, ~core_rst_n_sync, swap_pending};
      ADDR_SHIFT: read_data = {20'd0, shadow_out_shift, 5'd0, shadow_sum_shift};
      ADDR_INDEX0: read_data = shadow_index[31:0];
      ADDR_INDEX1: read_data = shadow_index[63:32];
      ADDR_INDEX2: read_data = {28'd0, shadow_index[67:64]};
      default: read_data = {16'd0, coef_read_data};
    endcase
  end

  // Acknowledge for one cycle
  // A closed port clears the acknowledge and the read data, so they need no
  // reset of their own.
  always @(posedge cfg_clk) begin
    reg_ack <= access;
    reg_rdata <= read_data & {32{read_access}};
  end

  // Raise the swap request
  always @(posedge cfg_clk) begin
    if (!cfg_rst_sync_n)
      swap_req <= 1'b0;
    else if (swap_ack_sync)
      swap_req <= 1'b0;
    else if (write_access && start_swap)
      swap_req <= 1'b1;
  end

  // Record a core reset
  always @(posedge cfg_clk) begin
    if (!cfg_rst_sync_n)
      core_reset_seen <= 1'b0;
    else if (core_reset_flag_sync)
      core_reset_seen <= 1'b1;
    else if (write_access && select_status && reg_wdata[2])
      core_reset_seen <= 1'b0;
  end

  // Write the shift fields
  always @(posedge cfg_clk) begin
    if (!cfg_rst_d2_n) begin
      shadow_sum_shift <= 3'd0;
      shadow_out_shift <= 4'd0;
    end else if (write_access && select_shift) begin
      shadow_sum_shift <= reg_wdata[2:0];
      shadow_out_shift <= reg_wdata[11:8];
    end
  end

  // Write the cluster indices
  always @(posedge cfg_clk) begin
    if (!cfg_rst_d2_n) begin
      shadow_index <= {17{4'hf}};
    end else begin
      if (write_access && select_index0)
        shadow_index[31:0] <= reg_wdata;
      if (write_access && select_index1)
        shadow_index[63:32] <= reg_wdata;
      if (write_access && select_index2)
        shadow_index[67:64] <= reg_wdata[3:0];
    end
  end

  // Write the coefficients
  integer write_cluster;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_d2_n) begin
      shadow_coef <= {16*NUM_CLUSTERS{1'b0}};
    end else begin
      for (write_cluster = 0; write_cluster < NUM_CLUSTERS; write_cluster = write_cluster + 1)
        if (write_access && select_coef[write_cluster])
          shadow_coef[16*write_cluster +: 16] <= reg_wdata[15:0];
    end
  end

endmodule
