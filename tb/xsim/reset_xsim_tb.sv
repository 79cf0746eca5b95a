// Reset four-state testbench
`timescale 1ns / 1ps

module reset_xsim_tb;

  localparam real CORE_HALF_PERIOD = 6.3;
  localparam real HCLK_HALF_PERIOD = 10.0;
  localparam int RESET_HCLK_CYCLES = 16;
  localparam int CHECK_CORE_CYCLES = 1024;
  localparam int PROGRESS_STEP = 256;
  localparam int PORTS = 6;

  // Ports
  logic        core_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        hresetn = 1'b0;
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
  wire  [7:0]  scan_out;

  // Functional mode with every request idle
  // drop_ready is held low so that the drop return never pops and an
  // unknown drop_valid stays visible instead of being cleared.
  heather_aqm dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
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
    .ahb_size        (3'd2),
    .ahb_wdata       (32'd0),
    .ahb_ready       (1'b1),
    .ahb_readyout    (ahb_readyout),
    .ahb_resp        (ahb_resp),
    .ahb_rdata       (ahb_rdata),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_mode       (1'b0),
    .scan_out        (scan_out)
  );

  // Functional clocks, 79.36 MHz and 50 MHz
  always #(CORE_HALF_PERIOD) core_clk = ~core_clk;
  always #(HCLK_HALF_PERIOD) hclk = ~hclk;

  // Control outputs
  wire [PORTS-1:0] control = {ahb_resp, ahb_readyout, deq_rsp_valid, deq_req_ready, drop_valid, enq_ready};
  localparam logic [PORTS-1:0] ON_HCLK = 6'b110000;

  function automatic string port_name(input int port);
    case (port)
      0: return "enq_ready";
      1: return "drop_valid";
      2: return "deq_req_ready";
      3: return "deq_rsp_valid";
      4: return "ahb_readyout";
      default: return "ahb_resp";
    endcase
  endfunction

  logic checking = 1'b0;
  logic released = 1'b0;
  int   core_cycles = 0;
  int   samples [PORTS];
  int   unknowns [PORTS];
  int   changes [PORTS];
  real  first_unknown [PORTS];
  logic previous [PORTS];

  // Sample each port on the falling edge of its clock
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    wire sample_clock = ON_HCLK[port] ? hclk : core_clk;

    initial begin
      samples[port] = 0;
      unknowns[port] = 0;
      changes[port] = 0;
      first_unknown[port] = -1.0;
      previous[port] = 1'bx;
    end

    always @(negedge sample_clock) begin
      if (checking) begin
        samples[port]++;
        if (control[port] !== 1'b0 && control[port] !== 1'b1) begin
          unknowns[port]++;
          if (first_unknown[port] < 0.0) begin
            first_unknown[port] = $realtime;
          end
        end else if (samples[port] > 1 && control[port] !== previous[port]) begin
          changes[port]++;
        end
        previous[port] = control[port];
      end
    end
  end

  // Report progress
  always @(negedge core_clk) begin
    if (released) begin
      core_cycles++;
      if (core_cycles % PROGRESS_STEP == 0) begin
        $display("reset_xsim: %0d core_clk cycles after release", core_cycles);
      end
    end
  end

  // Reset, release and check
  real core_release;
  real hclk_release;

  initial begin : run_resets
    int    failed;
    string phase;

    $display("reset_xsim: both resets asserted with the clocks running");
    repeat (4) @(posedge hclk);
    checking = 1'b1;
    repeat (RESET_HCLK_CYCLES - 4) @(posedge hclk);

    // Release core_rst_n off any edge and hresetn just after an hclk edge
    @(negedge core_clk);
    #3.1;
    core_rst_n = 1'b1;
    core_release = $realtime;
    $display("reset_xsim: core_rst_n released at %0.1f ns", core_release);
    @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    hclk_release = $realtime;
    released = 1'b1;
    $display("reset_xsim: hresetn released at %0.1f ns", hclk_release);

    wait (core_cycles == CHECK_CORE_CYCLES);
    checking = 1'b0;

    failed = 0;
    for (int port = 0; port < PORTS; port++) begin
      if (samples[port] > 0 && unknowns[port] == 0) begin
        $display("reset_xsim: PASS %0s: known at all %0d %0s edges, %0d changes, %b at the end",
                 port_name(port), samples[port], ON_HCLK[port] ? "hclk" : "core_clk",
                 changes[port], control[port]);
      end else begin
        failed++;
        if (first_unknown[port] < (ON_HCLK[port] ? hclk_release : core_release)) begin
          phase = "in reset";
        end else begin
          phase = "after release";
        end
        $display("reset_xsim: FAIL %0s: unknown at %0d of %0d %0s edges, first at %0.1f ns (%0s)",
                 port_name(port), unknowns[port], samples[port], ON_HCLK[port] ? "hclk" : "core_clk",
                 first_unknown[port], phase);
      end
    end

    if (failed == 0) begin
      $display("reset_xsim: PASS %0d control outputs known from reset to %0d core_clk cycles after release",
               PORTS, CHECK_CORE_CYCLES);
      $finish;
    end
    $display("reset_xsim: FAIL %0d of %0d control outputs unknown", failed, PORTS);
    $fatal(1);
  end

  // Stop a run that does not finish
  initial begin
    #((RESET_HCLK_CYCLES + 8) * 2 * HCLK_HALF_PERIOD + (CHECK_CORE_CYCLES + 64) * 2 * CORE_HALF_PERIOD);
    $display("reset_xsim: FAIL time-out at %0d core_clk cycles after release", core_cycles);
    $fatal(1);
  end

endmodule
