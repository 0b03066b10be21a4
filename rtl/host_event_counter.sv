// Event count carried across clock domains by a toggle
`default_nettype none
module host_event_counter #(
  parameter int WIDTH = 16
) (
  input  logic             source_clk,
  input  logic             source_clear,
  input  logic             source_event,

  input  logic             clk_sys,
  input  logic             rst_sys,
  input  logic             clear_counters,
  input  logic             hold,
  output logic [WIDTH-1:0] count
);

  // The toggle is cleared by the FIFO handshake that follows rst_sys, not by
  // the source's own reset, so a source reset alone never fakes an event.
  // The sys side holds off while that handshake runs. Events must be at
  // least two clk_sys cycles apart.
  logic toggle;

  always_ff @(posedge source_clk) begin
    if (source_clear)
      toggle <= 1'b0;
    else if (source_event)
      toggle <= !toggle;
  end

  (* async_reg = "true" *) logic toggle_meta, toggle_sync;
  logic toggle_seen;

  always_ff @(posedge clk_sys) begin
    toggle_meta <= toggle;
    toggle_sync <= toggle_meta;
    toggle_seen <= toggle_sync;
    if (rst_sys || clear_counters)
      count <= '0;
    else if (!hold && toggle_sync != toggle_seen && count != '1)
      count <= count + 1'b1;
  end

endmodule

`default_nettype wire
