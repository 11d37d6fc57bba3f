// ----------------------------------------------------------------------------
// verdict_engine.sv  XDP verdict and redirect engine, top level
// ----------------------------------------------------------------------------

module verdict_engine #(
  parameter  int WINDOW_DEPTH = 64,
  localparam int SLOT_BITS    = (WINDOW_DEPTH == 64) ? 6 : 5,
  localparam int ROW_BITS     = SLOT_BITS + 2
) (
  // Core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // Completion ports, bits 95:81 of a verdict reserved and ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        cmp0_valid,
  input  logic [95:0] cmp0_data,
  output logic        cmp0_ready,
  input  logic        cmp1_valid,
  input  logic [95:0] cmp1_data,
  output logic        cmp1_ready,
  input  logic        cmp2_valid,
  input  logic [95:0] cmp2_data,
  output logic        cmp2_ready,
  input  logic        cmp3_valid,
  input  logic [95:0] cmp3_data,
  output logic        cmp3_ready,
  /* verilator lint_on UNUSEDSIGNAL */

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
  input  logic        cpu_ready,

  // APB
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // Word addresses, bits 1:0 ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Scan
  input  logic        scan_en,
  // Chains are stitched in the layout, which connects these
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] scan_out,
  input  logic        test_mode
);

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------
  logic                    core_reset_n_sync;
  logic                    core_reset;
  logic                    core_ready;
  logic                    sweep_active;
  logic [7:0]              sweep_index;

  logic [31:0]             lookup_select;
  logic [WINDOW_DEPTH-1:0] lookup_row;
  logic [15:0]             lookup_head;
  logic                    check_valid;
  logic [7:0]              check_bank;
  logic                    granted_release;
  logic                    granted_flush;
  logic [4:0]              granted_queue;
  logic [SLOT_BITS-1:0]    granted_flush_slot;
  logic [31:0]             flushing_queues;

  logic                    write_valid;
  logic [4:0]              write_queue;
  logic [SLOT_BITS-1:0]    write_slot;
  logic [7:0]              write_bank;
  logic [ROW_BITS-1:0]     write_row;
  logic [59:0]             write_record;

  logic                    return_pending;
  logic [31:0]             return_handle;
  logic                    return_grant;

  logic                    read_valid;
  logic [7:0]              read_bank;
  logic [ROW_BITS-1:0]     read_row;
  logic                    token_valid;
  logic [1:0]              token_kind;
  logic [4:0]              token_queue;
  logic [15:0]             token_head;
  logic [SLOT_BITS-1:0]    token_offset;
  logic [31:0]             token_handle;

  logic                    record_valid;
  logic [1:0]              record_kind;
  logic [4:0]              record_queue;
  logic [15:0]             record_tag;
  logic [2:0]              record_code;
  logic                    record_map_select;
  logic [7:0]              record_map_key;
  logic [31:0]             record_handle;
  logic [15:0]             record_length;

  logic                    release_credit;
  logic                    output_slot_granted;
  logic                    apb_slot_request;
  logic                    apb_slot_grant;

  logic [31:0]             queue_enable;
  logic                    head_write_valid;
  logic [4:0]              head_write_queue;
  logic [15:0]             head_write_value;
  logic                    flush_busy;
  logic [4:0]              status_queue;
  logic [15:0]             status_head;
  logic [31:0]             status_discards;

  logic                    access_map;
  logic                    access_map_cpu;
  logic [7:0]              access_map_index;
  logic                    access_write;
  logic [31:0]             access_write_data;
  logic                    access_counter;
  logic                    access_counter_bytes;
  logic                    access_counter_high;
  logic [6:0]              access_counter_index;
  logic [31:0]             map_entry;
  logic                    map_access_done;
  logic                    counter_read_done;
  logic [31:0]             counter_read_data;

  logic                    update_valid;
  logic [6:0]              update_index;
  logic [15:0]             update_length;
  logic                    slot_token;

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  // Held inactive in test mode so that the chains shift
  sync_2ff u_core_reset_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (rst_n),
    .q     (core_reset_n_sync)
  );

  assign core_reset = !core_reset_n_sync && !test_mode;

  init_sweep u_init_sweep (
    .clk          (clk),
    .core_reset   (core_reset),
    .sweep_active (sweep_active),
    .sweep_index  (sweep_index),
    .core_ready   (core_ready)
  );

  // --------------------------------------------------------------------------
  // Intake
  // --------------------------------------------------------------------------
  intake #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_intake (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .core_ready         (core_ready),
    .port_valid         ({cmp3_valid, cmp2_valid, cmp1_valid, cmp0_valid}),
    .port_data          ({cmp3_data[80:0], cmp2_data[80:0], cmp1_data[80:0], cmp0_data[80:0]}),
    .port_ready         ({cmp3_ready, cmp2_ready, cmp1_ready, cmp0_ready}),
    .queue_enable       (queue_enable),
    .flushing_queues    (flushing_queues),
    .lookup_select      (lookup_select),
    .lookup_row         (lookup_row),
    .lookup_head        (lookup_head),
    .granted_release    (granted_release),
    .granted_flush      (granted_flush),
    .granted_queue      (granted_queue),
    .granted_flush_slot (granted_flush_slot),
    .check_valid        (check_valid),
    .check_bank         (check_bank),
    .write_valid        (write_valid),
    .write_queue        (write_queue),
    .write_slot         (write_slot),
    .write_bank         (write_bank),
    .write_row          (write_row),
    .write_record       (write_record),
    .return_pending     (return_pending),
    .return_handle      (return_handle),
    .return_grant       (return_grant),
    .status_queue       (status_queue),
    .status_discards    (status_discards)
  );

  // --------------------------------------------------------------------------
  // Reorder tracker and record store
  // --------------------------------------------------------------------------
  reorder_tracker #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_reorder_tracker (
    .clk                 (clk),
    .core_reset          (core_reset),
    .scan_en             (scan_en),
    .lookup_select       (lookup_select),
    .lookup_row          (lookup_row),
    .lookup_head         (lookup_head),
    .check_valid         (check_valid),
    .check_bank          (check_bank),
    .granted_release     (granted_release),
    .granted_flush       (granted_flush),
    .granted_queue       (granted_queue),
    .granted_flush_slot  (granted_flush_slot),
    .flushing_queues     (flushing_queues),
    .write_valid         (write_valid),
    .write_queue         (write_queue),
    .write_slot          (write_slot),
    .return_pending      (return_pending),
    .return_handle       (return_handle),
    .return_grant        (return_grant),
    .read_valid          (read_valid),
    .read_bank           (read_bank),
    .read_row            (read_row),
    .token_valid         (token_valid),
    .token_kind          (token_kind),
    .token_queue         (token_queue),
    .token_head          (token_head),
    .token_offset        (token_offset),
    .token_handle        (token_handle),
    .release_credit      (release_credit),
    .output_slot_granted (output_slot_granted),
    .apb_slot_request    (apb_slot_request),
    .apb_slot_grant      (apb_slot_grant),
    .head_write_valid    (head_write_valid),
    .head_write_queue    (head_write_queue),
    .head_write_value    (head_write_value),
    .flush_busy          (flush_busy),
    .status_queue        (status_queue),
    .status_head         (status_head)
  );

  record_store #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_record_store (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .write_valid       (write_valid),
    .write_bank        (write_bank),
    .write_row         (write_row),
    .write_record      (write_record),
    .read_valid        (read_valid),
    .read_bank         (read_bank),
    .read_row          (read_row),
    .token_valid       (token_valid),
    .token_kind        (token_kind),
    .token_queue       (token_queue),
    .token_head        (token_head),
    .token_offset      (token_offset),
    .token_handle      (token_handle),
    .record_valid      (record_valid),
    .record_kind       (record_kind),
    .record_queue      (record_queue),
    .record_tag        (record_tag),
    .record_code       (record_code),
    .record_map_select (record_map_select),
    .record_map_key    (record_map_key),
    .record_handle     (record_handle),
    .record_length     (record_length)
  );

  // --------------------------------------------------------------------------
  // Map lookup
  // --------------------------------------------------------------------------
  map_lookup u_map_lookup (
    .clk               (clk),
    .core_reset        (core_reset),
    .record_valid      (record_valid),
    .record_kind       (record_kind),
    .record_code       (record_code),
    .record_map_select (record_map_select),
    .record_map_key    (record_map_key),
    .access_map        (access_map),
    .access_map_cpu    (access_map_cpu),
    .access_map_index  (access_map_index),
    .access_write      (access_write),
    .access_write_data (access_write_data),
    .sweep_active      (sweep_active),
    .sweep_index       (sweep_index),
    .map_entry         (map_entry),
    .map_access_done   (map_access_done)
  );

  // --------------------------------------------------------------------------
  // Action dispatch
  // --------------------------------------------------------------------------
  action_dispatch u_action_dispatch (
    .clk                 (clk),
    .core_reset          (core_reset),
    .scan_en             (scan_en),
    .record_valid        (record_valid),
    .record_kind         (record_kind),
    .record_queue        (record_queue),
    .record_tag          (record_tag),
    .record_code         (record_code),
    .record_map_select   (record_map_select),
    .record_handle       (record_handle),
    .record_length       (record_length),
    .map_entry_valid     (map_entry[31]),
    .map_entry_target    (map_entry[15:0]),
    .output_slot_granted (output_slot_granted),
    .release_credit      (release_credit),
    .update_valid        (update_valid),
    .update_index        (update_index),
    .update_length       (update_length),
    .slot_token          (slot_token),
    .free_valid          (free_valid),
    .free_data           (free_data),
    .free_ready          (free_ready),
    .host_valid          (host_valid),
    .host_data           (host_data),
    .host_ready          (host_ready),
    .tx_valid            (tx_valid),
    .tx_data             (tx_data),
    .tx_ready            (tx_ready),
    .cpu_valid           (cpu_valid),
    .cpu_data            (cpu_data),
    .cpu_ready           (cpu_ready)
  );

  // --------------------------------------------------------------------------
  // Statistics
  // --------------------------------------------------------------------------
  statistics u_statistics (
    .clk                  (clk),
    .core_reset           (core_reset),
    .scan_en              (scan_en),
    .update_valid         (update_valid),
    .update_index         (update_index),
    .update_length        (update_length),
    .slot_token           (slot_token),
    .access_counter       (access_counter),
    .access_counter_bytes (access_counter_bytes),
    .access_counter_high  (access_counter_high),
    .access_counter_index (access_counter_index),
    .sweep_active         (sweep_active),
    .sweep_index          (sweep_index[6:0]),
    .counter_read_done    (counter_read_done),
    .counter_read_data    (counter_read_data)
  );

  // --------------------------------------------------------------------------
  // APB registers and bridge
  // --------------------------------------------------------------------------
  apb_registers #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_apb_registers (
    .pclk                 (pclk),
    .presetn              (presetn),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr[15:2]),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .clk                  (clk),
    .core_reset           (core_reset),
    .core_ready           (core_ready),
    .apb_slot_request     (apb_slot_request),
    .apb_slot_grant       (apb_slot_grant),
    .access_map           (access_map),
    .access_map_cpu       (access_map_cpu),
    .access_map_index     (access_map_index),
    .access_write         (access_write),
    .access_write_data    (access_write_data),
    .access_counter       (access_counter),
    .access_counter_bytes (access_counter_bytes),
    .access_counter_high  (access_counter_high),
    .access_counter_index (access_counter_index),
    .map_access_done      (map_access_done),
    .map_entry            (map_entry),
    .counter_read_done    (counter_read_done),
    .counter_read_data    (counter_read_data),
    .queue_enable         (queue_enable),
    .head_write_valid     (head_write_valid),
    .head_write_queue     (head_write_queue),
    .head_write_value     (head_write_value),
    .flush_busy           (flush_busy),
    .status_queue         (status_queue),
    .status_head          (status_head),
    .status_discards      (status_discards)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Tied low here and driven by the chains once they are stitched
  assign scan_out = '0;

endmodule
