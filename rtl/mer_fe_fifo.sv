// Sixteen-word clock-crossing FIFO with Gray-coded pointers.
module mer_fe_fifo #(
  parameter int WIDTH = 22
) (
  input  logic write_clk,
  input  logic write_rst_n,
  input  logic write,
  input  logic [WIDTH-1:0] write_data,
  output logic full,
  output logic [4:0] level,
  input  logic read_clk,
  input  logic read_rst_n,
  input  logic read,
  output logic [WIDTH-1:0] read_data,
  output logic empty
);

  logic [WIDTH-1:0] words [16];

  logic [4:0] write_binary;
  logic [4:0] write_binary_next;
  logic [4:0] write_gray;
  logic [4:0] write_gray_synced;
  logic [4:0] read_binary;
  logic [4:0] read_binary_next;
  logic [4:0] read_gray;
  logic [4:0] read_gray_synced;
  logic [4:0] read_binary_synced;
  logic write_taken;
  logic read_taken;

  // WRITE SIDE
  assign full = write_gray == {~read_gray_synced[4:3], read_gray_synced[2:0]};
  assign write_taken = write && !full;
  assign write_binary_next = write_binary + 5'(write_taken);

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_taken) begin
      words[write_binary[3:0]] <= write_data;
    end
  end

  // Fill level after this cycle's write, as the write side sees it
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      read_binary_synced[i] = ^(read_gray_synced >> i);
    end
  end

  assign level = write_binary_next - read_binary_synced;

  for (genvar i = 0; i < 5; i++) begin : g_read_pointer_sync
    mer_sync u_sync (
      .clk(write_clk),
      .rst_n(write_rst_n),
      .d(read_gray[i]),
      .q(read_gray_synced[i])
    );
  end

  // READ SIDE
  assign empty = read_gray == write_gray_synced;
  assign read_taken = read && !empty;
  assign read_binary_next = read_binary + 5'(read_taken);
  assign read_data = words[read_binary[3:0]];

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  for (genvar i = 0; i < 5; i++) begin : g_write_pointer_sync
    mer_sync u_sync (
      .clk(read_clk),
      .rst_n(read_rst_n),
      .d(write_gray[i]),
      .q(write_gray_synced[i])
    );
  end

endmodule
