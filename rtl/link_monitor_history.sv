// Delay history of the link monitor: the last 16 entries of every link
//
// A recorded link is written as two 64-bit rows, time and count first, then
// the delays and the eye. Entries are written one link at a time in index
// order. A host selection copies one whole entry into registers, and no
// entry is started while the copy reads its two rows.
`default_nettype none
module link_monitor_history #(
    parameter int LINKS = 9
) (
    input  logic               clk_sys,
    input  logic               rst_sys,

    input  logic [LINKS-1:0]   record,
    input  logic [23:0]        round_trip [LINKS],
    input  logic               asymmetry_write,
    input  logic [3:0]         asymmetry_link,
    input  logic [15:0]        asymmetry_value,
    input  logic [6:0]         eye_centre [LINKS],
    input  logic [7:0]         eye_width [LINKS],
    input  logic [47:0]        time_tick,
    input  logic [3:0]         count_link,
    output logic [15:0]        count_value,

    input  logic               select_request,
    input  logic [3:0]         select_link,
    input  logic [3:0]         select_age,
    output logic               select_done,
    output logic [47:0]        entry_tick,
    output logic [15:0]        entry_count,
    output logic [23:0]        entry_round_trip,
    output logic [23:0]        entry_one_way,
    output logic [6:0]         entry_centre,
    output logic [7:0]         entry_width
);

  localparam int LINK_WIDTH = $clog2(LINKS);
  localparam int ADDRESS_WIDTH = LINK_WIDTH + 5;

  logic [63:0] rows [2**ADDRESS_WIDTH];

  // Counts and asymmetry in LUT RAM
  // Each reader has its own copy, so that no reader needs a mux across the
  // links. A word reads as 0 until it is first written after a reset.
  logic [15:0]      writer_counts [16];
  logic [3:0]       copy_counts [16];
  logic [15:0]      register_counts [16];
  logic [LINKS-1:0] counted;
  logic [15:0]      asymmetries [16];
  logic [LINKS-1:0] asymmetry_set;
  logic [15:0]      next_count;

  // Links waiting to be written
  logic [LINKS-1:0]      waiting;
  logic [LINKS-1:0]      filled;
  logic [LINK_WIDTH-1:0] next_link;
  logic                  copy_waiting;
  logic                  copy_second;
  logic                  writer_second;
  logic                  writer_start;

  always_comb begin
    next_link = '0;
    for (int l = LINKS - 1; l >= 0; l--)
      if (waiting[l])
        next_link = LINK_WIDTH'(l);
  end

  assign writer_start = |waiting && !writer_second && !copy_waiting && !copy_second;

  // Writer
  logic [LINK_WIDTH-1:0] write_link;
  logic [3:0]            write_slot;
  logic                  write_enable;
  logic [ADDRESS_WIDTH-1:0] write_address;
  logic [63:0]           write_row;
  logic [15:0]           start_count;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0]           one_way_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [15:0] asymmetry;

  assign next_count = counted[next_link] ? writer_counts[next_link] : '0;
  assign start_count = next_count + 16'd1;
  assign asymmetry = asymmetry_set[write_link] ? asymmetries[write_link] : '0;
  assign one_way_sum = {round_trip[write_link][23], round_trip[write_link]}
                       + {{9{asymmetry[15]}}, asymmetry};

  always_comb begin
    write_enable = writer_start || writer_second;
    if (writer_second) begin
      write_address = {write_link, write_slot, 1'b1};
      write_row = {1'b0, eye_centre[write_link], eye_width[write_link], round_trip[write_link],
                   one_way_sum[24:1]};
    end else begin
      write_address = {next_link, next_count[3:0], 1'b0};
      write_row = {start_count, time_tick};
    end
  end

  always_ff @(posedge clk_sys)
    if (write_enable)
      rows[write_address] <= write_row;

  always_ff @(posedge clk_sys)
    if (writer_start) begin
      writer_counts[next_link] <= start_count;
      copy_counts[next_link] <= start_count[3:0];
      register_counts[next_link] <= start_count;
    end

  always_ff @(posedge clk_sys)
    if (asymmetry_write)
      asymmetries[asymmetry_link] <= asymmetry_value;

  always_ff @(posedge clk_sys)
    if (rst_sys)
      asymmetry_set <= '0;
    else if (asymmetry_write && asymmetry_link < 4'(LINKS))
      asymmetry_set[asymmetry_link] <= 1'b1;

  assign count_value = count_link < 4'(LINKS) && counted[count_link] ? register_counts[count_link] : '0;

  for (genvar l = 0; l < LINKS; l++) begin : g_count
    logic started;

    assign started = writer_start && next_link == LINK_WIDTH'(l);

    always_ff @(posedge clk_sys)
      if (rst_sys) begin
        counted[l] <= 1'b0;
        filled[l] <= 1'b0;
        waiting[l] <= 1'b0;
      end else begin
        waiting[l] <= (waiting[l] && !started) || record[l];
        if (started) begin
          counted[l] <= 1'b1;
          if (next_count[3:0] == 4'hF)
            filled[l] <= 1'b1;
        end
      end
  end

  always_ff @(posedge clk_sys) begin
    if (rst_sys)
      writer_second <= 1'b0;
    else
      writer_second <= writer_start;
    if (writer_start) begin
      write_link <= next_link;
      write_slot <= next_count[3:0];
    end
  end

  // Copy of one entry for the registers
  logic [LINK_WIDTH-1:0]    copy_link;
  logic [3:0]               copy_slot;
  logic                     copy_empty;
  logic [3:0]               copy_age;
  logic                     copy_first;
  logic                     copy_third;
  logic                     copy_blank;
  logic [3:0]               requested_link;
  logic [ADDRESS_WIDTH-1:0] read_address;
  logic [63:0]              ram_q;
  logic [3:0]               stored_entries;
  logic [3:0]               copied_slot;

  // The copy starts in the first cycle without the writer's second row
  assign copy_first = copy_waiting && !writer_second;
  assign stored_entries = counted[copy_link] ? copy_counts[copy_link] : 4'd0;
  assign copy_slot = stored_entries - 4'd1 - copy_age;
  assign copy_empty = requested_link >= 4'(LINKS)
                      || (!filled[copy_link] && {1'b0, copy_age} >= {1'b0, stored_entries});
  assign read_address = copy_second ? {copy_link, copied_slot, 1'b1} : {copy_link, copy_slot, 1'b0};

  always_ff @(posedge clk_sys)
    ram_q <= rows[read_address];

  always_ff @(posedge clk_sys) begin
    if (rst_sys) begin
      copy_waiting <= 1'b0;
      copy_second <= 1'b0;
      copy_third <= 1'b0;
      select_done <= 1'b0;
    end else begin
      select_done <= copy_third;
      copy_second <= copy_first;
      copy_third <= copy_second;
      if (select_request)
        copy_waiting <= 1'b1;
      else if (copy_first)
        copy_waiting <= 1'b0;
    end

    if (select_request) begin
      requested_link <= select_link;
      copy_link <= select_link < 4'(LINKS) ? LINK_WIDTH'(select_link) : '0;
      copy_age <= select_age;
    end
    if (copy_first) begin
      copied_slot <= copy_slot;
      copy_blank <= copy_empty;
    end

  end

  // Row 0 arrives in the second cycle and row 1 in the third
  always_ff @(posedge clk_sys) begin
    if (rst_sys) begin
      entry_tick <= '0;
      entry_count <= '0;
      entry_centre <= '0;
      entry_width <= '0;
      entry_round_trip <= '0;
      entry_one_way <= '0;
    end else begin
      if (copy_second) begin
        entry_tick <= copy_blank ? '0 : ram_q[47:0];
        entry_count <= copy_blank ? '0 : ram_q[63:48];
      end
      if (copy_third) begin
        entry_centre <= copy_blank ? '0 : ram_q[62:56];
        entry_width <= copy_blank ? '0 : ram_q[55:48];
        entry_round_trip <= copy_blank ? '0 : ram_q[47:24];
        entry_one_way <= copy_blank ? '0 : ram_q[23:0];
      end
    end
  end

endmodule

`default_nettype wire
