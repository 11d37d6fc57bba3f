// ----------------------------------------------------------------------------
// record_bank.sv  Record bank macro wrapper, sized by window depth
// ----------------------------------------------------------------------------
// Bad case of the macro gate test (make lp-gate-test-bad): release 1.3's
// gated wrapper with its gate enabled by write_enable alone, so the macro
// sees no edge on a read and its read data stays stale. The test must fail.

module record_bank #(
  parameter  int WINDOW_DEPTH = 64,
  localparam int ROW_BITS     = (WINDOW_DEPTH == 64) ? 8 : 7
) (
  input  logic                clk,
  input  logic                test_enable,
  input  logic                chip_enable,
  input  logic                write_enable,
  input  logic [ROW_BITS-1:0] address,
  input  logic [63:0]         write_data,
  output logic [63:0]         read_data
);

  // The macro is clocked only in cycles in which it is enabled, when it reads
  // or writes; on any other edge it would change neither contents nor read
  // data. In shift, test_enable opens the gate.
  logic macro_clk;

  macro_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  // 256 rows at a window of 64, 128 rows at 32
  if (WINDOW_DEPTH == 64) begin : g_rows_256
    fakeram_256x64 u_macro (
      .clk     (macro_clk),
      .ce_in   (chip_enable),
      .we_in   (write_enable),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );
  end else begin : g_rows_128
    fakeram7_128x64 u_macro (
      .clk     (macro_clk),
      .ce_in   (chip_enable),
      .we_in   (write_enable),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );
  end

endmodule
