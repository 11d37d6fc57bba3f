// ----------------------------------------------------------------------------
// map_lookup.sv  Device and CPU maps, lookup stage and APB slot
// ----------------------------------------------------------------------------

module map_lookup (
  input  logic        clk,
  input  logic        core_reset,

  // Record stage
  input  logic        record_valid,
  input  logic [1:0]  record_kind,
  input  logic [2:0]  record_code,
  input  logic        record_map_select,
  input  logic [7:0]  record_map_key,

  // APB access held by the bridge
  input  logic        access_map,
  input  logic        access_map_cpu,
  input  logic [7:0]  access_map_index,
  input  logic        access_write,
  input  logic [31:0] access_write_data,

  // Initialisation sweep
  input  logic        sweep_active,
  input  logic [7:0]  sweep_index,

  // Decide stage
  output logic [31:0] map_entry,
  output logic        map_access_done
);

  localparam logic [1:0] KIND_RELEASE  = 2'd0;
  localparam logic [1:0] KIND_SLOT     = 2'd3;
  localparam logic [2:0] CODE_REDIRECT = 3'd4;

  logic        slot_token;
  logic        lookup;
  logic        slot_access;
  logic        device_enable;
  logic        cpu_enable;
  logic        write_enable;
  logic [7:0]  address;
  logic [31:0] write_data;
  logic [31:0] device_entry;
  logic [31:0] cpu_entry;
  logic        entry_from_cpu;

  // ------------------------------------------------------------------------
  // Lookup stage: macro inputs from the record register
  // ------------------------------------------------------------------------
  assign slot_token  = record_valid && record_kind == KIND_SLOT;
  assign lookup      = record_valid && record_kind == KIND_RELEASE && record_code == CODE_REDIRECT;
  assign slot_access = slot_token && access_map;

  assign device_enable = sweep_active
                      || (lookup && !record_map_select)
                      || (slot_access && !access_map_cpu);
  assign cpu_enable    = sweep_active
                      || (lookup && record_map_select)
                      || (slot_access && access_map_cpu);
  assign write_enable  = sweep_active || (slot_access && access_write);

  always_comb begin
    if (sweep_active) begin
      address = sweep_index;
    end else if (slot_token) begin
      address = access_map_index;
    end else begin
      address = record_map_key;
    end
  end

  assign write_data = sweep_active ? 32'd0 : access_write_data;

  // ------------------------------------------------------------------------
  // Maps
  // ------------------------------------------------------------------------
  map_memory u_device_map (
    .clk          (clk),
    .enable       (device_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (device_entry)
  );

  map_memory u_cpu_map (
    .clk          (clk),
    .enable       (cpu_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (cpu_entry)
  );

  // ------------------------------------------------------------------------
  // Decide stage: entry of the map that was read
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    entry_from_cpu <= slot_token ? access_map_cpu : record_map_select;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      map_access_done <= 1'b0;
    end else begin
      map_access_done <= slot_access;
    end
  end

  assign map_entry = entry_from_cpu ? cpu_entry : device_entry;

endmodule
