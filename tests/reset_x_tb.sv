// ----------------------------------------------------------------------------
// reset_x_tb.sv  Control outputs known after reset from an unknown start
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CLK_PERIOD_NS   = 1.0;
  localparam real PCLK_PERIOD_NS  = 10.0;
  localparam int  RESET_PCLKS     = 12;
  localparam int  CORE_SETTLE     = 8;     // clk edges after rst_n falls
  localparam int  APB_SETTLE      = 5;     // pclk edges after presetn falls
  localparam int  SWEEP_CYCLES    = 256;
  localparam int  WAIT_LIMIT      = 200;
  localparam int  REPORTED        = 10;

  // --------------------------------------------------------------------------
  // Design ports
  // --------------------------------------------------------------------------
  logic        clk;
  logic        rst_n;
  logic        cmp0_valid;
  logic [95:0] cmp0_data;
  logic        cmp0_ready;
  logic        cmp1_valid;
  logic [95:0] cmp1_data;
  logic        cmp1_ready;
  logic        cmp2_valid;
  logic [95:0] cmp2_data;
  logic        cmp2_ready;
  logic        cmp3_valid;
  logic [95:0] cmp3_data;
  logic        cmp3_ready;
  logic        free_valid;
  logic [31:0] free_data;
  logic        free_ready;
  logic        host_valid;
  logic [95:0] host_data;
  logic        host_ready;
  logic        tx_valid;
  logic [95:0] tx_data;
  logic        tx_ready;
  logic        cpu_valid;
  logic [95:0] cpu_data;
  logic        cpu_ready;
  logic        pclk;
  logic        presetn;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out;
  logic        test_mode;

  verdict_engine dut (.*);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    forever #(PCLK_PERIOD_NS / 2) pclk = ~pclk;
  end

  // --------------------------------------------------------------------------
  // Unknown control outputs
  // --------------------------------------------------------------------------
  // Outputs are sampled on the falling edge of their clock, once the reset
  // of their domain has had time to act, and to the end of the run.
  bit core_watched;
  bit apb_watched;
  int core_samples;
  int apb_samples;
  int unknown;

  task automatic note_unknown(string name, logic value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= REPORTED) begin
        $display("reset_x_tb: %s unknown at %0t ps", name, $time);
      end
    end
  endtask

  always @(negedge clk) begin
    if (core_watched) begin
      core_samples++;
      note_unknown("cmp0_ready", cmp0_ready);
      note_unknown("cmp1_ready", cmp1_ready);
      note_unknown("cmp2_ready", cmp2_ready);
      note_unknown("cmp3_ready", cmp3_ready);
      note_unknown("free_valid", free_valid);
      note_unknown("host_valid", host_valid);
      note_unknown("tx_valid", tx_valid);
      note_unknown("cpu_valid", cpu_valid);
    end
  end

  always @(negedge pclk) begin
    if (apb_watched) begin
      apb_samples++;
      note_unknown("apb_pready", apb_pready);
      note_unknown("apb_pslverr", apb_pslverr);
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus helpers
  // --------------------------------------------------------------------------
  // One APB read, which must complete within the wait limit.
  task automatic apb_read(input logic [15:0] address);
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    for (int wait_cycle = 0; wait_cycle < WAIT_LIMIT; wait_cycle++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        break;
      end
      if (wait_cycle == WAIT_LIMIT - 1) begin
        $error("reset_x_tb: APB read of 0x%04h never completed", address);
      end
    end
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // A PASS verdict on every completion port, queue N and tag 0. A port takes
  // its word on the rising edge after a falling edge that saw it ready, and
  // its valid falls on the next falling edge.
  task automatic send_verdicts();
    logic [95:0] word [4];
    logic [3:0]  pending;
    logic [3:0]  ready_seen;

    for (int port = 0; port < 4; port++) begin
      word[port]        = '0;
      word[port][4:0]   = 5'(port);
      word[port][23:21] = 3'd2;
      word[port][64:33] = 32'h1000 + 32'(port);
      word[port][80:65] = 16'd64;
    end
    @(negedge clk);
    {cmp3_data, cmp2_data, cmp1_data, cmp0_data} = {word[3], word[2], word[1], word[0]};
    pending = '1;
    for (int wait_cycle = 0; wait_cycle < WAIT_LIMIT && pending != '0; wait_cycle++) begin
      {cmp3_valid, cmp2_valid, cmp1_valid, cmp0_valid} = pending;
      ready_seen = {cmp3_ready === 1'b1, cmp2_ready === 1'b1, cmp1_ready === 1'b1, cmp0_ready === 1'b1};
      @(negedge clk);
      pending = pending & ~ready_seen;
    end
    {cmp3_valid, cmp2_valid, cmp1_valid, cmp0_valid} = '0;
    if (pending != '0) begin
      $error("reset_x_tb: completion ports %b never took their verdicts", pending);
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  // Every input is driven from time zero. Both resets are low from the start,
  // so the design begins unknown and only the resets make it known.
  initial begin
    rst_n       = 1'b0;
    presetn     = 1'b0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = '0;
    {cmp0_valid, cmp1_valid, cmp2_valid, cmp3_valid} = '0;
    {cmp0_data, cmp1_data, cmp2_data, cmp3_data} = '0;
    {free_ready, host_ready, tx_ready, cpu_ready} = '1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;

    fork
      begin
        repeat (CORE_SETTLE) @(posedge clk);
        core_watched = 1'b1;
      end
      begin
        repeat (APB_SETTLE) @(posedge pclk);
        apb_watched = 1'b1;
      end
    join

    // Release both resets, away from either clock edge
    repeat (RESET_PCLKS) @(posedge pclk);
    #(CLK_PERIOD_NS / 4);
    rst_n   = 1'b1;
    presetn = 1'b1;

    // An access during the sweep, then one after it
    repeat (50) @(posedge clk);
    apb_read(16'h0000);
    repeat (SWEEP_CYCLES) @(posedge clk);
    apb_read(16'h0008);

    // Traffic once the sweep is over
    send_verdicts();
    repeat (50) @(posedge clk);

    $display("reset_x_tb: %0d core and %0d APB samples of the control outputs, %0d unknown",
             core_samples, apb_samples, unknown);
    if (unknown != 0) begin
      $error("reset_x_tb: control outputs unknown after reset");
    end
    $finish;
  end

endmodule
