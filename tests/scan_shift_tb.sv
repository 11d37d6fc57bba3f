// ----------------------------------------------------------------------------
// scan_shift_tb.sv  Shift a pattern through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS          = 32;
  localparam int  CHAIN_LIMIT     = 400;
  localparam int  COMPARED_BITS   = 100;
  localparam int  MAX_CYCLES      = CHAIN_LIMIT + COMPARED_BITS;
  localparam real SHIFT_PERIOD_NS = 10.0;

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
  // Chains, the bits sent and the bits seen
  // --------------------------------------------------------------------------
  int   chain_length [CHAINS];
  bit   chain_parity [CHAINS];
  bit   sent         [CHAINS][MAX_CYCLES];
  logic seen         [CHAINS][MAX_CYCLES];

  // The table holds one line per chain: index, length and parity.
  task automatic read_chains(output int longest);
    string path;
    int    file;
    int    index;
    int    length;
    int    parity;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_shift_tb: no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift_tb: cannot open %s", path);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d %d %d", index, length, parity) != 3 || index != chain) begin
        $fatal(1, "scan_shift_tb: %s has no line for chain %0d", path, chain);
      end
      if (length < 1 || length > CHAIN_LIMIT) begin
        $fatal(1, "scan_shift_tb: chain %0d has %0d flops, outside 1 to %0d", chain, length, CHAIN_LIMIT);
      end
      chain_length[chain] = length;
      chain_parity[chain] = parity[0];
      longest = (length > longest) ? length : longest;
    end
    $fclose(file);
  endtask

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  // Both clocks shift at the scan period. Each cycle the outputs are sampled
  // with the clocks low, before the next bit is applied and clocked in.
  initial begin
    int longest;
    int cycles;
    int failed_chains;

    {clk, pclk} = '0;
    {rst_n, presetn} = '1;
    {scan_en, test_mode} = '1;
    scan_in = '0;
    {cmp0_valid, cmp1_valid, cmp2_valid, cmp3_valid} = '0;
    {cmp0_data, cmp1_data, cmp2_data, cmp3_data} = '0;
    {free_ready, host_ready, tx_ready, cpu_ready} = '0;
    {apb_psel, apb_penable, apb_pwrite} = '0;
    apb_paddr = '0;
    apb_pwdata = '0;

    read_chains(longest);
    cycles = longest + COMPARED_BITS;

    #(SHIFT_PERIOD_NS / 2);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = 1'($urandom_range(1));
        scan_in[chain]     = sent[chain][cycle];
      end
      #(SHIFT_PERIOD_NS / 2);
      {clk, pclk} = '1;
      #(SHIFT_PERIOD_NS / 2);
      {clk, pclk} = '0;
    end

    // ------------------------------------------------------------------------
    // Compare
    // ------------------------------------------------------------------------
    // The bit sent in cycle k leaves after the chain's length in cycles,
    // inverted when the chain inverts an odd number of times.
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int compared;
      int mismatched;
      int unknown;

      compared   = 0;
      mismatched = 0;
      unknown    = 0;
      for (int cycle = chain_length[chain]; cycle < cycles; cycle++) begin
        compared++;
        if ($isunknown(seen[chain][cycle])) begin
          unknown++;
        end else if (seen[chain][cycle] !== (sent[chain][cycle - chain_length[chain]] ^ chain_parity[chain])) begin
          mismatched++;
        end
      end
      $display("scan_shift_tb: chain %0d length %0d parity %0d compared %0d mismatched %0d unknown %0d",
               chain, chain_length[chain], chain_parity[chain], compared, mismatched, unknown);
      if (mismatched != 0 || unknown != 0) begin
        failed_chains++;
      end
    end

    if (failed_chains != 0) begin
      $error("scan_shift_tb: %0d chains failed", failed_chains);
    end
    $display("scan_shift_tb: done after %0d shift cycles", cycles);
    $finish;
  end

endmodule
