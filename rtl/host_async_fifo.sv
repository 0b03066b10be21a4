// Gray-code asynchronous FIFO with first-word fall-through
`default_nettype none
module host_async_fifo #(
  parameter int WIDTH = 16,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             write_clk,
  input  logic             write_clear,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,

  input  logic             read_clk,
  input  logic             read_clear,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic             read_empty
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0] storage [DEPTH];

  logic [DEPTH_LOG2:0] write_binary, write_gray;
  logic [DEPTH_LOG2:0] read_binary, read_gray;
  (* async_reg = "true" *) logic [DEPTH_LOG2:0] read_gray_meta, read_gray_sync;
  (* async_reg = "true" *) logic [DEPTH_LOG2:0] write_gray_meta, write_gray_sync;

  // Write side
  logic [DEPTH_LOG2:0] write_binary_next;
  assign write_binary_next = write_binary + 1'b1;

  assign write_full = write_gray ==
      {~read_gray_sync[DEPTH_LOG2:DEPTH_LOG2-1], read_gray_sync[DEPTH_LOG2-2:0]};

  always_ff @(posedge write_clk) begin
    if (write_enable && !write_full && !write_clear)
      storage[write_binary[DEPTH_LOG2-1:0]] <= write_data;
  end

  always_ff @(posedge write_clk) begin
    read_gray_meta <= read_gray;
    read_gray_sync <= read_gray_meta;
    if (write_clear) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_enable && !write_full) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Read side
  logic [DEPTH_LOG2:0] read_binary_next;
  assign read_binary_next = read_binary + 1'b1;

  assign read_empty = read_gray == write_gray_sync;
  assign read_data  = storage[read_binary[DEPTH_LOG2-1:0]];

  always_ff @(posedge read_clk) begin
    write_gray_meta <= write_gray;
    write_gray_sync <= write_gray_meta;
    if (read_clear) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read_enable && !read_empty) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule

`default_nettype wire
