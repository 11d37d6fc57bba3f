// ----------------------------------------------------------------------------
// counter_memory.sv  Counter macro wrapper, 128 x 64, one read one write
// ----------------------------------------------------------------------------
// Bad case of the macro gate test (make lp-gate-test-open-bad): release 1.3's
// gated wrapper with its write gate's test enable held at 1, so the gate
// never closes, as sign-off's surviving mutant 8 has it. No output changes,
// and the test must fail on the gate's edges.

module counter_memory (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  // Each port is clocked only in cycles in which it is enabled; on any other
  // edge it would change neither contents nor read data. In shift,
  // test_enable opens both gates.
  logic read_clk;
  logic write_clk;

  macro_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  macro_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (1'b1),
    .gated_clk   (write_clk)
  );

  // Whole words only, so every mask bit is set
  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
