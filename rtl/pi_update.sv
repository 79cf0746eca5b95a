// PI controller and FS1
module pi_update (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,
  input  logic             phase_d,
  input  logic             op_valid_c1,
  input  logic [2:0]       op_kind_c1,
  input  logic [2:0]       op_mem_c1,
  input  logic [7:0]       op_flow_c1,
  input  logic             op_ll_c1,
  input  logic             op_malformed_c1,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      op_wdata_c1,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]       op_pi_count_c1,
  input  logic [3:0]       pi_count,
  input  logic             view_c_empty_c5,
  input  logic [9:0]       pi_dc_c9,
  input  logic [16*10-1:0] grp_target,
  input  logic [16*8-1:0]  grp_alpha,
  input  logic [16*8-1:0]  grp_beta,
  output logic [3:0]       fs1_group_c4,
  output logic [15:0]      pi_p_c11,
  output logic             win_rvalid_c11,
  output logic [31:0]      win_rdata_c11
);

  // Slot n holds an operation in cycles c(2n) and c(2n+1) and loads at the end of c(2n-1)
  localparam int SLOTS = 7;

  localparam logic [2:0] KIND_ARRIVAL = 3'd0;
  localparam logic [2:0] KIND_READ = 3'd1;
  localparam logic [2:0] KIND_WRITE = 3'd2;
  localparam logic [2:0] KIND_GROUP = 3'd3;
  localparam logic [2:0] KIND_INIT = 3'd4;
  localparam logic [2:0] MEM_FS1 = 3'd7;

  // Carry-save adder, sum in the low half and shifted carry in the high half
  function automatic logic [2*22-1:0] carry_save(input logic [21:0] a, input logic [21:0] b, input logic [21:0] c);
    logic [21:0] sum;
    logic [21:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    carry_save = {carry, sum};
  endfunction

  logic             take_c1;
  logic             window_c1;
  logic             arrival_c1;
  logic             group_write_c1;
  logic             whole_write_c1;
  logic             window_read_c1;
  logic             fs1_op_c1;
  logic [29:0]      given_c1;

  logic [SLOTS:1]   slot_valid;
  logic [SLOTS:1]   slot_load;
  logic [SLOTS:1]   slot_clk;

  logic [7:0]       flow_c2;
  logic             arrival_c2;
  logic             ll_c2;
  logic             group_write_c2;
  logic             whole_write_c2;
  logic             window_read_c2;
  logic [3:0]       pi_count_c2;
  logic [29:0]      given_c2;

  logic [7:0]       flow_c4;
  logic             arrival_c4;
  logic             ll_c4;
  logic             write_c4;
  logic             whole_write_c4;
  logic             window_read_c4;
  logic [3:0]       pi_count_c4;
  logic [3:0]       group_c4;
  logic [15:0]      p_c4;
  logic [9:0]       prev_c4;

  logic [7:0]       flow_c6;
  logic             ll_c6;
  logic             write_c6;
  logic             whole_write_c6;
  logic             window_read_c6;
  logic             due_c6;
  logic             rebase_c6;
  logic [3:0]       pi_count_c6;
  logic [3:0]       group_c6;
  logic [15:0]      p_c6;
  logic [9:0]       prev_c6;
  logic [8:0]       gain_sum_c6;
  logic [17:0]      target_term_c6;
  logic [7:0]       beta_c6;

  logic [7:0]       flow_c8;
  logic             ll_c8;
  logic             write_c8;
  logic             whole_write_c8;
  logic             window_read_c8;
  logic             due_c8;
  logic [3:0]       group_c8;
  logic [15:0]      p_c8;
  logic [9:0]       prev_c8;
  logic [8:0]       gain_sum_c8;
  logic [17:0]      target_term_c8;
  logic [7:0]       beta_c8;

  logic [7:0]       flow_c10;
  logic             write_c10;
  logic             window_read_c10;
  logic             due_c10;
  logic [3:0]       group_c10;
  logic [15:0]      p_c10;
  logic [9:0]       prev_c10;
  logic [21:0]      error_sum_c10;
  logic [21:0]      error_carry_c10;

  logic [7:0]       flow_c12;
  logic             write_c12;
  logic [3:0]       group_c12;
  logic [15:0]      p_c12;
  logic [9:0]       prev_c12;

  logic [7:0]       flow_c14;
  logic             write_c14;
  logic [3:0]       group_c14;
  logic [15:0]      p_c14;
  logic [9:0]       prev_c14;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]      read_word_c3;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:2]       ahead_c2;
  logic             forward_load;
  logic             forward_clk;
  logic             group_hit_c2;
  logic [3:0]       group_ahead_c2;
  logic             prev_hit_c2;
  logic [9:0]       prev_ahead_c2;
  logic             p_hit_c2;
  logic [15:0]      p_ahead_c2;
  logic             group_hit_c3;
  logic [3:0]       group_ahead_c3;
  logic             prev_hit_c3;
  logic [9:0]       prev_ahead_c3;
  logic             p_hit_c3;
  logic [15:0]      p_ahead_c3;
  logic [3:0]       group_c3;
  logic [15:0]      p_c3;
  logic [9:0]       prev_c3;

  logic [9:0]       dc_c9;
  logic [9:0]       prev_out_c9;
  logic [15:0]      p_out_c11;

  logic [7:0]       alpha_c5;
  logic [7:0]       beta_c5;
  logic [9:0]       target_c5;
  logic             gain_load;
  logic             gain_clk;
  logic [18:0]      offset_c9;
  logic [11:0][21:0] error_row_c9;
  logic [2*22-1:0]  level1_a_c9;
  logic [2*22-1:0]  level1_b_c9;
  logic [2*22-1:0]  level1_c_c9;
  logic [2*22-1:0]  level1_d_c9;
  logic [2*22-1:0]  level2_a_c9;
  logic [2*22-1:0]  level2_b_c9;
  logic [2*22-1:0]  level2_c_c9;
  logic [2*22-1:0]  level3_a_c9;
  logic [2*22-1:0]  level3_b_c9;
  logic [2*22-1:0]  level4_c9;
  logic             offset_load;
  logic             offset_clk;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [21:0]      p_sum_c10;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]      p_clamped_c10;
  logic             p_load;
  logic             p_clk;

  logic [15:0][15:0] map_q;
  logic [15:0]      map_word_c5;
  logic             map_bit_c5;
  logic [3:0]       map_count_q;
  logic             map_live_q;
  logic             map_aged_q;
  logic [3:0]       pi_count_q;
  logic             boundary;
  logic             map_current_c5;
  logic             map_update_c6;
  logic [15:0]      map_set_c6;
  logic [15:0]      map_load;
  logic [15:0]      map_clk;

  // c1: operations that read or write FS1
  assign take_c1 = op_valid_c1 & ~phase_d;
  assign window_c1 = (op_kind_c1 == KIND_READ) | (op_kind_c1 == KIND_WRITE);
  assign arrival_c1 = (op_kind_c1 == KIND_ARRIVAL) & ~op_malformed_c1;
  assign group_write_c1 = op_kind_c1 == KIND_GROUP;
  assign whole_write_c1 = (op_kind_c1 == KIND_INIT) | ((op_kind_c1 == KIND_WRITE) & (op_mem_c1 == MEM_FS1));
  assign window_read_c1 = (op_kind_c1 == KIND_READ) & (op_mem_c1 == MEM_FS1);
  assign fs1_op_c1 = arrival_c1 | group_write_c1 | (op_kind_c1 == KIND_INIT) | (window_c1 & (op_mem_c1 == MEM_FS1));

  // Place the written fields where the FS1 word keeps them
  always_comb begin
    given_c1 = 30'd0;
    if (group_write_c1) begin
      given_c1[19:16] = op_wdata_c1[3:0];
    end else if (op_kind_c1 == KIND_WRITE) begin
      given_c1 = op_wdata_c1[29:0];
    end
  end

  // Slot valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else if (!phase_d) begin
      slot_valid <= {slot_valid[SLOTS-1:1], take_c1 & fs1_op_c1};
    end
  end

  assign slot_load = {slot_valid[SLOTS-1:1], take_c1 & fs1_op_c1} & {SLOTS{~phase_d}};

  for (genvar n = 1; n <= SLOTS; n++) begin : g_slot_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_load[n]),
      .test_enable (scan_mode),
      .gated_clk   (slot_clk[n])
    );
  end

  // FS1: read in c1, written in c14
  /* verilator lint_off PINCONNECTEMPTY */
  sram_256x32 u_fs1 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .p0_enable (phase_d & slot_valid[7] & write_c14),
    .p0_write  (1'b1),
    .p0_mask   (4'hF),
    .p0_addr   (flow_c14),
    .p0_wdata  ({2'b00, prev_c14, group_c14, p_c14}),
    .p0_rdata  (),
    .p1_enable (~phase_d & op_valid_c1),
    .p1_addr   (op_flow_c1),
    .p1_rdata  (read_word_c3)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge slot_clk[1]) begin
    flow_c2 <= op_flow_c1;
    arrival_c2 <= arrival_c1;
    ll_c2 <= op_ll_c1;
    group_write_c2 <= group_write_c1;
    whole_write_c2 <= whole_write_c1;
    window_read_c2 <= window_read_c1;
    pi_count_c2 <= op_pi_count_c1;
    given_c2 <= given_c1;
  end

  // c2: results of the six operations ahead that the c1 read missed
  assign ahead_c2[2] = slot_valid[2] & (flow_c4 == flow_c2);
  assign ahead_c2[3] = slot_valid[3] & (flow_c6 == flow_c2);
  assign ahead_c2[4] = slot_valid[4] & (flow_c8 == flow_c2);
  assign ahead_c2[5] = slot_valid[5] & (flow_c10 == flow_c2);
  assign ahead_c2[6] = slot_valid[6] & (flow_c12 == flow_c2);

  // Take the nearest operation ahead, because it already holds the older ones' results
  always_comb begin
    group_hit_c2 = 1'b1;
    if (ahead_c2[2]) begin
      group_ahead_c2 = group_c4;
    end else if (ahead_c2[3]) begin
      group_ahead_c2 = group_c6;
    end else if (ahead_c2[4]) begin
      group_ahead_c2 = group_c8;
    end else if (ahead_c2[5]) begin
      group_ahead_c2 = group_c10;
    end else if (ahead_c2[6]) begin
      group_ahead_c2 = group_c12;
    end else begin
      group_hit_c2 = slot_valid[7] & (flow_c14 == flow_c2);
      group_ahead_c2 = group_c14;
    end
  end

  // Take prev only where it is final, from c10 on
  always_comb begin
    prev_hit_c2 = 1'b1;
    if (ahead_c2[5]) begin
      prev_ahead_c2 = prev_c10;
    end else if (ahead_c2[6]) begin
      prev_ahead_c2 = prev_c12;
    end else begin
      prev_hit_c2 = slot_valid[7] & (flow_c14 == flow_c2);
      prev_ahead_c2 = prev_c14;
    end
  end

  // Take p only where it is final, from c12 on
  always_comb begin
    p_hit_c2 = 1'b1;
    if (ahead_c2[6]) begin
      p_ahead_c2 = p_c12;
    end else begin
      p_hit_c2 = slot_valid[7] & (flow_c14 == flow_c2);
      p_ahead_c2 = p_c14;
    end
  end

  assign forward_load = phase_d & slot_valid[1];

  clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (forward_load),
    .test_enable (scan_mode),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    group_hit_c3 <= group_hit_c2;
    group_ahead_c3 <= group_ahead_c2;
    prev_hit_c3 <= prev_hit_c2;
    prev_ahead_c3 <= prev_ahead_c2;
    p_hit_c3 <= p_hit_c2;
    p_ahead_c3 <= p_ahead_c2;
  end

  // Broadcasts: prev in c9 and p in c11 are final for the operation that holds them
  assign dc_c9 = ll_c8 ? 10'd0 : pi_dc_c9;
  assign prev_out_c9 = due_c8 ? dc_c9 : prev_c8;

  // c3: merge read data, forwarded results and the operation's own fields
  always_comb begin
    group_c3 = group_hit_c3 ? group_ahead_c3 : read_word_c3[19:16];
    if (group_write_c2 | whole_write_c2) begin
      group_c3 = given_c2[19:16];
    end
  end

  always_comb begin
    if (whole_write_c2) begin
      prev_c3 = given_c2[29:20];
    end else if (slot_valid[4] & (flow_c8 == flow_c2)) begin
      prev_c3 = prev_out_c9;
    end else if (prev_hit_c3) begin
      prev_c3 = prev_ahead_c3;
    end else begin
      prev_c3 = read_word_c3[29:20];
    end
  end

  always_comb begin
    if (whole_write_c2) begin
      p_c3 = given_c2[15:0];
    end else if (slot_valid[5] & (flow_c10 == flow_c2)) begin
      p_c3 = p_out_c11;
    end else if (p_hit_c3) begin
      p_c3 = p_ahead_c3;
    end else begin
      p_c3 = read_word_c3[15:0];
    end
  end

  always_ff @(posedge slot_clk[2]) begin
    flow_c4 <= flow_c2;
    arrival_c4 <= arrival_c2;
    ll_c4 <= ll_c2;
    write_c4 <= group_write_c2 | whole_write_c2;
    whole_write_c4 <= whole_write_c2;
    window_read_c4 <= window_read_c2;
    pi_count_c4 <= pi_count_c2;
    group_c4 <= group_c3;
    p_c4 <= p_c3;
    prev_c4 <= prev_c3;
  end

  assign fs1_group_c4 = group_c4;

  // c4: gains and target of the group
  assign gain_load = phase_d & slot_valid[2] & arrival_c4;

  clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (gain_load),
    .test_enable (scan_mode),
    .gated_clk   (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    alpha_c5 <= grp_alpha[group_c4*8 +: 8];
    beta_c5 <= grp_beta[group_c4*8 +: 8];
    target_c5 <= grp_target[group_c4*10 +: 10];
  end

  // c5: PI map, cleared at each new PI interval
  assign map_word_c5 = map_q[flow_c4[7:4]];
  assign map_bit_c5 = map_word_c5[flow_c4[3:0]];
  assign map_current_c5 = map_live_q & (map_count_q == pi_count_c4);

  // c5: snoop prev from c9 and p from c11
  always_ff @(posedge slot_clk[3]) begin
    flow_c6 <= flow_c4;
    ll_c6 <= ll_c4;
    write_c6 <= write_c4;
    whole_write_c6 <= whole_write_c4;
    window_read_c6 <= window_read_c4;
    due_c6 <= arrival_c4 & (~ll_c4 | view_c_empty_c5) & ~(map_bit_c5 & map_current_c5);
    rebase_c6 <= arrival_c4 & ~map_current_c5;
    pi_count_c6 <= pi_count_c4;
    group_c6 <= group_c4;
    p_c6 <= (~whole_write_c4 & slot_valid[5] & (flow_c10 == flow_c4)) ? p_out_c11 : p_c4;
    prev_c6 <= (~whole_write_c4 & slot_valid[4] & (flow_c8 == flow_c4)) ? prev_out_c9 : prev_c4;
    gain_sum_c6 <= {1'b0, alpha_c5} + {1'b0, beta_c5};
    target_term_c6 <= alpha_c5 * target_c5;
    beta_c6 <= beta_c5;
  end

  // c6: set the flow's bit, or start a new map when the interval moved on. The bits need no reset,
  // because the map is not live until the first arrival clears it
  assign map_update_c6 = phase_d & slot_valid[3] & (rebase_c6 | due_c6);

  for (genvar w = 0; w < 16; w++) begin : g_map
    assign map_set_c6[w] = due_c6 & (flow_c6[7:4] == 4'(w));
    assign map_load[w] = map_update_c6 & (rebase_c6 | map_set_c6[w]);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (map_load[w]),
      .test_enable (scan_mode),
      .gated_clk   (map_clk[w])
    );

    logic [15:0] word_q;

    always_ff @(posedge map_clk[w]) begin
      word_q <= (rebase_c6 ? 16'd0 : word_q) | (map_set_c6[w] ? (16'd1 << flow_c6[3:0]) : 16'd0);
    end

    assign map_q[w] = word_q;
  end

  // Forget the map after two boundaries, so a 4-bit interval count can't alias
  assign boundary = pi_count != pi_count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pi_count_q <= 4'd0;
      map_count_q <= 4'd0;
      map_live_q <= 1'b0;
      map_aged_q <= 1'b0;
    end else begin
      pi_count_q <= pi_count;
      if (map_update_c6 & rebase_c6) begin
        map_count_q <= pi_count_c6;
        map_live_q <= 1'b1;
        map_aged_q <= boundary;
      end else if (boundary) begin
        map_live_q <= map_live_q & ~map_aged_q;
        map_aged_q <= 1'b1;
      end
    end
  end

  // c7: snoop prev from c9 and p from c11
  always_ff @(posedge slot_clk[4]) begin
    flow_c8 <= flow_c6;
    ll_c8 <= ll_c6;
    write_c8 <= write_c6 | due_c6;
    whole_write_c8 <= whole_write_c6;
    window_read_c8 <= window_read_c6;
    due_c8 <= due_c6;
    group_c8 <= group_c6;
    p_c8 <= (~whole_write_c6 & slot_valid[5] & (flow_c10 == flow_c6)) ? p_out_c11 : p_c6;
    prev_c8 <= (~whole_write_c6 & slot_valid[4] & (flow_c8 == flow_c6)) ? prev_out_c9 : prev_c6;
    gain_sum_c8 <= gain_sum_c6;
    target_term_c8 <= target_term_c6;
    beta_c8 <= beta_c6;
  end

  // c8: ALPHA * TARGET + BETA * prev
  assign offset_load = phase_d & slot_valid[4] & due_c8;

  clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (offset_load),
    .test_enable (scan_mode),
    .gated_clk   (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    offset_c9 <= {1'b0, target_term_c8} + beta_c8 * prev_c8;
  end

  // c9: ALPHA * e + BETA * de = (ALPHA + BETA) * dc - offset, kept as two rows
  for (genvar i = 0; i < 10; i++) begin : g_error_row
    assign error_row_c9[i] = dc_c9[i] ? ({13'd0, gain_sum_c8} << i) : 22'd0;
  end

  // Subtract the offset as its complement plus one, the one entering through a free carry bit
  assign error_row_c9[10] = ~{3'd0, offset_c9};
  assign error_row_c9[11] = 22'd1;

  assign level1_a_c9 = carry_save(error_row_c9[0], error_row_c9[1], error_row_c9[2]);
  assign level1_b_c9 = carry_save(error_row_c9[3], error_row_c9[4], error_row_c9[5]);
  assign level1_c_c9 = carry_save(error_row_c9[6], error_row_c9[7], error_row_c9[8]);
  assign level1_d_c9 = carry_save(error_row_c9[9], error_row_c9[10], error_row_c9[11]);
  assign level2_a_c9 = carry_save(level1_a_c9[21:0], level1_a_c9[43:22], level1_b_c9[21:0]);
  assign level2_b_c9 = carry_save(level1_b_c9[43:22], level1_c_c9[21:0], level1_c_c9[43:22]);
  assign level2_c_c9 = carry_save(level1_d_c9[21:0], level1_d_c9[43:22], level2_a_c9[21:0]);
  assign level3_a_c9 = carry_save(level2_a_c9[43:22], level2_b_c9[21:0], level2_b_c9[43:22]);
  assign level3_b_c9 = carry_save(level2_c_c9[21:0], level2_c_c9[43:22], level3_a_c9[21:0]);
  assign level4_c9 = carry_save(level3_a_c9[43:22], level3_b_c9[21:0], level3_b_c9[43:22]);

  always_ff @(posedge slot_clk[5]) begin
    flow_c10 <= flow_c8;
    write_c10 <= write_c8;
    window_read_c10 <= window_read_c8;
    due_c10 <= due_c8;
    group_c10 <= group_c8;
    p_c10 <= (~whole_write_c8 & slot_valid[5] & (flow_c10 == flow_c8)) ? p_out_c11 : p_c8;
    prev_c10 <= prev_out_c9;
    error_sum_c10 <= level4_c9[21:0];
    error_carry_c10 <= level4_c9[43:22];
  end

  // c10: 16 * p plus the error sum, floored to p units and held in 0 to 65535
  assign p_sum_c10 = {2'b00, p_c10, 4'd0} + error_sum_c10 + error_carry_c10;
  assign p_clamped_c10 = p_sum_c10[21] ? 16'd0 : (p_sum_c10[20] ? 16'hFFFF : p_sum_c10[19:4]);
  assign p_load = phase_d & slot_valid[5];

  clock_gate u_p_gate (
    .clk         (clk),
    .enable      (p_load),
    .test_enable (scan_mode),
    .gated_clk   (p_clk)
  );

  always_ff @(posedge p_clk) begin
    p_out_c11 <= due_c10 ? p_clamped_c10 : p_c10;
  end

  assign pi_p_c11 = p_out_c11;

  // Return a window read in c11, when p and prev hold every earlier slot's update as an arrival's
  // would, and zero when idle because the top ORs every owner's data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_rvalid_c11 <= 1'b0;
      win_rdata_c11 <= 32'd0;
    end else begin
      win_rvalid_c11 <= phase_d & slot_valid[5] & window_read_c10;
      win_rdata_c11 <= (phase_d & slot_valid[5] & window_read_c10) ? {2'b00, prev_c10, group_c10, p_c10} : 32'd0;
    end
  end

  always_ff @(posedge slot_clk[6]) begin
    flow_c12 <= flow_c10;
    write_c12 <= write_c10;
    group_c12 <= group_c10;
    p_c12 <= p_out_c11;
    prev_c12 <= prev_c10;
  end

  always_ff @(posedge slot_clk[7]) begin
    flow_c14 <= flow_c12;
    write_c14 <= write_c12;
    group_c14 <= group_c12;
    p_c14 <= p_c12;
    prev_c14 <= prev_c12;
  end

endmodule
