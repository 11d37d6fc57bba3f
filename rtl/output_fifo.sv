// ----------------------------------------------------------------------------
// output_fifo.sv  Eight-entry output FIFO with a registered head
// ----------------------------------------------------------------------------

module output_fifo #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             scan_en,

  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_ready,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,

  output logic [3:0]       occupancy
);

  // The head register is the eighth entry and drives the port directly
  localparam int RING_DEPTH = 7;

  logic [WIDTH-1:0] ring [RING_DEPTH];
  logic [WIDTH-1:0] ring_head;
  logic [2:0]       ring_count;
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic             head_free;
  logic             ring_empty;
  logic             load_from_ring;
  logic             load_from_input;
  logic             ring_write;
  logic             head_clock;

  // ------------------------------------------------------------------------
  // Moves
  // ------------------------------------------------------------------------
  assign head_free       = !read_valid || read_ready;
  assign ring_empty      = (ring_count == 3'd0);
  assign load_from_ring  = head_free && !ring_empty;
  assign load_from_input = head_free && ring_empty && write_valid;
  assign ring_write      = write_valid && !load_from_input;

  assign occupancy = {1'b0, ring_count} + {3'b0, read_valid};

  // ------------------------------------------------------------------------
  // Control
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_valid    <= 1'b0;
      ring_count    <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (head_free) begin
        read_valid <= !ring_empty || write_valid;
      end

      if (ring_write) begin
        write_pointer <= (write_pointer == 3'(RING_DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      end

      if (load_from_ring) begin
        read_pointer <= (read_pointer == 3'(RING_DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      end

      ring_count <= ring_count + 3'(ring_write) - 3'(load_from_ring);
    end
  end

  // ------------------------------------------------------------------------
  // Ring entries
  // ------------------------------------------------------------------------
  for (genvar entry = 0; entry < RING_DEPTH; entry++) begin : ring_entry
    logic             entry_clock;
    logic [WIDTH-1:0] entry_data;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((ring_write && write_pointer == 3'(entry)) || core_reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= write_data;
    end

    assign ring[entry] = entry_data;
  end

  // ------------------------------------------------------------------------
  // Head register
  // ------------------------------------------------------------------------
  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load_from_ring || load_from_input || core_reset),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  // AND-OR read of the ring, since the pointer never reaches entry 7
  always_comb begin
    ring_head = '0;
    for (int entry = 0; entry < RING_DEPTH; entry++) begin
      ring_head = ring_head | (ring[entry] & {WIDTH{read_pointer == 3'(entry)}});
    end
  end

  always_ff @(posedge head_clock) begin
    read_data <= ring_empty ? write_data : ring_head;
  end

  // ------------------------------------------------------------------------
  // Overflow
  // ------------------------------------------------------------------------
  // The release credit keeps a full ring from being written. Held off while
  // the reset is still unknown after power-up.
  no_overflow : assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    !(ring_write && !load_from_ring && ring_count == 3'(RING_DEPTH)));

endmodule
