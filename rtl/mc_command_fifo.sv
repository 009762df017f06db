// Asynchronous FIFO with Gray-coded pointers between two unrelated clocks.
module mc_command_fifo #(
  parameter int WIDTH = 31,
  parameter int DEPTH = 8,
  localparam int ADDRESS_WIDTH = $clog2(DEPTH),
  localparam int POINTER_WIDTH = ADDRESS_WIDTH + 1
) (
  input  logic                     write_clk,
  input  logic                     write_rst_n,
  input  logic                     write_valid,
  input  logic [WIDTH-1:0]         write_data,
  output logic [POINTER_WIDTH-1:0] write_count,  // occupancy as the writer sees it
  input  logic                     read_clk,
  input  logic                     read_rst_n,
  output logic                     read_valid,
  output logic [WIDTH-1:0]         read_data,
  input  logic                     read_pop
);

  function automatic logic [POINTER_WIDTH-1:0] gray_to_binary(input logic [POINTER_WIDTH-1:0] gray);
    logic [POINTER_WIDTH-1:0] binary;
    binary[POINTER_WIDTH-1] = gray[POINTER_WIDTH-1];
    for (int i = POINTER_WIDTH - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // STORAGE
  // Written on write_clk only. The reader selects an entry after its pointer
  // has crossed, so the entry has been stable for at least two reader cycles.
  logic [WIDTH-1:0] storage [DEPTH];

  // POINTERS
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer_gray;
  logic [POINTER_WIDTH-1:0] read_pointer_gray_synced;
  logic [POINTER_WIDTH-1:0] write_pointer_next;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer_gray;
  logic [POINTER_WIDTH-1:0] write_pointer_gray_synced;
  logic [POINTER_WIDTH-1:0] read_pointer_next;

  // WRITE HALF
  assign write_pointer_next = write_pointer + POINTER_WIDTH'(1);

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_pointer_gray <= '0;
    end else if (write_valid) begin
      write_pointer <= write_pointer_next;
      write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_valid) begin
      storage[write_pointer[ADDRESS_WIDTH-1:0]] <= write_data;
    end
  end

  mc_sync #(
    .WIDTH (POINTER_WIDTH)
  ) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_pointer_gray),
    .q     (read_pointer_gray_synced)
  );

  assign write_count = write_pointer - gray_to_binary(read_pointer_gray_synced);

  // READ HALF
  assign read_pointer_next = read_pointer + POINTER_WIDTH'(1);

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_pointer_gray <= '0;
    end else if (read_pop && read_valid) begin
      read_pointer <= read_pointer_next;
      read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  mc_sync #(
    .WIDTH (POINTER_WIDTH)
  ) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_pointer_gray),
    .q     (write_pointer_gray_synced)
  );

  // The reset also masks the output in every cycle in which it is low. A
  // reader that is not reset with this half then never sees the pointers
  // between their flush edges.
  assign read_valid = read_rst_n & (read_pointer_gray != write_pointer_gray_synced);
  assign read_data = storage[read_pointer[ADDRESS_WIDTH-1:0]];

  // CHECKS
  // The writers never push into a full FIFO: the command side holds
  // fab_req_ready low early enough, and releases are bounded by the entries.
  assert property (@(posedge write_clk) write_rst_n !== 1'b1 || !write_valid || write_count != POINTER_WIDTH'(DEPTH));

endmodule
