// ----------------------------------------------------------------------------
// apb_registers.sv  APB slave, clock-crossing bridge and register file
// ----------------------------------------------------------------------------

module apb_registers #(
  parameter int WINDOW_DEPTH = 64
) (
  // APB, pclk domain
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,

  // Core, clk domain
  input  logic        clk,
  input  logic        core_reset,
  input  logic        core_ready,

  // Release slot
  output logic        apb_slot_request,
  input  logic        apb_slot_grant,

  // Access held for the lookup and statistics
  output logic        access_map,
  output logic        access_map_cpu,
  output logic [7:0]  access_map_index,
  output logic        access_write,
  output logic [31:0] access_write_data,
  output logic        access_counter,
  output logic        access_counter_bytes,
  output logic        access_counter_high,
  output logic [6:0]  access_counter_index,

  // Slot completions
  input  logic        map_access_done,
  input  logic [31:0] map_entry,
  input  logic        counter_read_done,
  input  logic [31:0] counter_read_data,

  // Registers shared with the reorder tracker
  output logic [31:0] queue_enable,
  output logic        head_write_valid,
  output logic [4:0]  head_write_queue,
  output logic [15:0] head_write_value,
  input  logic        flush_busy,
  output logic [4:0]  status_queue,
  input  logic [15:0] status_head,
  input  logic [31:0] status_discards
);

  localparam logic [31:0] ID_VALUE     = 32'h5645_0001;
  localparam logic [31:0] CONFIG_VALUE = {16'd0, 8'd32, 8'(WINDOW_DEPTH)};

  // Core half states
  localparam logic [1:0] IDLE       = 2'd0;
  localparam logic [1:0] EXECUTE    = 2'd1;
  localparam logic [1:0] SLOT_WAIT  = 2'd2;
  localparam logic [1:0] TOKEN_WAIT = 2'd3;

  // APB half
  logic        presetn_synced;
  logic        apb_in_reset;
  logic        apb_reset;
  logic        bridge_reset_stretched;
  logic        request;
  logic        waiting;
  logic        access_wanted;
  logic [1:0]  select_history;
  logic        access_start;
  logic        acknowledge_synced;
  logic        response_arrived;
  logic        held_clock;
  logic [15:2] held_address;
  logic        held_write;
  logic [31:0] held_write_data;
  logic        read_data_clock;

  // Core half
  logic        core_half_in_reset;
  logic        core_half_reset;
  logic        request_synced;
  logic        acknowledge;
  logic [1:0]  state;
  logic        capture;
  logic        access_clock;
  logic [15:2] access_address;
  logic        respond;
  logic        response_clock;
  logic [31:0] response_data;
  logic        response_error;

  // Decode
  logic        register_page;
  logic        is_id;
  logic        is_config;
  logic        is_status;
  logic        is_queue_enable;
  logic        is_head_write;
  logic        is_head;
  logic        is_discards;
  logic        mapped;
  logic        writable;
  logic        head_write_accepted;
  logic        access_error;
  logic        slot_needed;
  logic        register_write;
  logic [31:0] register_data;
  logic [31:0] execute_data;
  logic [31:0] slot_data;
  logic        enable_clock;

  // ==========================================================================
  // APB half, pclk
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  sync_2ff u_presetn_sync (
    .clk   (pclk),
    .reset (1'b0),
    .d     (presetn),
    .q     (presetn_synced)
  );

  // The core half's reset is this reset stretched by one pclk cycle. Both are
  // registers, so the clk synchroniser samples one flop. The stretched copy
  // rises with the APB half's reset, a pclk edge before the request toggle can
  // change, and falls a pclk cycle after it.
  always_ff @(posedge pclk) begin
    apb_in_reset           <= !presetn_synced;
    bridge_reset_stretched <= !presetn_synced || apb_in_reset;
  end

  assign apb_reset = apb_in_reset && !test_mode;

  // --------------------------------------------------------------------------
  // Request
  // --------------------------------------------------------------------------
  // An access phase is taken on the third edge with PSEL high, one wait
  // state later than APB needs. A presetn pulse reaches this half two edges
  // after the master may have started a new access behind it. Taken earlier,
  // that access would be performed once before this reset and again after it.
  assign access_wanted    = apb_psel && !waiting && !apb_pready;
  assign access_start     = access_wanted && apb_penable && select_history == 2'b11;
  assign response_arrived = waiting && acknowledge_synced == request;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      select_history <= '0;
      request        <= 1'b0;
      waiting        <= 1'b0;
      apb_pready     <= 1'b0;
      apb_pslverr    <= 1'b0;
    end else begin
      select_history <= access_wanted ? {select_history[0], 1'b1} : 2'b00;
      if (access_start) begin
        request <= !request;
        waiting <= 1'b1;
      end else if (response_arrived) begin
        waiting <= 1'b0;
      end
      apb_pready  <= response_arrived;
      apb_pslverr <= response_arrived && response_error;
    end
  end

  // The bridge's words have no reset, and their gates leave the resets out.
  // An access already in the core then keeps its address and data through a
  // presetn pulse.
  clock_gate u_held_gate (
    .clk         (pclk),
    .enable      (access_start),
    .test_enable (scan_en),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_address    <= apb_paddr;
    held_write      <= apb_pwrite;
    held_write_data <= apb_pwdata;
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------
  sync_2ff u_acknowledge_sync (
    .clk   (pclk),
    .reset (apb_reset),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  clock_gate u_read_data_gate (
    .clk         (pclk),
    .enable      (response_arrived),
    .test_enable (scan_en),
    .gated_clk   (read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    apb_prdata <= response_data;
  end

  // ==========================================================================
  // Core half, clk
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  sync_2ff u_bridge_reset_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (bridge_reset_stretched),
    .q     (core_half_in_reset)
  );

  assign core_half_reset = core_half_in_reset && !test_mode;

  sync_2ff u_request_sync (
    .clk   (clk),
    .reset (core_half_reset),
    .d     (request),
    .q     (request_synced)
  );

  // --------------------------------------------------------------------------
  // Access capture
  // --------------------------------------------------------------------------
  assign capture = state == IDLE && request_synced != acknowledge;

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (access_clock)
  );

  always_ff @(posedge access_clock) begin
    access_address    <= held_address;
    access_write      <= held_write;
    access_write_data <= held_write_data;
  end

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------
  assign register_page   = access_address[15:12] == 4'h0;
  assign is_id           = register_page && access_address[11:2] == 10'h000;
  assign is_config       = register_page && access_address[11:2] == 10'h001;
  assign is_status       = register_page && access_address[11:2] == 10'h002;
  assign is_queue_enable = register_page && access_address[11:2] == 10'h004;
  assign is_head_write   = register_page && access_address[11:2] == 10'h005;
  assign is_head         = register_page && access_address[11:7] == 5'b00010;
  assign is_discards     = register_page && access_address[11:7] == 5'b00100;

  // Maps at 0x1000 and 0x2000, counters at 0x4000 and 0x5000, 1 KiB each
  assign access_map     = (access_address[15:12] == 4'h1 || access_address[15:12] == 4'h2)
                       && access_address[11:10] == 2'b00;
  assign access_counter = (access_address[15:12] == 4'h4 || access_address[15:12] == 4'h5)
                       && access_address[11:10] == 2'b00;

  assign access_map_cpu       = access_address[13];
  assign access_map_index     = access_address[9:2];
  assign access_counter_bytes = access_address[12];
  assign access_counter_high  = access_address[2];
  assign access_counter_index = access_address[9:3];
  assign status_queue         = access_address[6:2];

  assign mapped   = is_id || is_config || is_status || is_queue_enable || is_head_write
                 || is_head || is_discards || access_map || access_counter;
  assign writable = is_queue_enable || is_head_write || access_map;

  assign head_write_accepted = !queue_enable[access_write_data[20:16]] && !flush_busy;

  assign access_error = !core_ready
                     || !mapped
                     || (access_write && !writable)
                     || (access_write && is_head_write && !head_write_accepted);

  assign slot_needed    = access_map || access_counter;
  assign register_write = state == EXECUTE && !access_error && access_write;

  // --------------------------------------------------------------------------
  // Register reads
  // --------------------------------------------------------------------------
  always_comb begin
    if (is_id) begin
      register_data = ID_VALUE;
    end else if (is_config) begin
      register_data = CONFIG_VALUE;
    end else if (is_status) begin
      register_data = {30'd0, flush_busy, core_ready};
    end else if (is_queue_enable) begin
      register_data = queue_enable;
    end else if (is_head) begin
      register_data = {16'd0, status_head};
    end else if (is_discards) begin
      register_data = status_discards;
    end else begin
      register_data = 32'd0;
    end
  end

  assign execute_data = (access_error || access_write) ? 32'd0 : register_data;
  assign slot_data    = access_write ? 32'd0 : (access_counter ? counter_read_data : map_entry);

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------
  // A core reset ends a slot access with an error, since it clears the token
  // that the access waits for.
  always_comb begin
    case (state)
      IDLE:       respond = 1'b0;
      EXECUTE:    respond = access_error || !slot_needed;
      SLOT_WAIT:  respond = core_reset;
      TOKEN_WAIT: respond = core_reset || map_access_done || counter_read_done;
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_half_reset) begin
      state       <= IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (capture) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          state <= respond ? IDLE : SLOT_WAIT;
        end
        SLOT_WAIT: begin
          if (respond) begin
            state <= IDLE;
          end else if (apb_slot_grant) begin
            state <= TOKEN_WAIT;
          end
        end
        TOKEN_WAIT: begin
          if (respond) begin
            state <= IDLE;
          end
        end
      endcase
      if (respond) begin
        acknowledge <= !acknowledge;
      end
    end
  end

  assign apb_slot_request = state == SLOT_WAIT;

  // Response words stay still while the acknowledge toggle crosses
  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (respond),
    .test_enable (scan_en),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    if (state == EXECUTE) begin
      response_data  <= execute_data;
      response_error <= access_error;
    end else begin
      response_data  <= core_reset ? 32'd0 : slot_data;
      response_error <= core_reset;
    end
  end

  // ==========================================================================
  // Register file, clk
  // ==========================================================================
  clock_gate u_enable_gate (
    .clk         (clk),
    .enable      ((register_write && is_queue_enable) || core_reset),
    .test_enable (scan_en),
    .gated_clk   (enable_clock)
  );

  always_ff @(posedge enable_clock) begin
    if (core_reset) begin
      queue_enable <= '1;
    end else begin
      queue_enable <= access_write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_write_valid <= 1'b0;
    end else begin
      head_write_valid <= register_write && is_head_write;
    end
  end

  assign head_write_queue = access_write_data[20:16];
  assign head_write_value = access_write_data[15:0];

endmodule
