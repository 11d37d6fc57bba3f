// ----------------------------------------------------------------------------
// sync_2ff.sv  Two-flop synchroniser for one asynchronous bit
// ----------------------------------------------------------------------------

module sync_2ff (
  input  logic clk,
  input  logic reset,
  input  logic d,
  output logic q
);

  logic first_stage;

  // Plain flops with a synchronous reset, so both can be scan flops
  always_ff @(posedge clk) begin
    if (reset) begin
      first_stage <= 1'b0;
      q           <= 1'b0;
    end else begin
      first_stage <= d;
      q           <= first_stage;
    end
  end

endmodule
