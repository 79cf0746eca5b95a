// Dequeue front end
module dequeue_front (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         phase_d,
  input  logic         core_run,

  input  logic         deq_req_valid,
  output logic         deq_req_ready,
  input  logic [5:0]   deq_req_channel,
  input  logic [7:0]   deq_req_flow,

  output logic         deq_rsp_valid,
  output logic [5:0]   deq_rsp_tag,
  output logic         deq_rsp_empty,
  output logic [63:0]  deq_rsp_desc,

  input  logic [255:0] channel_group,
  input  logic [143:0] grp_weight,
  input  logic [15:0]  weight_write,
  input  logic [5:0]   rate_epoch,
  input  logic         pick_seed_write,
  input  logic [15:0]  seed_value,
  output logic [15:0]  pick_state,

  output logic [7:0]   deq_flow_c1,
  input  logic         deq_ne_l_c1,
  input  logic         deq_ne_c_c1,
  output logic         deq_pick_valid_c1,
  output logic         deq_pick_ll_c1,

  input  logic [47:0]  head_data_c5,

  output logic         deq_fold_valid,
  output logic [7:0]   deq_fold_flow,
  output logic [13:0]  deq_fold_len,
  output logic [5:0]   deq_fold_epoch,

  output logic         cnt_deq_valid,
  output logic [3:0]   cnt_deq_group,
  output logic         cnt_deq_empty
);

  localparam logic [15:0] PICK_TAPS  = 16'hB400;
  localparam logic [15:0] PICK_RESET = 16'hACE1;

  // Accept stage
  logic             accept;
  logic             deq_valid_c1;
  logic [5:0]       channel_c1;
  logic [15:0][3:0] candidate_group_c1;
  logic [3:0]       group_c1;
  logic             c1_clk;

  // Weighted pick
  logic [7:0]  draw_next;
  logic        prefer_written;
  logic [15:0] prefer_next;
  logic [15:0] prefer_group;
  logic        prefer_clk;
  logic        prefer_low_latency;
  logic        both_nonempty;

  // Stage registers, c2..c3 and c4..c5
  logic       valid_c2;
  logic [7:0] flow_c2;
  logic [5:0] channel_c2;
  logic [3:0] group_c2;
  logic       picked_c2;
  logic       ll_c2;
  logic [5:0] epoch_c2;
  logic       valid_c4;
  logic [7:0] flow_c4;
  logic [5:0] channel_c4;
  logic [3:0] group_c4;
  logic       picked_c4;
  logic       ll_c4;
  logic [5:0] epoch_c4;
  logic       c2_clk;
  logic       c4_clk;
  logic       response_clk;
  logic       response_c5;

  function automatic logic [15:0] pick_advance(input logic [15:0] state);
    logic [15:0] advanced;
    advanced = state;
    for (int step = 0; step < 8; step++) begin
      advanced = advanced[0] ? ((advanced >> 1) ^ PICK_TAPS) : (advanced >> 1);
    end
    pick_advance = advanced;
  endfunction

  // Offer a request slot in every phase-E cycle once the core runs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deq_req_ready <= 1'b0;
    end else begin
      deq_req_ready <= phase_d & core_run;
    end
  end

  assign accept = deq_req_valid & deq_req_ready;

  // Register the request
  // Every clock gate is also open in reset, so that gated flops reset in simulation runs whose reset
  // never falls (flops start at zero); the asynchronous reset alone covers silicon.
  clock_gate u_c1_gate (
    .clk         (clk),
    .enable      (accept | !rst_n),
    .test_enable (scan_mode),
    .gated_clk   (c1_clk)
  );

  // Look the group up in two steps, so that the channel port passes only one multiplexer level before
  // a flop. The low two channel bits select one group of every four channels at the acceptance edge,
  // from the map as it stands in c0, and the high four bits select among those sixteen in c1.
  always_ff @(posedge c1_clk or negedge rst_n) begin
    if (!rst_n) begin
      deq_flow_c1        <= 8'd0;
      channel_c1         <= 6'd0;
      candidate_group_c1 <= '0;
    end else begin
      deq_flow_c1 <= deq_req_flow;
      channel_c1  <= deq_req_channel;
      for (int quad = 0; quad < 16; quad++) begin
        candidate_group_c1[quad] <= channel_group[quad * 16 + deq_req_channel[1:0] * 4 +: 4];
      end
    end
  end

  assign group_c1 = candidate_group_c1[channel_c1[5:2]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deq_valid_c1 <= 1'b0;
    end else begin
      deq_valid_c1 <= accept;
    end
  end

  // Compare the draw with every group's weight at each phase-E edge, so that c1 only selects a
  // registered bit. Because c1 is a phase-D cycle, only a seed or weight write at that edge can change
  // the draw or a weight that c1 sees, and the compare takes both. A weight write's value is on
  // seed_value, which carries the data of every register write.
  assign draw_next      = pick_seed_write ? seed_value[7:0] : pick_state[7:0];
  assign prefer_written = {1'b0, draw_next} < seed_value[8:0];

  for (genvar group = 0; group < 16; group++) begin : g_prefer
    assign prefer_next[group] = weight_write[group] ? prefer_written
                                                    : ({1'b0, draw_next} < grp_weight[group * 9 +: 9]);
  end

  clock_gate u_prefer_gate (
    .clk         (clk),
    .enable      (!phase_d),
    .test_enable (scan_mode),
    .gated_clk   (prefer_clk)
  );

  always_ff @(posedge prefer_clk) begin
    prefer_group <= prefer_next;
  end

  // Pick the queue: L below the weight when both hold descriptors
  assign prefer_low_latency = prefer_group[group_c1];
  assign both_nonempty      = deq_valid_c1 & deq_ne_l_c1 & deq_ne_c_c1;
  assign deq_pick_valid_c1  = deq_valid_c1 & (deq_ne_l_c1 | deq_ne_c_c1);
  assign deq_pick_ll_c1     = deq_ne_l_c1 & (~deq_ne_c_c1 | prefer_low_latency);

  // Advance the pick sequence only on a weighted pick; a seed write wins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_state <= PICK_RESET;
    end else if (pick_seed_write) begin
      pick_state <= seed_value;
    end else if (both_nonempty) begin
      pick_state <= pick_advance(pick_state);
    end
  end

  // Carry the request to the response
  clock_gate u_c2_gate (
    .clk         (clk),
    .enable      (deq_valid_c1 | !rst_n),
    .test_enable (scan_mode),
    .gated_clk   (c2_clk)
  );

  always_ff @(posedge c2_clk or negedge rst_n) begin
    if (!rst_n) begin
      flow_c2    <= 8'd0;
      channel_c2 <= 6'd0;
      group_c2   <= 4'd0;
      picked_c2  <= 1'b0;
      ll_c2      <= 1'b0;
      epoch_c2   <= 6'd0;
    end else begin
      flow_c2    <= deq_flow_c1;
      channel_c2 <= channel_c1;
      group_c2   <= group_c1;
      picked_c2  <= deq_pick_valid_c1;
      ll_c2      <= deq_pick_ll_c1;
      epoch_c2   <= rate_epoch;
    end
  end

  clock_gate u_c4_gate (
    .clk         (clk),
    .enable      (phase_d & valid_c2 | !rst_n),
    .test_enable (scan_mode),
    .gated_clk   (c4_clk)
  );

  always_ff @(posedge c4_clk or negedge rst_n) begin
    if (!rst_n) begin
      flow_c4    <= 8'd0;
      channel_c4 <= 6'd0;
      group_c4   <= 4'd0;
      picked_c4  <= 1'b0;
      ll_c4      <= 1'b0;
      epoch_c4   <= 6'd0;
    end else begin
      flow_c4    <= flow_c2;
      channel_c4 <= channel_c2;
      group_c4   <= group_c2;
      picked_c4  <= picked_c2;
      ll_c4      <= ll_c2;
      epoch_c4   <= epoch_c2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_c2 <= 1'b0;
      valid_c4 <= 1'b0;
    end else if (phase_d) begin
      valid_c2 <= deq_valid_c1;
      valid_c4 <= valid_c2;
    end
  end

  // Respond in c5; the outputs hold between responses
  assign response_c5 = phase_d & valid_c4;

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_c5 | !rst_n),
    .test_enable (scan_mode),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      deq_rsp_tag   <= 6'd0;
      deq_rsp_empty <= 1'b0;
      deq_rsp_desc  <= 64'd0;
    end else begin
      deq_rsp_tag   <= channel_c4;
      deq_rsp_empty <= ~picked_c4;
      deq_rsp_desc  <= picked_c4 ? {head_data_c5, 7'd0, ll_c4, flow_c4} : {56'd0, flow_c4};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deq_rsp_valid <= 1'b0;
    end else begin
      deq_rsp_valid <= response_c5;
    end
  end

  // Report the response to the drain rate and the counters
  assign deq_fold_valid = response_c5 & picked_c4;
  assign deq_fold_flow  = flow_c4;
  assign deq_fold_len   = head_data_c5[15:2];
  assign deq_fold_epoch = epoch_c4;
  assign cnt_deq_valid  = response_c5;
  assign cnt_deq_group  = group_c4;
  assign cnt_deq_empty  = ~picked_c4;

endmodule
