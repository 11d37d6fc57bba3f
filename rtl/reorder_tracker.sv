// ----------------------------------------------------------------------------
// reorder_tracker.sv  Valid bits, heads, release slot and flush
// ----------------------------------------------------------------------------

module reorder_tracker #(
  parameter  int WINDOW_DEPTH = 64,
  localparam int SLOT_BITS    = (WINDOW_DEPTH == 64) ? 6 : 5,
  localparam int ROW_BITS     = SLOT_BITS + 2
) (
  input  logic                    clk,
  input  logic                    core_reset,
  input  logic                    scan_en,

  // Arbitrate-stage lookup
  input  logic [31:0]             lookup_select,
  output logic [WINDOW_DEPTH-1:0] lookup_row,
  output logic [15:0]             lookup_head,

  // Check stage
  input  logic                    check_valid,
  input  logic [7:0]              check_bank,
  output logic                    granted_release,
  output logic                    granted_flush,
  output logic [4:0]              granted_queue,
  output logic [SLOT_BITS-1:0]    granted_flush_slot,
  output logic [31:0]             flushing_queues,

  // Write stage
  input  logic                    write_valid,
  input  logic [4:0]              write_queue,
  input  logic [SLOT_BITS-1:0]    write_slot,

  // Buffer returns
  input  logic                    return_pending,
  input  logic [31:0]             return_handle,
  output logic                    return_grant,

  // Bank read and token to the record store
  output logic                    read_valid,
  output logic [7:0]              read_bank,
  output logic [ROW_BITS-1:0]     read_row,
  output logic                    token_valid,
  output logic [1:0]              token_kind,
  output logic [4:0]              token_queue,
  output logic [15:0]             token_head,
  output logic [SLOT_BITS-1:0]    token_offset,
  output logic [31:0]             token_handle,

  // Release slot
  input  logic                    release_credit,
  output logic                    output_slot_granted,
  input  logic                    apb_slot_request,
  output logic                    apb_slot_grant,

  // Head write and status
  input  logic                    head_write_valid,
  input  logic [4:0]              head_write_queue,
  input  logic [15:0]             head_write_value,
  output logic                    flush_busy,
  input  logic [4:0]              status_queue,
  output logic [15:0]             status_head
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam int         QUEUES       = 32;
  localparam logic [1:0] KIND_RELEASE = 2'd0;
  localparam logic [1:0] KIND_FLUSH   = 2'd1;
  localparam logic [1:0] KIND_RETURN  = 2'd2;
  localparam logic [1:0] KIND_APB     = 2'd3;

  typedef enum logic [2:0] {
    FLUSH_IDLE,
    FLUSH_WAIT,
    FLUSH_PROBE,
    FLUSH_STEP,
    FLUSH_DRAIN
  } flush_state_t;

  // Bits strictly below each position, in log depth
  function automatic logic [QUEUES-1:0] any_below(input logic [QUEUES-1:0] requests);
    logic [QUEUES-1:0] span;
    span = requests;
    for (int step = 1; step < QUEUES; step = step * 2) begin
      span = span | (span << step);
    end
    return span << 1;
  endfunction

  // Slot decoder, written as compares so that it maps to a plain decoder
  function automatic logic [WINDOW_DEPTH-1:0] slot_decode(input logic [SLOT_BITS-1:0] slot);
    logic [WINDOW_DEPTH-1:0] bits;
    for (int s = 0; s < WINDOW_DEPTH; s++) begin
      bits[s] = (slot == SLOT_BITS'(s));
    end
    return bits;
  endfunction

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------
  logic [WINDOW_DEPTH-1:0] valid_rows [QUEUES];
  logic [15:0]             heads      [QUEUES];
  logic [7:0]              head_banks [QUEUES];
  logic [QUEUES-1:0]       head_ready;
  logic [QUEUES-1:0]       priority_mask;

  logic [7:0]              busy_banks;
  logic [QUEUES-1:0]       bank_busy;
  logic [QUEUES-1:0]       queue_requests;
  logic [QUEUES-1:0]       masked_requests;
  logic [QUEUES-1:0]       masked_below;
  logic [QUEUES-1:0]       plain_below;
  logic                    use_masked;
  logic [QUEUES-1:0]       arbiter_grant;
  logic [QUEUES-1:0]       arbiter_above;
  logic [4:0]              arbiter_queue;
  logic                    any_request;

  logic                    slot_taken;
  logic                    queue_slot;
  logic                    release_grant;
  logic [QUEUES-1:0]       queue_grant;
  logic                    flush_grant;
  logic                    flush_release;

  logic                    granted_valid;
  logic [1:0]              granted_kind;
  logic [SLOT_BITS-1:0]    granted_offset;
  logic [31:0]             granted_handle;
  logic                    handle_clk;
  logic [15:0]             head_selected;
  logic [SLOT_BITS-1:0]    token_slot;
  logic [2:0]              read_bank_index;

  logic                    clear_valid;
  logic [4:0]              clear_queue;
  logic [SLOT_BITS-1:0]    clear_slot;
  logic [WINDOW_DEPTH-1:0] clear_decode;
  logic [WINDOW_DEPTH-1:0] set_decode;
  logic [WINDOW_DEPTH-1:0] token_decode;
  logic [WINDOW_DEPTH-1:0] lookup_pending;
  logic [WINDOW_DEPTH-1:0] lookup_valid;
  logic [15:0]             lookup_heads;

  logic [SLOT_BITS-1:0]    write_slot_before;
  logic [QUEUES-1:0]       probe;
  logic [QUEUES-1:0]       ready_next;
  logic [QUEUES-1:0]       head_load;

  flush_state_t            flush_state;
  logic [4:0]              flush_queue;
  logic [15:0]             flush_new_head;
  logic [1:0]              flush_timer;
  logic [SLOT_BITS-1:0]    flush_offset;
  logic [SLOT_BITS-1:0]    flush_slot;
  logic [SLOT_BITS-1:0]    flush_probe_index;
  logic                    flush_slot_valid;
  logic [2:0]              flush_bank_index;
  logic                    flush_bank_busy;
  logic                    flush_load;
  logic [QUEUES-1:0]       head_write_select;

  // --------------------------------------------------------------------------
  // Release requests
  // --------------------------------------------------------------------------

  // Write priority: leave out every queue whose head bank the check stage writes next
  assign busy_banks = check_valid ? check_bank : '0;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      bank_busy[q] = |(head_banks[q] & busy_banks);
    end
  end

  assign queue_requests = head_ready & ~bank_busy & ~flushing_queues;
  assign any_request    = |queue_requests;

  // --------------------------------------------------------------------------
  // Round-robin release arbiter
  // --------------------------------------------------------------------------
  assign masked_requests = queue_requests & priority_mask;
  assign masked_below    = any_below(masked_requests);
  assign plain_below     = any_below(queue_requests);
  assign use_masked      = |masked_requests;

  assign arbiter_grant = use_masked ? (masked_requests & ~masked_below) : (queue_requests & ~plain_below);
  assign arbiter_above = use_masked ? masked_below : plain_below;

  always_comb begin
    arbiter_queue = '0;
    for (int q = 0; q < QUEUES; q++) begin
      arbiter_queue = arbiter_queue | (arbiter_grant[q] ? 5'(q) : 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      priority_mask <= '0;
    end else if (release_grant) begin
      priority_mask <= arbiter_above;
    end
  end

  // --------------------------------------------------------------------------
  // Slot priority: APB, buffer return, flush step, queue release
  // --------------------------------------------------------------------------
  // Flush steps rank above queue releases. Ranked below, a flush never ends
  // while other queues release every cycle. A flush takes at most every other
  // slot, because each step waits a cycle for its probe.
  assign apb_slot_grant = apb_slot_request;
  assign return_grant   = !apb_slot_request && return_pending && release_credit;

  // An empty slot is a skip step, which needs neither credit nor a bank
  assign slot_taken    = apb_slot_request || (release_credit && return_pending);
  assign flush_grant   = (flush_state == FLUSH_STEP) && !slot_taken && (!flush_slot_valid || (release_credit && !flush_bank_busy));
  assign flush_release = flush_grant && flush_slot_valid;

  assign queue_slot     = !apb_slot_request && !return_pending && release_credit && !flush_grant;
  assign release_grant  = queue_slot && any_request;
  assign queue_grant    = queue_slot ? arbiter_grant : '0;

  assign output_slot_granted = return_grant || release_grant || flush_release;

  // --------------------------------------------------------------------------
  // Grant register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (core_reset) begin
      granted_valid <= 1'b0;
    end else begin
      granted_valid <= apb_slot_request || return_grant || release_grant || flush_release;
    end
  end

  always_ff @(posedge clk) begin
    if (apb_slot_request) begin
      granted_kind <= KIND_APB;
    end else if (return_pending) begin
      granted_kind <= KIND_RETURN;
    end else if (flush_grant) begin
      granted_kind <= KIND_FLUSH;
    end else begin
      granted_kind <= KIND_RELEASE;
    end
  end

  always_ff @(posedge clk) begin
    granted_queue      <= flush_grant ? flush_queue : arbiter_queue;
    granted_offset     <= flush_offset;
    granted_flush_slot <= flush_slot;
  end

  clock_gate u_handle_gate (
    .clk         (clk),
    .enable      (return_grant || core_reset),
    .test_enable (scan_en),
    .gated_clk   (handle_clk)
  );

  always_ff @(posedge handle_clk) begin
    granted_handle <= return_handle;
  end

  assign granted_release = granted_valid && (granted_kind == KIND_RELEASE);
  assign granted_flush   = granted_valid && (granted_kind == KIND_FLUSH);

  // --------------------------------------------------------------------------
  // Bank read and token
  // --------------------------------------------------------------------------

  // The head has already moved past a released tag, so its slot is one back.
  // The record store forms the full tag from the head one stage later.
  assign head_selected   = heads[granted_queue];
  assign token_slot      = (granted_kind == KIND_FLUSH) ? granted_flush_slot : head_selected[SLOT_BITS-1:0] - SLOT_BITS'(1);
  assign read_bank_index = token_slot[2:0] + granted_queue[2:0];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      read_bank[b] = (read_bank_index == 3'(b));
    end
  end

  assign read_valid = granted_release || granted_flush;
  assign read_row   = {granted_queue, token_slot[SLOT_BITS-1:3]};

  assign token_valid  = granted_valid;
  assign token_kind   = granted_kind;
  assign token_queue  = granted_queue;
  assign token_head   = head_selected;
  assign token_offset = granted_offset;
  assign token_handle = granted_handle;

  // --------------------------------------------------------------------------
  // Clear stage
  // --------------------------------------------------------------------------

  // Released bits clear one cycle after the read address is registered, off the grant path
  always_ff @(posedge clk) begin
    if (core_reset) begin
      clear_valid <= 1'b0;
    end else begin
      clear_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    clear_queue <= granted_queue;
    clear_slot  <= token_slot;
  end

  assign clear_decode = slot_decode(clear_slot);
  assign set_decode   = slot_decode(write_slot);
  assign token_decode = slot_decode(token_slot);

  // --------------------------------------------------------------------------
  // Valid rows, one clock gate a queue
  // --------------------------------------------------------------------------
  for (genvar q = 0; q < QUEUES; q++) begin : g_row
    logic [WINDOW_DEPTH-1:0] row_bits;
    logic                    row_set;
    logic                    row_clear;
    logic                    row_clk;
    logic [WINDOW_DEPTH-1:0] row_set_bits;
    logic [WINDOW_DEPTH-1:0] row_clear_bits;

    assign row_set        = write_valid && (write_queue == 5'(q));
    assign row_clear      = clear_valid && (clear_queue == 5'(q));
    assign row_set_bits   = row_set ? set_decode : '0;
    assign row_clear_bits = row_clear ? clear_decode : '0;

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_set || row_clear || core_reset),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    // A set wins over a clear of the same bit, since a new tag may reuse the slot
    always_ff @(posedge row_clk) begin
      if (core_reset) begin
        row_bits <= '0;
      end else begin
        row_bits <= (row_bits & ~row_clear_bits) | row_set_bits;
      end
    end

    assign valid_rows[q] = row_bits;
  end

  // --------------------------------------------------------------------------
  // Heads and head banks, one clock gate a queue
  // --------------------------------------------------------------------------
  for (genvar q = 0; q < QUEUES; q++) begin : g_head
    logic [15:0] head;
    logic [7:0]  bank;
    logic [2:0]  load_bank_index;
    logic [7:0]  load_bank;
    logic        head_clk;

    assign head_load[q]    = flush_load && (flush_queue == 5'(q));
    assign load_bank_index = flush_new_head[2:0] + 3'(q);

    always_comb begin
      for (int b = 0; b < 8; b++) begin
        load_bank[b] = (load_bank_index == 3'(b));
      end
    end

    // Only a ready queue can be granted, so its registered ready bit opens the
    // gate and the late grant picks the data. The grant would miss the gate's
    // earlier setup.
    clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_ready[q] || head_load[q] || core_reset),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    // The bank is kept one-hot so that the write-priority mask is two gates deep
    always_ff @(posedge head_clk) begin
      if (core_reset) begin
        head <= '0;
        bank <= 8'(1 << (q % 8));
      end else if (head_load[q]) begin
        head <= flush_new_head;
        bank <= load_bank;
      end else if (queue_grant[q]) begin
        head <= head + 16'd1;
        bank <= {bank[6:0], bank[7]};
      end
    end

    assign heads[q]      = head;
    assign head_banks[q] = bank;
  end

  // --------------------------------------------------------------------------
  // Head-ready bits with lookahead
  // --------------------------------------------------------------------------

  // The probe reads the slot after the head, or the flush slot of a flushed queue
  assign write_slot_before = write_slot - SLOT_BITS'(1);
  assign flush_probe_index = flush_slot - SLOT_BITS'(1);

  for (genvar q = 0; q < QUEUES; q++) begin : g_ready
    logic [WINDOW_DEPTH-1:0] row_rotated;
    logic [SLOT_BITS-1:0]    probe_index;
    logic                    write_here;
    logic                    set_at_head;
    logic                    set_after_head;

    assign row_rotated    = {valid_rows[q][0], valid_rows[q][WINDOW_DEPTH-1:1]};
    assign probe_index    = flushing_queues[q] ? flush_probe_index : heads[q][SLOT_BITS-1:0];
    assign probe[q]       = row_rotated[probe_index];
    assign write_here     = write_valid && (write_queue == 5'(q));
    assign set_at_head    = write_here && (write_slot == heads[q][SLOT_BITS-1:0]);
    assign set_after_head = write_here && (write_slot_before == heads[q][SLOT_BITS-1:0]);

    always_comb begin
      if (head_load[q]) begin
        ready_next[q] = 1'b0;
      end else if (queue_grant[q]) begin
        ready_next[q] = probe[q] || set_after_head;
      end else begin
        ready_next[q] = head_ready[q] || set_at_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_ready <= '0;
    end else begin
      head_ready <= ready_next;
    end
  end

  // --------------------------------------------------------------------------
  // Arbitrate-stage lookup
  // --------------------------------------------------------------------------

  // The select is one-hot, so the rows and heads are an AND-OR
  always_comb begin
    lookup_valid = '0;
    lookup_heads = '0;
    for (int q = 0; q < QUEUES; q++) begin
      lookup_valid = lookup_valid | (lookup_select[q] ? valid_rows[q] : '0);
      lookup_heads = lookup_heads | (lookup_select[q] ? heads[q] : '0);
    end
  end

  // Bits of the two releases still on their way to the flops read as clear
  always_comb begin
    lookup_pending = '0;
    if (read_valid && lookup_select[granted_queue]) begin
      lookup_pending = lookup_pending | token_decode;
    end
    if (clear_valid && lookup_select[clear_queue]) begin
      lookup_pending = lookup_pending | clear_decode;
    end
  end

  assign lookup_row  = lookup_valid & ~lookup_pending;
  assign lookup_head = lookup_heads;
  assign status_head = heads[status_queue];

  // --------------------------------------------------------------------------
  // Flush
  // --------------------------------------------------------------------------
  assign flush_busy       = (flush_state != FLUSH_IDLE);
  assign flush_bank_index = flush_slot[2:0] + flush_queue[2:0];
  assign flush_bank_busy  = busy_banks[flush_bank_index];
  assign flush_load       = (flush_state == FLUSH_DRAIN) && (flush_timer == 2'd0);

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      head_write_select[q] = (head_write_queue == 5'(q));
    end
  end

  // One-hot of the flushed queue, a register because it selects the probe index
  always_ff @(posedge clk) begin
    if (core_reset || flush_load) begin
      flushing_queues <= '0;
    end else if (flush_state == FLUSH_IDLE && head_write_valid) begin
      flushing_queues <= head_write_select;
    end
  end

  // Wait 4 cycles for bits of verdicts past the check stage, and drain 2 for the last clear
  always_ff @(posedge clk) begin
    if (core_reset) begin
      flush_state <= FLUSH_IDLE;
    end else begin
      case (flush_state)
        FLUSH_IDLE: begin
          if (head_write_valid) begin
            flush_state <= FLUSH_WAIT;
          end
        end
        FLUSH_WAIT: begin
          if (flush_timer == 2'd0) begin
            flush_state <= FLUSH_PROBE;
          end
        end
        FLUSH_PROBE: begin
          flush_state <= FLUSH_STEP;
        end
        FLUSH_STEP: begin
          if (flush_grant) begin
            flush_state <= (flush_offset == SLOT_BITS'(WINDOW_DEPTH - 1)) ? FLUSH_DRAIN : FLUSH_PROBE;
          end
        end
        default: begin
          if (flush_timer == 2'd0) begin
            flush_state <= FLUSH_IDLE;
          end
        end
      endcase
    end
  end

  // Wait and drain timer
  always_ff @(posedge clk) begin
    if (flush_state == FLUSH_IDLE) begin
      flush_timer <= 2'd3;
    end else if (flush_state == FLUSH_STEP) begin
      flush_timer <= 2'd1;
    end else begin
      flush_timer <= flush_timer - 2'd1;
    end
  end

  // Head write
  always_ff @(posedge clk) begin
    if (flush_state == FLUSH_IDLE) begin
      flush_queue    <= head_write_queue;
      flush_new_head <= head_write_value;
    end
  end

  // Cursor from the head through the window
  always_ff @(posedge clk) begin
    if (flush_state == FLUSH_WAIT) begin
      flush_offset <= '0;
      flush_slot   <= heads[flush_queue][SLOT_BITS-1:0];
    end else if (flush_grant) begin
      flush_offset <= flush_offset + SLOT_BITS'(1);
      flush_slot   <= flush_slot + SLOT_BITS'(1);
    end
  end

  // Valid bit of the cursor slot
  always_ff @(posedge clk) begin
    if (flush_state == FLUSH_PROBE) begin
      flush_slot_valid <= probe[flush_queue];
    end
  end

endmodule
