// ----------------------------------------------------------------------------
// action_dispatch.sv  Action decode, output FIFOs and release credit
// ----------------------------------------------------------------------------

module action_dispatch (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,

  // Record stage
  input  logic        record_valid,
  input  logic [1:0]  record_kind,
  input  logic [4:0]  record_queue,
  input  logic [15:0] record_tag,
  input  logic [2:0]  record_code,
  input  logic        record_map_select,
  input  logic [31:0] record_handle,
  input  logic [15:0] record_length,

  // Map entry, decide stage
  input  logic        map_entry_valid,
  input  logic [15:0] map_entry_target,

  // Release credit
  input  logic        output_slot_granted,
  output logic        release_credit,

  // Statistics update, decide stage
  output logic        update_valid,
  output logic [6:0]  update_index,
  output logic [15:0] update_length,
  output logic        slot_token,

  // Buffer free
  output logic        free_valid,
  output logic [31:0] free_data,
  input  logic        free_ready,

  // Host receive
  output logic        host_valid,
  output logic [95:0] host_data,
  input  logic        host_ready,

  // Egress transmit
  output logic        tx_valid,
  output logic [95:0] tx_data,
  input  logic        tx_ready,

  // CPU redirect
  output logic        cpu_valid,
  output logic [95:0] cpu_data,
  input  logic        cpu_ready
);

  // Token kinds
  localparam logic [1:0] KIND_RELEASE = 2'd0;
  localparam logic [1:0] KIND_FLUSH   = 2'd1;
  localparam logic [1:0] KIND_RETURN  = 2'd2;
  localparam logic [1:0] KIND_SLOT    = 2'd3;

  // Return codes
  localparam logic [2:0] CODE_PASS     = 3'd2;
  localparam logic [2:0] CODE_TX       = 3'd3;
  localparam logic [2:0] CODE_REDIRECT = 3'd4;

  logic        release_token;
  logic        free_token;
  logic        code_to_free;
  logic        decide_free;
  logic        decide_host;
  logic        decide_transmit;
  logic        decide_redirect;
  logic        decide_counted;
  logic        decide_slot;
  logic        decide_map_select;
  logic [4:0]  decide_queue;
  logic [15:0] decide_tag;
  logic [2:0]  decide_code;
  logic [31:0] decide_handle;
  logic [15:0] decide_length;

  logic        redirect_hit;
  logic        write_free;
  logic        write_host;
  logic        write_tx;
  logic        write_cpu;
  logic        token_written;
  logic [1:0]  update_class;
  logic [15:0] target;
  logic [68:0] common_fields;

  logic [87:0] tx_word;
  logic [84:0] cpu_word;
  logic [68:0] host_word;

  logic [3:0]  free_occupancy;
  logic [3:0]  host_occupancy;
  logic [3:0]  tx_occupancy;
  logic [3:0]  cpu_occupancy;
  logic [3:0]  in_flight;
  logic [4:0]  free_total;
  logic [4:0]  host_total;
  logic [4:0]  tx_total;
  logic [4:0]  cpu_total;
  logic [4:0]  credit_limit;

  // ------------------------------------------------------------------------
  // Lookup stage: route by return code
  // ------------------------------------------------------------------------
  assign release_token = record_valid && record_kind == KIND_RELEASE;
  assign free_token    = record_valid && (record_kind == KIND_FLUSH || record_kind == KIND_RETURN);
  assign code_to_free  = record_code != CODE_PASS && record_code != CODE_TX && record_code != CODE_REDIRECT;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      decide_free     <= 1'b0;
      decide_host     <= 1'b0;
      decide_transmit <= 1'b0;
      decide_redirect <= 1'b0;
      decide_counted  <= 1'b0;
      decide_slot     <= 1'b0;
    end else begin
      decide_free     <= free_token || (release_token && code_to_free);
      decide_host     <= release_token && record_code == CODE_PASS;
      decide_transmit <= release_token && record_code == CODE_TX;
      decide_redirect <= release_token && record_code == CODE_REDIRECT;
      decide_counted  <= record_valid && (record_kind == KIND_RELEASE || record_kind == KIND_FLUSH);
      decide_slot     <= record_valid && record_kind == KIND_SLOT;
    end
  end

  always_ff @(posedge clk) begin
    decide_map_select <= record_map_select;
    decide_queue      <= record_queue;
    decide_tag        <= record_tag;
    decide_code       <= record_code;
    decide_handle     <= record_handle;
    decide_length     <= record_length;
  end

  // ------------------------------------------------------------------------
  // Decide stage: map entry in, output and class out
  // ------------------------------------------------------------------------
  assign redirect_hit = decide_redirect && map_entry_valid;

  assign write_free = decide_free || (decide_redirect && !map_entry_valid);
  assign write_host = decide_host;
  assign write_tx   = decide_transmit || (redirect_hit && !decide_map_select);
  assign write_cpu  = redirect_hit && decide_map_select;

  assign token_written = decide_free || decide_host || decide_transmit || decide_redirect;

  // Class 0 drop, 1 pass, 2 transmit, 3 redirect
  assign update_class[1] = decide_transmit || redirect_hit;
  assign update_class[0] = decide_host || redirect_hit;

  assign update_valid  = decide_counted;
  assign update_index  = {decide_queue, update_class};
  assign update_length = decide_length;
  assign slot_token    = decide_slot;

  // ------------------------------------------------------------------------
  // Descriptor fields
  // ------------------------------------------------------------------------
  // Only the fields that vary are stored. Port bits 95:89 are always 0, and
  // host and CPU words have a fixed code and redirect flag.
  assign target        = redirect_hit ? map_entry_target : 16'd0;
  assign common_fields = {decide_tag, decide_queue, decide_length, decide_handle};

  output_fifo #(.WIDTH(32)) u_free_fifo (
    .clk         (clk),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .write_valid (write_free),
    .write_data  (decide_handle),
    .read_ready  (free_ready),
    .read_valid  (free_valid),
    .read_data   (free_data),
    .occupancy   (free_occupancy)
  );

  output_fifo #(.WIDTH(69)) u_host_fifo (
    .clk         (clk),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .write_valid (write_host),
    .write_data  (common_fields),
    .read_ready  (host_ready),
    .read_valid  (host_valid),
    .read_data   (host_word),
    .occupancy   (host_occupancy)
  );

  output_fifo #(.WIDTH(88)) u_tx_fifo (
    .clk         (clk),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .write_valid (write_tx),
    .write_data  ({target, decide_code, common_fields}),
    .read_ready  (tx_ready),
    .read_valid  (tx_valid),
    .read_data   (tx_word),
    .occupancy   (tx_occupancy)
  );

  output_fifo #(.WIDTH(85)) u_cpu_fifo (
    .clk         (clk),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .write_valid (write_cpu),
    .write_data  ({map_entry_target, common_fields}),
    .read_ready  (cpu_ready),
    .read_valid  (cpu_valid),
    .read_data   (cpu_word),
    .occupancy   (cpu_occupancy)
  );

  // ------------------------------------------------------------------------
  // Output words
  // ------------------------------------------------------------------------
  // Transmit code 4 is a redirect, so code bit 2 is the redirect flag.
  assign host_data = {7'd0, 1'b0, 16'd0, CODE_PASS, host_word};
  assign tx_data   = {7'd0, tx_word[71], tx_word};
  assign cpu_data  = {7'd0, 1'b1, cpu_word[84:69], CODE_REDIRECT, cpu_word[68:0]};

  // ------------------------------------------------------------------------
  // Release credit
  // ------------------------------------------------------------------------
  // Every token in flight is counted against every FIFO, since its output is
  // known only in the decide stage. Pops of this cycle are left out, so the
  // credit returns a cycle late, which eight entries still cover at one
  // release per cycle.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 4'(output_slot_granted) - 4'(token_written);
    end
  end

  assign free_total = {1'b0, free_occupancy} + {1'b0, in_flight};
  assign host_total = {1'b0, host_occupancy} + {1'b0, in_flight};
  assign tx_total   = {1'b0, tx_occupancy} + {1'b0, in_flight};
  assign cpu_total  = {1'b0, cpu_occupancy} + {1'b0, in_flight};

  // Room for one more token after this cycle's grant
  assign credit_limit = output_slot_granted ? 5'd6 : 5'd7;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      release_credit <= 1'b0;
    end else begin
      release_credit <= (free_total <= credit_limit)
                     && (host_total <= credit_limit)
                     && (tx_total <= credit_limit)
                     && (cpu_total <= credit_limit);
    end
  end

endmodule
