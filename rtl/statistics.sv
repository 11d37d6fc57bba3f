// ----------------------------------------------------------------------------
// statistics.sv  Packet and byte counters with read-modify-write bypass
// ----------------------------------------------------------------------------

module statistics (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,

  // Decide stage
  input  logic        update_valid,
  input  logic [6:0]  update_index,
  input  logic [15:0] update_length,
  input  logic        slot_token,

  // APB counter read held by the bridge
  input  logic        access_counter,
  input  logic        access_counter_bytes,
  input  logic        access_counter_high,
  input  logic [6:0]  access_counter_index,

  // Initialisation sweep
  input  logic        sweep_active,
  input  logic [6:0]  sweep_index,

  // APB counter read result
  output logic        counter_read_done,
  output logic [31:0] counter_read_data
);

  logic        slot_read;
  logic        read_update;
  logic        read_apb;
  logic        read_sweep;
  logic [6:0]  read_index;
  logic [15:0] read_length;
  logic        bypass;

  logic        write_update;
  logic        write_apb;
  logic        write_sweep;
  logic [6:0]  write_index;
  logic [15:0] write_length;
  logic        write_from_bypass;
  logic        write_from_read;

  logic [63:0] packets_read;
  logic [63:0] bytes_read;
  logic [63:0] packets_operand;
  logic [63:0] bytes_operand;
  logic [63:0] packets_sum;
  logic [63:0] bytes_sum;
  logic [63:0] packets_last;
  logic [63:0] bytes_last;
  logic        sums_clock;

  logic [63:0] counter_value;
  logic        snapshot_load;
  logic        snapshot_clock;
  logic        snapshot_valid;
  logic [7:0]  snapshot_address;
  logic [31:0] snapshot;
  logic        snapshot_hit;

  // ------------------------------------------------------------------------
  // Read stage: counter index from the decide stage
  // ------------------------------------------------------------------------
  assign slot_read = slot_token && access_counter;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_update <= 1'b0;
      read_apb    <= 1'b0;
      read_sweep  <= 1'b0;
    end else begin
      read_update <= update_valid;
      read_apb    <= slot_read;
      read_sweep  <= sweep_active;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_active) begin
      read_index <= sweep_index;
    end else if (slot_read) begin
      read_index <= access_counter_index;
    end else begin
      read_index <= update_index;
    end
    read_length <= update_valid ? update_length : 16'd0;
  end

  // The macro returns the old word when this edge also writes it, so the
  // next cycle takes the sum being written instead.
  assign bypass = write_update && read_index == write_index;

  // ------------------------------------------------------------------------
  // Write stage: bypass mux, add, write on the next edge
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_update      <= 1'b0;
      write_apb         <= 1'b0;
      write_sweep       <= 1'b0;
      write_from_bypass <= 1'b0;
      write_from_read   <= 1'b0;
    end else begin
      write_update      <= read_update;
      write_apb         <= read_apb;
      write_sweep       <= read_sweep;
      write_from_bypass <= (read_update || read_apb) && bypass;
      write_from_read   <= (read_update || read_apb) && !bypass;
    end
  end

  always_ff @(posedge clk) begin
    write_index  <= read_index;
    write_length <= read_length;
  end

  // A sweep entry selects neither operand and adds zero, so it writes 0.
  assign packets_operand = ({64{write_from_bypass}} & packets_last) | ({64{write_from_read}} & packets_read);
  assign bytes_operand   = ({64{write_from_bypass}} & bytes_last) | ({64{write_from_read}} & bytes_read);

  assign packets_sum = packets_operand + 64'(write_update);
  assign bytes_sum   = bytes_operand + 64'(write_length);

  counter_memory u_packets (
    .clk           (clk),
    .read_enable   (read_update || read_apb),
    .read_address  (read_index),
    .read_data     (packets_read),
    .write_enable  (write_update || write_sweep),
    .write_address (write_index),
    .write_data    (packets_sum)
  );

  counter_memory u_bytes (
    .clk           (clk),
    .read_enable   (read_update || read_apb),
    .read_address  (read_index),
    .read_data     (bytes_read),
    .write_enable  (write_update || write_sweep),
    .write_address (write_index),
    .write_data    (bytes_sum)
  );

  // Bypass sums
  clock_gate u_sums_gate (
    .clk         (clk),
    .enable      (write_update || core_reset),
    .test_enable (scan_en),
    .gated_clk   (sums_clock)
  );

  always_ff @(posedge sums_clock) begin
    packets_last <= packets_sum;
    bytes_last   <= bytes_sum;
  end

  // ------------------------------------------------------------------------
  // APB counter read and snapshot
  // ------------------------------------------------------------------------
  assign counter_value = access_counter_bytes ? bytes_operand : packets_operand;
  assign snapshot_hit  = snapshot_valid && snapshot_address == {access_counter_bytes, access_counter_index};

  always_comb begin
    if (!access_counter_high) begin
      counter_read_data = counter_value[31:0];
    end else if (snapshot_hit) begin
      counter_read_data = snapshot;
    end else begin
      counter_read_data = counter_value[63:32];
    end
  end

  assign counter_read_done = write_apb;
  assign snapshot_load     = write_apb && !access_counter_high;

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_load || core_reset),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    if (core_reset) begin
      snapshot_valid <= 1'b0;
    end else begin
      snapshot_valid <= 1'b1;
    end
  end

  always_ff @(posedge snapshot_clock) begin
    snapshot_address <= {access_counter_bytes, access_counter_index};
    snapshot         <= counter_value[63:32];
  end

endmodule
