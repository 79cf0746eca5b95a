// Queue state
module queue_state (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        phase_d,

  input  logic        op_valid_c1,
  input  logic [2:0]  op_kind_c1,
  input  logic [2:0]  op_mem_c1,
  input  logic [8:0]  op_index_c1,
  input  logic        op_malformed_c1,
  input  logic        qs_read_c1,

  input  logic        op_valid_c13,
  input  logic [2:0]  op_kind_c13,
  input  logic [2:0]  op_mem_c13,
  input  logic [8:0]  op_index_c13,
  input  logic [30:0] op_data_c13,
  input  logic        join_c13,
  input  logic [9:0]  alloc_index_c13,

  output logic [10:0] view_count_c5,
  output logic [23:0] view_bytes_c5,
  output logic        view_c_empty_c5,

  input  logic [7:0]  deq_flow_c1,
  output logic        deq_ne_l_c1,
  output logic        deq_ne_c_c1,
  input  logic        deq_pick_valid_c1,
  input  logic        deq_pick_ll_c1,

  output logic        head_valid_c3,
  output logic [9:0]  head_index_c3,
  output logic        head_takes_link_c3,
  output logic        link_valid_c14,
  output logic [9:0]  link_tail_c14,
  output logic        link_to_head_c5,
  input  logic [9:0]  desc_next_c5,
  input  logic [15:2] head_data_c5,

  output logic        win_rvalid_c4,
  output logic [31:0] win_rdata_c4
);

  localparam logic [2:0] KIND_ARRIVAL      = 3'd0;
  localparam logic [2:0] KIND_WINDOW_READ  = 3'd1;
  localparam logic [2:0] KIND_WINDOW_WRITE = 3'd2;

  // Word layout: QS1 bytes above the QS0 fields
  localparam int WORD_BITS = 55;
  localparam int HEAD      = 0;
  localparam int TAIL      = 10;
  localparam int COUNT     = 20;
  localparam int BYTES     = 31;

  localparam int RING_SIZE = 5;

  // Macro ports
  logic        qs0_p0_enable;
  logic        qs1_p0_enable;
  logic [8:0]  qs_p0_addr;
  logic        qs_p1_enable;
  logic [8:0]  qs_p1_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] qs0_rdata;
  logic [31:0] qs1_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WORD_BITS-1:0] read_word;

  // Non-empty map
  logic [511:0] nonempty;
  logic [15:0]  map_clk;

  // Write events: phase E from the c13 operation, phase D from the dequeue at c5
  logic                 e_valid;
  logic [8:0]           e_queue;
  logic [WORD_BITS-1:0] e_merged;
  logic [WORD_BITS-1:0] e_word;
  logic                 e_links;
  logic                 window_write0_c13;
  logic                 window_write1_c13;
  logic                 d_valid;
  logic [8:0]           d_queue;
  logic [WORD_BITS-1:0] d_merged;
  logic [WORD_BITS-1:0] d_word;
  logic [13:0]          d_length;
  logic                 last_e_valid;
  logic                 last_e_join;
  logic [8:0]           last_e_queue;
  logic [WORD_BITS-1:0] last_e_word;
  logic                 last_d_valid;
  logic [8:0]           last_d_queue;
  logic [WORD_BITS-1:0] last_d_word;
  logic                 last_e_clk;
  logic                 last_d_clk;

  // Operation in c2 and c3 of the enqueue pipeline
  logic                 young_active;
  logic                 young_arrival;
  logic                 young_read;
  logic                 young_write0;
  logic                 young_write1;
  logic                 young_high;
  logic [8:0]           young_queue;
  logic                 young_nonempty;
  logic                 young_got;
  logic [WORD_BITS-1:0] young_word;
  logic                 young_clk;
  logic                 op_reads_qs;
  logic [WORD_BITS-1:0] raw_pre;
  logic [WORD_BITS-1:0] view_pre;

  // Operations from c4 to c14
  logic [RING_SIZE-1:0] ring_select;
  logic                 next_active;
  logic                 next_arrival;
  logic                 next_write0;
  logic                 next_write1;
  logic                 ring_active  [RING_SIZE];
  logic                 ring_arrival [RING_SIZE];
  logic                 ring_write0  [RING_SIZE];
  logic                 ring_write1  [RING_SIZE];
  logic [WORD_BITS-1:0] ring_word    [RING_SIZE];
  logic [RING_SIZE-1:0] ring_clk;

  // AQM view
  logic [10:0] view_count_pre;
  logic [23:0] view_bytes_pre;
  logic        c_empty_c3;
  logic        view_hit;

  // Dequeue stage A (c2, c3)
  logic                 a_valid;
  logic [8:0]           a_queue;
  logic                 bypass_c3;
  logic                 bypass_one_c3;
  logic                 last_d_hit_c3;
  logic                 e_hit_c3;
  logic                 join_c3;
  logic                 link_same_c3;
  logic                 join_before;
  logic                 join_before_c3;
  logic [WORD_BITS-1:0] effective_word;
  logic [10:0]          count_c3;
  logic                 count_one_c3;
  logic [9:0]           head_c3;
  logic                 clear_c3;
  logic [8:0]           pick_queue;
  logic                 pick_hold;

  // Dequeue stage B (c4, c5)
  logic                 b_valid;
  logic [8:0]           b_queue;
  logic [WORD_BITS-1:0] b_base;
  logic [10:0]          b_count;
  logic [9:0]           b_head;
  logic                 b_clk;
  logic                 last_d_hit_c5;
  logic                 e_hit_c5;

  // Queue-state macros
  // The phase-D read follows the pick of this same cycle, so that the response leaves six cycles after
  // the request; the other addresses are flops behind the phase mux.
  assign qs_p1_enable = phase_d ? (deq_pick_valid_c1 & ~pick_hold) : qs_read_c1;
  assign qs_p1_addr   = phase_d ? pick_queue : op_index_c1;
  assign qs_p0_addr   = phase_d ? b_queue : op_index_c13;
  assign qs0_p0_enable = phase_d ? b_valid : (join_c13 | window_write0_c13);
  assign qs1_p0_enable = phase_d ? b_valid : (join_c13 | window_write1_c13);

  /* verilator lint_off PINCONNECTEMPTY */
  sram_512x32 u_qs0 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .p0_enable (qs0_p0_enable),
    .p0_write  (1'b1),
    .p0_mask   (4'hF),
    .p0_addr   (qs_p0_addr),
    .p0_wdata  (phase_d ? {1'b0, d_word[30:0]} : {1'b0, e_word[30:0]}),
    .p0_rdata  (),
    .p1_enable (qs_p1_enable),
    .p1_addr   (qs_p1_addr),
    .p1_rdata  (qs0_rdata)
  );

  sram_512x32 u_qs1 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .p0_enable (qs1_p0_enable),
    .p0_write  (1'b1),
    .p0_mask   (4'hF),
    .p0_addr   (qs_p0_addr),
    .p0_wdata  (phase_d ? {8'h00, d_word[54:31]} : {8'h00, e_word[54:31]}),
    .p0_rdata  (),
    .p1_enable (qs_p1_enable),
    .p1_addr   (qs_p1_addr),
    .p1_rdata  (qs1_rdata)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign read_word = {qs1_rdata[23:0], qs0_rdata[30:0]};

  // Non-empty map: joins set in phase E, dequeues clear in phase D
  // Every clock gate here is also open in reset, so that gated flops reset in simulation runs whose
  // reset never falls (flops start at zero); the asynchronous reset alone covers silicon.
  for (genvar word = 0; word < 16; word++) begin : g_map
    logic        update;
    logic [31:0] bits_q;

    assign update = phase_d ? (clear_c3 && (a_queue[8:5] == 4'(word)))
                            : (join_c13 && (op_index_c13[8:5] == 4'(word)));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (update || !rst_n),
      .test_enable (scan_mode),
      .gated_clk   (map_clk[word])
    );

    always_ff @(posedge map_clk[word] or negedge rst_n) begin
      if (!rst_n) begin
        bits_q <= 32'd0;
      end else if (phase_d) begin
        bits_q <= bits_q & ~(32'd1 << a_queue[4:0]);
      end else begin
        bits_q <= bits_q | (32'd1 << op_index_c13[4:0]);
      end
    end

    assign nonempty[word*32 +: 32] = bits_q;
  end

  // Phase-E event: join, dropped arrival (its word unchanged) or window write
  assign window_write0_c13 = op_valid_c13 && (op_kind_c13 == KIND_WINDOW_WRITE) && (op_mem_c13 == 3'd0);
  assign window_write1_c13 = op_valid_c13 && (op_kind_c13 == KIND_WINDOW_WRITE) && (op_mem_c13 == 3'd1);
  assign e_queue  = op_index_c13;
  assign e_valid  = !phase_d && next_active && (next_arrival || next_write0 || next_write1);
  assign e_links  = join_c13 && (e_merged[COUNT +: 11] != 11'd0);

  always_comb begin
    e_word = e_merged;
    if (join_c13) begin
      if (e_merged[COUNT +: 11] == 11'd0) begin
        e_word[HEAD +: 10]  = alloc_index_c13;
        e_word[TAIL +: 10]  = alloc_index_c13;
        e_word[COUNT +: 11] = 11'd1;
        e_word[BYTES +: 24] = {10'd0, op_data_c13[15:2]};
      end else begin
        e_word[TAIL +: 10]  = alloc_index_c13;
        e_word[COUNT +: 11] = e_merged[COUNT +: 11] + 11'd1;
        e_word[BYTES +: 24] = e_merged[BYTES +: 24] + {10'd0, op_data_c13[15:2]};
      end
    end else if (next_write0) begin
      e_word[30:0] = op_data_c13[30:0];
    end else if (next_write1) begin
      e_word[54:31] = op_data_c13[23:0];
    end
  end

  // Phase-D event: write-back of the dequeue at c5
  assign d_valid  = phase_d && b_valid;
  assign d_queue  = b_queue;
  assign d_length = head_data_c5[15:2];
  assign d_merged = e_hit_c5 ? last_e_word : (last_d_hit_c5 ? last_d_word : b_base);

  always_comb begin
    d_word              = d_merged;
    d_word[HEAD +: 10]  = desc_next_c5;
    d_word[COUNT +: 11] = d_merged[COUNT +: 11] - 11'd1;
    d_word[BYTES +: 24] = d_merged[BYTES +: 24] - {10'd0, d_length};
  end

  // Keep the newest event of each phase
  clock_gate u_last_e_gate (
    .clk         (clk),
    .enable      (e_valid),
    .test_enable (scan_mode),
    .gated_clk   (last_e_clk)
  );

  clock_gate u_last_d_gate (
    .clk         (clk),
    .enable      (d_valid),
    .test_enable (scan_mode),
    .gated_clk   (last_d_clk)
  );

  always_ff @(posedge last_e_clk) begin
    last_e_join  <= join_c13;
    last_e_queue <= e_queue;
    last_e_word  <= e_word;
  end

  always_ff @(posedge last_d_clk) begin
    last_d_queue <= d_queue;
    last_d_word  <= d_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_e_valid <= 1'b0;
      last_d_valid <= 1'b0;
    end else if (phase_d) begin
      last_d_valid <= d_valid;
    end else begin
      last_e_valid <= e_valid;
    end
  end

  // Take the c1 operation: its read, the map bit and a write of its queue in this cycle
  assign op_reads_qs = op_valid_c1
                    && (((op_kind_c1 == KIND_ARRIVAL) && !op_malformed_c1)
                        || (((op_kind_c1 == KIND_WINDOW_READ) || (op_kind_c1 == KIND_WINDOW_WRITE))
                            && (op_mem_c1[2:1] == 2'b00)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      young_active   <= 1'b0;
      young_arrival  <= 1'b0;
      young_read     <= 1'b0;
      young_write0   <= 1'b0;
      young_write1   <= 1'b0;
      young_high     <= 1'b0;
      young_queue    <= 9'd0;
      young_nonempty <= 1'b0;
      young_got      <= 1'b0;
    end else if (!phase_d) begin
      young_active   <= op_reads_qs;
      young_arrival  <= op_kind_c1 == KIND_ARRIVAL;
      young_read     <= op_kind_c1 == KIND_WINDOW_READ;
      young_write0   <= (op_kind_c1 == KIND_WINDOW_WRITE) && !op_mem_c1[0];
      young_write1   <= (op_kind_c1 == KIND_WINDOW_WRITE) && op_mem_c1[0];
      young_high     <= op_mem_c1[0];
      young_queue    <= op_index_c1;
      young_nonempty <= nonempty[op_index_c1];
      young_got      <= e_valid && (e_queue == op_index_c1);
    end else if (d_valid && (d_queue == young_queue)) begin
      young_got      <= 1'b1;
    end
  end

  // Gate the word's clock instead of using an enable flop, whose setup at ss is about 0.9 ns
  clock_gate u_young_gate (
    .clk         (clk),
    .enable      (!phase_d || (d_valid && (d_queue == young_queue))),
    .test_enable (scan_mode),
    .gated_clk   (young_clk)
  );

  always_ff @(posedge young_clk) begin
    young_word <= phase_d ? d_word : e_word;
  end

  // Word of the c3 operation; a queue that the map holds empty starts from zero
  assign raw_pre  = young_got ? young_word : read_word;
  assign view_pre = (young_got || young_nonempty) ? raw_pre : '0;

  // Ring of operations from c4 to c14; every write to their queue replaces their word
  // The entry of the c13 operation, which the young operation replaces, is kept one-hot, so that its
  // word is an AND-OR of the entries with no decode in front.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_select <= RING_SIZE'(2);
    end else if (!phase_d) begin
      ring_select <= {ring_select[RING_SIZE-2:0], ring_select[RING_SIZE-1]};
    end
  end

  always_comb begin
    e_merged     = '0;
    next_active  = 1'b0;
    next_arrival = 1'b0;
    next_write0  = 1'b0;
    next_write1  = 1'b0;
    for (int entry = 0; entry < RING_SIZE; entry++) begin
      e_merged     = e_merged | ({WORD_BITS{ring_select[entry]}} & ring_word[entry]);
      next_active  = next_active | (ring_select[entry] & ring_active[entry]);
      next_arrival = next_arrival | (ring_select[entry] & ring_arrival[entry]);
      next_write0  = next_write0 | (ring_select[entry] & ring_write0[entry]);
      next_write1  = next_write1 | (ring_select[entry] & ring_write1[entry]);
    end
  end

  for (genvar entry = 0; entry < RING_SIZE; entry++) begin : g_ring
    logic                 load;
    logic                 hit;
    logic                 active_q;
    logic                 arrival_q;
    logic                 write0_q;
    logic                 write1_q;
    logic [8:0]           queue_q;
    logic [WORD_BITS-1:0] word_q;

    assign load = !phase_d && ring_select[entry];
    assign hit  = active_q && (phase_d ? (d_valid && (d_queue == queue_q))
                                       : (e_valid && (e_queue == queue_q)));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load || hit || !rst_n),
      .test_enable (scan_mode),
      .gated_clk   (ring_clk[entry])
    );

    always_ff @(posedge ring_clk[entry] or negedge rst_n) begin
      if (!rst_n) begin
        active_q  <= 1'b0;
        arrival_q <= 1'b0;
        write0_q  <= 1'b0;
        write1_q  <= 1'b0;
        queue_q   <= 9'd0;
      end else if (load) begin
        active_q  <= young_active;
        arrival_q <= young_arrival;
        write0_q  <= young_write0;
        write1_q  <= young_write1;
        queue_q   <= young_queue;
      end
    end

    always_ff @(posedge ring_clk[entry]) begin
      if (load) begin
        if (e_valid && (e_queue == young_queue)) begin
          word_q <= e_word;
        end else begin
          word_q <= young_arrival ? view_pre : raw_pre;
        end
      end else begin
        word_q <= phase_d ? d_word : e_word;
      end
    end

    assign ring_active[entry]  = active_q;
    assign ring_arrival[entry] = arrival_q;
    assign ring_write0[entry]  = write0_q;
    assign ring_write1[entry]  = write1_q;
    assign ring_word[entry]    = word_q;
  end

  // Link the old tail at c14
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid_c14 <= 1'b0;
      link_tail_c14  <= 10'd0;
    end else if (!phase_d) begin
      link_valid_c14 <= e_links;
      link_tail_c14  <= e_merged[TAIL +: 10];
    end else begin
      link_valid_c14 <= 1'b0;
    end
  end

  // AQM view: writes through c2, then the dequeue write-back of c4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      view_count_pre  <= 11'd0;
      view_bytes_pre  <= 24'd0;
      view_hit        <= 1'b0;
      c_empty_c3      <= 1'b0;
      view_count_c5   <= 11'd0;
      view_bytes_c5   <= 24'd0;
      view_c_empty_c5 <= 1'b0;
    end else if (!phase_d) begin
      view_count_pre  <= view_pre[COUNT +: 11];
      view_bytes_pre  <= view_pre[BYTES +: 24];
      view_hit        <= b_valid && (b_queue == young_queue);
    end else begin
      c_empty_c3      <= !(nonempty[{op_index_c1[8:1], 1'b0}]
                           && !(clear_c3 && (a_queue == {op_index_c1[8:1], 1'b0})));
      view_count_c5   <= view_count_pre - {10'd0, view_hit};
      view_bytes_c5   <= view_bytes_pre - (view_hit ? {10'd0, d_length} : 24'd0);
      view_c_empty_c5 <= c_empty_c3;
    end
  end

  // Window read data in c4, zero otherwise
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_rvalid_c4 <= 1'b0;
      win_rdata_c4  <= 32'd0;
    end else if (!phase_d && young_active && young_read) begin
      win_rvalid_c4 <= 1'b1;
      win_rdata_c4  <= young_high ? {8'h00, raw_pre[BYTES +: 24]} : {1'b0, raw_pre[30:0]};
    end else begin
      win_rvalid_c4 <= 1'b0;
      win_rdata_c4  <= 32'd0;
    end
  end

  // Dequeue c1: pick correction and the QS read, held when the c5 write-back hits the queue
  assign pick_queue  = {deq_flow_c1, deq_pick_ll_c1};
  assign pick_hold   = b_valid && (b_queue == pick_queue);
  assign deq_ne_l_c1 = nonempty[{deq_flow_c1, 1'b1}] && !(clear_c3 && (a_queue == {deq_flow_c1, 1'b1}));
  assign deq_ne_c_c1 = nonempty[{deq_flow_c1, 1'b0}] && !(clear_c3 && (a_queue == {deq_flow_c1, 1'b0}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_queue <= 9'd0;
    end else if (phase_d) begin
      a_valid <= deq_pick_valid_c1;
      a_queue <= pick_queue;
    end
  end

  // Dequeue c2: compare the events and the previous dequeue with this queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass_c3     <= 1'b0;
      bypass_one_c3 <= 1'b0;
      last_d_hit_c3 <= 1'b0;
      e_hit_c3      <= 1'b0;
      join_c3       <= 1'b0;
      link_same_c3  <= 1'b0;
      join_before_c3 <= 1'b0;
    end else if (!phase_d) begin
      join_before_c3 <= join_before;
      bypass_c3     <= a_valid && b_valid && (b_queue == a_queue);
      bypass_one_c3 <= join_before ? (b_count == 11'd1) : (b_count == 11'd2);
      last_d_hit_c3 <= last_d_valid && (last_d_queue == a_queue);
      e_hit_c3      <= e_valid && (e_queue == a_queue);
      join_c3       <= join_c13 && (e_queue == a_queue);
      link_same_c3  <= e_links && (e_queue == a_queue);
    end
  end

  assign join_before = last_e_valid && last_e_join && (last_e_queue == a_queue);

  // Dequeue c3: count and head at the dequeue's own cycle, head read address
  // A link in this cycle targets this head exactly when it comes from a join into this queue and one
  // descriptor was left before that join, so the suppression needs no compare behind the head bypass.
  assign effective_word = last_d_hit_c3 ? last_d_word : read_word;
  assign count_c3       = bypass_c3 ? (b_count - 11'd1 + {10'd0, join_before_c3}) : effective_word[COUNT +: 11];
  assign count_one_c3   = bypass_c3 ? bypass_one_c3 : (effective_word[COUNT +: 11] == 11'd1);
  assign head_c3        = bypass_c3 ? desc_next_c5 : effective_word[HEAD +: 10];
  assign clear_c3       = phase_d && a_valid && count_one_c3 && !join_c3;

  assign head_valid_c3      = phase_d && a_valid;
  assign head_index_c3      = head_c3;
  assign head_takes_link_c3 = phase_d && a_valid && link_same_c3 && count_one_c3;

  // Dequeue stage B
  clock_gate u_b_gate (
    .clk         (clk),
    .enable      (phase_d && a_valid || !rst_n),
    .test_enable (scan_mode),
    .gated_clk   (b_clk)
  );

  always_ff @(posedge b_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_queue <= 9'd0;
      b_count <= 11'd0;
      b_head  <= 10'd0;
    end else begin
      b_queue <= a_queue;
      b_count <= count_c3;
      b_head  <= head_c3;
    end
  end

  always_ff @(posedge b_clk) begin
    b_base <= e_hit_c3 ? last_e_word : effective_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else if (phase_d) begin
      b_valid <= a_valid;
    end
  end

  // Dequeue c4: events that the write-back must merge, and a link from this head
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_d_hit_c5   <= 1'b0;
      e_hit_c5        <= 1'b0;
      link_to_head_c5 <= 1'b0;
    end else if (!phase_d) begin
      last_d_hit_c5   <= last_d_valid && (last_d_queue == b_queue);
      e_hit_c5        <= e_valid && (e_queue == b_queue);
      link_to_head_c5 <= b_valid && e_links && (e_merged[TAIL +: 10] == b_head);
    end else begin
      link_to_head_c5 <= 1'b0;
    end
  end

endmodule
