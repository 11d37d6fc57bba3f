// ----------------------------------------------------------------------------
// macro_gate_tb.sv  Gated macro wrappers against ungated macro models
// ----------------------------------------------------------------------------
// Plusargs +cycles=N (cycles compared, 50000 by default) and +seed=N, which
// is printed only, since the seed is the simulator's.

`timescale 1ns / 1ps

module macro_gate_tb;

  localparam real CLK_PERIOD_NS = 1.0;
  localparam int  RB_ROWS       = 256;      // fakeram_256x64 at a window of 64
  localparam int  MAP_ROWS      = 256;      // fakeram7_256x32
  localparam int  CNT_ROWS      = 128;      // fakeregfile_128x64
  localparam int  REPORTED      = 5;        // messages per kind and check
  localparam int  POWER_UP      = 8;        // cycles of unknown inputs first

  // --------------------------------------------------------------------------
  // Clock and shared test enable
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  logic test_enable = 1'b0;

  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  // --------------------------------------------------------------------------
  // Record bank: gated wrapper and bare macro
  // --------------------------------------------------------------------------
  logic        rb_enable = 1'b0;
  logic        rb_write  = 1'b0;
  logic [7:0]  rb_address = '0;
  logic [63:0] rb_write_data = '0;
  logic [63:0] rb_gated_read;
  logic [63:0] rb_ungated_read;

  record_bank #(
    .WINDOW_DEPTH (64)
  ) u_rb_gated (
    .clk          (clk),
    .test_enable  (test_enable),
    .chip_enable  (rb_enable),
    .write_enable (rb_write),
    .address      (rb_address),
    .write_data   (rb_write_data),
    .read_data    (rb_gated_read)
  );

  fakeram_256x64 u_rb_ungated (
    .clk     (clk),
    .ce_in   (rb_enable),
    .we_in   (rb_write),
    .addr_in (rb_address),
    .wd_in   (rb_write_data),
    .rd_out  (rb_ungated_read)
  );

  // --------------------------------------------------------------------------
  // Map memory: gated wrapper and bare macro
  // --------------------------------------------------------------------------
  logic        map_enable = 1'b0;
  logic        map_write  = 1'b0;
  logic [7:0]  map_address = '0;
  logic [31:0] map_write_data = '0;
  logic [31:0] map_gated_read;
  logic [31:0] map_ungated_read;

  map_memory u_map_gated (
    .clk          (clk),
    .test_enable  (test_enable),
    .enable       (map_enable),
    .write_enable (map_write),
    .address      (map_address),
    .write_data   (map_write_data),
    .read_data    (map_gated_read)
  );

  fakeram7_256x32 u_map_ungated (
    .clk     (clk),
    .ce_in   (map_enable),
    .we_in   (map_write),
    .addr_in (map_address),
    .wd_in   (map_write_data),
    .rd_out  (map_ungated_read)
  );

  // --------------------------------------------------------------------------
  // Counter memory: gated wrapper and bare macro, one read one write port
  // --------------------------------------------------------------------------
  logic        cnt_read = 1'b0;
  logic [6:0]  cnt_read_address = '0;
  logic        cnt_write = 1'b0;
  logic [6:0]  cnt_write_address = '0;
  logic [63:0] cnt_write_data = '0;
  logic [63:0] cnt_gated_read;
  logic [63:0] cnt_ungated_read;

  counter_memory u_cnt_gated (
    .clk           (clk),
    .test_enable   (test_enable),
    .read_enable   (cnt_read),
    .read_address  (cnt_read_address),
    .read_data     (cnt_gated_read),
    .write_enable  (cnt_write),
    .write_address (cnt_write_address),
    .write_data    (cnt_write_data)
  );

  fakeregfile_128x64 u_cnt_ungated (
    .rclk      (clk),
    .ren_in    (cnt_read),
    .raddr_in  (cnt_read_address),
    .rdata_out (cnt_ungated_read),
    .wclk      (clk),
    .wen_in    (cnt_write),
    .waddr_in  (cnt_write_address),
    .wdata_in  (cnt_write_data),
    .wmask_in  ({64{1'b1}})
  );

  // --------------------------------------------------------------------------
  // Stimulus: each kind follows a queue of cycles, refilled one phase at a
  // time. The first cycles have every input unknown, as before the block's
  // reset; then each kind writes every row once.
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic        enable;
    logic        write;
    logic [7:0]  address;
    logic [63:0] data;
  } port_op_t;

  typedef struct packed {
    logic        read;
    logic [6:0]  read_address;
    logic        write;
    logic [6:0]  write_address;
    logic [63:0] data;
  } counter_op_t;

  port_op_t    rb_plan[$];
  port_op_t    map_plan[$];
  counter_op_t cnt_plan[$];

  int unsigned cycles_limit = 50000;
  int unsigned seed_shown   = 0;
  bit          filled       = 1'b0;      // every row written: test_enable moves
  bit          stopping     = 1'b0;
  int unsigned cycle        = 0;         // cycles compared

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  // An address in a window of the rows: the whole range, or a few rows so
  // that reads meet the words written just before.
  function automatic logic [7:0] window_address(int unsigned rows, int unsigned base, int unsigned span);
    return 8'((base + $urandom_range(span - 1, 0)) % rows);
  endfunction

  function automatic port_op_t idle_port_op();
    port_op_t op;
    op.enable  = 1'b0;
    op.write   = 1'($urandom);            // the other inputs move while idle
    op.address = 8'($urandom);
    op.data    = random_word();
    return op;
  endfunction

  function automatic port_op_t port_op(bit write, logic [7:0] address);
    port_op_t op;
    op.enable  = 1'b1;
    op.write   = write;
    op.address = address;
    op.data    = random_word();
    return op;
  endfunction

  // One phase of a single-port macro with `rows` rows
  task automatic plan_port_phase(ref port_op_t plan[$], input int unsigned rows);
    int unsigned kind   = $urandom_range(99, 0);
    int unsigned span   = rows >> $urandom_range(7, 0);   // 2 rows at least
    int unsigned base   = $urandom_range(rows - 1, 0);
    logic [7:0]  burst[$];
    if (kind < 20) begin
      // Long idle run
      repeat ($urandom_range(300, 16)) plan.push_back(idle_port_op());
    end else if (kind < 50) begin
      // Random traffic: enable and write by chance
      int unsigned enable_pct = 10 + 40 * $urandom_range(2, 0);
      int unsigned write_pct  = 20 + 30 * $urandom_range(2, 0);
      repeat ($urandom_range(400, 50)) begin
        if ($urandom_range(99, 0) < enable_pct)
          plan.push_back(port_op($urandom_range(99, 0) < write_pct, window_address(rows, base, span)));
        else
          plan.push_back(idle_port_op());
      end
    end else if (kind < 80) begin
      // Bursts: writes back to back, an idle gap, reads of the same rows
      repeat ($urandom_range(4, 1)) begin
        burst.delete();
        repeat ($urandom_range(16, 1)) burst.push_back(window_address(rows, base, span));
        foreach (burst[i]) plan.push_back(port_op(1'b1, burst[i]));
        repeat ($urandom_range(30, 0) * $urandom_range(1, 0)) plan.push_back(idle_port_op());
        if ($urandom_range(1, 0)) burst.reverse();
        foreach (burst[i]) plan.push_back(port_op(1'b0, burst[i]));
        repeat ($urandom_range(8, 0)) plan.push_back(idle_port_op());
      end
    end else begin
      // A read held across an idle run
      repeat ($urandom_range(8, 1)) begin
        plan.push_back(port_op(1'b0, window_address(rows, base, span)));
        repeat ($urandom_range(100, 1)) plan.push_back(idle_port_op());
      end
    end
  endtask

  function automatic counter_op_t idle_counter_op();
    counter_op_t op;
    op.read          = 1'b0;
    op.read_address  = 7'($urandom);
    op.write         = 1'b0;
    op.write_address = 7'($urandom);
    op.data          = random_word();
    return op;
  endfunction

  // One phase of the counter macro
  task automatic plan_counter_phase(ref counter_op_t plan[$]);
    int unsigned kind   = $urandom_range(99, 0);
    int unsigned span   = CNT_ROWS >> $urandom_range(6, 0);   // 2 rows at least
    int unsigned base   = $urandom_range(CNT_ROWS - 1, 0);
    counter_op_t op;
    logic [6:0]  burst[$];
    logic [6:0]  pipe[$];
    bit          pipe_valid[$];
    if (kind < 20) begin
      // Long idle run
      repeat ($urandom_range(300, 16)) plan.push_back(idle_counter_op());
    end else if (kind < 40) begin
      // Random traffic on both ports, often on one address
      int unsigned read_pct  = 10 + 40 * $urandom_range(2, 0);
      int unsigned write_pct = 10 + 40 * $urandom_range(2, 0);
      repeat ($urandom_range(400, 50)) begin
        op               = idle_counter_op();
        op.read          = $urandom_range(99, 0) < read_pct;
        op.write         = $urandom_range(99, 0) < write_pct;
        op.read_address  = 7'(window_address(CNT_ROWS, base, span));
        op.write_address = $urandom_range(2, 0) == 0 ? op.read_address
                                                     : 7'(window_address(CNT_ROWS, base, span));
        plan.push_back(op);
      end
    end else if (kind < 60) begin
      // Bursts: writes back to back, a gap, reads of the same rows while the
      // write port rewrites the row being read on the same edge by chance
      repeat ($urandom_range(4, 1)) begin
        burst.delete();
        repeat ($urandom_range(16, 1)) burst.push_back(7'(window_address(CNT_ROWS, base, span)));
        foreach (burst[i]) begin
          op = idle_counter_op();
          op.write = 1'b1;
          op.write_address = burst[i];
          plan.push_back(op);
        end
        repeat ($urandom_range(30, 0) * $urandom_range(1, 0)) plan.push_back(idle_counter_op());
        if ($urandom_range(1, 0)) burst.reverse();
        foreach (burst[i]) begin
          op = idle_counter_op();
          op.read = 1'b1;
          op.read_address = burst[i];
          if ($urandom_range(1, 0)) begin
            op.write = 1'b1;
            op.write_address = burst[i];
          end
          plan.push_back(op);
        end
        repeat ($urandom_range(8, 0)) plan.push_back(idle_counter_op());
      end
    end else if (kind < 85) begin
      // Counter updates as the statistics stage makes them: a read, and a
      // write of the same row two edges later, over a few rows, so that a
      // row is often read on the edge that writes it
      pipe.delete();
      pipe_valid.delete();
      repeat (2) begin
        pipe.push_back('0);
        pipe_valid.push_back(1'b0);
      end
      repeat ($urandom_range(300, 20)) begin
        op               = idle_counter_op();
        op.read          = $urandom_range(99, 0) < 70;
        op.read_address  = 7'(base + $urandom_range($urandom_range(7, 0), 0));
        op.write         = pipe_valid.pop_front();
        op.write_address = pipe.pop_front();
        pipe.push_back(op.read_address);
        pipe_valid.push_back(op.read);
        plan.push_back(op);
      end
    end else begin
      // A read held across an idle run
      repeat ($urandom_range(8, 1)) begin
        op = idle_counter_op();
        op.read = 1'b1;
        op.read_address = 7'(window_address(CNT_ROWS, base, span));
        plan.push_back(op);
        repeat ($urandom_range(100, 1)) plan.push_back(idle_counter_op());
      end
    end
  endtask

  // test_enable: low for long runs, high for shorter ones, or toggling
  int unsigned te_left = 0;
  int unsigned te_mode = 0;               // 0 low, 1 high, 2 toggling

  initial begin
    counter_op_t counter_op;
    void'($value$plusargs("cycles=%d", cycles_limit));
    void'($value$plusargs("seed=%d", seed_shown));
    repeat (POWER_UP) begin
      rb_plan.push_back('x);
      map_plan.push_back('x);
      cnt_plan.push_back('x);
    end
    for (int row = 0; row < RB_ROWS; row++) rb_plan.push_back(port_op(1'b1, 8'(row)));
    for (int row = 0; row < MAP_ROWS; row++) map_plan.push_back(port_op(1'b1, 8'(row)));
    for (int row = 0; row < CNT_ROWS; row++) begin
      counter_op = idle_counter_op();
      counter_op.write = 1'b1;
      counter_op.write_address = 7'(row);
      cnt_plan.push_back(counter_op);
    end
  end

  port_op_t    rb_op;
  port_op_t    map_op;
  counter_op_t cnt_op;

  always @(posedge clk) begin
    if (rb_plan.size() == 0) plan_port_phase(rb_plan, RB_ROWS);
    if (map_plan.size() == 0) plan_port_phase(map_plan, MAP_ROWS);
    if (cnt_plan.size() == 0) plan_counter_phase(cnt_plan);
    rb_op  = rb_plan.pop_front();
    map_op = map_plan.pop_front();
    cnt_op = cnt_plan.pop_front();

    rb_enable         <= rb_op.enable;
    rb_write          <= rb_op.write;
    rb_address        <= rb_op.address;
    rb_write_data     <= rb_op.data;
    map_enable        <= map_op.enable;
    map_write         <= map_op.write;
    map_address       <= map_op.address;
    map_write_data    <= map_op.data[31:0];
    cnt_read          <= cnt_op.read;
    cnt_read_address  <= cnt_op.read_address;
    cnt_write         <= cnt_op.write;
    cnt_write_address <= cnt_op.write_address;
    cnt_write_data    <= cnt_op.data;

    // test_enable stays low through the power-up and the fill
    if (filled) begin
      if (te_left == 0) begin
        te_mode = $urandom_range(99, 0) < 50 ? 0 : ($urandom_range(99, 0) < 50 ? 1 : 2);
        te_left = te_mode == 0 ? $urandom_range(1000, 100) : $urandom_range(500, 30);
      end
      te_left--;
      test_enable <= te_mode == 2 ? 1'($urandom) : te_mode[0];
    end
  end

  // --------------------------------------------------------------------------
  // Counts, taken at the rising edge from the inputs that the macros sample
  // --------------------------------------------------------------------------
  typedef struct {
    int unsigned cycles;
    int unsigned unknown;       // enable unknown (power-up): the gate is not judged
    int unsigned enabled;       // macro port enabled (for the counter: either port)
    int unsigned idle;          // neither port enabled
    int unsigned reads;
    int unsigned writes;
    int unsigned te_high;
    int unsigned te_low;
    int unsigned te_open_idle;  // test_enable opened the gate on an idle macro
    int unsigned gated_edges;   // edges that the gate held back (per clock pin)
    int unsigned known_reads;   // reads that returned a word with no unknown bit
    int unsigned same_row;      // counter: read and write of one row on one edge
    int unsigned same_row_new;  // ... whose written word differs from the old one
    longint unsigned words;     // memory words compared
    int unsigned mismatches;
    int unsigned gate_errors;
  } tally_t;

  tally_t rb_tally;
  tally_t map_tally;
  tally_t cnt_tally;

  // Gated clock edges seen in the cycle, and the number expected
  int unsigned rb_edges, map_edges, cnt_read_edges, cnt_write_edges;
  logic        rb_expected, map_expected, cnt_read_expected, cnt_write_expected;
  bit          rb_read_edge, map_read_edge, cnt_read_edge;

  always @(posedge u_rb_gated.macro_clk)  rb_edges++;
  always @(posedge u_map_gated.macro_clk) map_edges++;
  always @(posedge u_cnt_gated.read_clk)  cnt_read_edges++;
  always @(posedge u_cnt_gated.write_clk) cnt_write_edges++;

  always @(posedge clk) begin
    rb_expected        = rb_enable || test_enable;
    map_expected       = map_enable || test_enable;
    cnt_read_expected  = cnt_read || test_enable;
    cnt_write_expected = cnt_write || test_enable;
    rb_read_edge       = rb_enable && !rb_write;
    map_read_edge      = map_enable && !map_write;
    cnt_read_edge      = cnt_read;
    if (!stopping) begin
      count_port(rb_tally, rb_enable, rb_write);
      count_port(map_tally, map_enable, map_write);
      count_counter();
    end
  end

  task automatic count_counter();
    cnt_tally.cycles++;
    if ($isunknown({cnt_read, cnt_write})) begin
      cnt_tally.unknown++;
      return;
    end
    if (cnt_read || cnt_write) cnt_tally.enabled++; else cnt_tally.idle++;
    if (cnt_read) cnt_tally.reads++;
    if (cnt_write) cnt_tally.writes++;
    if (test_enable) cnt_tally.te_high++; else cnt_tally.te_low++;
    if (test_enable && !cnt_read && !cnt_write) cnt_tally.te_open_idle++;
    if (!cnt_read && !test_enable) cnt_tally.gated_edges++;
    if (!cnt_write && !test_enable) cnt_tally.gated_edges++;
    if (cnt_read && cnt_write && cnt_read_address == cnt_write_address) begin
      cnt_tally.same_row++;
      if (u_cnt_ungated.memory[cnt_write_address] !== cnt_write_data) cnt_tally.same_row_new++;
    end
  endtask

  task automatic count_port(ref tally_t tally, input logic enable, input logic write);
    tally.cycles++;
    if ($isunknown(enable)) begin
      tally.unknown++;
      return;
    end
    if (enable) begin
      tally.enabled++;
      if (write) tally.writes++; else tally.reads++;
    end else begin
      tally.idle++;
    end
    if (test_enable) tally.te_high++; else tally.te_low++;
    if (test_enable && !enable) tally.te_open_idle++;
    if (!enable && !test_enable) tally.gated_edges++;
  endtask

  // --------------------------------------------------------------------------
  // Comparison at the falling edge, every cycle
  // --------------------------------------------------------------------------
  task automatic mismatch(ref tally_t tally, input string kind, input string what, input logic [63:0] gated,
                          input logic [63:0] ungated);
    tally.mismatches++;
    if (tally.mismatches <= REPORTED)
      $error("macro_gate_tb: MISMATCH %s %s in cycle %0d at %.1f ns: gated %h, ungated (release 1.1) %h, test_enable %b",
             kind, what, cycle, $realtime, gated, ungated, test_enable);
  endtask

  task automatic gate_check(ref tally_t tally, input string kind, input string pin, input int unsigned edges,
                            input logic expected, input logic level);
    if ($isunknown(expected)) return;
    if (edges != int'(expected) || level !== 1'b0) begin
      tally.gate_errors++;
      if (tally.gate_errors <= REPORTED)
        $error("macro_gate_tb: GATE %s %s rose %0d times in cycle %0d at %.1f ns, expected %0d, now %b",
               kind, pin, edges, cycle, $realtime, expected, level);
    end
  endtask

  always @(negedge clk) begin
    if (!stopping) begin
      cycle++;

      // Record bank
      if (rb_gated_read !== rb_ungated_read) mismatch(rb_tally, "record_bank", "read_data", rb_gated_read, rb_ungated_read);
      if (rb_read_edge && !$isunknown(rb_ungated_read)) rb_tally.known_reads++;
      for (int row = 0; row < RB_ROWS; row++)
        if (u_rb_gated.g_rows_256.u_macro.memory[row] !== u_rb_ungated.memory[row])
          mismatch(rb_tally, "record_bank", $sformatf("memory[%0d]", row),
                   u_rb_gated.g_rows_256.u_macro.memory[row], u_rb_ungated.memory[row]);
      rb_tally.words += RB_ROWS;
      gate_check(rb_tally, "record_bank", "macro_clk", rb_edges, rb_expected, u_rb_gated.macro_clk);

      // Map memory
      if (map_gated_read !== map_ungated_read) mismatch(map_tally, "map_memory", "read_data", map_gated_read, map_ungated_read);
      if (map_read_edge && !$isunknown(map_ungated_read)) map_tally.known_reads++;
      for (int row = 0; row < MAP_ROWS; row++)
        if (u_map_gated.u_macro.memory[row] !== u_map_ungated.memory[row])
          mismatch(map_tally, "map_memory", $sformatf("memory[%0d]", row),
                   u_map_gated.u_macro.memory[row], u_map_ungated.memory[row]);
      map_tally.words += MAP_ROWS;
      gate_check(map_tally, "map_memory", "macro_clk", map_edges, map_expected, u_map_gated.macro_clk);

      // Counter memory
      if (cnt_gated_read !== cnt_ungated_read) mismatch(cnt_tally, "counter_memory", "read_data", cnt_gated_read, cnt_ungated_read);
      if (cnt_read_edge && !$isunknown(cnt_ungated_read)) cnt_tally.known_reads++;
      for (int row = 0; row < CNT_ROWS; row++)
        if (u_cnt_gated.u_macro.memory[row] !== u_cnt_ungated.memory[row])
          mismatch(cnt_tally, "counter_memory", $sformatf("memory[%0d]", row),
                   u_cnt_gated.u_macro.memory[row], u_cnt_ungated.memory[row]);
      cnt_tally.words += CNT_ROWS;
      gate_check(cnt_tally, "counter_memory", "read_clk", cnt_read_edges, cnt_read_expected, u_cnt_gated.read_clk);
      gate_check(cnt_tally, "counter_memory", "write_clk", cnt_write_edges, cnt_write_expected, u_cnt_gated.write_clk);

      if (cycle >= cycles_limit) stopping = 1'b1;
    end
    rb_edges = 0;
    map_edges = 0;
    cnt_read_edges = 0;
    cnt_write_edges = 0;
  end

  // --------------------------------------------------------------------------
  // Fill, run, report
  // --------------------------------------------------------------------------
  function automatic string summary(string kind, tally_t tally);
    string text;
    text = $sformatf("%0d cycles compared (%0d at power-up): %0d enabled (%0d reads, %0d writes), %0d idle, %0d edges held back by the gate,",
                     tally.cycles, tally.unknown, tally.enabled, tally.reads, tally.writes, tally.idle, tally.gated_edges);
    text = {text, $sformatf(" test_enable 1 in %0d cycles (%0d of them idle) and 0 in %0d, %0d reads of known words,",
                            tally.te_high, tally.te_open_idle, tally.te_low, tally.known_reads)};
    if (kind == "counter_memory")
      text = {text, $sformatf(" %0d reads of the row written on the same edge (%0d of a changing word),",
                              tally.same_row, tally.same_row_new)};
    text = {text, $sformatf(" %0d memory words compared, %0d mismatches, %0d gate errors",
                            tally.words, tally.mismatches, tally.gate_errors)};
    return $sformatf("macro_gate_tb: %s %s", kind, text);
  endfunction

  initial begin
    int unsigned mismatches;
    int unsigned gate_errors;
    // The fill phases write every row of each macro once, test_enable low
    repeat (POWER_UP + RB_ROWS + 1) @(posedge clk);
    filled = 1'b1;
    wait (stopping);
    @(posedge clk);

    $display("%s", summary("record_bank", rb_tally));
    $display("%s", summary("map_memory", map_tally));
    $display("%s", summary("counter_memory", cnt_tally));
    mismatches  = rb_tally.mismatches + map_tally.mismatches + cnt_tally.mismatches;
    gate_errors = rb_tally.gate_errors + map_tally.gate_errors + cnt_tally.gate_errors;

    // The stimulus must have been real: every kind enabled, idle, held back
    // by its gate and opened by test_enable a thousand times at least
    if (mismatches != 0 || gate_errors != 0) begin
      $error("macro_gate_tb: FAIL seed %0d: %0d mismatches with release 1.1 and %0d gate errors in %0d cycles",
             seed_shown, mismatches, gate_errors, cycle);
    end else if (!stimulus_real(rb_tally) || !stimulus_real(map_tally) || !stimulus_real(cnt_tally)
                 || cnt_tally.same_row_new < 1000) begin
      $error("macro_gate_tb: FAIL seed %0d: too little stimulus (each kind needs 1000 enabled, idle, held-back, test_enable 1 and 0 cycles and known reads)",
             seed_shown);
    end else begin
      $display("macro_gate_tb: PASS seed %0d: record_bank, map_memory and counter_memory equal release 1.1's read data and memory every cycle for %0d cycles each, %0d edges held back by the gates, 0 mismatches, 0 gate errors",
               seed_shown, cycle, rb_tally.gated_edges + map_tally.gated_edges + cnt_tally.gated_edges);
    end
    $finish;
  end

  function automatic bit stimulus_real(tally_t tally);
    return tally.enabled >= 1000 && tally.idle >= 1000 && tally.gated_edges >= 1000 && tally.te_high >= 1000
           && tally.te_low >= 1000 && tally.known_reads >= 1000 && tally.te_open_idle >= 500;
  endfunction

endmodule
