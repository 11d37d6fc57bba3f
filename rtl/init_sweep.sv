// ----------------------------------------------------------------------------
// init_sweep.sv  Zeroes the maps and counters after core reset
// ----------------------------------------------------------------------------

module init_sweep (
  input  logic       clk,
  input  logic       core_reset,
  output logic       sweep_active,
  output logic [7:0] sweep_index,
  output logic       core_ready
);

  // Sweep counter, held at entry 0 through the reset
  always_ff @(posedge clk) begin
    if (core_reset) begin
      sweep_active <= 1'b1;
      sweep_index  <= '0;
    end else if (sweep_active) begin
      sweep_active <= (sweep_index != 8'd255);
      sweep_index  <= sweep_index + 8'd1;
    end
  end

  assign core_ready = !sweep_active && !core_reset;

endmodule
