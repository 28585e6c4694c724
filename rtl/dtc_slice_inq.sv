// Slice input queue
module dtc_slice_inq
  import dtc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                req_valid,
  input  req_fields_t         req_fields,
  input  logic [511:0]        req_data,
  output logic                req_credit,

  input  logic                head_take,
  output logic                head_valid,
  output req_fields_t         head_fields,
  output logic [511:0]        head_data,
  output logic                head_load,
  output logic [SET_BITS-1:0] head_next_set,
  output logic                empty
);

  // The head register is the eighth entry, so the store holds seven.
  localparam int STORE = 7;

  req_fields_t      store_fields [STORE];
  logic [511:0]     store_data [STORE];
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [2:0]       store_count;
  logic             store_empty;
  logic             head_free;
  logic             store_write;
  logic             store_read;
  logic             head_clk;

  assign store_empty = store_count == 3'd0;
  assign head_free = ~head_valid | head_take;
  assign head_load = head_free & (~store_empty | req_valid);
  assign store_read = head_free & ~store_empty;
  assign store_write = req_valid & ~(store_empty & head_free);
  assign empty = store_empty & ~head_valid;

  // Store entries
  for (genvar i = 0; i < STORE; i++) begin : g_entry
    logic         entry_load;
    logic         entry_clk;
    req_fields_t  entry_fields;
    logic [511:0] entry_data;

    assign entry_load = store_write & (write_pointer == 3'(i));

    dtc_icg u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_fields <= req_fields;
      entry_data <= req_data;
    end

    assign store_fields[i] = entry_fields;
    assign store_data[i] = entry_data;
  end

  // Head register, straight from the pins when the store is empty
  dtc_icg u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  assign head_next_set = store_empty ? req_fields.set : store_fields[read_pointer].set;

  always_ff @(posedge head_clk) begin
    if (store_empty) begin
      head_fields <= req_fields;
      head_data <= req_data;
    end else begin
      head_fields <= store_fields[read_pointer];
      head_data <= store_data[read_pointer];
    end
  end

  // Pointers, count and credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      store_count <= 3'd0;
      req_credit <= 1'b0;
    end else begin
      req_credit <= head_take;
      if (head_load) begin
        head_valid <= 1'b1;
      end else if (head_take) begin
        head_valid <= 1'b0;
      end
      if (store_write) begin
        write_pointer <= (write_pointer == 3'(STORE - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (store_read) begin
        read_pointer <= (read_pointer == 3'(STORE - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
      if (store_write && !store_read) begin
        store_count <= store_count + 3'd1;
      end else if (store_read && !store_write) begin
        store_count <= store_count - 3'd1;
      end
    end
  end

endmodule
