// AQM decision
module aqm_decide (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_mode,
  input  logic           phase_d,
  input  logic           op_valid_c1,
  input  logic [2:0]     op_kind_c1,
  input  logic           op_ll_c1,
  input  logic           op_malformed_c1,
  input  logic [1:0]     op_ecn_c1,
  input  logic           aqm_seed_write,
  input  logic [31:0]    seed_value,
  output logic [31:0]    aqm_state,
  input  logic [12:0]    rate_c4,
  input  logic [3:0]     fs1_group_c4,
  input  logic [10:0]    view_count_c5,
  input  logic [23:0]    view_bytes_c5,
  output logic [9:0]     pi_dc_c9,
  input  logic [15:0]    pi_p_c11,
  input  logic [4:0]     rate_log2,
  input  logic [3:0]     rate_shift,
  input  logic [16*13-1:0] grp_floor,
  input  logic [16*11-1:0] grp_limit,
  input  logic [16*16-1:0] grp_ramp_min,
  input  logic [16*4-1:0]  grp_ramp_log2,
  input  logic [16*4-1:0]  grp_k,
  output logic           dec_drop_c12,
  output logic           dec_mark_c12,
  output logic [3:0]     dec_group_c12
);

  // Slot n holds an arrival in cycles c(2n) and c(2n+1) and loads at the end of c(2n-1)
  localparam int SLOTS = 5;

  // Product bits added in c6, after the carry-save rows
  localparam int LOW_BITS = 12;
  localparam int HIGH_BITS = 37 - LOW_BITS;

  // Reciprocal table, floor(131072 / (32 + m))
  function automatic logic [12:0] reciprocal(input logic [4:0] mantissa);
    case (mantissa)
      5'd0:    reciprocal = 13'd4096;
      5'd1:    reciprocal = 13'd3971;
      5'd2:    reciprocal = 13'd3855;
      5'd3:    reciprocal = 13'd3744;
      5'd4:    reciprocal = 13'd3640;
      5'd5:    reciprocal = 13'd3542;
      5'd6:    reciprocal = 13'd3449;
      5'd7:    reciprocal = 13'd3360;
      5'd8:    reciprocal = 13'd3276;
      5'd9:    reciprocal = 13'd3196;
      5'd10:   reciprocal = 13'd3120;
      5'd11:   reciprocal = 13'd3048;
      5'd12:   reciprocal = 13'd2978;
      5'd13:   reciprocal = 13'd2912;
      5'd14:   reciprocal = 13'd2849;
      5'd15:   reciprocal = 13'd2788;
      5'd16:   reciprocal = 13'd2730;
      5'd17:   reciprocal = 13'd2674;
      5'd18:   reciprocal = 13'd2621;
      5'd19:   reciprocal = 13'd2570;
      5'd20:   reciprocal = 13'd2520;
      5'd21:   reciprocal = 13'd2473;
      5'd22:   reciprocal = 13'd2427;
      5'd23:   reciprocal = 13'd2383;
      5'd24:   reciprocal = 13'd2340;
      5'd25:   reciprocal = 13'd2299;
      5'd26:   reciprocal = 13'd2259;
      5'd27:   reciprocal = 13'd2221;
      5'd28:   reciprocal = 13'd2184;
      5'd29:   reciprocal = 13'd2148;
      5'd30:   reciprocal = 13'd2114;
      default: reciprocal = 13'd2080;
    endcase
  endfunction

  // Position of the leading one
  function automatic logic [3:0] leading_one(input logic [12:0] value);
    leading_one = 4'd0;
    for (int i = 0; i < 13; i++) begin
      if (value[i]) begin
        leading_one = 4'(i);
      end
    end
  endfunction

  // Carry-save adder, sum in the low half and shifted carry in the high half
  function automatic logic [2*37-1:0] carry_save(input logic [36:0] a, input logic [36:0] b, input logic [36:0] c);
    logic [36:0] sum;
    logic [36:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    carry_save = {carry, sum};
  endfunction

  localparam logic [31:0] TAPS = 32'h8020_0003;

  // Transfer matrix of 32 sequence steps, row j holds the state bits that feed bit j
  function automatic logic [32*32-1:0] advance_matrix();
    logic [32*32-1:0] rows;
    logic [31:0]      shifted_out;
    for (int j = 0; j < 32; j++) begin
      rows[j*32 +: 32] = 32'd1 << j;
    end
    for (int step = 0; step < 32; step++) begin
      shifted_out = rows[31:0];
      for (int j = 0; j < 31; j++) begin
        rows[j*32 +: 32] = rows[(j+1)*32 +: 32] ^ (TAPS[j] ? shifted_out : 32'd0);
      end
      rows[31*32 +: 32] = TAPS[31] ? shifted_out : 32'd0;
    end
    advance_matrix = rows;
  endfunction

  localparam logic [32*32-1:0] ADVANCE = advance_matrix();

  logic              arrival_c1;
  logic              decide_c1;
  logic [15:0]       r1_c1;
  logic [15:0]       r2_c1;
  logic              state_enable;
  logic              state_clk;
  logic [31:0]       state_q;
  logic [31:0]       state_next;
  logic [SLOTS:1]    slot_valid;
  logic [SLOTS:1]    slot_load;
  logic [SLOTS:1]    slot_clk;
  logic              ll_c2;
  logic [1:0]        ecn_c2;
  logic [15:0]       draw_c2;
  logic              ll_c4;
  logic [1:0]        ecn_c4;
  logic [15:0]       draw_c4;
  logic              ll_c6;
  logic [1:0]        ecn_c6;
  logic [15:0]       draw_c6;
  logic              ll_c8;
  logic [1:0]        ecn_c8;
  logic [15:0]       draw_c8;
  logic              ll_c10;
  logic [1:0]        ecn_c10;
  logic [15:0]       draw_c10;

  logic              rate_load;
  logic              rate_clk;
  logic [12:0]       floor_c4;
  logic [12:0]       rate_max_c4;
  logic [12:0]       rate_floor_c5;

  logic [3:0]        lead_c5;
  logic [4:0]        mantissa_c5;
  logic [5:0]        amount_c5;
  logic [3:0]        group_c6;
  logic [12:0]       recip_c6;
  logic [5:0]        amount_c6;
  logic [23:0]       bytes_c6;
  logic              limit_hit_c6;
  logic [15:0]       ramp_min_c6;
  logic [3:0]        ramp_log2_c6;
  logic [3:0]        k_c6;

  logic [12:0][36:0] partial_c6;
  logic [2*37-1:0]   level1_a_c6;
  logic [2*37-1:0]   level1_b_c6;
  logic [2*37-1:0]   level1_c_c6;
  logic [2*37-1:0]   level1_d_c6;
  logic [2*37-1:0]   level2_a_c6;
  logic [2*37-1:0]   level2_b_c6;
  logic [2*37-1:0]   level2_c_c6;
  logic [2*37-1:0]   level3_a_c6;
  logic [2*37-1:0]   level3_b_c6;
  logic [2*37-1:0]   level4_c6;
  logic [2*37-1:0]   level5_c6;
  logic [LOW_BITS:0] product_low_c6;
  logic              product_load;
  logic              product_clk;
  logic [HIGH_BITS-1:0] product_sum_c7;
  logic [HIGH_BITS-1:0] product_carry_c7;
  logic [LOW_BITS-1:0]  product_low_c7;
  logic              product_low_carry_c7;
  logic [HIGH_BITS-1:0] product_high_c7;

  logic [3:0]        group_c8;
  logic [36:0]       product_c8;
  logic [5:0]        amount_c8;
  logic              limit_hit_c8;
  logic [15:0]       ramp_min_c8;
  logic [3:0]        ramp_log2_c8;
  logic [3:0]        k_c8;

  logic              delay_load;
  logic              delay_clk;
  logic [56:0]       scaled_c8;
  logic [23:0]       delay_c9;

  logic [3:0]        group_c10;
  logic              below_c10;
  logic [23:0]       excess_c10;
  logic              limit_hit_c10;
  logic [3:0]        ramp_log2_c10;
  logic [3:0]        k_c10;

  logic              ramp_load;
  logic              ramp_clk;
  logic              over_c10;
  logic [15:0]       ramp_step_c10;
  logic [15:0]       ramp_c10;
  logic [15:0]       r1_c10;
  logic              below_ramp_c11;
  logic [17:0]       threshold_c11;

  logic              decide_c11;
  logic [15:0]       draw_c11;
  logic [19:0]       coupled_c11;
  logic              hit_low_c11;
  logic              hit_classic_c11;
  logic              hit_c11;

  // Sequence state, one advance per accepted arrival
  assign arrival_c1 = op_valid_c1 & ~phase_d & (op_kind_c1 == 3'd0);
  assign decide_c1 = arrival_c1 & ~op_malformed_c1;
  // Clock the state in reset too, so its reset acts even without a reset edge
  assign state_enable = aqm_seed_write | arrival_c1 | ~rst_n;

  // Build each advanced bit as one balanced parity tree
  for (genvar j = 0; j < 32; j++) begin : g_advance
    assign state_next[j] = ^(state_q & ADVANCE[j*32 +: 32]);
  end

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_enable),
    .test_enable (scan_mode),
    .gated_clk   (state_clk)
  );

  // Let a seed write win over an advance in the same cycle
  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= 32'd1;
    end else if (aqm_seed_write) begin
      state_q <= seed_value;
    end else begin
      state_q <= state_next;
    end
  end

  assign aqm_state = state_q;

  // Slot valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else if (!phase_d) begin
      slot_valid <= {slot_valid[SLOTS-1:1], decide_c1};
    end
  end

  assign slot_load = {slot_valid[SLOTS-1:1], decide_c1} & {SLOTS{~phase_d}};

  for (genvar n = 1; n <= SLOTS; n++) begin : g_slot_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_load[n]),
      .test_enable (scan_mode),
      .gated_clk   (slot_clk[n])
    );
  end

  // Keep one draw per arrival: r1 for an L arrival, and for a C arrival max(r1, r2), which is below p
  // exactly when both are
  assign r1_c1 = state_q[15:0];
  assign r2_c1 = state_q[31:16];

  always_ff @(posedge slot_clk[1]) begin
    ll_c2 <= op_ll_c1;
    ecn_c2 <= op_ecn_c1;
    draw_c2 <= (op_ll_c1 | (r1_c1 > r2_c1)) ? r1_c1 : r2_c1;
  end

  always_ff @(posedge slot_clk[2]) begin
    ll_c4 <= ll_c2;
    ecn_c4 <= ecn_c2;
    draw_c4 <= draw_c2;
  end

  // c4: rate floor
  assign floor_c4 = grp_floor[fs1_group_c4*13 +: 13];
  assign rate_max_c4 = (rate_c4 > floor_c4) ? rate_c4 : floor_c4;
  assign rate_load = phase_d & slot_valid[2];

  clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (rate_load),
    .test_enable (scan_mode),
    .gated_clk   (rate_clk)
  );

  always_ff @(posedge rate_clk) begin
    rate_floor_c5 <= (rate_max_c4 == 13'd0) ? 13'd1 : rate_max_c4;
  end

  // c5: leading one, reciprocal, shift amount and queue limit
  assign lead_c5 = leading_one(rate_floor_c5);
  assign mantissa_c5 = 5'((rate_floor_c5 << (4'd12 - lead_c5)) >> 7);
  assign amount_c5 = 6'(7'd31 + {3'd0, lead_c5} + {3'd0, rate_shift} - {2'd0, rate_log2});

  always_ff @(posedge slot_clk[3]) begin
    ll_c6 <= ll_c4;
    ecn_c6 <= ecn_c4;
    draw_c6 <= draw_c4;
    group_c6 <= fs1_group_c4;
    recip_c6 <= reciprocal(mantissa_c5);
    amount_c6 <= amount_c5;
    bytes_c6 <= view_bytes_c5;
    limit_hit_c6 <= view_count_c5 >= grp_limit[fs1_group_c4*11 +: 11];
    ramp_min_c6 <= grp_ramp_min[fs1_group_c4*16 +: 16];
    ramp_log2_c6 <= grp_ramp_log2[fs1_group_c4*4 +: 4];
    k_c6 <= grp_k[fs1_group_c4*4 +: 4];
  end

  // c6: backlog times reciprocal, reduced to two rows
  for (genvar i = 0; i < 13; i++) begin : g_partial
    assign partial_c6[i] = recip_c6[i] ? ({13'd0, bytes_c6} << i) : 37'd0;
  end

  assign level1_a_c6 = carry_save(partial_c6[0], partial_c6[1], partial_c6[2]);
  assign level1_b_c6 = carry_save(partial_c6[3], partial_c6[4], partial_c6[5]);
  assign level1_c_c6 = carry_save(partial_c6[6], partial_c6[7], partial_c6[8]);
  assign level1_d_c6 = carry_save(partial_c6[9], partial_c6[10], partial_c6[11]);
  assign level2_a_c6 = carry_save(level1_a_c6[36:0], level1_a_c6[73:37], level1_b_c6[36:0]);
  assign level2_b_c6 = carry_save(level1_b_c6[73:37], level1_c_c6[36:0], level1_c_c6[73:37]);
  assign level2_c_c6 = carry_save(level1_d_c6[36:0], level1_d_c6[73:37], partial_c6[12]);
  assign level3_a_c6 = carry_save(level2_a_c6[36:0], level2_a_c6[73:37], level2_b_c6[36:0]);
  assign level3_b_c6 = carry_save(level2_b_c6[73:37], level2_c_c6[36:0], level2_c_c6[73:37]);
  assign level4_c6 = carry_save(level3_a_c6[36:0], level3_a_c6[73:37], level3_b_c6[36:0]);
  assign level5_c6 = carry_save(level4_c6[36:0], level4_c6[73:37], level3_b_c6[73:37]);

  // Add the low bits of the two rows here, where the carry-save tree leaves time
  assign product_low_c6 = {1'b0, level5_c6[LOW_BITS-1:0]} + {1'b0, level5_c6[37 +: LOW_BITS]};
  assign product_load = phase_d & slot_valid[3];

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_load),
    .test_enable (scan_mode),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_sum_c7 <= level5_c6[36:LOW_BITS];
    product_carry_c7 <= level5_c6[73:37 + LOW_BITS];
    product_low_c7 <= product_low_c6[LOW_BITS-1:0];
    product_low_carry_c7 <= product_low_c6[LOW_BITS];
  end

  // c7: resolve the product
  assign product_high_c7 = product_sum_c7 + product_carry_c7 + HIGH_BITS'(product_low_carry_c7);

  always_ff @(posedge slot_clk[4]) begin
    ll_c8 <= ll_c6;
    ecn_c8 <= ecn_c6;
    draw_c8 <= draw_c6;
    group_c8 <= group_c6;
    product_c8 <= {product_high_c7, product_low_c7};
    amount_c8 <= amount_c6;
    limit_hit_c8 <= limit_hit_c6;
    ramp_min_c8 <= ramp_min_c6;
    ramp_log2_c8 <= ramp_log2_c6;
    k_c8 <= k_c6;
  end

  // c8: scale to ticks and saturate, also in PI units
  assign scaled_c8 = {product_c8, 20'd0} >> amount_c8;
  assign delay_load = phase_d & slot_valid[4];

  clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (delay_load),
    .test_enable (scan_mode),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    delay_c9 <= (|scaled_c8[56:24]) ? 24'hFF_FFFF : scaled_c8[23:0];
    pi_dc_c9 <= (|scaled_c8[56:18]) ? 10'h3FF : scaled_c8[17:8];
  end

  // c9: delay against the ramp start
  always_ff @(posedge slot_clk[5]) begin
    ll_c10 <= ll_c8;
    ecn_c10 <= ecn_c8;
    draw_c10 <= draw_c8;
    group_c10 <= group_c8;
    below_c10 <= delay_c9 < {8'd0, ramp_min_c8};
    excess_c10 <= delay_c9 - {8'd0, ramp_min_c8};
    limit_hit_c10 <= limit_hit_c8;
    ramp_log2_c10 <= ramp_log2_c8;
    k_c10 <= k_c8;
  end

  // c10: ramp and the low-latency draw against it
  assign over_c10 = |(excess_c10 >> ramp_log2_c10);
  assign ramp_step_c10 = excess_c10[15:0] << (5'd16 - {1'b0, ramp_log2_c10});
  assign ramp_c10 = below_c10 ? 16'd0 : (over_c10 ? 16'hFFFF : ramp_step_c10);
  assign r1_c10 = draw_c10;
  assign ramp_load = phase_d & slot_valid[5];

  clock_gate u_ramp_gate (
    .clk         (clk),
    .enable      (ramp_load),
    .test_enable (scan_mode),
    .gated_clk   (ramp_clk)
  );

  // Keep 2 * r1 + 2 for the coupled draw, whose bit 17 is set only for r1 = 65535
  always_ff @(posedge ramp_clk) begin
    below_ramp_c11 <= r1_c10 < ramp_c10;
    threshold_c11 <= {1'b0, r1_c10, 1'b0} + 18'd2;
  end

  // c11: draws and decision
  assign decide_c11 = ~phase_d & slot_valid[5];
  assign draw_c11 = draw_c10;
  assign coupled_c11 = pi_p_c11 * k_c10;
  assign hit_low_c11 = below_ramp_c11 | (~threshold_c11[17] & (coupled_c11 >= {3'd0, threshold_c11[16:0]}));
  assign hit_classic_c11 = draw_c11 < pi_p_c11;
  assign hit_c11 = ll_c10 ? hit_low_c11 : hit_classic_c11;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_drop_c12 <= 1'b0;
      dec_mark_c12 <= 1'b0;
      dec_group_c12 <= 4'd0;
    end else begin
      dec_drop_c12 <= decide_c11 & (limit_hit_c10 | (hit_c11 & (ecn_c10 == 2'b00)));
      dec_mark_c12 <= decide_c11 & ~limit_hit_c10 & hit_c11 & (ecn_c10 != 2'b00);
      dec_group_c12 <= decide_c11 ? group_c10 : 4'd0;
    end
  end

endmodule
