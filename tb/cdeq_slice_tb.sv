// Slice testbench
`timescale 1ns/1fs

`include "cdeq_defines.vh"

module cdeq_slice_tb;

  localparam integer NUM_CLUSTERS = `CDEQ_NUM_CLUSTERS;
  localparam integer CONFIG_WORDS = 4 + NUM_CLUSTERS;
  localparam integer SLOTS = 64;
  localparam integer RING = 64;
  localparam integer MAX_WORDS = 4096;
  localparam integer SHOWN = 40;
  localparam integer DIAGNOSED = 8;
  localparam integer ACCESS_LIMIT = 400;
  localparam integer POLL_LIMIT = 80;

  // Clock phases. Every cfg_clk edge lies 0.567 ps off the half-picosecond grid of core_clk, so the
  // two clocks never share an edge and every crossing has one defined order.
  localparam real CFG_HALF = 2.0;
  localparam real CFG_PHASE = 1.234567;
  localparam real PEEK = 0.00001;
  localparam real SETTLE = 0.1;
  localparam real WATCHDOG_NS = 40000.0;

  localparam [7:0] ADDR_CONTROL = 8'h00;
  localparam [7:0] ADDR_STATUS = 8'h01;
  localparam [7:0] ADDR_SHIFT = 8'h02;
  localparam [7:0] ADDR_INDEX0 = 8'h04;
  localparam [7:0] ADDR_INDEX1 = 8'h05;
  localparam [7:0] ADDR_INDEX2 = 8'h06;
  localparam [7:0] ADDR_COEF0 = 8'h08;

  localparam [31:0] SENTINEL = 32'hDEADBEEF;

  localparam integer STIM_IDLE = 0;
  localparam integer STIM_RANDOM = 1;
  localparam integer STIM_FILE = 2;
  localparam integer STIM_WINDOW = 3;

  localparam integer PENDING_NO = 0;
  localparam integer PENDING_YES = 1;
  localparam integer PENDING_MAYBE = 2;

  localparam integer RESET_SLOT = 0;

  // Ports
  reg core_clk;
  reg core_rst_n;
  reg cfg_clk;
  reg cfg_rst_n;
  reg in_valid;
  reg [767:0] in_data;
  wire out_valid;
  wire [319:0] out_data;
  reg [639:0] pt_in_data;
  wire [639:0] pt_out_data;
  reg reg_req;
  reg reg_write;
  reg [7:0] reg_addr;
  reg [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;
  reg scan_en;
  reg [36:0] scan_in;
  wire [36:0] scan_out;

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

  // Run state
  reg [8*32-1:0] test_name;
  integer seed;
  integer errors;
  integer diagnosed;
  reg [31:0] core_rng;
  reg [31:0] test_rng;
  real period_ns;
  real cfg_aligned_time;

  // Test vectors
  reg [767:0] in_mem [0:MAX_WORDS-1];
  reg [319:0] out_mem [0:MAX_WORDS-1];
  reg [319:0] out_mem_second [0:MAX_WORDS-1];
  reg [31:0] file_config [0:15];
  reg [31:0] file_config_second [0:15];
  integer file_words;
  integer file_slot;
  integer file_slot_second;

  // Configuration slots, slot 0 holding the reset values
  reg [31:0] slot_words [0:SLOTS*16-1];
  reg [3:0] slot_index [0:SLOTS*17-1];
  integer slot_coef_i [0:SLOTS*16-1];
  integer slot_coef_q [0:SLOTS*16-1];
  integer slot_sum_shift [0:SLOTS-1];
  integer slot_out_shift [0:SLOTS-1];
  integer slot_file_tag [0:SLOTS-1];
  integer slot_count;
  reg [31:0] snapshot_words [0:15];
  reg [31:0] next_config [0:15];
  integer ref_sum_i [0:15];
  integer ref_sum_q [0:15];

  // Register port model
  reg [31:0] shadow_words [0:15];
  integer cfg_edge;
  reg cfg_stage1_model;
  reg cfg_sync_model;
  reg cfg_d1_model;
  reg cfg_d2_model;
  reg cfg_port_last;
  integer cfg_a;
  integer cfg_r;
  reg ack_before;
  integer pending_state;
  reg model_swap_req;
  reg model_swap_ack;
  reg ack_stage1_model;
  reg ack_stage2_model;
  reg pending_previous;
  integer req_rise_edge;
  integer last_accept_edge;
  integer accepted_count;
  reg port_open_now;

  // Core model
  integer core_edge;
  real core_edge_time;
  reg core_stage1_model;
  reg core_sync_model;
  reg core_port_last;
  integer core_a;
  integer core_r;
  reg req_stage1_model;
  reg req_stage2_model;
  reg swap_busy;
  reg boundary_due;
  integer swap_count;
  integer swap_c_edge;
  integer swap_new_slot;
  integer swap_old_slot;
  reg swap_slip;
  integer word_slot;
  integer class_tag_left;

  // Words in flight, indexed by the edge that sampled them
  reg ring_valid [0:RING-1];
  reg [767:0] ring_data [0:RING-1];
  reg [319:0] ring_expect [0:RING-1];
  reg [319:0] ring_alt_expect [0:RING-1];
  integer ring_slot [0:RING-1];
  integer ring_alt_slot [0:RING-1];
  integer ring_edge [0:RING-1];
  integer ring_file [0:RING-1];
  integer ring_class_id [0:RING-1];
  integer ring_class_old [0:RING-1];
  integer ring_class_new [0:RING-1];
  reg [639:0] pt_previous;
  reg [639:0] pt_expect;

  // Swap classification, one entry per swap
  reg class_new_seen [0:SLOTS-1];
  integer class_last_old [0:SLOTS-1];
  integer class_first_new [0:SLOTS-1];
  integer swap_boundary [0:SLOTS-1];

  // Stimulus
  integer stim_mode;
  integer valid_percent;
  integer gap_style;
  integer data_kind;
  reg burst_valid;
  integer window_low;
  integer window_high;
  integer stream_position;
  integer stream_count;
  integer in_file_index;

  // Carry boundaries driven, one mask of shift values for each lane, cluster, part, sign and carry length
  localparam integer SUM_CARRIES = 12;
  localparam integer OUT_CARRIES = 11;
  localparam integer SUM_LOW = -4224;
  localparam integer SUM_HIGH = 4191;
  reg carry_tally;
  integer carry_lanes;
  integer carry_clusters;
  integer carry_shifts;
  reg [7:0] sum_carry_seen [0:16*16*2*2*SUM_CARRIES-1];
  reg [15:0] out_carry_seen [0:16*2*2*OUT_CARRIES-1];
  integer carry_list [0:63];
  integer carry_count;

  // Loop bounds of the reference
  // They are variables so that Verilator keeps the loops rolled. Unrolled into each
  // call of the reference, they made the bench's C++ twice as large and slow to build.
  integer lane_total;
  integer tap_total;
  integer cluster_total;
  integer code_total;

  // Output observations
  integer out_rise_edge;
  integer out_fall_edge;
  reg out_valid_last;
  integer stream_first_edge;
  integer stream_last_edge;
  integer stream_outputs;
  integer latency_seen;
  integer file_mismatches;
  integer file_checked;

  // Configuration watch of the directed reset tests
  reg watch_on;
  integer watch_from;
  integer watch_first;
  integer watch_second;
  integer watch_seen;
  integer watch_first_hits;
  integer watch_second_hits;
  integer watch_neither;

  // Error count, and whether to print this one
  function automatic integer report_error(input integer unused);
    begin
      errors = errors + 1;
      report_error = (errors <= SHOWN);
    end
  endfunction

  // Random numbers
  function automatic [31:0] xorshift(input [31:0] state);
    reg [31:0] x;
    begin
      x = state;
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      xorshift = x;
    end
  endfunction

  function automatic [31:0] core_random(input integer limit);
    begin
      core_rng = xorshift(core_rng);
      if (limit > 0)
        core_random = core_rng % limit;
      else
        core_random = core_rng;
    end
  endfunction

  function automatic [31:0] test_random(input integer limit);
    begin
      test_rng = xorshift(test_rng);
      if (limit > 0)
        test_random = test_rng % limit;
      else
        test_random = test_rng;
    end
  endfunction

  function automatic [7:0] core_random_byte(input integer kind);
    reg [31:0] r;
    begin
      r = core_random(0);
      case (kind)
        1: core_random_byte = {{5{r[3]}}, r[2:0]};
        2: begin
          case (r[3:0])
            0: core_random_byte = 8'h80;
            1: core_random_byte = 8'h81;
            2: core_random_byte = 8'h7F;
            3: core_random_byte = 8'h7E;
            4: core_random_byte = 8'h80;
            5: core_random_byte = 8'h7F;
            6: core_random_byte = 8'hFF;
            7: core_random_byte = 8'h01;
            default: core_random_byte = r[15:8];
          endcase
        end
        default: core_random_byte = r[7:0];
      endcase
    end
  endfunction

  function automatic [767:0] core_random_word(input integer kind);
    integer k;
    integer this_kind;
    reg [767:0] word;
    begin
      this_kind = kind;
      if (kind == 3)
        this_kind = core_random(3);
      if (this_kind == 0) begin
        for (k = 0; k < 24; k = k + 1)
          word[32*k +: 32] = core_random(0);
      end else begin
        for (k = 0; k < 96; k = k + 1)
          word[8*k +: 8] = core_random_byte(this_kind);
      end
      core_random_word = word;
    end
  endfunction

  function automatic [639:0] core_random_pass(input integer unused);
    integer k;
    reg [639:0] word;
    begin
      for (k = 0; k < 20; k = k + 1)
        word[32*k +: 32] = core_random(0);
      core_random_pass = word;
    end
  endfunction

  // Register map helpers
  function automatic integer word_of_addr(input [7:0] addr);
    begin
      if (addr == ADDR_SHIFT)
        word_of_addr = 0;
      else if (addr == ADDR_INDEX0)
        word_of_addr = 1;
      else if (addr == ADDR_INDEX1)
        word_of_addr = 2;
      else if (addr == ADDR_INDEX2)
        word_of_addr = 3;
      else if (addr >= ADDR_COEF0 && addr < ADDR_COEF0 + NUM_CLUSTERS)
        word_of_addr = 4 + addr - ADDR_COEF0;
      else
        word_of_addr = -1;
    end
  endfunction

  function automatic [7:0] addr_of_word(input integer w);
    begin
      if (w == 0)
        addr_of_word = ADDR_SHIFT;
      else if (w < 4)
        addr_of_word = ADDR_INDEX0 + w - 1;
      else
        addr_of_word = ADDR_COEF0 + w - 4;
    end
  endfunction

  function automatic [31:0] word_mask(input integer w);
    begin
      if (w == 0)
        word_mask = 32'h00000F07;
      else if (w < 3)
        word_mask = 32'hFFFFFFFF;
      else if (w == 3)
        word_mask = 32'h0000000F;
      else
        word_mask = 32'h0000FFFF;
    end
  endfunction

  function automatic [31:0] word_reset(input integer w);
    begin
      if (w == 1 || w == 2)
        word_reset = 32'hFFFFFFFF;
      else if (w == 3)
        word_reset = 32'h0000000F;
      else
        word_reset = 32'h00000000;
    end
  endfunction

  // Reference arithmetic
  function automatic integer sample_i(input [767:0] word, input integer n);
    reg [7:0] bits;
    begin
      bits = word[16*n +: 8];
      sample_i = $signed(bits);
    end
  endfunction

  function automatic integer sample_q(input [767:0] word, input integer n);
    reg [7:0] bits;
    begin
      bits = word[16*n+8 +: 8];
      sample_q = $signed(bits);
    end
  endfunction

  function automatic integer round_shift(input integer x, input integer s);
    integer q;
    integer f;
    integer h;
    begin
      if (s == 0) begin
        round_shift = x;
      end else begin
        q = x >>> s;
        f = x - (q <<< s);
        h = 1 << (s - 1);
        if ((x >= 0 && f >= h) || (x < 0 && f > h))
          round_shift = q + 1;
        else
          round_shift = q;
      end
    end
  endfunction

  function automatic integer saturate(input integer x, input integer low, input integer high);
    begin
      if (x < low)
        saturate = low;
      else if (x > high)
        saturate = high;
      else
        saturate = x;
    end
  endfunction

  // Number of low quotient bits that the rounding increment carries through, or -1 without an increment
  function automatic integer carry_length(input integer x, input integer s, input integer width);
    integer q;
    integer f;
    integer k;
    begin
      carry_length = -1;
      if (s > 0) begin
        q = x >>> s;
        f = x - (q <<< s);
        if ((x >= 0 && f >= (1 << (s - 1))) || (x < 0 && f > (1 << (s - 1)))) begin
          k = 0;
          while (k < width && q[k])
            k = k + 1;
          carry_length = k;
        end
      end
    end
  endfunction

  function automatic void note_sum_carry(input integer lane, input integer c, input integer part, input integer x,
                                         input integer s);
    integer k;
    integer n;
    begin
      k = carry_length(x, s, 11);
      if (k >= 0) begin
        n = (((lane * 16 + c) * 2 + part) * 2 + (x < 0 ? 1 : 0)) * SUM_CARRIES + k;
        sum_carry_seen[n] = sum_carry_seen[n] | (8'd1 << s);
      end
    end
  endfunction

  function automatic void note_out_carry(input integer lane, input integer part, input integer x, input integer s);
    integer k;
    integer n;
    begin
      k = carry_length(x, s, 10);
      if (k >= 0) begin
        n = ((lane * 2 + part) * 2 + (x < 0 ? 1 : 0)) * OUT_CARRIES + k;
        out_carry_seen[n] = out_carry_seen[n] | (16'd1 << s);
      end
    end
  endfunction

  function automatic [19:0] lane_ref(input [767:0] word, input integer slot, input integer lane);
    integer t;
    integer c;
    integer fold_i;
    integer fold_q;
    integer scaled_i;
    integer scaled_q;
    integer coef_i;
    integer coef_q;
    integer total_i;
    integer total_q;
    reg [31:0] result_i;
    reg [31:0] result_q;
    begin
      for (c = 0; c < code_total; c = c + 1) begin
        ref_sum_i[c] = 0;
        ref_sum_q[c] = 0;
      end

      // Fold and sort into clusters
      for (t = 0; t < tap_total; t = t + 1) begin
        if (t == 0) begin
          fold_i = sample_i(word, lane + 16);
          fold_q = sample_q(word, lane + 16);
        end else begin
          fold_i = sample_i(word, lane + 16 + t) + sample_i(word, lane + 16 - t);
          fold_q = sample_q(word, lane + 16 + t) + sample_q(word, lane + 16 - t);
        end
        c = slot_index[slot*17 + t];
        ref_sum_i[c] = ref_sum_i[c] + fold_i;
        ref_sum_q[c] = ref_sum_q[c] + fold_q;
      end

      // Scale, multiply and add up
      total_i = 0;
      total_q = 0;
      for (c = 0; c < cluster_total; c = c + 1) begin
        scaled_i = saturate(round_shift(ref_sum_i[c], slot_sum_shift[slot]), -1024, 1023);
        scaled_q = saturate(round_shift(ref_sum_q[c], slot_sum_shift[slot]), -1024, 1023);
        coef_i = slot_coef_i[slot*16 + c];
        coef_q = slot_coef_q[slot*16 + c];
        total_i = total_i + scaled_i * coef_i - scaled_q * coef_q;
        total_q = total_q + scaled_i * coef_q + scaled_q * coef_i;
      end

      result_i = saturate(round_shift(total_i, slot_out_shift[slot]), -512, 511);
      result_q = saturate(round_shift(total_q, slot_out_shift[slot]), -512, 511);
      lane_ref = {result_q[9:0], result_i[9:0]};
    end
  endfunction

  // Record the carries of one word, with loop bounds in variables so that Verilator keeps the loops rolled
  function automatic void tally_carries(input [767:0] word, input integer slot);
    integer lane;
    integer c;
    integer scaled_i;
    integer scaled_q;
    integer total_i;
    integer total_q;
    reg [19:0] unused;
    begin
      for (lane = 0; lane < carry_lanes; lane = lane + 1) begin
        unused = lane_ref(word, slot, lane);
        total_i = 0;
        total_q = 0;
        for (c = 0; c < carry_clusters; c = c + 1) begin
          note_sum_carry(lane, c, 0, ref_sum_i[c], slot_sum_shift[slot]);
          note_sum_carry(lane, c, 1, ref_sum_q[c], slot_sum_shift[slot]);
          scaled_i = saturate(round_shift(ref_sum_i[c], slot_sum_shift[slot]), -1024, 1023);
          scaled_q = saturate(round_shift(ref_sum_q[c], slot_sum_shift[slot]), -1024, 1023);
          total_i = total_i + scaled_i * slot_coef_i[slot*16 + c] - scaled_q * slot_coef_q[slot*16 + c];
          total_q = total_q + scaled_i * slot_coef_q[slot*16 + c] + scaled_q * slot_coef_i[slot*16 + c];
        end
        note_out_carry(lane, 0, total_i, slot_out_shift[slot]);
        note_out_carry(lane, 1, total_q, slot_out_shift[slot]);
      end
    end
  endfunction

  function automatic [319:0] word_ref(input [767:0] word, input integer slot);
    integer lane;
    reg [319:0] result;
    begin
      for (lane = 0; lane < lane_total; lane = lane + 1)
        result[20*lane +: 20] = lane_ref(word, slot, lane);
      word_ref = result;
    end
  endfunction

  // Make a configuration slot from snapshot_words
  task automatic make_slot(output integer slot);
    integer w;
    integer t;
    integer c;
    reg [31:0] bits;
    reg [7:0] part;
    begin
      if (slot_count >= SLOTS) begin
        if (report_error(0))
          $display("ERROR bench: more than %0d configurations in one run", SLOTS);
        slot = RESET_SLOT;
      end else begin
        slot = slot_count;
        slot_count = slot_count + 1;
        for (w = 0; w < 16; w = w + 1)
          slot_words[slot*16 + w] = (w < CONFIG_WORDS) ? (snapshot_words[w] & word_mask(w)) : 32'd0;
        for (t = 0; t <= 16; t = t + 1) begin
          bits = slot_words[slot*16 + 1 + t/8] >> (4 * (t % 8));
          slot_index[slot*17 + t] = bits[3:0];
        end
        for (c = 0; c < 16; c = c + 1) begin
          bits = slot_words[slot*16 + 4 + c];
          part = bits[7:0];
          slot_coef_i[slot*16 + c] = $signed(part);
          part = bits[15:8];
          slot_coef_q[slot*16 + c] = $signed(part);
        end
        bits = slot_words[slot*16];
        slot_sum_shift[slot] = bits[2:0];
        slot_out_shift[slot] = bits[11:8];
        slot_file_tag[slot] = 0;
        for (w = 0; w < CONFIG_WORDS; w = w + 1) begin
          if (slot_words[slot*16 + w] !== (file_config[w] & word_mask(w)))
            slot_file_tag[slot] = -1;
        end
        if (slot_file_tag[slot] == 0)
          slot_file_tag[slot] = 1;
        else begin
          slot_file_tag[slot] = 2;
          for (w = 0; w < CONFIG_WORDS; w = w + 1) begin
            if (slot_words[slot*16 + w] !== (file_config_second[w] & word_mask(w)))
              slot_file_tag[slot] = 0;
          end
        end
      end
    end
  endtask

  // Clocks
  initial begin
    core_clk = 1'b0;
    period_ns = 0.889;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    forever begin
      #(period_ns / 2.0) core_clk = 1'b1;
      #(period_ns - period_ns / 2.0) core_clk = 1'b0;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    #(CFG_PHASE);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_HALF);
      cfg_clk = 1'b0;
      #(CFG_HALF);
    end
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    $display("ERROR watchdog: the run did not finish within %0.0f ns", WATCHDOG_NS);
    $display("BENCH FAIL");
    $finish;
  end

  // Core-side model, run at each core_clk edge on the values that the edge samples
  always @(posedge core_clk) begin : core_model
    integer k;
    integer n;
    integer idx;
    integer w;
    integer new_slot;
    reg reset_now;
    reg busy_before;
    reg request_before;
    reg ack_was;
    real now;

    now = $realtime;
    core_edge = core_edge + 1;
    core_edge_time = now;

    // Reset synchronizer
    reset_now = !core_sync_model;
    core_sync_model = core_stage1_model;
    core_stage1_model = core_rst_n;
    if (!core_rst_n && core_port_last)
      core_a = core_edge;
    if (core_rst_n && !core_port_last)
      core_r = core_edge;
    core_port_last = core_rst_n;

    // Request synchronizer and acknowledge, both running through a core reset
    busy_before = swap_busy;
    request_before = req_stage2_model;
    ack_was = model_swap_ack;
    req_stage2_model = req_stage1_model;
    req_stage1_model = model_swap_req;
    if (busy_before && core_edge == swap_c_edge + 10) begin
      swap_busy = 1'b0;
      if (request_before)
        model_swap_ack = 1'b1;
    end
    if (ack_was && !request_before)
      model_swap_ack = 1'b0;

    // Boundary word
    if (boundary_due && core_edge == swap_c_edge + 1) begin
      word_slot = swap_new_slot;
      boundary_due = 1'b0;
    end

    if (reset_now) begin
      word_slot = RESET_SLOT;
      swap_busy = 1'b0;
      boundary_due = 1'b0;
      for (k = 1; k <= 10; k = k + 1) begin
        n = core_edge - k;
        if (n >= 0)
          ring_valid[n % RING] = 1'b0;
      end
    end else if (!busy_before && request_before && !ack_was) begin
      // Copy at C, idle with the synchronized request high and no acknowledge
      for (w = 0; w < 16; w = w + 1)
        snapshot_words[w] = shadow_words[w];
      make_slot(new_slot);
      swap_old_slot = word_slot;
      swap_new_slot = new_slot;
      swap_c_edge = core_edge;
      swap_slip = (core_edge == req_rise_edge + 3);
      swap_busy = 1'b1;
      boundary_due = 1'b1;
      swap_boundary[swap_count % SLOTS] = core_edge + 1;
      class_new_seen[swap_count % SLOTS] = 1'b0;
      class_last_old[swap_count % SLOTS] = -1;
      class_first_new[swap_count % SLOTS] = -1;
      for (k = 1; k <= 10; k = k + 1) begin
        n = core_edge - k;
        if (n >= 0) begin
          ring_class_id[n % RING] = swap_count % SLOTS;
          ring_class_old[n % RING] = word_slot;
          ring_class_new[n % RING] = new_slot;
        end
      end
      class_tag_left = 12;
      swap_count = swap_count + 1;
      $display("swap %0d: copy at core edge %0d, boundary word %0d%0s, configuration %0d", swap_count, core_edge,
               core_edge + 1, swap_slip ? " or one later" : "", new_slot);
    end

    // Word sampled at this edge
    idx = core_edge % RING;
    ring_valid[idx] = (in_valid === 1'b1) && !reset_now;
    ring_data[idx] = in_data;
    ring_edge[idx] = core_edge;
    ring_file[idx] = in_file_index;
    ring_slot[idx] = word_slot;
    ring_alt_slot[idx] = -1;
    if (swap_c_edge >= 0 && core_edge == swap_c_edge + 1 && swap_slip)
      ring_alt_slot[idx] = swap_old_slot;
    if (ring_valid[idx]) begin
      ring_expect[idx] = word_ref(in_data, word_slot);
      if (carry_tally)
        tally_carries(in_data, word_slot);
      if (ring_alt_slot[idx] >= 0)
        ring_alt_expect[idx] = word_ref(in_data, ring_alt_slot[idx]);
    end
    ring_class_id[idx] = -1;
    if (class_tag_left > 0) begin
      ring_class_id[idx] = (swap_count - 1) % SLOTS;
      ring_class_old[idx] = swap_old_slot;
      ring_class_new[idx] = swap_new_slot;
      class_tag_left = class_tag_left - 1;
    end

    // Pass-through, two stages
    pt_expect = pt_previous;
    pt_previous = pt_in_data;
  end

  // Register port model, run just after each cfg_clk edge
  always @(posedge cfg_clk) begin : cfg_model
    integer w;
    reg reset_now;
    reg clear_now;
    reg open;
    reg candidate;
    reg holdable;
    reg known;
    reg expect_ack;
    reg accepted;
    reg pending_before;
    reg pending_after;
    reg [31:0] expect_rdata;
    reg [31:0] rdata_mask;

    #(PEEK);
    cfg_edge = cfg_edge + 1;

    // Reset synchronizer and its two delay flops
    reset_now = !cfg_sync_model;
    clear_now = !cfg_d2_model;
    open = cfg_sync_model && cfg_d1_model && cfg_d2_model;
    port_open_now = open;
    cfg_d2_model = cfg_d1_model;
    cfg_d1_model = cfg_sync_model;
    cfg_sync_model = cfg_stage1_model;
    cfg_stage1_model = cfg_rst_n;
    if (!cfg_rst_n && cfg_port_last)
      cfg_a = cfg_edge;
    if (cfg_rst_n && !cfg_port_last)
      cfg_r = cfg_edge;
    cfg_port_last = cfg_rst_n;

    // Swap pending from the request and the synchronized acknowledge, with one edge of slack around each change
    pending_before = model_swap_req || ack_stage2_model;
    if (reset_now) begin
      ack_stage1_model = 1'b0;
      ack_stage2_model = 1'b0;
      model_swap_req = 1'b0;
    end else begin
      if (ack_stage2_model)
        model_swap_req = 1'b0;
      ack_stage2_model = ack_stage1_model;
      ack_stage1_model = model_swap_ack;
    end
    pending_after = model_swap_req || ack_stage2_model;
    if (pending_before == pending_after && pending_before == pending_previous)
      pending_state = pending_before ? PENDING_YES : PENDING_NO;
    else
      pending_state = PENDING_MAYBE;
    pending_previous = pending_before;

    // Whether the access must, may or must not be performed at this edge
    w = word_of_addr(reg_addr);
    candidate = open && (reg_req === 1'b1) && !ack_before;
    holdable = (reg_write === 1'b1) && (w >= 0 || (reg_addr == ADDR_CONTROL && reg_wdata[0] === 1'b1));
    known = 1'b1;
    if (!candidate)
      expect_ack = 1'b0;
    else if (!holdable)
      expect_ack = 1'b1;
    else if (pending_state == PENDING_NO)
      expect_ack = 1'b1;
    else if (pending_state == PENDING_YES)
      expect_ack = 1'b0;
    else begin
      known = 1'b0;
      expect_ack = (reg_ack === 1'b1);
    end
    if (cfg_edge >= 3 && reg_ack !== expect_ack) begin
      if (report_error(0)) begin
        if (!open && reg_ack === 1'b1)
          $display("ERROR cfg edge %0d: reg_ack 1 while the port is closed (cfg reset a %0d, r %0d)", cfg_edge, cfg_a, cfg_r);
        else if (candidate && expect_ack)
          $display("ERROR cfg edge %0d: %0s of address 0x%02h not performed at the first edge it could be (port open, %0s)",
                   cfg_edge, reg_write ? "write" : "read", reg_addr, holdable ? "no swap pending" : "never held back");
        else if (candidate && holdable)
          $display("ERROR cfg edge %0d: write of address 0x%02h performed while a swap is pending", cfg_edge, reg_addr);
        else
          $display("ERROR cfg edge %0d: reg_ack is %b, expected %b (request %b, acknowledge before %b)", cfg_edge, reg_ack,
                   expect_ack, reg_req, ack_before);
      end
    end
    accepted = expect_ack;

    if (clear_now) begin
      for (w = 0; w < 16; w = w + 1)
        shadow_words[w] = word_reset(w);
    end

    // Perform it
    expect_rdata = 32'd0;
    rdata_mask = 32'hFFFFFFFF;
    if (accepted) begin
      w = word_of_addr(reg_addr);
      last_accept_edge = cfg_edge;
      accepted_count = accepted_count + 1;
      if (reg_write) begin
        if (w >= 0)
          shadow_words[w] = reg_wdata & word_mask(w);
        else if (reg_addr == ADDR_CONTROL && reg_wdata[0]) begin
          model_swap_req = 1'b1;
          req_rise_edge = core_edge;
        end
      end else begin
        if (w >= 0)
          expect_rdata = shadow_words[w];
        else if (reg_addr == ADDR_STATUS) begin
          expect_rdata = (pending_state == PENDING_YES) ? 32'd1 : 32'd0;
          rdata_mask = (pending_state == PENDING_MAYBE) ? 32'hFFFFFFF8 : 32'hFFFFFFF9;
        end
      end
    end

    // Read data
    if (cfg_edge >= 3) begin
      if (reg_ack !== 1'b1) begin
        if (reg_rdata !== 32'd0)
          if (report_error(0))
            $display("ERROR cfg edge %0d: reg_rdata is 0x%08h while reg_ack is 0", cfg_edge, reg_rdata);
      end else if (accepted && (((reg_rdata ^ expect_rdata) & rdata_mask) !== 32'd0)) begin
        if (report_error(0))
          $display("ERROR cfg edge %0d: %0s of address 0x%02h returned 0x%08h, expected 0x%08h (bits checked 0x%08h)",
                   cfg_edge, reg_write ? "write" : "read", reg_addr, reg_rdata, expect_rdata, rdata_mask);
      end
    end
    ack_before = (reg_ack === 1'b1);
  end

  // Output checks and stimulus, at each core_clk falling edge
  task automatic diagnose(input integer idx);
    integer s;
    integer lane;
    integer hits;
    reg [319:0] expected;
    reg [15:0] differing;
    begin
      expected = ring_expect[idx];
      for (lane = 0; lane < 16; lane = lane + 1)
        differing[lane] = (out_data[20*lane +: 20] !== expected[20*lane +: 20]);
      $display("  word sampled at core edge %0d: expected with configuration %0d, lanes differing %b", ring_edge[idx],
               ring_slot[idx], differing);
      hits = 0;
      for (s = 0; s < slot_count; s = s + 1) begin
        if (word_ref(ring_data[idx], s) === out_data) begin
          $display("  the output equals configuration %0d in all lanes", s);
          hits = hits + 1;
        end
      end
      if (hits == 0)
        $display("  the output equals no single configuration");
    end
  endtask

  task automatic classify(input integer idx);
    integer id;
    integer lane;
    integer old_only;
    integer new_only;
    integer neither;
    reg [319:0] old_word;
    reg [319:0] new_word;
    reg old_match;
    reg new_match;
    begin
      id = ring_class_id[idx];
      old_word = word_ref(ring_data[idx], ring_class_old[idx]);
      new_word = word_ref(ring_data[idx], ring_class_new[idx]);
      old_only = 0;
      new_only = 0;
      neither = 0;
      for (lane = 0; lane < 16; lane = lane + 1) begin
        old_match = (out_data[20*lane +: 20] === old_word[20*lane +: 20]);
        new_match = (out_data[20*lane +: 20] === new_word[20*lane +: 20]);
        if (!old_match && !new_match)
          neither = neither + 1;
        else if (old_match && !new_match)
          old_only = old_only + 1;
        else if (new_match && !old_match)
          new_only = new_only + 1;
      end
      if (neither > 0)
        if (report_error(0))
          $display("ERROR swap %0d: word sampled at core edge %0d has %0d lanes that match neither the old nor the new configuration",
                   id + 1, ring_edge[idx], neither);
      if (old_only > 0 && new_only > 0)
        if (report_error(0))
          $display("ERROR swap %0d: word sampled at core edge %0d has %0d lanes on the old and %0d on the new configuration",
                   id + 1, ring_edge[idx], old_only, new_only);
      if (old_only > 0 && class_new_seen[id])
        if (report_error(0))
          $display("ERROR swap %0d: word sampled at core edge %0d uses the old configuration after edge %0d used the new one",
                   id + 1, ring_edge[idx], class_first_new[id]);
      if (old_only > 0 && new_only == 0)
        class_last_old[id] = ring_edge[idx];
      if (new_only > 0 && old_only == 0 && !class_new_seen[id]) begin
        class_new_seen[id] = 1'b1;
        class_first_new[id] = ring_edge[idx];
      end
    end
  endtask

  always @(negedge core_clk) begin : core_checker
    integer n;
    integer idx;
    reg expect_valid;
    reg good;
    reg [319:0] file_word;
    real now;

    // A clock that starts at 1 falls at time 0, before the bench has set itself up
    now = $realtime;

    // Output port, valid or not
    if (now > 0.0 && core_edge >= 3) begin
      n = core_edge - 10;
      idx = (n >= 0) ? (n % RING) : 0;
      expect_valid = (n >= 0) && ring_valid[idx];
      if (!expect_valid) begin
        if (out_valid !== 1'b0 || out_data !== 320'd0) begin
          if (report_error(0)) begin
            $display("ERROR core edge %0d: out_valid %b out_data %h, expected no word and out_data 0", core_edge, out_valid,
                     out_data);
            if (n >= 0 && out_valid === 1'b1)
              $display("  the word sampled at edge %0d was %0s", n, (ring_edge[idx] == n) ? "dropped or lost by a reset, or not valid" : "not sampled");
          end
        end
      end else if (out_valid !== 1'b1) begin
        if (report_error(0))
          $display("ERROR core edge %0d: out_valid %b, expected the word sampled at edge %0d", core_edge, out_valid, n);
      end else begin
        good = (out_data === ring_expect[idx]);
        if (!good && ring_alt_slot[idx] >= 0 && out_data === ring_alt_expect[idx]) begin
          good = 1'b1;
          $display("core edge %0d: the boundary word slipped by one through the synchronizer", core_edge);
        end
        if (!good) begin
          if (report_error(0)) begin
            $display("ERROR core edge %0d: out_data of the word sampled at edge %0d is wrong", core_edge, n);
            $display("  got      %h", out_data);
            $display("  expected %h", ring_expect[idx]);
            if (diagnosed < DIAGNOSED) begin
              diagnosed = diagnosed + 1;
              diagnose(idx);
            end
          end
        end
        if (ring_class_id[idx] >= 0)
          classify(idx);

        // Against the model's own vectors
        if (ring_file[idx] >= 0 && slot_file_tag[ring_slot[idx]] > 0 && ring_alt_slot[idx] < 0) begin
          if (slot_file_tag[ring_slot[idx]] == 1)
            file_word = out_mem[ring_file[idx]];
          else
            file_word = out_mem_second[ring_file[idx]];
          file_checked = file_checked + 1;
          if (out_data !== file_word) begin
            file_mismatches = file_mismatches + 1;
            if (report_error(0))
              $display("ERROR core edge %0d: out_data differs from the model's vector, word %0d of the stream", core_edge,
                       ring_file[idx]);
          end
        end
        if (ring_file[idx] >= 0) begin
          if (stream_outputs == 0) begin
            stream_first_edge = core_edge;
            latency_seen = core_edge + 1 - ring_edge[idx];
          end
          stream_last_edge = core_edge;
          stream_outputs = stream_outputs + 1;
        end
      end

      // Transitions of out_valid, by the edge that loaded them
      if (out_valid === 1'b1 && !out_valid_last)
        out_rise_edge = core_edge;
      if (out_valid !== 1'b1 && out_valid_last)
        out_fall_edge = core_edge;
      out_valid_last = (out_valid === 1'b1);
    end

    // Pass-through
    if (now > 0.0 && core_edge >= 2 && pt_out_data !== pt_expect)
      if (report_error(0))
        $display("ERROR core edge %0d: pt_out_data is not pt_in_data of two edges earlier", core_edge);

    // Next input word
    pt_in_data = core_random_pass(0);
    in_file_index = -1;
    case (stim_mode)
      STIM_RANDOM: begin
        if (gap_style == 1) begin
          if (core_random(100) < 15)
            burst_valid = (core_random(100) < valid_percent);
          in_valid = burst_valid;
        end else if (gap_style == 2)
          in_valid = !in_valid;
        else
          in_valid = (core_random(100) < valid_percent);
        in_data = core_random_word(data_kind);
      end
      STIM_FILE: begin
        if (stream_position < stream_count) begin
          in_valid = 1'b1;
          in_data = in_mem[stream_position];
          in_file_index = stream_position;
          stream_position = stream_position + 1;
        end else begin
          in_valid = 1'b0;
          in_data = core_random_word(0);
        end
      end
      STIM_WINDOW: begin
        in_valid = (core_edge + 1 >= window_low && core_edge + 1 <= window_high);
        in_data = core_random_word(0);
      end
      default: begin
        in_valid = 1'b0;
        in_data = core_random_word(0);
      end
    endcase
  end

  // Configuration watch
  // Every valid word sampled from watch_from on must equal, in all 16 lanes, the
  // bench reference under one of the one or two configurations that the test allows.
  always @(negedge core_clk) begin : config_watch
    integer n;
    integer idx;
    reg [319:0] first_word;
    reg [319:0] second_word;
    reg first_equal;
    reg second_equal;

    if (watch_on && core_edge >= 13) begin
      n = core_edge - 10;
      idx = n % RING;
      if (n >= watch_from && ring_edge[idx] == n && ring_valid[idx] && out_valid === 1'b1) begin
        watch_seen = watch_seen + 1;
        first_word = word_ref(ring_data[idx], watch_first);
        first_equal = (out_data === first_word);
        second_equal = 1'b0;
        if (watch_second >= 0) begin
          second_word = word_ref(ring_data[idx], watch_second);
          second_equal = (out_data === second_word);
        end
        if (first_equal && !second_equal)
          watch_first_hits = watch_first_hits + 1;
        else if (second_equal && !first_equal)
          watch_second_hits = watch_second_hits + 1;
        else if (!first_equal && !second_equal) begin
          watch_neither = watch_neither + 1;
          if (report_error(0))
            $display("ERROR core edge %0d: word sampled at edge %0d matches neither configuration %0d nor %0d in all lanes",
                     core_edge, n, watch_first, watch_second);
        end
      end
    end
  end

  // Waits
  task automatic cfg_wait(input integer cycles);
    integer k;
    begin
      for (k = 0; k < cycles; k = k + 1)
        @(negedge cfg_clk);
      cfg_aligned_time = $realtime;
    end
  endtask

  task automatic cfg_align;
    real now;
    begin
      now = $realtime;
      if (now != cfg_aligned_time)
        cfg_wait(1);
    end
  endtask

  task automatic core_wait(input integer cycles);
    integer k;
    begin
      for (k = 0; k < cycles; k = k + 1)
        @(negedge core_clk);
      #(SETTLE);
    end
  endtask

  task automatic core_wait_edge(input integer target);
    begin
      while (core_edge < target)
        @(negedge core_clk);
      #(SETTLE);
    end
  endtask

  // Register accesses, presented at a cfg_clk falling edge and held until acknowledged
  task automatic reg_access(input write, input [7:0] addr, input [31:0] data, output [31:0] rdata, output integer waited);
    reg done;
    reg [31:0] junk;
    begin
      cfg_align;
      reg_req = 1'b1;
      reg_write = write;
      reg_addr = addr;
      reg_wdata = data;
      waited = 0;
      done = 1'b0;
      rdata = 32'd0;
      while (!done) begin
        cfg_wait(1);
        if (reg_ack === 1'b1) begin
          rdata = reg_rdata;
          done = 1'b1;
        end else begin
          waited = waited + 1;
          if (waited > ACCESS_LIMIT) begin
            if (report_error(0))
              $display("ERROR cfg edge %0d: no acknowledge after %0d cycles for the %0s of address 0x%02h", cfg_edge, waited,
                       write ? "write" : "read", addr);
            done = 1'b1;
          end
        end
      end

      // Idle port inputs carry junk
      junk = test_random(0);
      reg_req = 1'b0;
      reg_write = junk[0];
      reg_addr = junk[15:8];
      reg_wdata = test_random(0);
    end
  endtask

  task automatic reg_write_word(input [7:0] addr, input [31:0] data);
    reg [31:0] rdata;
    integer waited;
    begin
      reg_access(1'b1, addr, data, rdata, waited);
    end
  endtask

  task automatic reg_read_word(input [7:0] addr, output [31:0] rdata);
    integer waited;
    begin
      reg_access(1'b0, addr, 32'd0, rdata, waited);
    end
  endtask

  task automatic status_expect(input [31:0] expected, input [31:0] mask, input [8*48-1:0] what);
    reg [31:0] status;
    begin
      reg_read_word(ADDR_STATUS, status);
      if (((status ^ expected) & mask) !== 32'd0)
        if (report_error(0))
          $display("ERROR cfg edge %0d: STATUS 0x%08h, expected 0x%08h in bits 0x%08h (%0s)", last_accept_edge, status,
                   expected, mask, what);
    end
  endtask

  // Configurations
  task automatic make_random_config(input integer style);
    integer t;
    integer c;
    reg [31:0] r;
    reg [3:0] code;
    reg [31:0] packed_index [0:2];
    begin
      r = test_random(0);
      if (style == 1)
        next_config[0] = {20'd0, r[11:8], 5'd0, r[2:0]};
      else
        next_config[0] = {20'd0, 4'd5 + (r[11:8] % 4'd7), 5'd0, {1'b0, r[1:0]}};
      if (style == 2)
        next_config[0] = next_config[0] | (test_random(0) & 32'hFFFFF0F8);
      packed_index[0] = 32'd0;
      packed_index[1] = 32'd0;
      packed_index[2] = 32'd0;
      for (t = 0; t <= 16; t = t + 1) begin
        r = test_random(100);
        if (r < 75)
          code = test_random(NUM_CLUSTERS);
        else if (r < 88)
          code = 4'd15;
        else
          code = NUM_CLUSTERS + test_random(16 - NUM_CLUSTERS);
        packed_index[t / 8] = packed_index[t / 8] | ({28'd0, code} << (4 * (t % 8)));
      end
      next_config[1] = packed_index[0];
      next_config[2] = packed_index[1];
      next_config[3] = packed_index[2];
      if (style == 2)
        next_config[3] = next_config[3] | (test_random(0) & 32'hFFFFFFF0);
      for (c = 0; c < 12; c = c + 1) begin
        next_config[4 + c] = {16'd0, test_random(0) & 32'h0000FFFF};
        if (style == 2)
          next_config[4 + c] = next_config[4 + c] | (test_random(0) & 32'hFFFF0000);
      end
    end
  endtask

  task automatic write_config;
    integer w;
    begin
      for (w = 0; w < CONFIG_WORDS; w = w + 1)
        reg_write_word(addr_of_word(w), next_config[w]);
    end
  endtask

  task automatic swap_now;
    begin
      reg_write_word(ADDR_CONTROL, 32'd1 | (test_random(0) & 32'hFFFFFFFE));
    end
  endtask

  task automatic wait_swap_done;
    reg [31:0] status;
    integer polls;
    reg done;
    begin
      polls = 0;
      done = 1'b0;
      while (!done) begin
        reg_read_word(ADDR_STATUS, status);
        if (status[0] === 1'b0)
          done = 1'b1;
        else begin
          polls = polls + 1;
          if (polls > POLL_LIMIT) begin
            if (report_error(0))
              $display("ERROR cfg edge %0d: SWAP_PENDING still 1 after %0d reads", cfg_edge, polls);
            done = 1'b1;
          end
        end
      end
    end
  endtask

  task automatic wait_copy(input integer copies);
    begin
      while (swap_count <= copies)
        core_wait(1);
    end
  endtask

  task automatic apply_config;
    begin
      write_config;
      swap_now;
      wait_swap_done;
    end
  endtask

  task automatic copy_file_config;
    integer w;
    begin
      for (w = 0; w < 16; w = w + 1)
        next_config[w] = file_config[w];
    end
  endtask

  task automatic check_case_files(input [8*32-1:0] name, input integer second);
    integer w;
    integer k;
    begin
      file_words = 0;
      while (file_words < MAX_WORDS && in_mem[file_words] !== {24{SENTINEL}})
        file_words = file_words + 1;
      for (k = 0; k < file_words; k = k + 1) begin
        if (out_mem[k] === {10{SENTINEL}} || (second && out_mem_second[k] === {10{SENTINEL}}))
          if (report_error(0))
            $display("ERROR case %0s: fewer output words than input words", name);
      end
      if (file_words == 0)
        if (report_error(0))
          $display("ERROR case %0s: no input words read", name);
      if (file_config[CONFIG_WORDS - 1] === SENTINEL || file_config[CONFIG_WORDS] !== SENTINEL)
        if (report_error(0))
          $display("ERROR case %0s: the configuration file does not hold %0d words for %0d clusters", name, CONFIG_WORDS,
                   NUM_CLUSTERS);
      for (w = 0; w < 16; w = w + 1)
        snapshot_words[w] = file_config[w];
      make_slot(file_slot);
      for (w = 0; w < 16; w = w + 1)
        snapshot_words[w] = file_config_second[w];
      if (second)
        make_slot(file_slot_second);
      $display("case %0s: %0d words", name, file_words);
    end
  endtask

  // Bench reference against the model's vectors
  task automatic cross_check(input [8*32-1:0] name, input integer slot, input integer second);
    integer k;
    integer bad;
    reg [319:0] computed;
    begin
      bad = 0;
      for (k = 0; k < file_words; k = k + 1) begin
        computed = word_ref(in_mem[k], slot);
        if (computed !== (second ? out_mem_second[k] : out_mem[k])) begin
          bad = bad + 1;
          if (report_error(0))
            $display("ERROR case %0s: the bench reference and the model's vector differ at word %0d", name, k);
        end
      end
      $display("case %0s: bench reference checked against %0d model words, %0d differ", name, file_words, bad);
    end
  endtask

  task automatic clear_case_files;
    integer k;
    begin
      for (k = 0; k < MAX_WORDS; k = k + 1) begin
        in_mem[k] = {24{SENTINEL}};
        out_mem[k] = {10{SENTINEL}};
        out_mem_second[k] = {10{SENTINEL}};
      end
      for (k = 0; k < 16; k = k + 1) begin
        file_config[k] = SENTINEL;
        file_config_second[k] = SENTINEL;
      end
    end
  endtask

  // Stream the loaded case with in_valid high, after the output is drained
  task automatic stream_case;
    begin
      stream_position = 0;
      stream_count = file_words;
      stim_mode = STIM_FILE;
      while (stream_position < stream_count)
        core_wait(1);
      core_wait(14);
      stim_mode = STIM_IDLE;
    end
  endtask

  // Power-up: both resets from time 0, then released
  task automatic start_run;
    begin
      cfg_wait(4);
      cfg_rst_n = 1'b1;
      core_wait(3);
      core_rst_n = 1'b1;
      cfg_wait(6);
      $display("start: core reset released at edge %0d, cfg reset at edge %0d", core_r, cfg_r);
    end
  endtask

  task automatic end_run;
    begin
      stim_mode = STIM_IDLE;
      core_wait(16);
      $display("%0d core edges, %0d cfg edges, %0d accesses, %0d swaps, %0d output words checked against the model's vectors",
               core_edge, cfg_edge, accepted_count, swap_count, file_checked);
      $display("%0d errors", errors);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic set_traffic(input integer percent, input integer style, input integer kind);
    begin
      valid_percent = percent;
      gap_style = style;
      data_kind = kind;
      burst_valid = 1'b1;
      stim_mode = STIM_RANDOM;
    end
  endtask

  // Test workload: dispersed 16QAM with in_valid always high
  task automatic test_workload;
    real rate;
    begin
      $readmemh("tests/cases/config_58km.hex", file_config);
      $readmemh("tests/cases/workload_in.hex", in_mem);
      $readmemh("tests/cases/workload_out.hex", out_mem);
      check_case_files("workload", 0);
      cross_check("workload", file_slot, 0);
      start_run;

      $display("workload: loading config_58km through the register port");
      copy_file_config;
      apply_config;

      $display("workload: streaming %0d words", file_words);
      stream_outputs = 0;
      stream_case;

      if (stream_outputs != file_words)
        if (report_error(0))
          $display("ERROR workload: %0d output words for %0d input words", stream_outputs, file_words);
      if (latency_seen != 11)
        if (report_error(0))
          $display("ERROR workload: latency %0d core cycles, specified 11", latency_seen);
      rate = 0.0;
      if (stream_outputs > 0)
        rate = 16.0 * stream_outputs / (stream_last_edge - stream_first_edge + 1);
      $display("workload: %0d words out between core edges %0d and %0d, %0d differ from the model's vectors", stream_outputs,
               stream_first_edge, stream_last_edge, file_mismatches);
      $display("FIGURE samples_per_cycle %0.3f", rate);
      $display("FIGURE latency_cycles %0d", latency_seen);
      end_run;
    end
  endtask

  // Test limits: rounding ties and saturation at both shifts
  task automatic run_limits_case(input [8*32-1:0] name);
    begin
      check_case_files(name, 0);
      cross_check(name, file_slot, 0);
      copy_file_config;
      apply_config;
      stream_case;
    end
  endtask

  task automatic test_limits;
    begin
      start_run;
      $display("limits: case limits");
      clear_case_files;
      $readmemh("tests/cases/config_limits.hex", file_config);
      $readmemh("tests/cases/limits_in.hex", in_mem);
      $readmemh("tests/cases/limits_out.hex", out_mem);
      run_limits_case("limits");

      $display("limits: case limits_sum0");
      clear_case_files;
      $readmemh("tests/cases/config_limits_sum0.hex", file_config);
      $readmemh("tests/cases/limits_sum0_in.hex", in_mem);
      $readmemh("tests/cases/limits_sum0_out.hex", out_mem);
      run_limits_case("limits_sum0");

      $display("limits: case limits_out0");
      clear_case_files;
      $readmemh("tests/cases/config_limits_out0.hex", file_config);
      $readmemh("tests/cases/limits_out0_in.hex", in_mem);
      $readmemh("tests/cases/limits_out0_out.hex", out_mem);
      run_limits_case("limits_out0");

      // The same limits configuration under random extreme data with gaps
      $display("limits: extreme random data with gaps");
      set_traffic(70, 0, 2);
      core_wait(300);
      stim_mode = STIM_IDLE;
      core_wait(14);

      test_carries;
      end_run;
    end
  endtask

  // Carry boundaries: quotient 2^k - 1, or -2^k - 1, or -1 at the full width
  function automatic integer carry_quotient(input integer k, input integer negative, input integer width);
    begin
      if (negative == 0)
        carry_quotient = (1 << k) - 1;
      else if (k >= width)
        carry_quotient = -1;
      else
        carry_quotient = -(1 << k) - 1;
    end
  endfunction

  // Whether every value that rounds q up at shift s lies in low..high
  // A negative value rounds up only when its remainder exceeds the half, so never at shift 1.
  function automatic reg carry_fits(input integer q, input integer s, input integer low, input integer high);
    begin
      if (s == 0)
        carry_fits = 1'b0;
      else if (q >= 0)
        carry_fits = (((q + 1) <<< s) - 1 <= high);
      else
        carry_fits = (s >= 2 && (q <<< s) + (1 << (s - 1)) + 1 >= low);
    end
  endfunction

  // Value that rounds q up at shift s, with a random remainder
  function automatic integer carry_value(input integer q, input integer s);
    integer h;
    integer f;
    begin
      h = 1 << (s - 1);
      if (q >= 0)
        f = h + test_random(h);
      else
        f = h + 1 + test_random(h - 1);
      carry_value = (q <<< s) + f;
    end
  endfunction

  // Collect the quotients of a width-bit result that carry at shift s, within low..high
  task automatic collect_carries(input integer width, input integer s, input integer low, input integer high);
    integer k;
    integer negative;
    integer q;
    integer steps;
    integer m;
    begin
      carry_count = 0;
      for (negative = 0; negative < 2; negative = negative + 1) begin
        for (k = 0; k < width + negative; k = k + 1) begin
          q = carry_quotient(k, negative, width);
          if (carry_fits(q, s, low, high)) begin
            carry_list[carry_count] = q;
            carry_count = carry_count + 1;
          end

          // Same low bits, further from zero
          steps = ((1 << (width - 1)) - (1 << k)) >>> (k + 1);
          if (k >= 1 && k < width - 1 && steps > 0) begin
            m = 1 + test_random(steps);
            q = (negative == 0) ? q + m * (2 << k) : q - m * (2 << k);
            if (carry_fits(q, s, low, high)) begin
              carry_list[carry_count] = q;
              carry_count = carry_count + 1;
            end
          end
        end
      end
    end
  endtask

  // Word that repeats every 33 samples, so that the window of every lane adds up to the same sums
  function automatic [767:0] periodic_word(input integer sum_i, input integer sum_q);
    integer k;
    integer part;
    integer remaining;
    integer low;
    integer high;
    integer value;
    reg [767:0] word;
    begin
      word = 768'd0;
      for (part = 0; part < 2; part = part + 1) begin
        remaining = (part == 0) ? sum_i : sum_q;
        for (k = 0; k < 33; k = k + 1) begin
          low = remaining - 127 * (32 - k);
          high = remaining + 128 * (32 - k);
          if (low < -128)
            low = -128;
          if (high > 127)
            high = 127;
          value = low + test_random(high - low + 1);
          word[16*k + 8*part +: 8] = value;
          remaining = remaining - value;
        end
      end
      for (k = 33; k < 48; k = k + 1)
        word[16*k +: 16] = word[16*(k-33) +: 16];
      periodic_word = word;
    end
  endfunction

  // Every tap in one cluster, the other coefficients random
  task automatic carry_config(input integer cluster, input integer sum_shift, input integer out_shift, input [15:0] coef);
    integer c;
    reg [31:0] code;
    begin
      code = {8{cluster[3:0]}};
      next_config[0] = {20'd0, out_shift[3:0], 5'd0, sum_shift[2:0]};
      next_config[1] = code;
      next_config[2] = code;
      next_config[3] = {28'd0, code[3:0]};
      for (c = 0; c < 12; c = c + 1)
        next_config[4 + c] = test_random(0) & 32'h0000FFFF;
      next_config[4 + cluster] = {16'd0, coef};
      apply_config;
    end
  endtask

  // Carry boundaries of both rounding stages in every lane, cluster and part
  task automatic test_carries;
    integer c;
    integer s;
    integer k;
    integer n;
    integer lane;
    integer part;
    integer negative;
    integer scale;
    integer target;
    integer coarse;
    integer missing;
    integer sum_words;
    integer out_words;
    integer q;
    begin
      clear_case_files;
      for (n = 0; n < 16*16*2*2*SUM_CARRIES; n = n + 1)
        sum_carry_seen[n] = 8'd0;
      for (n = 0; n < 16*2*2*OUT_CARRIES; n = n + 1)
        out_carry_seen[n] = 16'd0;
      carry_tally = 1'b1;
      sum_words = 0;
      out_words = 0;

      // Cluster sums, one cluster at a time, seen through coefficient 1
      for (c = 0; c < carry_clusters; c = c + 1) begin
        for (s = 1; s <= carry_shifts; s = s + 1) begin
          carry_config(c, s, (s == 2 || s == 3) ? 1 : 0, 16'h0001);
          collect_carries(11, s, SUM_LOW, SUM_HIGH);
          for (n = 0; n < carry_count; n = n + 1)
            in_mem[n] = periodic_word(carry_value(carry_list[n], s), carry_value(carry_list[(n + carry_count / 2) % carry_count], s));
          file_words = carry_count;
          stream_case;
          sum_words = sum_words + carry_count;
        end
        $display("limits: carries of cluster %0d at sum_shift 1 to 4 streamed, %0d errors so far", c, errors);
      end

      // Output, with coefficient (2^(out_shift-1), -1) so that I = 2^(out_shift-1) A_I + A_Q and Q = 2^(out_shift-1) A_Q - A_I
      for (n = 0; n < carry_shifts; n = n + 1) begin
        s = (n == 0) ? 2 : ((n == 1) ? 3 : ((n == 2) ? 5 : 7));
        scale = 1 << (s - 1);
        carry_config(n % NUM_CLUSTERS, 0, s, {8'hFF, scale[7:0]});
        collect_carries(10, s, -1024 * scale - 1024, 1023 * scale + 1023);
        for (k = 0; k < carry_count; k = k + 1) begin
          target = carry_value(carry_list[k], s);
          coarse = saturate((target + scale / 2) >>> (s - 1), -1024, 1023);
          in_mem[2*k] = periodic_word(coarse, target - scale * coarse);
          target = carry_value(carry_list[k], s);
          coarse = saturate((target + scale / 2) >>> (s - 1), -1024, 1023);
          in_mem[2*k+1] = periodic_word(scale * coarse - target, coarse);
        end
        file_words = 2 * carry_count;
        stream_case;
        out_words = out_words + 2 * carry_count;
        $display("limits: output carries at out_shift %0d streamed through cluster %0d, %0d errors so far", s, n % NUM_CLUSTERS,
                 errors);
      end
      carry_tally = 1'b0;

      // Every boundary that a shift can reach, in every lane, cluster and part
      missing = 0;
      for (n = 0; n < 16*16*2*2*SUM_CARRIES*4; n = n + 1) begin
        k = (n / 4) % SUM_CARRIES;
        negative = (n / (4 * SUM_CARRIES)) % 2;
        part = (n / (8 * SUM_CARRIES)) % 2;
        c = (n / (16 * SUM_CARRIES)) % 16;
        lane = n / (256 * SUM_CARRIES);
        s = 1 + n % 4;
        q = carry_quotient(k, negative, 11);
        if (c < NUM_CLUSTERS && k < 11 + negative && carry_fits(q, s, SUM_LOW, SUM_HIGH) && !sum_carry_seen[n / 4][s]) begin
          missing = missing + 1;
          if (report_error(0))
            $display("ERROR limits: lane %0d cluster %0d %0s never rounded %0d up at sum_shift %0d", lane, c, part ? "Q" : "I",
                     q, s);
        end
      end
      for (n = 0; n < 16*2*2*OUT_CARRIES*4; n = n + 1) begin
        k = (n / 4) % OUT_CARRIES;
        negative = (n / (4 * OUT_CARRIES)) % 2;
        part = (n / (8 * OUT_CARRIES)) % 2;
        lane = n / (16 * OUT_CARRIES);
        s = (n % 4 == 0) ? 2 : ((n % 4 == 1) ? 3 : ((n % 4 == 2) ? 5 : 7));
        q = carry_quotient(k, negative, 10);
        if (k < 10 + negative && !out_carry_seen[n / 4][s]) begin
          missing = missing + 1;
          if (report_error(0))
            $display("ERROR limits: lane %0d output %0s never rounded %0d up at out_shift %0d", lane, part ? "Q" : "I", q, s);
        end
      end
      $display("limits: %0d cluster sum and %0d output carry words, %0d boundaries missed", sum_words, out_words, missing);
    end
  endtask

  // Test gaps: random valid gaps under random configurations
  task automatic test_gaps;
    integer round;
    begin
      start_run;
      set_traffic(60, 0, 3);
      for (round = 0; round < 6; round = round + 1) begin
        make_random_config(round % 3);
        $display("gaps: round %0d, configuration style %0d", round, round % 3);
        apply_config;
        case (round)
          0: set_traffic(50, 0, 0);
          1: set_traffic(40, 1, 3);
          2: set_traffic(50, 2, 0);
          3: set_traffic(10, 0, 3);
          4: set_traffic(95, 0, 1);
          default: set_traffic(70, 1, 2);
        endcase
        core_wait(150 + test_random(100));
      end
      end_run;
    end
  endtask

  // Test swap: swaps in mid-traffic
  task automatic report_swaps(input integer first, input integer last);
    integer id;
    begin
      for (id = first; id < last; id = id + 1) begin
        $display("swap %0d: boundary word %0d, last old word %0d, first new word %0d", id + 1, swap_boundary[id],
                 class_last_old[id], class_first_new[id]);
        if (class_first_new[id] >= 0 && class_first_new[id] < swap_boundary[id])
          if (report_error(0))
            $display("ERROR swap %0d: a word sampled at %0d, before the boundary %0d, uses the new configuration", id + 1,
                     class_first_new[id], swap_boundary[id]);
        if (class_last_old[id] > swap_boundary[id])
          if (report_error(0))
            $display("ERROR swap %0d: a word sampled at %0d, after the boundary %0d, uses the old configuration", id + 1,
                     class_last_old[id], swap_boundary[id]);
      end
    end
  endtask

  task automatic test_swap;
    integer round;
    integer first;
    reg [31:0] value;
    begin
      clear_case_files;
      $readmemh("tests/cases/config_random.hex", file_config);
      $readmemh("tests/cases/config_swap.hex", file_config_second);
      $readmemh("tests/cases/random_in.hex", in_mem);
      $readmemh("tests/cases/random_out.hex", out_mem);
      $readmemh("tests/cases/swap_out.hex", out_mem_second);
      check_case_files("random and swap", 1);
      cross_check("random", file_slot, 0);
      cross_check("swap", file_slot_second, 1);
      start_run;

      // Swap from config_random to config_swap in the middle of the model's stream
      $display("swap: config_random to config_swap in the middle of random_in");
      copy_file_config;
      apply_config;
      for (first = 0; first < 16; first = first + 1)
        next_config[first] = file_config_second[first];
      write_config;
      stream_position = 0;
      stream_count = file_words;
      stim_mode = STIM_FILE;
      core_wait(file_words / 3);
      first = swap_count;
      swap_now;
      wait_swap_done;
      while (stream_position < stream_count)
        core_wait(1);
      core_wait(14);
      report_swaps(first, swap_count);

      // Random configurations, dense traffic
      set_traffic(100, 0, 0);
      for (round = 0; round < 4; round = round + 1) begin
        make_random_config(round % 2);
        write_config;
        case (round)
          1: set_traffic(50, 0, 0);
          2: set_traffic(0, 0, 0);
          3: set_traffic(50, 2, 3);
          default: set_traffic(100, 0, 0);
        endcase
        core_wait(20 + test_random(20));
        first = swap_count;
        $display("swap: random configuration, round %0d", round);
        swap_now;
        status_expect(32'h1, 32'h3, "swap pending right after the swap");
        wait_swap_done;
        set_traffic(100, 0, 0);
        core_wait(30);
        report_swaps(first, swap_count);
      end

      // A shadow write during a swap waits for it and is not part of it
      $display("swap: shadow write and second swap during a swap");
      make_random_config(0);
      write_config;
      first = swap_count;
      swap_now;
      value = test_random(0) & 32'hFFFF;
      reg_write_word(ADDR_COEF0, value);
      status_expect(32'h0, 32'h1, "after a write held back by a swap");
      reg_read_word(ADDR_COEF0, value);

      // The held write joins the next swap, and a second swap waits for the first
      swap_now;
      swap_now;
      status_expect(32'h1, 32'h1, "after a second swap held back by a swap");
      wait_swap_done;
      core_wait(30);
      report_swaps(first, swap_count);
      end_run;
    end
  endtask

  // Test regport: map, reset values, reserved bits, protocol and collisions
  task automatic test_regport;
    integer k;
    integer w;
    integer first;
    reg [31:0] value;
    reg [31:0] status;
    integer waited;
    begin
      start_run;

      // Reset values, first access after power-up
      $display("regport: reset values");
      status_expect(32'h4, 32'hFFFFFFFF, "first access after power-up");
      for (k = 0; k < 256; k = k + 1)
        if (k != ADDR_STATUS)
          reg_read_word(k, value);

      // Clear CORE_RESET_SEEN once the flag is gone
      status_expect(32'h0000_0004, 32'hFFFFFFFE, "before the clear");
      reg_write_word(ADDR_STATUS, 32'hFFFFFFFF);
      status_expect(32'h0, 32'hFFFFFFFF, "after writing 1 to bit 2");

      // Read and write, with reserved bits set
      $display("regport: read and write");
      for (k = 0; k < 3; k = k + 1) begin
        for (w = 0; w < CONFIG_WORDS; w = w + 1) begin
          if (k == 0)
            value = 32'hFFFFFFFF;
          else if (k == 1)
            value = 32'h00000000;
          else
            value = test_random(0);
          reg_write_word(addr_of_word(w), value);
        end
        for (w = 0; w < CONFIG_WORDS; w = w + 1)
          reg_read_word(addr_of_word(w), value);
      end

      // CONTROL with bit 0 at 0, STATUS bits 0 and 1 are not writable
      reg_write_word(ADDR_CONTROL, 32'hFFFFFFFE);
      reg_write_word(ADDR_STATUS, 32'h00000003);
      status_expect(32'h0, 32'hFFFFFFFF, "after writes that start nothing");
      reg_read_word(ADDR_CONTROL, value);

      // Unmapped addresses take writes of all ones and ignore them, with traffic checking that the active bank stays
      $display("regport: all ones written to every unmapped address");
      make_random_config(0);
      apply_config;
      make_random_config(1);
      write_config;
      set_traffic(100, 0, 0);
      for (k = 0; k < 256; k = k + 1) begin
        if (k != ADDR_CONTROL && k != ADDR_STATUS && word_of_addr(k) < 0) begin
          reg_write_word(k, 32'hFFFFFFFF);
          status_expect(32'h0, 32'h1, "no swap after an unmapped write");
          reg_read_word(k, value);
        end
      end
      for (w = 0; w < CONFIG_WORDS; w = w + 1)
        reg_read_word(addr_of_word(w), value);
      status_expect(32'h0, 32'hFFFFFFFF, "after the unmapped writes");
      core_wait(30);
      stim_mode = STIM_IDLE;
      $display("regport: %0d swaps so far, %0d errors", swap_count, errors);

      // Hold a request through its acknowledge
      $display("regport: request held high through the acknowledge");
      cfg_align;
      cfg_wait(1);
      reg_req = 1'b1;
      reg_write = 1'b0;
      reg_addr = ADDR_INDEX0;
      reg_wdata = 32'd0;
      first = accepted_count;
      cfg_wait(9);
      reg_req = 1'b0;
      if (accepted_count - first != 5)
        if (report_error(0))
          $display("ERROR regport: %0d reads in 9 edges of a held request, expected 5", accepted_count - first);

      // Accesses that a swap does not hold back, traffic on
      $display("regport: accesses during a swap");
      set_traffic(90, 0, 0);
      make_random_config(0);
      write_config;
      first = swap_count;
      swap_now;
      reg_write_word(ADDR_STATUS, 32'h4);
      reg_write_word(ADDR_CONTROL, 32'h0);
      status_expect(32'h1, 32'h3, "third access after a swap");
      wait_swap_done;
      swap_now;
      reg_read_word(ADDR_INDEX1, value);
      reg_write_word(ADDR_COEF0 + NUM_CLUSTERS, 32'h1234);
      status_expect(32'h1, 32'h3, "third access after a swap");
      reg_read_word(ADDR_COEF0 + NUM_CLUSTERS, value);
      reg_read_word(8'hFF, value);
      wait_swap_done;

      // Shadow write held back, performed once the swap is done
      make_random_config(1);
      write_config;
      swap_now;
      value = test_random(0);
      reg_access(1'b1, ADDR_SHIFT, value, status, waited);
      $display("regport: SHIFT write held back for %0d cycles", waited);
      if (waited < 2)
        if (report_error(0))
          $display("ERROR regport: SHIFT write during a swap acknowledged after %0d cycles", waited);
      status_expect(32'h0, 32'h1, "after the held write");
      reg_read_word(ADDR_SHIFT, value);

      // Second swap held back by the first
      swap_now;
      reg_access(1'b1, ADDR_CONTROL, 32'h1, status, waited);
      $display("regport: second swap held back for %0d cycles", waited);
      if (waited < 2)
        if (report_error(0))
          $display("ERROR regport: second swap acknowledged after %0d cycles", waited);
      status_expect(32'h1, 32'h1, "right after the second swap");
      reg_write_word(ADDR_COEF0 + 1, test_random(0));
      reg_read_word(ADDR_COEF0 + 1, value);
      wait_swap_done;
      core_wait(30);
      report_swaps(first, swap_count);
      end_run;
    end
  endtask

  // Test core_reset: core reset alone in mid-traffic
  task automatic test_core_reset;
    integer a;
    integer r;
    reg [31:0] value;
    begin
      start_run;
      make_random_config(0);
      apply_config;
      reg_write_word(ADDR_STATUS, 32'h4);
      set_traffic(100, 0, 0);
      core_wait(40);

      // Long reset with in_valid always high
      $display("core_reset: reset in mid-traffic");
      core_rst_n = 1'b0;
      a = core_edge + 1;
      reg_read_word(ADDR_SHIFT, value);
      reg_write_word(ADDR_COEF0, test_random(0));
      reg_read_word(ADDR_COEF0, value);
      cfg_wait(4);
      status_expect(32'h6, 32'h7, "core in reset");
      core_wait(2);
      core_rst_n = 1'b1;
      r = core_edge + 1;
      core_wait(30);
      $display("core_reset: a %0d, r %0d, last word out at edge %0d, first after at %0d", core_a, core_r, out_fall_edge - 1,
               out_rise_edge);
      if (core_a != a || core_r != r)
        if (report_error(0))
          $display("ERROR bench: reset edges a %0d r %0d, expected %0d %0d", core_a, core_r, a, r);
      if (out_fall_edge != a + 2)
        if (report_error(0))
          $display("ERROR core_reset: out_valid fell at the load of edge %0d, expected a + 2 = %0d", out_fall_edge, a + 2);
      if (out_rise_edge != r + 12)
        if (report_error(0))
          $display("ERROR core_reset: first word after the reset loaded at edge %0d, expected r + 12 = %0d", out_rise_edge,
                   r + 12);
      cfg_wait(8);
      status_expect(32'h4, 32'h7, "after the core reset");
      reg_write_word(ADDR_STATUS, 32'h4);
      status_expect(32'h0, 32'h7, "after clearing");

      // Short resets, with a single valid word just before or at the first accepting edge
      $display("core_reset: word at r + 1 is dropped");
      stim_mode = STIM_WINDOW;
      window_low = 0;
      window_high = -1;
      core_wait(2);
      core_rst_n = 1'b0;
      core_wait(4);
      core_rst_n = 1'b1;
      r = core_edge + 1;
      window_low = r + 1;
      window_high = r + 1;
      core_wait(30);

      $display("core_reset: word at r + 2 is accepted");
      core_rst_n = 1'b0;
      core_wait(5);
      core_rst_n = 1'b1;
      r = core_edge + 1;
      window_low = r + 2;
      window_high = r + 2;
      out_rise_edge = -1;
      core_wait(30);
      if (out_rise_edge != r + 12)
        if (report_error(0))
          $display("ERROR core_reset: the word sampled at r + 2 loaded at edge %0d, expected %0d", out_rise_edge, r + 12);

      // The active bank is back at reset values until the next swap
      $display("core_reset: reconfigure after the reset");
      set_traffic(100, 0, 0);
      core_wait(20);
      make_random_config(0);
      apply_config;
      core_wait(40);
      end_run;
    end
  endtask

  // Test cfg_reset: cfg reset alone, in mid-traffic and in mid-access
  task automatic test_cfg_reset;
    integer k;
    integer a;
    reg [31:0] value;
    integer waited;
    begin
      start_run;
      make_random_config(0);
      apply_config;
      set_traffic(80, 0, 0);

      // Shadow loaded but not yet active
      make_random_config(1);
      write_config;

      // Swap performed at a + 1, then a read presented at a + 2 and held through the reset
      $display("cfg_reset: reset with a swap at a + 1 and a read held through it");
      cfg_align;
      cfg_rst_n = 1'b0;
      a = cfg_edge + 1;
      cfg_wait(1);
      swap_now;
      if (last_accept_edge != a + 1)
        if (report_error(0))
          $display("ERROR cfg_reset: the swap presented for edge a + 1 = %0d was performed at %0d", a + 1, last_accept_edge);
      fork
        reg_access(1'b0, ADDR_INDEX0, 32'd0, value, waited);
        begin
          cfg_wait(6);
          cfg_rst_n = 1'b1;
        end
      join
      $display("cfg_reset: a %0d, r %0d, held read performed at edge %0d", cfg_a, cfg_r, last_accept_edge);
      if (last_accept_edge != cfg_r + 4)
        if (report_error(0))
          $display("ERROR cfg_reset: first access after the reset performed at edge %0d, expected r + 4 = %0d",
                   last_accept_edge, cfg_r + 4);
      for (k = 0; k < CONFIG_WORDS; k = k + 1)
        reg_read_word(addr_of_word(k), value);
      cfg_wait(4);
      status_expect(32'h0, 32'h7, "after a cfg reset with no core reset");
      wait_swap_done;
      core_wait(40);

      // Shadow write presented from a + 2, performed at r + 4
      $display("cfg_reset: reset with a shadow write presented after a + 1");
      cfg_align;
      cfg_rst_n = 1'b0;
      fork
        begin
          cfg_wait(2);
          reg_access(1'b1, ADDR_SHIFT, 32'h00000A03, value, waited);
        end
        begin
          cfg_wait(9);
          cfg_rst_n = 1'b1;
        end
      join
      $display("cfg_reset: a %0d, r %0d, held write performed at edge %0d", cfg_a, cfg_r, last_accept_edge);
      if (last_accept_edge != cfg_r + 4)
        if (report_error(0))
          $display("ERROR cfg_reset: held write performed at edge %0d, expected r + 4 = %0d", last_accept_edge, cfg_r + 4);
      for (k = 0; k < CONFIG_WORDS; k = k + 1)
        reg_read_word(addr_of_word(k), value);

      // A read presented exactly for r + 3 is performed at r + 4
      $display("cfg_reset: read presented for r + 3");
      cfg_align;
      cfg_rst_n = 1'b0;
      cfg_wait(4);
      cfg_rst_n = 1'b1;
      cfg_wait(3);
      reg_read_word(ADDR_INDEX2, value);
      if (last_accept_edge != cfg_r + 4)
        if (report_error(0))
          $display("ERROR cfg_reset: read presented for r + 3 performed at edge %0d, expected r + 4 = %0d", last_accept_edge,
                   cfg_r + 4);

      // The port works in full again
      $display("cfg_reset: reconfigure");
      make_random_config(2);
      apply_config;
      core_wait(40);
      end_run;
    end
  endtask

  // Test swap_in_reset: swaps around core resets
  task automatic test_swap_in_reset;
    integer variant;
    integer first;
    real now;
    real next_cfg_edge;
    real release_time;
    reg found;
    begin
      start_run;
      make_random_config(0);
      apply_config;
      set_traffic(100, 0, 0);
      core_wait(20);

      // Swap written while the core is in reset
      $display("swap_in_reset: swap written during a core reset");
      core_rst_n = 1'b0;
      make_random_config(0);
      write_config;
      first = swap_count;
      swap_now;
      status_expect(32'h7, 32'h7, "swap pending, core in reset");
      cfg_wait(5);
      status_expect(32'h7, 32'h7, "still pending in reset");
      core_wait(1);
      core_rst_n = 1'b1;
      wait_swap_done;
      core_wait(20);
      $display("swap_in_reset: r %0d, copy at %0d", core_r, swap_boundary[first] - 1);
      if (swap_boundary[first] != core_r + 3)
        if (report_error(0))
          $display("ERROR bench: boundary %0d, expected r + 3", swap_boundary[first]);
      report_swaps(first, swap_count);

      // Swap performed at the last cfg edge inside the reset, then at the first one after it
      for (variant = 0; variant < 3; variant = variant + 1) begin
        $display("swap_in_reset: swap around the end of a core reset, variant %0d", variant);
        make_random_config(variant % 2);
        write_config;
        core_rst_n = 1'b0;
        core_wait(12);
        first = swap_count;
        if (variant == 0) begin
          // Performed at a cfg edge between r and r + 1
          cfg_align;
          reg_req = 1'b1;
          reg_write = 1'b1;
          reg_addr = ADDR_CONTROL;
          reg_wdata = 32'h1;
          now = $realtime;
          next_cfg_edge = now + CFG_HALF;
          found = 1'b0;
          while (!found) begin
            @(negedge core_clk);
            now = $realtime;
            if (now + period_ns / 2.0 < next_cfg_edge && now + 1.5 * period_ns > next_cfg_edge)
              found = 1'b1;
          end
          core_rst_n = 1'b1;
          cfg_wait(1);
          reg_req = 1'b0;
          $display("swap_in_reset: swap performed at cfg edge %0d, core r %0d", last_accept_edge, core_r);
        end else begin
          // Performed at the first cfg edge after r + 1, or one cycle later
          found = 1'b0;
          while (!found) begin
            core_wait(1);
            now = $realtime;
            release_time = now - SETTLE + period_ns / 2.0 + period_ns;
            next_cfg_edge = CFG_PHASE + 4.0 * $ceil((release_time - CFG_PHASE) / 4.0);
            if (next_cfg_edge - 2.0 > now)
              found = 1'b1;
          end
          core_rst_n = 1'b1;
          if (variant == 2)
            cfg_wait(2);
          swap_now;
          $display("swap_in_reset: swap performed at cfg edge %0d, core r %0d", last_accept_edge, core_r);
        end
        wait_swap_done;
        core_wait(20);
        report_swaps(first, swap_count);
      end

      // Core reset with its first reset edge at C + 9, the last step: copied again after the reset
      $display("swap_in_reset: core reset from C + 9");
      make_random_config(1);
      write_config;
      first = swap_count;
      swap_now;
      wait_copy(first);
      core_wait_edge(swap_c_edge + 6);
      core_rst_n = 1'b0;
      core_wait(20);
      core_rst_n = 1'b1;
      wait_swap_done;
      core_wait(20);
      if (swap_count != first + 2 || swap_c_edge != core_r + 2)
        if (report_error(0))
          $display("ERROR bench: %0d copies, the last at %0d, expected 2 with the last at r + 2 = %0d", swap_count - first,
                   swap_c_edge, core_r + 2);
      report_swaps(first, swap_count);

      // Core reset with its first reset edge at C + 10, after the acknowledge: not copied again
      $display("swap_in_reset: core reset from C + 10");
      make_random_config(0);
      write_config;
      first = swap_count;
      swap_now;
      wait_copy(first);
      core_wait_edge(swap_c_edge + 7);
      core_rst_n = 1'b0;
      core_wait(20);
      core_rst_n = 1'b1;
      wait_swap_done;
      core_wait(20);
      if (swap_count != first + 1)
        if (report_error(0))
          $display("ERROR bench: %0d copies, expected 1", swap_count - first);

      // Swap lost: the cfg reset clears the request while the core is in reset
      $display("swap_in_reset: cfg reset clears a swap written during a core reset");
      make_random_config(0);
      write_config;
      core_rst_n = 1'b0;
      cfg_wait(3);
      first = swap_count;
      swap_now;
      cfg_rst_n = 1'b0;
      cfg_wait(5);
      cfg_rst_n = 1'b1;
      cfg_wait(8);
      core_rst_n = 1'b1;
      core_wait(30);
      status_expect(32'h4, 32'h7, "swap lost in a cfg reset, core reset recorded");
      if (swap_count != first)
        if (report_error(0))
          $display("ERROR bench: a lost swap was copied");

      // Software loads the configuration again
      make_random_config(0);
      apply_config;
      core_wait(30);
      end_run;
    end
  endtask

  // Test reset_flag: CORE_RESET_SEEN
  task automatic test_reset_flag;
    integer k;
    real offset;
    real first_lead;
    real fall_time;
    real now;
    real edge_first;
    real edge_last;
    real next_cfg_edge;
    reg found;
    begin
      start_run;
      make_random_config(0);
      apply_config;
      set_traffic(100, 0, 0);
      cfg_wait(4);
      reg_write_word(ADDR_STATUS, 32'h4);
      status_expect(32'h0, 32'h7, "cleared after power-up");

      // Three-cycle core reset whose internal pulse lies between two cfg edges
      $display("reset_flag: three-cycle core reset between cfg edges");
      found = 1'b0;
      while (!found) begin
        core_wait(1);
        now = $realtime;
        edge_first = now - SETTLE + period_ns / 2.0 + period_ns;
        edge_last = edge_first + 3.0 * period_ns;
        next_cfg_edge = CFG_PHASE + 4.0 * $ceil((edge_first - CFG_PHASE) / 4.0);
        if (next_cfg_edge > edge_last + 0.05)
          found = 1'b1;
      end
      core_rst_n = 1'b0;
      core_wait(3);
      core_rst_n = 1'b1;
      core_wait(2);
      $display("reset_flag: a %0d, r %0d, internal reset from %0.3f ns to %0.3f ns, next cfg edge %0.3f ns", core_a, core_r,
               edge_first, edge_last, next_cfg_edge);
      cfg_wait(10);
      status_expect(32'h4, 32'h7, "after a three-cycle core reset");
      reg_write_word(ADDR_STATUS, 32'h4);
      status_expect(32'h0, 32'h7, "cleared after the three-cycle reset");

      // Core reset inside a cfg reset, read at the first open edge
      $display("reset_flag: core reset inside a cfg reset");
      cfg_align;
      cfg_rst_n = 1'b0;
      cfg_wait(3);
      core_rst_n = 1'b0;
      core_wait(5);
      core_rst_n = 1'b1;
      core_wait(10);
      cfg_wait(2);
      fork
        status_expect(32'h4, 32'h7, "read at r + 4 of a cfg reset around a core reset");
        begin
          cfg_wait(1);
          cfg_rst_n = 1'b1;
        end
      join
      if (last_accept_edge != cfg_r + 4)
        if (report_error(0))
          $display("ERROR reset_flag: STATUS read performed at edge %0d, expected r + 4 = %0d", last_accept_edge, cfg_r + 4);
      cfg_wait(6);
      reg_write_word(ADDR_STATUS, 32'h4);
      status_expect(32'h0, 32'h7, "cleared after the core reset inside a cfg reset");

      // Short core resets that start just after a cfg reset falls
      // cfg_rst_n falls 50 ps after a cfg_clk edge E and is sampled low at
      // a = E + 1 to a + 4. core_rst_n falls 0.10 to 1.15 ns after it and is
      // low for three core_clk periods and 100 ps, so it is high again before
      // edge a. The read is presented after edge a + 1, while the port is
      // closed, is performed at r + 4 and must report the core reset, as must
      // the read after it.
      for (k = 0; k < 8; k = k + 1) begin
        offset = 0.1 + 0.15 * k;
        $display("reset_flag: core reset %0.2f ns after cfg_rst_n falls", offset);
        @(posedge cfg_clk);
        #(0.05);
        fall_time = $realtime;
        cfg_rst_n = 1'b0;
        #(offset);
        core_rst_n = 1'b0;
        #(3.0 * period_ns + 0.1);
        core_rst_n = 1'b1;
        fork
          begin
            #(fall_time + 2.0 * 2.0 * CFG_HALF - $realtime);
            status_expect(32'h4, 32'h7, "read at r + 4, short core reset after cfg reset");
          end
          begin
            #(fall_time + 5.0 * 2.0 * CFG_HALF - $realtime);
            cfg_rst_n = 1'b1;
          end
        join
        if (last_accept_edge != cfg_r + 4)
          if (report_error(0))
            $display("ERROR reset_flag: STATUS read performed at edge %0d, expected r + 4 = %0d", last_accept_edge, cfg_r + 4);
        cfg_wait(6);
        status_expect(32'h4, 32'h7, "second read, short core reset after cfg reset");
        reg_write_word(ADDR_STATUS, 32'h4);
        status_expect(32'h0, 32'h7, "cleared, short core reset after cfg reset");
      end

      // A short core reset just after cfg_rst_n falls, while an earlier core
      // reset is still being recorded
      // cfg_rst_n falls 50 ps after a cfg_clk edge and stays low for five
      // cfg_clk cycles. The first core reset starts 3 to 19 ns before it
      // falls, the second 0.10 or 1.15 ns after it; each is low for three
      // core_clk periods and 100 ps. The first may be lost, the second lies
      // wholly inside the cfg reset and must be reported by the read performed
      // at r + 4 and by the read after it.
      for (k = 0; k < 34; k = k + 1) begin
        first_lead = 3.0 + 1.0 * (k / 2);
        offset = (k % 2 == 0) ? 0.1 : 1.15;
        $display("reset_flag: core resets %0.2f ns before and %0.2f ns after cfg_rst_n falls", first_lead, offset);
        @(posedge cfg_clk);
        fall_time = $realtime + 5.0 * 2.0 * CFG_HALF + 0.05;
        #(fall_time - first_lead - $realtime);
        core_rst_n = 1'b0;
        #(3.0 * period_ns + 0.1);
        core_rst_n = 1'b1;
        #(fall_time - $realtime);
        cfg_rst_n = 1'b0;
        #(offset);
        core_rst_n = 1'b0;
        #(3.0 * period_ns + 0.1);
        core_rst_n = 1'b1;
        fork
          begin
            #(fall_time + 2.0 * 2.0 * CFG_HALF - $realtime);
            status_expect(32'h4, 32'h7, "read at r + 4, second of two core resets");
          end
          begin
            #(fall_time + 5.0 * 2.0 * CFG_HALF - $realtime);
            cfg_rst_n = 1'b1;
          end
        join
        if (last_accept_edge != cfg_r + 4)
          if (report_error(0))
            $display("ERROR reset_flag: STATUS read performed at edge %0d, expected r + 4 = %0d", last_accept_edge, cfg_r + 4);
        cfg_wait(6);
        status_expect(32'h4, 32'h7, "second read, second of two core resets");
        reg_write_word(ADDR_STATUS, 32'h4);
        status_expect(32'h0, 32'h7, "cleared, second of two core resets");
      end

      // Write 1 to clear has no effect while the flag is seen
      $display("reset_flag: clearing during a long core reset");
      core_rst_n = 1'b0;
      cfg_wait(5);
      status_expect(32'h6, 32'h7, "long core reset");
      reg_write_word(ADDR_STATUS, 32'h4);
      status_expect(32'h6, 32'h7, "clear during the core reset");
      core_wait(1);
      core_rst_n = 1'b1;
      cfg_wait(10);
      status_expect(32'h4, 32'h7, "after the long core reset");
      reg_write_word(ADDR_STATUS, 32'h4);
      status_expect(32'h0, 32'h7, "cleared after the long core reset");
      core_wait(20);
      end_run;
    end
  endtask

  // Shared steps of the directed reset tests
  task automatic watch_start(input integer first_slot, input integer second_slot);
    begin
      watch_from = core_edge + 1;
      watch_first = first_slot;
      watch_second = second_slot;
      watch_seen = 0;
      watch_first_hits = 0;
      watch_second_hits = 0;
      watch_neither = 0;
      watch_on = 1'b1;
    end
  endtask

  // Stop the watch and check that the words used one configuration only
  task automatic watch_end(input integer minimum, input [8*40-1:0] what, output integer chosen);
    begin
      watch_on = 1'b0;
      chosen = -1;
      if (watch_first_hits > 0 && watch_second_hits == 0)
        chosen = watch_first;
      if (watch_second_hits > 0 && watch_first_hits == 0)
        chosen = watch_second;
      $display("  %0s: %0d words watched, %0d on configuration %0d, %0d on %0d, %0d on neither", what, watch_seen,
               watch_first_hits, watch_first, watch_second_hits, watch_second, watch_neither);
      if (watch_seen < minimum)
        if (report_error(0))
          $display("ERROR %0s: only %0d valid words watched, at least %0d needed", what, watch_seen, minimum);
      if (watch_first_hits > 0 && watch_second_hits > 0)
        if (report_error(0))
          $display("ERROR %0s: words on both configurations %0d and %0d after the outcome was settled", what, watch_first,
                   watch_second);
    end
  endtask

  // Slot of the configuration in next_config
  task automatic slot_of_next(output integer slot);
    integer w;
    begin
      for (w = 0; w < 16; w = w + 1)
        snapshot_words[w] = next_config[w];
      make_slot(slot);
    end
  endtask

  // Whether the model's copy in slot equals next_config
  function automatic reg slot_is_next(input integer slot);
    integer w;
    begin
      slot_is_next = 1'b1;
      for (w = 0; w < CONFIG_WORDS; w = w + 1)
        if (slot_words[slot*16 + w] !== (next_config[w] & word_mask(w)))
          slot_is_next = 1'b0;
    end
  endfunction

  // Test held_swap_cfg_reset: cfg reset during a swap held through a core reset
  task automatic test_held_swap_cfg_reset;
    integer step;
    integer offset;
    integer lead;
    integer first;
    integer config_slot;
    integer chosen;
    integer expected;
    real start_time;
    real a_time;
    real fall_time;
    real release_time;
    real run_time;
    real now;
    reg released;
    reg [31:0] status;
    begin
      power_up_sequence(0, 4, "power_up");
      set_traffic(100, 0, 0);
      core_wait(20);

      for (step = 0; step < 17; step = step + 1) begin
        case (step)
          16: offset = -40;
          0: offset = -12;
          1: offset = -8;
          2: offset = -4;
          3: offset = 0;
          4: offset = 2;
          13: offset = 14;
          14: offset = 18;
          15: offset = 24;
          default: offset = step - 1;
        endcase

        // Swap written and held while the core is in reset
        make_random_config(step % 2);
        write_config;
        slot_of_next(config_slot);
        core_rst_n = 1'b0;
        cfg_wait(3);
        first = swap_count;
        swap_now;
        status_expect(32'h7, 32'h7, "swap held in a core reset");
        cfg_wait(2);

        // Cfg reset from edge a, core reset released at the core edge nearest a + offset cycles
        // Step 16 releases the core 40 core cycles before a, so that the cfg
        // reset starts eight cfg_clk cycles later than in the other steps.
        lead = (offset < -12) ? 11 : 3;
        cfg_align;
        start_time = $realtime;
        a_time = start_time + lead * 2.0 * CFG_HALF + CFG_HALF;
        fall_time = a_time + 2.0 * 2.0 * CFG_HALF;
        released = 1'b0;
        release_time = 0.0;
        fork
          begin
            cfg_wait(lead);
            cfg_rst_n = 1'b0;
            cfg_wait(4);
            cfg_rst_n = 1'b1;
          end
          begin
            while (!released) begin
              @(negedge core_clk);
              now = $realtime;
              if (now + period_ns >= a_time + offset * period_ns) begin
                #(SETTLE);
                core_rst_n = 1'b1;
                release_time = now + period_ns / 2.0;
                released = 1'b1;
              end
            end
          end
        join
        run_time = release_time + 2.0 * period_ns;

        // Outcome the specification allows
        if (run_time < fall_time)
          expected = config_slot;
        else if (run_time > fall_time + 3.0 * period_ns)
          expected = RESET_SLOT;
        else
          expected = -1;
        cfg_wait(6);
        core_wait(4);
        $display("held_swap_cfg_reset: offset %0d, cfg a %0d r %0d, core r %0d, core runs %0.3f ns after the request falls",
                 offset, cfg_a, cfg_r, core_r, run_time - fall_time);
        if (swap_count > first + 1)
          if (report_error(0))
            $display("ERROR held_swap_cfg_reset: %0d copies of one swap", swap_count - first);
        if (swap_count == first + 1 && !slot_is_next(swap_new_slot))
          if (report_error(0))
            $display("ERROR held_swap_cfg_reset: the copy did not read the bank as written");
        if (expected >= 0)
          watch_start(expected, -1);
        else
          watch_start(config_slot, RESET_SLOT);
        core_wait(40);
        watch_end(20, "held_swap_cfg_reset", chosen);
        $display("  swap %0s", (chosen == config_slot) ? "carried out with the bank as written" :
                 (chosen == RESET_SLOT) ? "lost, reset configuration active" : "not classified");

        // Outcome against the cycle model's copy decision
        if (swap_count == first + 1 && chosen != config_slot)
          if (report_error(0))
            $display("ERROR held_swap_cfg_reset: the request was still raised at the core, but the bank written is not active");
        if (swap_count == first && chosen == config_slot)
          if (report_error(0))
            $display("ERROR held_swap_cfg_reset: the bank written is active, but the request had fallen at the core");

        // Nothing pending, and the core reset shown unless the cfg side had recorded it before its reset
        reg_read_word(ADDR_STATUS, status);
        if (status[1:0] !== 2'b00)
          if (report_error(0))
            $display("ERROR held_swap_cfg_reset: STATUS 0x%08h, expected no swap pending and the core out of reset", status);
        if (release_time > fall_time + period_ns && status[2] !== 1'b1)
          if (report_error(0))
            $display("ERROR held_swap_cfg_reset: CORE_RESET_SEEN 0 after a core reset that outlasted the cfg reset's clear");
        // The core's flag falls at core edge r + 28 at the earliest, on an
        // echo that the cfg side holds until its reset clears it at a + 2
        if (release_time + 28.0 * period_ns + 4.0 < fall_time && status[2] !== 1'b0)
          if (report_error(0))
            $display("ERROR held_swap_cfg_reset: CORE_RESET_SEEN 1 after a core reset recorded before the cfg reset");
        reg_write_word(ADDR_STATUS, 32'h4);
      end

      // The port and the swap work in full afterwards
      $display("held_swap_cfg_reset: reconfigure");
      make_random_config(2);
      apply_config;
      slot_of_next(config_slot);
      watch_start(config_slot, -1);
      core_wait(40);
      watch_end(20, "reconfigured", chosen);
      end_run;
    end
  endtask

  // Test swap_after_cfg_reset: swap written just after a cfg reset that cut a swap
  task automatic test_swap_after_cfg_reset;
    integer cut;
    integer first;
    integer second_first;
    integer config_slot;
    integer chosen;
    reg in_core_reset;
    reg full_config;
    reg [31:0] status;
    begin
      power_up_sequence(0, 4, "power_up");
      set_traffic(100, 0, 0);
      core_wait(20);

      for (cut = -1; cut <= 12; cut = cut + 1) begin
        in_core_reset = (cut >= 11);
        full_config = (cut % 2 != 0);
        $display("swap_after_cfg_reset: cfg reset %0d cycles after the first swap%0s, %0s", cut,
                 in_core_reset ? ", core in reset" : "", full_config ? "new bank written" : "swap of the cleared bank");

        // First swap, cut by a cfg reset
        make_random_config(cut % 2);
        write_config;
        if (in_core_reset) begin
          core_rst_n = 1'b0;
          cfg_wait(3);
        end
        first = swap_count;
        if (cut < 0) begin
          cfg_align;
          cfg_rst_n = 1'b0;
          cfg_wait(1);
          swap_now;
        end else begin
          swap_now;
          cfg_wait(in_core_reset ? 2 * (cut - 10) : cut);
          cfg_rst_n = 1'b0;
        end
        cfg_wait(3);
        cfg_rst_n = 1'b1;

        // Second swap, presented at once so that its first access is performed at r + 4
        if (full_config) begin
          make_random_config(2);
          write_config;
        end else begin
          for (second_first = 0; second_first < 16; second_first = second_first + 1)
            next_config[second_first] = word_reset(second_first);
        end
        slot_of_next(config_slot);
        second_first = swap_count;
        swap_now;
        $display("  cfg a %0d r %0d, second swap performed at cfg edge %0d, %0d copies of the first swap", cfg_a, cfg_r,
                 last_accept_edge, second_first - first);
        if (!full_config && last_accept_edge != cfg_r + 4)
          if (report_error(0))
            $display("ERROR swap_after_cfg_reset: swap presented for r + 4 = %0d performed at %0d", cfg_r + 4,
                     last_accept_edge);
        if (second_first > first + 1)
          if (report_error(0))
            $display("ERROR swap_after_cfg_reset: %0d copies of the first swap", second_first - first);
        reg_read_word(ADDR_STATUS, status);
        if (status[0] !== 1'b1)
          if (report_error(0))
            $display("ERROR swap_after_cfg_reset: SWAP_PENDING 0 at the first read after the second swap");
        if (in_core_reset) begin
          cfg_wait(4);
          status_expect(32'h7, 32'h7, "second swap held in the core reset");
          core_rst_n = 1'b1;
        end

        // The second swap ends only with its own bank active
        wait_swap_done;
        watch_start(config_slot, -1);
        if (swap_count != second_first + 1) begin
          if (report_error(0))
            $display("ERROR swap_after_cfg_reset: %0d copies after the second swap when SWAP_PENDING fell", swap_count -
                     second_first);
        end else if (!slot_is_next(swap_new_slot)) begin
          if (report_error(0))
            $display("ERROR swap_after_cfg_reset: the second swap's copy is not the bank written for it");
        end
        core_wait(40);
        watch_end(16, "second swap", chosen);
        if (in_core_reset)
          reg_write_word(ADDR_STATUS, 32'h4);
      end
      end_run;
    end
  endtask

  // Test held_write_core_reset: held shadow write meeting a core reset after the acknowledge
  task automatic test_held_write_core_reset;
    integer delay;
    integer first;
    integer config_slot;
    integer chosen;
    integer waited;
    integer word;
    reg [7:0] addr;
    reg [31:0] data;
    reg [31:0] value;
    begin
      power_up_sequence(0, 4, "power_up");
      set_traffic(100, 0, 0);
      core_wait(20);

      for (delay = 0; delay <= 26; delay = delay + 2) begin
        word = (delay / 2) % CONFIG_WORDS;
        addr = addr_of_word(word);
        data = test_random(0);
        $display("held_write_core_reset: core reset from C + %0d, write of address 0x%02h held by the swap", 10 + delay,
                 addr);
        make_random_config(delay % 4 == 0 ? 1 : 0);
        write_config;
        first = swap_count;
        swap_now;

        // Shadow write held by the swap, and a core reset whose first reset edge is C + 10 + delay
        fork
          reg_access(1'b1, addr, data, value, waited);
          begin
            wait_copy(first);
            core_wait_edge(swap_c_edge + 7 + delay);
            core_rst_n = 1'b0;
            core_wait(6);
            core_rst_n = 1'b1;
          end
        join
        $display("  copy at %0d, core a %0d r %0d, write performed at cfg edge %0d after %0d cycles held", swap_c_edge,
                 core_a, core_r, last_accept_edge, waited);
        if (core_a + 2 != swap_c_edge + 10 + delay)
          if (report_error(0))
            $display("ERROR bench: first reset edge %0d, expected C + %0d", core_a + 2, 10 + delay);

        // Not copied again: the reset configuration stays active
        cfg_wait(4);
        core_wait(4);
        watch_start(RESET_SLOT, -1);
        core_wait(40);
        watch_end(20, "after the core reset", chosen);
        if (swap_count != first + 1)
          if (report_error(0))
            $display("ERROR held_write_core_reset: swap copied %0d times", swap_count - first);
        status_expect(32'h4, 32'h7, "core reset after the acknowledge");
        reg_write_word(ADDR_STATUS, 32'h4);

        // The held write is in the shadow bank and joins the next swap
        reg_read_word(addr, value);
        if (value !== (data & word_mask(word)))
          if (report_error(0))
            $display("ERROR held_write_core_reset: address 0x%02h reads 0x%08h, the held write was 0x%08h", addr, value,
                     data & word_mask(word));
        next_config[word] = data & word_mask(word);
        slot_of_next(config_slot);
        swap_now;
        wait_swap_done;
        watch_start(config_slot, -1);
        core_wait(40);
        watch_end(20, "next swap", chosen);
      end
      end_run;
    end
  endtask

  // Power-up: cfg_rst_n low for three edges from the edge after cfg_assert_edge, core_rst_n released after cfg edge core_release_cfg_edge
  task automatic power_up_sequence(input integer cfg_assert_edge, input integer core_release_cfg_edge, input [8*16-1:0] name);
    integer chosen;
    integer config_slot;
    integer waited;
    reg [31:0] status;
    begin
      set_traffic(100, 0, 0);
      if (cfg_assert_edge > 0)
        cfg_rst_n = 1'b1;
      fork
        begin
          cfg_wait(cfg_assert_edge + 3);
          reg_access(1'b0, ADDR_STATUS, 32'd0, status, waited);
        end
        begin
          wait (cfg_edge >= core_release_cfg_edge);
          core_wait(3);
          core_rst_n = 1'b1;
        end
        begin
          if (cfg_assert_edge > 0) begin
            cfg_wait(cfg_assert_edge);
            cfg_rst_n = 1'b0;
          end
          cfg_wait(3);
          cfg_rst_n = 1'b1;
        end
      join
      $display("%0s: cfg a %0d r %0d, core a %0d r %0d, first STATUS read at cfg edge %0d: 0x%08h", name, cfg_a, cfg_r,
               core_a, core_r, last_accept_edge, status);
      if (last_accept_edge != cfg_r + 4)
        if (report_error(0))
          $display("ERROR %0s: first access performed at cfg edge %0d, expected r + 4 = %0d", name, last_accept_edge,
                   cfg_r + 4);
      if ((status & 32'h7) !== 32'h4)
        if (report_error(0))
          $display("ERROR %0s: STATUS 0x%08h at the first access, expected CORE_RESET_SEEN alone", name, status);

      // Words accepted from r + 2 on, computed with the reset configuration
      watch_start(RESET_SLOT, -1);
      core_wait(40);
      watch_end(20, name, chosen);
      if (out_rise_edge != core_r + 12)
        if (report_error(0))
          $display("ERROR %0s: first word out at edge %0d, expected r + 12 = %0d", name, out_rise_edge, core_r + 12);
      if (swap_count != 0)
        if (report_error(0))
          $display("ERROR %0s: %0d copies before any swap was written", name, swap_count);
      status_expect(32'h4, 32'h7, "after power-up");
      reg_write_word(ADDR_STATUS, 32'h4);

      // First configuration
      make_random_config(0);
      apply_config;
      slot_of_next(config_slot);
      watch_start(config_slot, -1);
      core_wait(40);
      watch_end(20, "first configuration", chosen);
    end
  endtask

  // Test power_up
  task automatic test_power_up;
    integer chosen;
    integer first;
    integer a;
    begin
      power_up_sequence(0, 4, "power_up");

      // Both resets together in mid-traffic with a swap held, core released after three cfg edges
      $display("power_up: both resets asserted together with a swap held");
      make_random_config(1);
      write_config;
      cfg_align;
      core_rst_n = 1'b0;
      cfg_wait(2);
      first = swap_count;
      swap_now;
      cfg_rst_n = 1'b0;
      a = cfg_edge + 1;
      wait (cfg_edge >= a + 3);
      core_wait(1);
      core_rst_n = 1'b1;
      cfg_wait(3);
      cfg_rst_n = 1'b1;
      cfg_wait(8);
      $display("power_up: cfg a %0d r %0d, core a %0d r %0d", cfg_a, cfg_r, core_a, core_r);
      watch_start(RESET_SLOT, -1);
      core_wait(40);
      watch_end(20, "after both resets", chosen);
      if (swap_count != first)
        if (report_error(0))
          $display("ERROR power_up: the swap cut by both resets was copied");
      status_expect(32'h4, 32'h7, "after both resets");
      end_run;
    end
  endtask

  // Test power_up_early: core_rst_n released before cfg_rst_n is asserted
  // Shows what the power-up order prevents. It can fail only when the start state
  // holds a swap request, so run it from random starts (+verilator+rand+reset+2).
  task automatic test_power_up_early;
    begin
      power_up_sequence(2, 0, "power_up_early");
      end_run;
    end
  endtask

  // Run
  initial begin : run
    integer k;

    // Ports at power-up, both resets asserted
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = 768'd0;
    pt_in_data = 640'd0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 8'd0;
    reg_wdata = 32'd0;
    scan_en = 1'b0;
    scan_in = 37'd0;

    // Bench state
    test_name = "workload";
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    core_rng = 32'h1234567 ^ seed;
    test_rng = 32'h7654321 ^ (seed * 7919);
    errors = 0;
    diagnosed = 0;
    cfg_aligned_time = -1.0;
    cfg_edge = 0;
    cfg_stage1_model = 1'b0;
    cfg_sync_model = 1'b0;
    cfg_d1_model = 1'b0;
    cfg_d2_model = 1'b0;
    cfg_port_last = 1'b1;
    cfg_a = -1;
    cfg_r = -1;
    ack_before = 1'b0;
    pending_state = PENDING_NO;
    model_swap_req = 1'b0;
    model_swap_ack = 1'b0;
    ack_stage1_model = 1'b0;
    ack_stage2_model = 1'b0;
    pending_previous = 1'b0;
    req_rise_edge = -10;
    last_accept_edge = -1;
    accepted_count = 0;
    port_open_now = 1'b0;
    core_edge = 0;
    core_edge_time = 0.0;
    core_stage1_model = 1'b0;
    core_sync_model = 1'b0;
    core_port_last = 1'b1;
    core_a = -1;
    core_r = -1;
    req_stage1_model = 1'b0;
    req_stage2_model = 1'b0;
    swap_busy = 1'b0;
    boundary_due = 1'b0;
    swap_count = 0;
    swap_c_edge = -1;
    swap_new_slot = RESET_SLOT;
    swap_old_slot = RESET_SLOT;
    swap_slip = 1'b0;
    word_slot = RESET_SLOT;
    class_tag_left = 0;
    stim_mode = STIM_IDLE;
    valid_percent = 0;
    gap_style = 0;
    data_kind = 0;
    burst_valid = 1'b0;
    window_low = 0;
    window_high = -1;
    stream_position = 0;
    stream_count = 0;
    in_file_index = -1;
    out_rise_edge = -1;
    out_fall_edge = -1;
    out_valid_last = 1'b0;
    stream_first_edge = -1;
    stream_last_edge = -1;
    stream_outputs = 0;
    latency_seen = -1;
    file_mismatches = 0;
    file_checked = 0;
    watch_on = 1'b0;
    watch_from = 0;
    watch_first = RESET_SLOT;
    watch_second = -1;
    watch_seen = 0;
    watch_first_hits = 0;
    watch_second_hits = 0;
    watch_neither = 0;
    file_words = 0;
    carry_tally = 1'b0;
    carry_count = 0;
    carry_lanes = 16;
    lane_total = 16;
    tap_total = 17;
    cluster_total = NUM_CLUSTERS;
    code_total = 16;
    carry_clusters = NUM_CLUSTERS;
    carry_shifts = 4;
    file_slot = RESET_SLOT;
    file_slot_second = RESET_SLOT;
    pt_previous = 640'd0;
    pt_expect = 640'd0;
    for (k = 0; k < RING; k = k + 1) begin
      ring_valid[k] = 1'b0;
      ring_data[k] = 768'd0;
      ring_expect[k] = 320'd0;
      ring_alt_expect[k] = 320'd0;
      ring_slot[k] = RESET_SLOT;
      ring_alt_slot[k] = -1;
      ring_edge[k] = -1;
      ring_file[k] = -1;
      ring_class_id[k] = -1;
      ring_class_old[k] = RESET_SLOT;
      ring_class_new[k] = RESET_SLOT;
    end
    for (k = 0; k < SLOTS; k = k + 1) begin
      class_new_seen[k] = 1'b0;
      class_last_old[k] = -1;
      class_first_new[k] = -1;
      swap_boundary[k] = -1;
    end
    clear_case_files;
    for (k = 0; k < 16; k = k + 1) begin
      shadow_words[k] = word_reset(k);
      snapshot_words[k] = word_reset(k);
      next_config[k] = word_reset(k);
    end

    // Slot 0: reset values
    slot_count = 0;
    make_slot(k);

    $display("test %0s, NUM_CLUSTERS %0d, core_clk %0.3f ns, cfg_clk 4 ns", test_name, NUM_CLUSTERS, period_ns);
    if (test_name == "workload")
      test_workload;
    else if (test_name == "limits")
      test_limits;
    else if (test_name == "gaps")
      test_gaps;
    else if (test_name == "swap")
      test_swap;
    else if (test_name == "regport")
      test_regport;
    else if (test_name == "core_reset")
      test_core_reset;
    else if (test_name == "cfg_reset")
      test_cfg_reset;
    else if (test_name == "swap_in_reset")
      test_swap_in_reset;
    else if (test_name == "reset_flag")
      test_reset_flag;
    else if (test_name == "held_swap_cfg_reset")
      test_held_swap_cfg_reset;
    else if (test_name == "swap_after_cfg_reset")
      test_swap_after_cfg_reset;
    else if (test_name == "held_write_core_reset")
      test_held_write_core_reset;
    else if (test_name == "power_up")
      test_power_up;
    else if (test_name == "power_up_early")
      test_power_up_early;
    else begin
      $display("ERROR unknown test %0s", test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
