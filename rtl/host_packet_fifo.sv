// Store-and-forward byte FIFO for whole frames between two clock domains.
// The writer streams a frame into the RAM and then either commits it, which
// pushes its end pointer and kind into a Gray-code descriptor FIFO, or
// discards it by rewinding. Only the reader's pointer crosses back, so the
// write pointer is free to jump.
`default_nettype none
module host_packet_fifo #(
  parameter int ADDRESS_WIDTH = 11,
  parameter int KIND_WIDTH = 1,
  parameter int DESCRIPTOR_DEPTH_LOG2 = 4
) (
  input  logic                    write_clk,
  input  logic                    write_reset,
  input  logic                    write_enable,
  input  logic [7:0]              write_data,
  input  logic                    commit,
  input  logic [KIND_WIDTH-1:0]   commit_kind,
  input  logic                    discard,
  output logic                    commit_dropped,
  output logic [ADDRESS_WIDTH:0]  write_free,
  output logic                    write_clear,

  input  logic                    read_clk,
  input  logic                    read_reset,
  output logic                    read_clearing,
  output logic                    frame_ready,
  output logic [KIND_WIDTH-1:0]   frame_kind,
  input  logic                    read_enable,
  output logic [7:0]              read_data,
  output logic                    read_last
);

  localparam int DEPTH = 1 << ADDRESS_WIDTH;
  localparam int DESCRIPTOR_WIDTH = KIND_WIDTH + ADDRESS_WIDTH + 1;

  logic [7:0] storage [DEPTH];

  // Reader reset handshake. The shared pointers follow the reader's reset,
  // which is held towards the writer until the writer has cleared, so the
  // two sides never restart out of step. A writer reset alone only drops the
  // frame it has open.
  logic clear_request, clear_pending, clear_seen;
  (* async_reg = "true" *) logic clear_request_meta, clear_request_sync;
  (* async_reg = "true" *) logic clear_ack_meta, clear_ack_sync;
  logic read_active;

  always_ff @(posedge write_clk) begin
    clear_request_meta <= clear_request;
    clear_request_sync <= clear_request_meta;
  end
  assign write_clear = clear_request_sync;

  always_ff @(posedge read_clk) begin
    clear_ack_meta <= clear_request_sync;
    clear_ack_sync <= clear_ack_meta;
    if (read_reset) begin
      clear_request <= 1'b1;
      clear_pending <= 1'b1;
      clear_seen    <= 1'b0;
    end else if (clear_pending) begin
      if (clear_ack_sync) begin
        clear_request <= 1'b0;
        clear_seen    <= 1'b1;
      end else if (clear_seen) begin
        clear_pending <= 1'b0;
      end
    end
  end

  assign read_active   = !read_reset && !clear_pending;
  assign read_clearing = !read_active;

  // Read pointer seen by the writer
  logic [ADDRESS_WIDTH:0] read_pointer, read_pointer_gray;
  (* async_reg = "true" *) logic [ADDRESS_WIDTH:0] read_gray_meta, read_gray_sync;
  logic [ADDRESS_WIDTH:0] read_pointer_sync;

  always_ff @(posedge write_clk) begin
    read_gray_meta <= read_pointer_gray;
    read_gray_sync <= read_gray_meta;
  end

  // Registered Gray decode. The extra cycle only makes the FIFO look fuller.
  always_ff @(posedge write_clk) begin
    for (int i = 0; i <= ADDRESS_WIDTH; i++)
      read_pointer_sync[i] <= ^(read_gray_sync >> i);
  end

  // Write side
  logic [ADDRESS_WIDTH:0] write_pointer, committed_pointer, used;
  logic frame_open, frame_broken, frame_overflow, frame_written, full, frame_empty;
  logic descriptor_full, commit_accept;

  // The fill level is registered to keep the subtraction off the RAM write
  // enable. It may lag by one write, so the RAM is called full two bytes early.
  always_ff @(posedge write_clk)
    used <= write_pointer - read_pointer_sync;

  assign full        = used >= (ADDRESS_WIDTH+1)'(DEPTH - 2);
  assign write_free  = (ADDRESS_WIDTH+1)'(DEPTH) - used;
  assign frame_empty = !frame_written;
  assign commit_accept = commit && !write_clear && !frame_broken && !frame_empty && !descriptor_full;

  always_ff @(posedge write_clk) begin
    if (write_enable && !full && !write_clear)
      storage[write_pointer[ADDRESS_WIDTH-1:0]] <= write_data;
  end

  always_ff @(posedge write_clk) begin
    commit_dropped <= commit && !write_clear
                      && (frame_overflow || (!frame_broken && !frame_empty && descriptor_full));
    if (commit || discard || write_reset || write_clear) begin
      frame_overflow <= 1'b0;
      frame_written  <= 1'b0;
    end else if (write_enable) begin
      if (full)
        frame_overflow <= 1'b1;
      else
        frame_written <= 1'b1;
    end

    if (write_clear) begin
      write_pointer     <= '0;
      committed_pointer <= '0;
      if (commit || discard || write_reset) begin
        frame_open   <= 1'b0;
        frame_broken <= 1'b0;
      end else begin
        frame_open   <= frame_open || write_enable;
        frame_broken <= frame_open || write_enable;
      end
    end else if (write_reset) begin
      write_pointer <= committed_pointer;
      frame_open    <= 1'b0;
      frame_broken  <= 1'b0;
    end else if (commit || discard) begin
      if (commit_accept)
        committed_pointer <= write_pointer;
      else
        write_pointer <= committed_pointer;
      frame_open   <= 1'b0;
      frame_broken <= 1'b0;
    end else if (write_enable) begin
      frame_open <= 1'b1;
      if (full)
        frame_broken <= 1'b1;
      else
        write_pointer <= write_pointer + 1'b1;
    end
  end

  // Descriptors
  logic [DESCRIPTOR_WIDTH-1:0] descriptor;
  logic descriptor_empty, descriptor_pop;
  logic [ADDRESS_WIDTH:0] frame_end;

  host_async_fifo #(
    .WIDTH(DESCRIPTOR_WIDTH),
    .DEPTH_LOG2(DESCRIPTOR_DEPTH_LOG2)
  ) descriptors (
    .write_clk   (write_clk),
    .write_clear (write_clear),
    .write_enable(commit_accept),
    .write_data  ({commit_kind, write_pointer}),
    .write_full  (descriptor_full),
    .read_clk    (read_clk),
    .read_clear  (read_reset),
    .read_enable (descriptor_pop),
    .read_data   (descriptor),
    .read_empty  (descriptor_empty)
  );

  assign {frame_kind, frame_end} = descriptor;

  // Read side
  logic read_take, take_last;
  logic [ADDRESS_WIDTH:0] read_pointer_next;

  assign frame_ready       = read_active && !descriptor_empty;
  assign read_take         = read_enable && frame_ready;
  assign read_pointer_next = read_pointer + 1'b1;
  assign take_last         = read_pointer_next == frame_end;
  assign descriptor_pop    = read_take && take_last;

  always_ff @(posedge read_clk) begin
    if (read_take)
      read_data <= storage[read_pointer[ADDRESS_WIDTH-1:0]];
  end

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_pointer      <= '0;
      read_pointer_gray <= '0;
      read_last         <= 1'b0;
    end else begin
      read_last <= read_take && take_last;
      if (read_take) begin
        read_pointer      <= read_pointer_next;
        read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end
    end
  end

endmodule

`default_nettype wire
