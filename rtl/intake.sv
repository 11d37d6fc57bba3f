// ----------------------------------------------------------------------------
// intake.sv  Skid buffers, intake arbiter, window and duplicate check
// ----------------------------------------------------------------------------

module intake #(
  parameter  int WINDOW_DEPTH = 64,
  localparam int SLOT_BITS    = (WINDOW_DEPTH == 64) ? 6 : 5,
  localparam int ROW_BITS     = SLOT_BITS + 2
) (
  input  logic                    clk,
  input  logic                    core_reset,
  input  logic                    scan_en,
  input  logic                    core_ready,

  // Completion ports, reserved bits 95:81 left at the top
  input  logic [3:0]              port_valid,
  input  logic [3:0][80:0]        port_data,
  output logic [3:0]              port_ready,

  // Queue state
  input  logic [31:0]             queue_enable,
  input  logic [31:0]             flushing_queues,
  output logic [31:0]             lookup_select,
  input  logic [WINDOW_DEPTH-1:0] lookup_row,
  input  logic [15:0]             lookup_head,

  // Release granted in the previous cycle
  input  logic                    granted_release,
  input  logic                    granted_flush,
  input  logic [4:0]              granted_queue,
  input  logic [SLOT_BITS-1:0]    granted_flush_slot,

  // Check stage
  output logic                    check_valid,
  output logic [7:0]              check_bank,

  // Write stage
  output logic                    write_valid,
  output logic [4:0]              write_queue,
  output logic [SLOT_BITS-1:0]    write_slot,
  output logic [7:0]              write_bank,
  output logic [ROW_BITS-1:0]     write_row,
  output logic [59:0]             write_record,

  // Buffer returns
  output logic                    return_pending,
  output logic [31:0]             return_handle,
  input  logic                    return_grant,

  // Status
  input  logic [4:0]              status_queue,
  output logic [31:0]             status_discards
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam int PORTS          = 4;
  localparam int QUEUES         = 32;
  localparam int RETURN_ENTRIES = 4;

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------
  logic [80:0]             skid_heads [PORTS];
  logic [31:0]             skid_head_queues [PORTS];
  logic [PORTS-1:0]        skid_occupied;
  logic [PORTS-1:0]        skid_push;

  logic                    intake_open;
  logic                    intake_open_next;
  logic [PORTS-1:0]        intake_requests;
  logic [PORTS-1:0]        intake_priority;
  logic [PORTS-1:0]        masked_requests;
  logic [PORTS-1:0]        masked_below;
  logic [PORTS-1:0]        plain_below;
  logic                    use_masked;
  logic [PORTS-1:0]        intake_grant;
  logic [PORTS-1:0]        intake_above;

  logic                    arbitrate_valid;
  logic [80:0]             arbitrate_word;
  logic [7:0]              port_banks [PORTS];
  logic [7:0]              arbitrate_bank;
  logic [PORTS-1:0]        port_match_check;
  logic [PORTS-1:0]        port_match_write;
  logic                    arbitrate_match_check;
  logic                    arbitrate_match_write;

  logic [80:0]             check_word;
  logic [WINDOW_DEPTH-1:0] check_row;
  logic [15:0]             check_head;
  logic                    check_match_check;
  logic                    check_match_write;
  logic                    check_clk;
  logic [4:0]              check_queue;
  logic [15:0]             check_tag;
  logic [SLOT_BITS-1:0]    check_slot;

  logic                    released_here;
  logic                    flushed_here;
  logic                    slot_cleared;
  logic                    slot_valid;
  logic                    in_flight;
  logic [15:0]             distance;
  logic                    behind;
  logic                    in_window;
  logic                    duplicate;
  logic                    enabled;
  logic                    accept;

  logic                    write_stage_valid;
  logic                    write_stage_accept;
  logic                    write_stage_returned;
  logic [15:0]             write_tag;
  logic                    write_clk;
  logic                    discard;

  logic [31:0]             discard_counts [QUEUES];
  logic [31:0]             discard_count_read;
  logic [31:0]             write_discard_count;
  logic [31:0]             discard_count_next;

  logic [31:0]             return_entries [RETURN_ENTRIES];
  logic [1:0]              return_write_pointer;
  logic [1:0]              return_read_pointer;
  logic [2:0]              return_count;
  logic [2:0]              return_count_next;
  logic                    return_push;

  // --------------------------------------------------------------------------
  // Skid buffers, two entries a port
  // --------------------------------------------------------------------------
  for (genvar p = 0; p < PORTS; p++) begin : g_skid
    logic [80:0] entries [2];
    logic        write_pointer;
    logic        read_pointer;
    logic [1:0]  count;
    logic [1:0]  count_next;
    logic        occupied;
    logic [2:0]  bank_index;

    assign skid_push[p]     = port_valid[p] && port_ready[p];
    assign count_next       = count + 2'(skid_push[p]) - 2'(intake_grant[p]);
    assign skid_occupied[p] = occupied;
    assign skid_heads[p]    = entries[read_pointer];

    // Queue and record bank, tag[2:0] + queue[2:0], of the head entry, decoded
    // alongside the arbiter
    assign bank_index = skid_heads[p][7:5] + skid_heads[p][2:0];

    always_comb begin
      for (int q = 0; q < QUEUES; q++) begin
        skid_head_queues[p][q] = (skid_heads[p][4:0] == 5'(q));
      end
      for (int b = 0; b < 8; b++) begin
        port_banks[p][b] = (bank_index == 3'(b));
      end
    end

    for (genvar e = 0; e < 2; e++) begin : g_entry
      logic [80:0] word;
      logic        entry_clk;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      ((skid_push[p] && (write_pointer == 1'(e))) || core_reset),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        word <= port_data[p];
      end

      assign entries[e] = word;
    end

    // Ready is a register, low until the core is out of reset and sweep
    always_ff @(posedge clk) begin
      if (core_reset) begin
        write_pointer <= 1'b0;
        read_pointer  <= 1'b0;
        count         <= 2'd0;
        occupied      <= 1'b0;
        port_ready[p] <= 1'b0;
      end else begin
        write_pointer <= write_pointer ^ skid_push[p];
        read_pointer  <= read_pointer ^ intake_grant[p];
        count         <= count_next;
        occupied      <= (count_next != 2'd0);
        port_ready[p] <= core_ready && (count_next != 2'd2);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Intake arbiter, round robin over four ports
  // --------------------------------------------------------------------------

  // Grant only while the return queue has room for every verdict still to be
  // checked. The room is registered from next-cycle counts, off the arbiter path.
  assign intake_open_next = (return_count_next + 3'(arbitrate_valid) + 3'(check_valid)) <= 3'(RETURN_ENTRIES - 1);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      intake_open <= 1'b1;
    end else begin
      intake_open <= intake_open_next;
    end
  end

  assign intake_requests = intake_open ? skid_occupied : '0;
  assign masked_requests = intake_requests & intake_priority;
  assign use_masked      = |masked_requests;

  always_comb begin
    masked_below = '0;
    plain_below  = '0;
    for (int p = 1; p < PORTS; p++) begin
      masked_below[p] = masked_below[p-1] | masked_requests[p-1];
      plain_below[p]  = plain_below[p-1] | intake_requests[p-1];
    end
  end

  assign intake_grant = use_masked ? (masked_requests & ~masked_below) : (intake_requests & ~plain_below);
  assign intake_above = use_masked ? masked_below : plain_below;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      intake_priority <= '0;
    end else if (arbitrate_valid) begin
      intake_priority <= intake_above;
    end
  end

  // --------------------------------------------------------------------------
  // Arbitrate stage
  // --------------------------------------------------------------------------
  always_comb begin
    arbitrate_word = '0;
    lookup_select  = '0;
    arbitrate_bank = '0;
    for (int p = 0; p < PORTS; p++) begin
      arbitrate_word = arbitrate_word | (intake_grant[p] ? skid_heads[p] : 81'd0);
      lookup_select  = lookup_select | (intake_grant[p] ? skid_head_queues[p] : 32'd0);
      arbitrate_bank = arbitrate_bank | (intake_grant[p] ? port_banks[p] : 8'd0);
    end
  end

  assign arbitrate_valid = |intake_grant;

  // Same queue and tag as a verdict whose valid bit is not set yet, compared
  // at every port beside the arbiter and then selected by the grant
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_match_check[p] = check_valid && (skid_heads[p][20:0] == {check_tag, check_queue});
      port_match_write[p] = write_valid && (skid_heads[p][20:0] == {write_tag, write_queue});
    end
  end

  assign arbitrate_match_check = |(intake_grant & port_match_check);
  assign arbitrate_match_write = |(intake_grant & port_match_write);

  // --------------------------------------------------------------------------
  // Check stage registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (core_reset) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= arbitrate_valid;
    end
  end

  clock_gate u_check_gate (
    .clk         (clk),
    .enable      (arbitrate_valid || core_reset),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_word        <= arbitrate_word;
    check_row         <= lookup_row;
    check_head        <= lookup_head;
    check_bank        <= arbitrate_bank;
    check_match_check <= arbitrate_match_check;
    check_match_write <= arbitrate_match_write;
  end

  assign check_queue = check_word[4:0];
  assign check_tag   = check_word[20:5];
  assign check_slot  = check_tag[SLOT_BITS-1:0];

  // --------------------------------------------------------------------------
  // Window and duplicate check
  // --------------------------------------------------------------------------

  // A release granted while this verdict was arbitrated has moved the head and cleared its slot
  assign released_here = granted_release && (granted_queue == check_queue);
  assign flushed_here  = granted_flush && (granted_queue == check_queue) && (granted_flush_slot == check_slot);
  assign slot_cleared  = (released_here && (check_head[SLOT_BITS-1:0] == check_slot)) || flushed_here;
  assign slot_valid    = check_row[check_slot] && !slot_cleared;

  // The verdict one place ahead is now in the write stage and shows whether it was accepted
  assign in_flight = (check_match_check && write_valid) || check_match_write;

  assign distance  = check_tag - check_head - 16'(released_here);
  assign behind    = distance[15];
  assign in_window = (distance < 16'(WINDOW_DEPTH));
  assign duplicate = behind || (in_window && (slot_valid || in_flight));
  assign enabled   = queue_enable[check_queue] && !flushing_queues[check_queue];
  assign accept    = in_window && !duplicate && enabled;

  // --------------------------------------------------------------------------
  // Write stage registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_stage_valid <= 1'b0;
    end else begin
      write_stage_valid <= check_valid;
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (check_valid || core_reset),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // The count is read here and incremented in the write stage, bypassing a
  // discard of the same queue that is written at the end of this cycle
  assign discard_count_read = (discard && (write_queue == check_queue)) ? discard_count_next : discard_counts[check_queue];

  always_ff @(posedge write_clk) begin
    write_discard_count  <= discard_count_read;
    write_stage_accept   <= accept;
    write_stage_returned <= !duplicate && !accept;
    write_queue          <= check_queue;
    write_tag            <= check_tag;
    write_bank           <= check_bank;
    write_record         <= check_word[80:21];
  end

  assign write_valid = write_stage_valid && write_stage_accept;
  assign write_slot  = write_tag[SLOT_BITS-1:0];
  assign write_row   = {write_queue, write_tag[SLOT_BITS-1:3]};
  assign discard     = write_stage_valid && !write_stage_accept;
  assign return_push = write_stage_valid && write_stage_returned;

  // --------------------------------------------------------------------------
  // Discard counters
  // --------------------------------------------------------------------------
  assign discard_count_next = write_discard_count + 32'd1;

  for (genvar q = 0; q < QUEUES; q++) begin : g_discards
    logic [31:0] count;
    logic        count_clk;

    clock_gate u_count_gate (
      .clk         (clk),
      .enable      ((discard && (write_queue == 5'(q))) || core_reset),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (core_reset) begin
        count <= '0;
      end else begin
        count <= discard_count_next;
      end
    end

    assign discard_counts[q] = count;
  end

  assign status_discards = discard_counts[status_queue];

  // --------------------------------------------------------------------------
  // Buffer return queue
  // --------------------------------------------------------------------------
  for (genvar e = 0; e < RETURN_ENTRIES; e++) begin : g_return
    logic [31:0] handle;
    logic        handle_clk;

    clock_gate u_handle_gate (
      .clk         (clk),
      .enable      ((return_push && (return_write_pointer == 2'(e))) || core_reset),
      .test_enable (scan_en),
      .gated_clk   (handle_clk)
    );

    always_ff @(posedge handle_clk) begin
      handle <= write_record[43:12];
    end

    assign return_entries[e] = handle;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      return_write_pointer <= '0;
      return_read_pointer  <= '0;
      return_count         <= '0;
    end else begin
      return_write_pointer <= return_write_pointer + 2'(return_push);
      return_read_pointer  <= return_read_pointer + 2'(return_grant);
      return_count         <= return_count_next;
    end
  end

  assign return_count_next = return_count + 3'(return_push) - 3'(return_grant);

  assign return_pending = (return_count != 3'd0);
  assign return_handle  = return_entries[return_read_pointer];

endmodule
