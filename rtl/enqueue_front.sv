// Enqueue front end
module enqueue_front (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        phase_d,
  input  logic        core_run,

  input  logic        enq_valid,
  output logic        enq_ready,
  input  logic [63:0] enq_desc,

  output logic        drop_valid,
  input  logic        drop_ready,
  output logic [23:0] drop_handle,

  input  logic        op_req,
  output logic        op_ack,
  input  logic [2:0]  op_kind,
  input  logic [2:0]  op_mem,
  input  logic [8:0]  op_index,
  input  logic [31:0] op_wdata,

  input  logic [5:0]  rate_epoch,
  input  logic [3:0]  pi_count,

  output logic        op_valid_c0,
  output logic [7:0]  op_flow_c0,
  output logic        op_valid_c1,
  output logic [2:0]  op_kind_c1,
  output logic [2:0]  op_mem_c1,
  output logic [7:0]  op_flow_c1,
  output logic        op_ll_c1,
  output logic [8:0]  op_index_c1,
  output logic [31:0] op_wdata_c1,
  output logic        op_malformed_c1,
  output logic [1:0]  op_ecn_c1,
  output logic [5:0]  op_epoch_c1,
  output logic [3:0]  op_pi_count_c1,
  output logic        qs_read_c1,
  output logic [3:0]  desc_read_c1,
  output logic [3:0]  desc_hold_c1,

  input  logic [9:0]  alloc_index_c13,
  input  logic        alloc_ok_c13,
  input  logic        dec_drop_c12,
  input  logic        dec_mark_c12,
  input  logic [3:0]  dec_group_c12,

  output logic        op_valid_c13,
  output logic [2:0]  op_kind_c13,
  output logic [2:0]  op_mem_c13,
  output logic [8:0]  op_index_c13,
  output logic [47:0] op_data_c13,
  output logic        join_c13,

  output logic        cnt_enq_valid,
  output logic [3:0]  cnt_enq_group,
  output logic        cnt_enq_joined,
  output logic        cnt_enq_marked,
  output logic        cnt_enq_dropped,
  output logic        cnt_format_drop
);

  localparam logic [2:0] KIND_ARRIVAL      = 3'd0;
  localparam logic [2:0] KIND_WINDOW_READ  = 3'd1;
  localparam logic [2:0] KIND_WINDOW_WRITE = 3'd2;
  localparam logic [2:0] KIND_INIT_WRITE   = 3'd4;

  localparam int RING_SIZE   = 7;
  localparam int FIFO_BUFFER = 15;

  // Slot ownership and acknowledge
  logic slot_open;
  logic take_op;
  logic accept_arrival;
  logic new_valid;

  // Incoming operation (cycle c0)
  logic [2:0]  new_kind;
  logic [2:0]  new_mem;
  logic [8:0]  new_index;
  logic [7:0]  new_flow;
  logic        new_ll;
  logic        new_malformed;
  logic [47:0] new_data;
  logic [31:0] new_wdata;
  logic        new_reads_qs;
  logic        new_reads_desc;
  logic [9:0]  new_desc_index;

  // Ring of operations in flight, one entry per slot
  logic [2:0]  slot;
  logic [2:0]  slot_next;
  logic [2:0]  slot_c12;
  logic        ring_valid     [RING_SIZE];
  logic [2:0]  ring_kind      [RING_SIZE];
  logic [2:0]  ring_mem       [RING_SIZE];
  logic [8:0]  ring_index     [RING_SIZE];
  logic        ring_malformed [RING_SIZE];
  logic [47:0] ring_data      [RING_SIZE];
  logic [RING_SIZE-1:0] ring_clk;

  // Operation in c12
  logic        c12_valid;
  logic [2:0]  c12_kind;
  logic [2:0]  c12_mem;
  logic [8:0]  c12_index;
  logic        c12_malformed;
  logic        c12_arrival;
  logic        c12_joins;
  logic        c12_writes_qs;
  logic        qs_hold;
  logic        desc_hold;

  // Decision held for c13
  logic       dec_mark_c13;
  logic [3:0] dec_group_c13;
  logic       malformed_c13;
  logic       drop_c13;
  logic       arrival_c13;

  // Undecided arrivals and drop FIFO
  logic [2:0]  undecided;
  logic        push;
  logic        pop;
  logic        out_free;
  logic        push_direct;
  logic        push_stored;
  logic [3:0]  fifo_count;
  logic [3:0]  fifo_read;
  logic [3:0]  fifo_write;
  logic [23:0] fifo_handle [FIFO_BUFFER];
  logic [FIFO_BUFFER-1:0] fifo_clk;
  logic [4:0]  fifo_occupancy;
  logic [5:0]  reserve_level;
  logic        reserve_ok;

  // Gated clocks of the stage registers
  logic c1_clk;
  logic c13_clk;

  // Open a slot to arrivals and register accesses only where deq_req_ready opens it too, so that
  // both ports start in the same slot after initialization; initialization writes need no open slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_open <= 1'b0;
    end else if (phase_d) begin
      slot_open <= core_run;
    end
  end

  // Take a waiting register operation in the next slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_op   <= 1'b0;
      enq_ready <= 1'b0;
    end else begin
      take_op   <= ~phase_d & op_req & (slot_open | (op_kind == KIND_INIT_WRITE));
      enq_ready <= ~phase_d & slot_open & ~op_req & reserve_ok;
    end
  end

  assign op_ack         = take_op;
  assign accept_arrival = enq_valid & enq_ready;
  assign new_valid      = accept_arrival | take_op;

  // Decode the incoming operation
  always_comb begin
    if (take_op) begin
      new_kind      = op_kind;
      new_mem       = op_mem;
      new_index     = op_index;
      new_flow      = op_index[7:0];
      new_ll        = 1'b0;
      new_malformed = 1'b0;
      new_data      = {16'h0000, op_wdata};
      new_wdata     = op_wdata;
    end else begin
      new_kind      = KIND_ARRIVAL;
      new_mem       = 3'd0;
      new_index     = {enq_desc[7:0], enq_desc[8]};
      new_flow      = enq_desc[7:0];
      new_ll        = enq_desc[8];
      new_malformed = (enq_desc[15:9] != 7'd0) || (enq_desc[31:18] == 14'd0);
      new_data      = enq_desc[63:16];
      new_wdata     = 32'h0000_0000;
    end
  end

  assign op_valid_c0 = new_valid;
  assign op_flow_c0  = new_flow;

  assign new_reads_qs   = ((new_kind == KIND_ARRIVAL) && !new_malformed)
                       || (((new_kind == KIND_WINDOW_READ) || (new_kind == KIND_WINDOW_WRITE))
                           && (new_mem[2:1] == 2'b00));
  assign new_reads_desc = (new_kind == KIND_WINDOW_READ) && (new_mem >= 3'd2) && (new_mem <= 3'd5);
  assign new_desc_index = {new_mem[2], new_index};

  // Register the operation for c1
  // Every clock gate is also open in reset, so that gated flops reset in simulation runs whose reset
  // never falls (flops start at zero); the asynchronous reset alone covers silicon.
  clock_gate u_c1_gate (
    .clk         (clk),
    .enable      (phase_d & new_valid | !rst_n),
    .test_enable (scan_mode),
    .gated_clk   (c1_clk)
  );

  always_ff @(posedge c1_clk or negedge rst_n) begin
    if (!rst_n) begin
      op_kind_c1      <= 3'd0;
      op_mem_c1       <= 3'd0;
      op_index_c1     <= 9'd0;
      op_flow_c1      <= 8'd0;
      op_ll_c1        <= 1'b0;
      op_malformed_c1 <= 1'b0;
    end else begin
      op_kind_c1      <= new_kind;
      op_mem_c1       <= new_mem;
      op_index_c1     <= new_index;
      op_flow_c1      <= new_flow;
      op_ll_c1        <= new_ll;
      op_malformed_c1 <= new_malformed;
    end
  end

  always_ff @(posedge c1_clk) begin
    op_wdata_c1 <= new_wdata;
    op_ecn_c1   <= new_data[1:0];
  end

  assign op_epoch_c1    = rate_epoch;
  assign op_pi_count_c1 = pi_count;

  // Advance the slot ring at the end of every phase-D cycle
  assign slot_next = (slot == 3'd6) ? 3'd0 : slot + 3'd1;
  assign slot_c12  = (slot >= 3'd5) ? slot - 3'd5 : slot + 3'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot        <= 3'd0;
      op_valid_c1 <= 1'b0;
    end else if (phase_d) begin
      slot        <= slot_next;
      op_valid_c1 <= new_valid;
    end
  end

  for (genvar entry = 0; entry < RING_SIZE; entry++) begin : g_ring
    clock_gate u_gate (
      .clk         (clk),
      .enable      (phase_d && (slot_next == 3'(entry)) || !rst_n),
      .test_enable (scan_mode),
      .gated_clk   (ring_clk[entry])
    );

    logic        valid_q;
    logic [2:0]  kind_q;
    logic [2:0]  mem_q;
    logic [8:0]  index_q;
    logic        malformed_q;
    logic [47:0] data_q;

    always_ff @(posedge ring_clk[entry] or negedge rst_n) begin
      if (!rst_n) begin
        valid_q     <= 1'b0;
        kind_q      <= 3'd0;
        mem_q       <= 3'd0;
        index_q     <= 9'd0;
        malformed_q <= 1'b0;
      end else begin
        valid_q     <= new_valid;
        kind_q      <= new_kind;
        mem_q       <= new_mem;
        index_q     <= new_index;
        malformed_q <= new_malformed;
      end
    end

    always_ff @(posedge ring_clk[entry]) begin
      data_q <= new_data;
    end

    assign ring_valid[entry]     = valid_q;
    assign ring_kind[entry]      = kind_q;
    assign ring_mem[entry]       = mem_q;
    assign ring_index[entry]     = index_q;
    assign ring_malformed[entry] = malformed_q;
    assign ring_data[entry]      = data_q;
  end

  // Look at the operation in c12, which writes its memories in c13
  assign c12_valid     = ring_valid[slot_c12];
  assign c12_kind      = ring_kind[slot_c12];
  assign c12_mem       = ring_mem[slot_c12];
  assign c12_index     = ring_index[slot_c12];
  assign c12_malformed = ring_malformed[slot_c12];
  assign c12_arrival   = c12_valid && (c12_kind == KIND_ARRIVAL);
  assign c12_joins     = c12_arrival && !c12_malformed && !dec_drop_c12 && alloc_ok_c13;
  assign c12_writes_qs = (c12_arrival && !c12_malformed)
                      || (c12_valid && (c12_kind == KIND_WINDOW_WRITE) && (c12_mem[2:1] == 2'b00));

  // Hold a port-1 read that meets a port-0 write of the same word; the owner forwards the write
  assign qs_hold   = c12_writes_qs && (c12_index == new_index);
  assign desc_hold = (c12_joins && (alloc_index_c13 == new_desc_index))
                  || (c12_valid && (c12_kind == KIND_WINDOW_WRITE) && (c12_mem == new_mem)
                      && (c12_index == new_index));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      qs_read_c1   <= 1'b0;
      desc_read_c1 <= 4'd0;
      desc_hold_c1 <= 4'd0;
    end else if (phase_d) begin
      qs_read_c1   <= new_valid && new_reads_qs && !qs_hold;
      for (int macro = 0; macro < 4; macro++) begin
        desc_read_c1[macro] <= new_valid && new_reads_desc && !desc_hold && (new_mem == 3'(macro + 2));
        desc_hold_c1[macro] <= new_valid && new_reads_desc && desc_hold && (new_mem == 3'(macro + 2));
      end
    end
  end

  // Move the c12 operation and its decision to c13
  clock_gate u_c13_gate (
    .clk         (clk),
    .enable      (phase_d & c12_valid | !rst_n),
    .test_enable (scan_mode),
    .gated_clk   (c13_clk)
  );

  always_ff @(posedge c13_clk or negedge rst_n) begin
    if (!rst_n) begin
      op_kind_c13   <= 3'd0;
      op_mem_c13    <= 3'd0;
      op_index_c13  <= 9'd0;
      malformed_c13 <= 1'b0;
      dec_mark_c13  <= 1'b0;
      dec_group_c13 <= 4'd0;
    end else begin
      op_kind_c13   <= c12_kind;
      op_mem_c13    <= c12_mem;
      op_index_c13  <= c12_index;
      malformed_c13 <= c12_malformed;
      dec_mark_c13  <= dec_mark_c12;
      dec_group_c13 <= dec_group_c12;
    end
  end

  // Apply the CE mark to the stored ECN field
  always_ff @(posedge c13_clk) begin
    op_data_c13[47:2] <= ring_data[slot_c12][47:2];
    op_data_c13[1:0]  <= (c12_arrival && dec_mark_c12) ? 2'b11 : ring_data[slot_c12][1:0];
  end

  // Valid, join and drop are pulses in c13
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid_c13 <= 1'b0;
      join_c13     <= 1'b0;
      drop_c13     <= 1'b0;
    end else if (phase_d) begin
      op_valid_c13 <= c12_valid;
      join_c13     <= c12_joins;
      drop_c13     <= c12_arrival && !c12_joins;
    end else begin
      op_valid_c13 <= 1'b0;
      join_c13     <= 1'b0;
      drop_c13     <= 1'b0;
    end
  end

  // Counter events
  assign arrival_c13     = op_valid_c13 && (op_kind_c13 == KIND_ARRIVAL);
  assign cnt_enq_valid   = arrival_c13;
  assign cnt_enq_group   = dec_group_c13;
  assign cnt_enq_joined  = join_c13;
  assign cnt_enq_marked  = join_c13 && dec_mark_c13;
  assign cnt_enq_dropped = drop_c13 && !malformed_c13;
  assign cnt_format_drop = arrival_c13 && malformed_c13;

  // Count accepted arrivals that have not reached their decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      undecided <= 3'd0;
    end else if (phase_d) begin
      undecided <= undecided + {2'b00, accept_arrival};
    end else begin
      undecided <= undecided - {2'b00, arrival_c13};
    end
  end

  // Drop FIFO: the output register is one of the sixteen entries
  assign push           = drop_c13;
  assign pop            = drop_valid && drop_ready;
  assign out_free       = !drop_valid || pop;
  assign push_direct    = push && out_free && (fifo_count == 4'd0);
  assign push_stored    = push && !push_direct;
  assign fifo_occupancy = {1'b0, fifo_count} + {4'd0, drop_valid};

  // Judge the reserve on the FIFO and the undecided arrivals as they stand after this edge
  // Judge it with and without a pop from registers alone, so that drop_ready only selects the result.
  assign reserve_level  = {1'b0, fifo_occupancy} + {3'd0, undecided} - {5'd0, join_c13};
  assign reserve_ok     = pop ? ((reserve_level - 6'd1) <= 6'd14) : (reserve_level <= 6'd14);

  for (genvar entry = 0; entry < FIFO_BUFFER; entry++) begin : g_fifo
    clock_gate u_gate (
      .clk         (clk),
      .enable      (push_stored && (fifo_write == 4'(entry))),
      .test_enable (scan_mode),
      .gated_clk   (fifo_clk[entry])
    );

    logic [23:0] handle_q;

    always_ff @(posedge fifo_clk[entry]) begin
      handle_q <= op_data_c13[39:16];
    end

    assign fifo_handle[entry] = handle_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_valid  <= 1'b0;
      drop_handle <= 24'd0;
      fifo_count  <= 4'd0;
      fifo_read   <= 4'd0;
      fifo_write  <= 4'd0;
    end else begin
      if (out_free) begin
        if (fifo_count != 4'd0) begin
          drop_valid  <= 1'b1;
          drop_handle <= fifo_handle[fifo_read];
          fifo_read   <= (fifo_read == 4'(FIFO_BUFFER - 1)) ? 4'd0 : fifo_read + 4'd1;
        end else if (push) begin
          drop_valid  <= 1'b1;
          drop_handle <= op_data_c13[39:16];
        end else begin
          drop_valid  <= 1'b0;
        end
      end

      // Store the pushed handle unless it went straight to the output
      if (push_stored) begin
        fifo_write <= (fifo_write == 4'(FIFO_BUFFER - 1)) ? 4'd0 : fifo_write + 4'd1;
      end

      fifo_count <= fifo_count + {3'd0, push_stored} - {3'd0, out_free && (fifo_count != 4'd0)};
    end
  end

endmodule
