// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int WINDOW = 256;
  localparam int SHIFT_PERIOD = 40;
  localparam int PROGRESS_STEP = 256;

  // Ports
  logic        core_clk = 1'b0;
  logic        hclk = 1'b0;
  logic [7:0]  scan_in = 8'hxx;
  wire  [7:0]  scan_out;
  wire         enq_ready;
  wire         drop_valid;
  wire  [23:0] drop_handle;
  wire         deq_req_ready;
  wire         deq_rsp_valid;
  wire  [5:0]  deq_rsp_tag;
  wire         deq_rsp_empty;
  wire  [63:0] deq_rsp_desc;
  wire         ahb_readyout;
  wire         ahb_resp;
  wire  [31:0] ahb_rdata;

  // Hold the scan controls and resets for shifting
  // scan_mode opens the clock gates and takes the resets from the ports,
  // which stay high, and scan_en puts every flip-flop on its chain.
  heather_aqm dut (
    .core_clk        (core_clk),
    .core_rst_n      (1'b1),
    .hclk            (hclk),
    .hresetn         (1'b1),
    .enq_valid       (1'b0),
    .enq_ready       (enq_ready),
    .enq_desc        (64'd0),
    .drop_valid      (drop_valid),
    .drop_ready      (1'b0),
    .drop_handle     (drop_handle),
    .deq_req_valid   (1'b0),
    .deq_req_ready   (deq_req_ready),
    .deq_req_channel (6'd0),
    .deq_req_flow    (8'd0),
    .deq_rsp_valid   (deq_rsp_valid),
    .deq_rsp_tag     (deq_rsp_tag),
    .deq_rsp_empty   (deq_rsp_empty),
    .deq_rsp_desc    (deq_rsp_desc),
    .ts_count        (32'd0),
    .ahb_sel         (1'b0),
    .ahb_addr        (16'd0),
    .ahb_trans       (2'd0),
    .ahb_write       (1'b0),
    .ahb_size        (3'd0),
    .ahb_wdata       (32'd0),
    .ahb_ready       (1'b1),
    .ahb_readyout    (ahb_readyout),
    .ahb_resp        (ahb_resp),
    .ahb_rdata       (ahb_rdata),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_mode       (1'b1),
    .scan_out        (scan_out)
  );

  // Shift clocks, 25 MHz
  // hclk runs a quarter period behind core_clk, so that no chain can rely
  // on the two asynchronous clocks being in phase.
  always #(SHIFT_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(SHIFT_PERIOD / 4);
    forever #(SHIFT_PERIOD / 2) hclk = ~hclk;
  end

  // Chain list and results
  int   chain_length [CHAINS];
  logic chain_on_hclk [CHAINS];
  logic chain_listed [CHAINS];
  logic pattern [CHAINS][MAX_LENGTH + WINDOW];
  int   arrival [CHAINS];
  int   mismatches [CHAINS];
  int   first_mismatch [CHAINS];
  logic chain_done [CHAINS];
  logic list_ready = 1'b0;
  int   core_shifts = 0;
  int   hclk_shifts = 0;

  // Read the chain list
  initial begin : read_list
    string  list_path;
    int     list_file;
    int     fields;
    int     index;
    int     length;
    int     line_number;
    int     listed;
    int     seed;
    reg [8*2048-1:0] line;
    reg [8*64-1:0]   word;
    reg [8*64-1:0]   clock_name;

    if (!$value$plusargs("chains=%s", list_path)) begin
      $display("scan_shift: FAIL cannot run: no +chains=FILE given");
      $fatal(1);
    end
    list_file = $fopen(list_path, "r");
    if (list_file == 0) begin
      $display("scan_shift: FAIL cannot run: chain list %0s not readable", list_path);
      $fatal(1);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_listed[chain] = 1'b0;
      chain_on_hclk[chain] = 1'b0;
      chain_length[chain] = 0;
      chain_done[chain] = 1'b0;
      arrival[chain] = -1;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    line_number = 0;
    listed = 0;
    while ($fgets(line, list_file) > 0) begin
      line_number++;
      if ($sscanf(line, "%s", word) < 1) begin
        continue;
      end
      fields = $sscanf(line, "%d %s %d", index, clock_name, length);
      if (fields != 3 || index < 0 || index >= CHAINS || length < 1 || length > MAX_LENGTH
          || (clock_name != "core_clk" && clock_name != "hclk") || chain_listed[index]) begin
        $display("scan_shift: FAIL chain list line %0d not understood: %0s", line_number, line);
        $fatal(1);
      end
      chain_listed[index] = 1'b1;
      chain_on_hclk[index] = (clock_name == "hclk");
      chain_length[index] = length;
      listed++;
    end
    $fclose(list_file);
    if (listed != CHAINS) begin
      $display("scan_shift: FAIL chain list has %0d chains, %0d expected", listed, CHAINS);
      $fatal(1);
    end

    // Fill each chain's pattern from its own seed
    for (int chain = 0; chain < CHAINS; chain++) begin
      seed = 32'h5ca1_ab1e + chain;
      for (int shift = 0; shift < MAX_LENGTH + WINDOW; shift++) begin
        pattern[chain][shift] = $random(seed) & 1;
      end
      $display("scan_shift: chain %0d on %0s, %0d flip-flops listed", chain,
               chain_on_hclk[chain] ? "hclk" : "core_clk", chain_length[chain]);
    end
    list_ready = 1'b1;
  end

  // Shift each chain
  // scan_in stays unknown until a chain's first shift, so the first known
  // bit at scan_out shows the number of shifts the chain really takes.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire shift_clock = chain_on_hclk[chain] ? hclk : core_clk;

    initial begin : shift_chain
      int length;
      wait (list_ready);
      length = chain_length[chain];
      for (int shift = 0; shift < length + WINDOW; shift++) begin
        @(negedge shift_clock);
        if (arrival[chain] < 0 && scan_out[chain] !== 1'bx) begin
          arrival[chain] = shift;
        end
        if (shift >= length && scan_out[chain] !== pattern[chain][shift - length]) begin
          mismatches[chain]++;
          if (first_mismatch[chain] < 0) begin
            first_mismatch[chain] = shift;
          end
        end
        scan_in[chain] = pattern[chain][shift];
      end
      chain_done[chain] = 1'b1;
    end
  end

  // Report progress
  always @(negedge core_clk) begin
    if (list_ready) begin
      core_shifts++;
      if (core_shifts % PROGRESS_STEP == 0) begin
        $display("scan_shift: %0d shifts on core_clk, %0d on hclk", core_shifts, hclk_shifts);
      end
    end
  end

  always @(negedge hclk) begin
    if (list_ready) begin
      hclk_shifts++;
    end
  end

  // Stop a run that does not finish
  initial begin
    #((MAX_LENGTH + WINDOW + 16) * SHIFT_PERIOD);
    $display("scan_shift: FAIL time-out after %0d shifts on core_clk", core_shifts);
    $fatal(1);
  end

  // Give each chain its verdict
  initial begin : report
    int failed;
    int flops;
    int scan_flops;
    int plain_flops;
    string detail;

    wait (list_ready);
    for (int chain = 0; chain < CHAINS; chain++) begin
      wait (chain_done[chain]);
    end

    failed = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      flops += chain_length[chain];
      if (mismatches[chain] == 0 && arrival[chain] == chain_length[chain]) begin
        $display("scan_shift: PASS chain %0d (%0s): %0d flip-flops, pattern back after %0d shifts, %0d bits compared",
                 chain, chain_on_hclk[chain] ? "hclk" : "core_clk", chain_length[chain],
                 arrival[chain], WINDOW);
      end else begin
        failed++;
        if (arrival[chain] < 0) begin
          $sformat(detail, "no known bit in %0d shifts", chain_length[chain] + WINDOW);
        end else begin
          $sformat(detail, "first known bit after %0d shifts", arrival[chain]);
        end
        if (first_mismatch[chain] >= 0) begin
          $sformat(detail, "%0s, %0d of %0d bits wrong, first at shift %0d", detail, mismatches[chain],
                   WINDOW, first_mismatch[chain]);
        end
        $display("scan_shift: FAIL chain %0d (%0s): %0d flip-flops listed, %0s", chain,
                 chain_on_hclk[chain] ? "hclk" : "core_clk", chain_length[chain], detail);
      end
    end

    // Compare with the flip-flops of the netlist
    if ($value$plusargs("scan_flops=%d", scan_flops) && $value$plusargs("plain_flops=%d", plain_flops)) begin
      if (scan_flops == flops && plain_flops == 0) begin
        $display("scan_shift: PASS coverage: %0d scan flip-flops in the netlist, %0d on the chains",
                 scan_flops, flops);
      end else begin
        failed++;
        $display("scan_shift: FAIL coverage: %0d scan and %0d other flip-flops in the netlist, %0d on the chains",
                 scan_flops, plain_flops, flops);
      end
    end else begin
      failed++;
      $display("scan_shift: FAIL coverage: flip-flop counts of the netlist not given");
    end

    if (failed == 0) begin
      $display("scan_shift: PASS %0d chains, %0d flip-flops", CHAINS, flops);
      $finish;
    end
    $display("scan_shift: FAIL %0d of %0d checks failed", failed, CHAINS + 1);
    $fatal(1);
  end

endmodule
