// Phase-compensation FIFO from clk_parent into clk_link
//
// The parent phase search leaves every clk_parent edge 4 ns before a
// clk_link edge. Writing starts at entry 0 on the first clk_parent edge
// after rst_parent, and the write enable reaches the read side through
// three clk_link flops, so every word is read 28 ns after it was written.
`default_nettype none
module upstream_fifo (
    input  logic       clk_parent,
    input  logic       rst_parent,
    input  logic [3:0] write_word,

    input  logic       clk_link,
    input  logic       rst_link,
    output logic [3:0] read_word,
    output logic       read_running
);

  logic [3:0] entries [8];
  logic [2:0] write_pointer;
  logic       write_active;

  // Write side
  // The reset is taken at once, because clk_parent stops when the parent
  // clock is lost and the read side must see the write enable fall
  always_ff @(posedge clk_parent or posedge rst_parent) begin
    if (rst_parent) begin
      write_pointer <= '0;
      write_active <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 3'd1;
      write_active <= 1'b1;
    end
  end

  // Entry 0 takes a word at every edge while in reset, which is harmless
  // because the read side is stopped then
  always_ff @(posedge clk_parent)
    entries[write_pointer] <= write_word;

  // Read side
  // The first chain flop takes write_active 4 ns after its launch. The
  // entries are read 28 ns after they were written, so the data paths are
  // not timed by the placer but bounded by the crossing check.
  logic [2:0] enable_chain;
  logic [2:0] read_pointer;

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      enable_chain <= '0;
      read_pointer <= '0;
      read_running <= 1'b0;
    end else begin
      enable_chain <= {enable_chain[1:0], write_active};
      read_running <= enable_chain[2];
      if (enable_chain[2])
        read_pointer <= read_pointer + 3'd1;
      else
        read_pointer <= '0;
    end
    read_word <= entries[read_pointer];
  end

endmodule

`default_nettype wire
