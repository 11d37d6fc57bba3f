// ----------------------------------------------------------------------------
// record_bank.sv  Record bank macro wrapper, sized by window depth
// ----------------------------------------------------------------------------

module record_bank #(
  parameter  int WINDOW_DEPTH = 64,
  localparam int ROW_BITS     = (WINDOW_DEPTH == 64) ? 8 : 7
) (
  input  logic                clk,
  input  logic                chip_enable,
  input  logic                write_enable,
  input  logic [ROW_BITS-1:0] address,
  input  logic [63:0]         write_data,
  output logic [63:0]         read_data
);

  // 256 rows at a window of 64, 128 rows at 32
  if (WINDOW_DEPTH == 64) begin : g_rows_256
    fakeram_256x64 u_macro (
      .clk     (clk),
      .ce_in   (chip_enable),
      .we_in   (write_enable),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );
  end else begin : g_rows_128
    fakeram7_128x64 u_macro (
      .clk     (clk),
      .ce_in   (chip_enable),
      .we_in   (write_enable),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );
  end

endmodule
