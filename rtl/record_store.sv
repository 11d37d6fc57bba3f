// ----------------------------------------------------------------------------
// record_store.sv  Record banks, bank input registers and read mux
// ----------------------------------------------------------------------------

module record_store #(
  parameter  int WINDOW_DEPTH = 64,
  localparam int SLOT_BITS    = (WINDOW_DEPTH == 64) ? 6 : 5,
  localparam int ROW_BITS     = SLOT_BITS + 2
) (
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 scan_en,

  // Write from the write stage
  input  logic                 write_valid,
  input  logic [7:0]           write_bank,
  input  logic [ROW_BITS-1:0]  write_row,
  input  logic [59:0]          write_record,

  // Read and token from the release slot
  input  logic                 read_valid,
  input  logic [7:0]           read_bank,
  input  logic [ROW_BITS-1:0]  read_row,
  input  logic                 token_valid,
  input  logic [1:0]           token_kind,
  input  logic [4:0]           token_queue,
  input  logic [15:0]          token_head,
  input  logic [SLOT_BITS-1:0] token_offset,
  input  logic [31:0]          token_handle,

  // Record register
  output logic                 record_valid,
  output logic [1:0]           record_kind,
  output logic [4:0]           record_queue,
  output logic [15:0]          record_tag,
  output logic [2:0]           record_code,
  output logic                 record_map_select,
  output logic [7:0]           record_map_key,
  output logic [31:0]          record_handle,
  output logic [15:0]          record_length
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam int         BANKS       = 8;
  localparam logic [1:0] KIND_FLUSH  = 2'd1;
  localparam logic [1:0] KIND_RETURN = 2'd2;

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------
  logic [BANKS-1:0]    write_select;
  logic [BANKS-1:0]    read_select;
  logic [BANKS-1:0]    bank_enable;
  logic [BANKS-1:0]    bank_write;
  logic [ROW_BITS-1:0] bank_address   [BANKS];
  logic [63:0]         bank_read_data [BANKS];
  logic [59:0]         write_data;
  logic                write_data_clk;

  logic                read_token_valid;
  logic [1:0]          read_token_kind;
  logic [4:0]          read_token_queue;
  logic [31:0]         read_token_payload;
  logic [BANKS-1:0]    read_token_bank;
  logic                read_token_clk;
  logic [15:0]         released_tag;

  logic                data_token_valid;
  logic [1:0]          data_token_kind;
  logic [4:0]          data_token_queue;
  logic [31:0]         data_token_payload;
  logic [BANKS-1:0]    data_token_bank;
  logic                data_token_clk;

  logic [59:0]         bank_data;
  logic                record_clk;

  // --------------------------------------------------------------------------
  // Bank input registers
  // --------------------------------------------------------------------------

  // The release arbiter keeps reads off the bank being written, so the two never meet
  assign write_select = write_valid ? write_bank : '0;
  assign read_select  = read_valid ? read_bank : '0;

  // Also held off while the reset is still unknown after power-up
  no_bank_collision : assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    (write_select & read_select) == '0);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      bank_enable <= '0;
      bank_write  <= '0;
    end else begin
      bank_enable <= write_select | read_select;
      bank_write  <= write_select;
    end
  end

  clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (write_valid || core_reset),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data <= write_record;
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [ROW_BITS-1:0] address;
    logic                address_clk;

    clock_gate u_address_gate (
      .clk         (clk),
      .enable      (write_select[b] || read_select[b] || core_reset),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      address <= write_select[b] ? write_row : read_row;
    end

    assign bank_address[b] = address;

    record_bank #(
      .WINDOW_DEPTH (WINDOW_DEPTH)
    ) u_record_bank (
      .clk          (clk),
      .chip_enable  (bank_enable[b]),
      .write_enable (bank_write[b]),
      .address      (bank_address[b]),
      .write_data   ({4'd0, write_data}),
      .read_data    (bank_read_data[b])
    );
  end

  // --------------------------------------------------------------------------
  // Token through the read and data stages
  // --------------------------------------------------------------------------

  // A buffer return carries its handle where a release carries its queue's head
  // and flush offset, from which the data stage forms the released tag
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_token_valid <= 1'b0;
      data_token_valid <= 1'b0;
    end else begin
      read_token_valid <= token_valid;
      data_token_valid <= read_token_valid;
    end
  end

  clock_gate u_read_token_gate (
    .clk         (clk),
    .enable      (token_valid || core_reset),
    .test_enable (scan_en),
    .gated_clk   (read_token_clk)
  );

  always_ff @(posedge read_token_clk) begin
    read_token_kind    <= token_kind;
    read_token_queue   <= token_queue;
    read_token_payload <= (token_kind == KIND_RETURN) ? token_handle : {(16 - SLOT_BITS)'(0), token_offset, token_head};
    read_token_bank    <= read_select;
  end

  clock_gate u_data_token_gate (
    .clk         (clk),
    .enable      (read_token_valid || core_reset),
    .test_enable (scan_en),
    .gated_clk   (data_token_clk)
  );

  // A released head has already moved one past its tag, and a flush reads ahead of the head
  assign released_tag = read_token_payload[15:0] + ((read_token_kind == KIND_FLUSH) ? 16'(read_token_payload[16 +: SLOT_BITS]) : 16'hFFFF);

  always_ff @(posedge data_token_clk) begin
    data_token_kind    <= read_token_kind;
    data_token_queue   <= read_token_queue;
    data_token_payload <= (read_token_kind == KIND_RETURN) ? read_token_payload : {16'd0, released_tag};
    data_token_bank    <= read_token_bank;
  end

  // --------------------------------------------------------------------------
  // Bank read mux and record register
  // --------------------------------------------------------------------------
  always_comb begin
    bank_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      bank_data = bank_data | (data_token_bank[b] ? bank_read_data[b][59:0] : 60'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= data_token_valid;
    end
  end

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (data_token_valid || core_reset),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_kind       <= data_token_kind;
    record_queue      <= data_token_queue;
    record_tag        <= data_token_payload[15:0];
    record_code       <= bank_data[2:0];
    record_map_select <= bank_data[3];
    record_map_key    <= bank_data[11:4];
    record_handle     <= (data_token_kind == KIND_RETURN) ? data_token_payload : bank_data[43:12];
    record_length     <= bank_data[59:44];
  end

endmodule
