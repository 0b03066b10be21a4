// Event totals of the link monitor, 32 bits each, in one block RAM
//
// Each total has a small count of the events not yet in its RAM word. A
// visit takes that count, reads the word, adds the count and writes it
// back. The sweep visits one total per cycle, and a host read is a visit of
// its own whose sum is also the answer. A clear empties every count and
// starts the sweep again, and a RAM word counts as 0 until the sweep has
// written it.
`default_nettype none
module link_monitor_totals #(
    parameter int LINKS = 9,
    parameter int KINDS = 9
) (
    input  logic                 clk_sys,
    input  logic                 rst_sys,
    input  logic                 clear,
    input  logic [2*KINDS-1:0]   deltas [LINKS],

    input  logic                 read_request,
    input  logic [3:0]           read_link,
    input  logic [3:0]           read_kind,
    output logic                 read_done,
    output logic [31:0]          read_value
);

  localparam int TOTALS = LINKS * KINDS;
  localparam int INDEX_WIDTH = $clog2(TOTALS);
  // A visit comes at least every 108 cycles, 81 of the sweep and one host
  // read in every four, so a count holds at most 216 events.
  localparam int COUNT_WIDTH = 8;

  // Visit index, the host's first
  logic [INDEX_WIDTH-1:0] sweep;
  logic [INDEX_WIDTH-1:0] host_index;
  logic [INDEX_WIDTH-1:0] visit_index;

  assign host_index = INDEX_WIDTH'(({3'd0, read_link} << 3) + {3'd0, read_link} + {3'd0, read_kind});
  assign visit_index = read_request ? host_index : sweep;

  always_ff @(posedge clk_sys)
    if (rst_sys || clear)
      sweep <= '0;
    else if (!read_request)
      sweep <= (sweep == INDEX_WIDTH'(TOTALS - 1)) ? '0 : sweep + 1'b1;

  // Words not yet written since a clear
  // Until the sweep has come round once, every total at or above it is
  // stale. A host read of a stale total answers its pending count and
  // leaves the count for the sweep, which then writes the word from 0.
  logic clearing;
  logic visit_stale;
  logic visit_takes;

  assign visit_stale = clearing && visit_index >= sweep;
  assign visit_takes = !(read_request && visit_stale);

  always_ff @(posedge clk_sys)
    if (rst_sys || clear)
      clearing <= 1'b1;
    else if (!read_request && sweep == INDEX_WIDTH'(TOTALS - 1))
      clearing <= 1'b0;

  // Events not yet added
  // The events of a visited or cleared total's own cycle start its new
  // count, so none is lost.
  logic [COUNT_WIDTH-1:0] pending [TOTALS];

  for (genvar l = 0; l < LINKS; l++) begin : g_link
    for (genvar k = 0; k < KINDS; k++) begin : g_kind
      localparam int I = l * KINDS + k;

      always_ff @(posedge clk_sys)
        if (rst_sys)
          pending[I] <= '0;
        else if (clear || (visit_takes && visit_index == INDEX_WIDTH'(I)))
          pending[I] <= COUNT_WIDTH'(deltas[l][2*k +: 2]);
        else
          pending[I] <= pending[I] + COUNT_WIDTH'(deltas[l][2*k +: 2]);
    end
  end

  // Total store
  logic [31:0]       totals [2**INDEX_WIDTH];
  logic [31:0]       ram_q;

  always_ff @(posedge clk_sys)
    ram_q <= totals[visit_index];

  // Visit: read and take the difference, then add and write back
  // The RAM word is not used when the previous visit writes the same total
  // in the read cycle, because the block RAM leaves that read undefined.
  // The sum being written is taken instead, unless the word is stale.
  logic                   write_valid;
  logic [INDEX_WIDTH-1:0] write_index;
  logic [COUNT_WIDTH-1:0] write_difference;
  logic                   write_cleared;
  logic                   write_stale;
  logic                   write_bypass;
  logic [31:0]            bypass_value;
  logic                   write_host;
  logic [31:0]            write_base;
  logic [32:0]            write_total;
  logic [31:0]            write_sum;

  assign write_base = write_cleared || write_stale ? 32'd0
                    : write_bypass ? bypass_value
                    : ram_q;
  assign write_total = {1'b0, write_base} + 33'(write_difference);
  assign write_sum = write_total[32] ? 32'hFFFF_FFFF : write_total[31:0];

  always_ff @(posedge clk_sys) begin
    if (rst_sys) begin
      write_valid <= 1'b0;
      write_host <= 1'b0;
    end else begin
      write_valid <= 1'b1;
      write_host <= read_request;
    end
    write_index <= visit_index;
    write_difference <= clear ? '0 : pending[visit_index];
    write_cleared <= clear;
    write_stale <= visit_stale;
    write_bypass <= write_valid && write_index == visit_index;
    bypass_value <= write_sum;
  end

  always_ff @(posedge clk_sys)
    if (write_valid)
      totals[write_index] <= write_sum;

  // Answer
  always_ff @(posedge clk_sys) begin
    if (rst_sys)
      read_done <= 1'b0;
    else
      read_done <= write_host;
    read_value <= write_sum;
  end

endmodule

`default_nettype wire
