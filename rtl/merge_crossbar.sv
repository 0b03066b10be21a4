// Bit-select crossbar for one crate's merged payload.
// The subscription table holds both result groups and both banks in one
// block RAM, four 9-bit source indexes per word at address {group, bank,
// step}. Each scan step reads one word and builds four payload bits through
// four 384-to-1 multiplexers, so the 48 bits take 12 steps. The
// multiplexers are split at index bit 6 into six 64-to-1 groups and a final
// 6-to-1 stage, with a register between them.
`default_nettype none
module merge_crossbar #(
  parameter int CRATE = 0
) (
  input  logic         clk_sys,
  input  logic         rst_sys,

  input  logic         table_write,
  input  logic [5:0]   table_write_address,
  input  logic [1:0]   table_write_lane,
  input  logic [8:0]   table_write_index,

  input  logic [5:0]   scan_address,
  input  logic [383:0] sources,

  input  logic         merge_valid,
  input  logic         merge_last,
  output logic [47:0]  payload
);

  localparam int LANES  = 4;
  localparam int GROUPS = 6;

  // Subscription table. Reads and writes never meet on one bank, because
  // the host writes only the shadow bank and the scan reads only the active
  // one, so the collision logic that yosys would otherwise add is dropped.
  (* ram_style = "block", no_rw_check *)
  logic [35:0] table_ram [64];

  initial begin
    for (int address = 0; address < 64; address++)
      for (int lane = 0; lane < LANES; lane++)
        table_ram[address][9*lane +: 9] = 4 * (address % 16) + lane < 48
            ? 9'(48 * CRATE + 4 * (address % 16) + lane) : 9'd384;
  end

  logic [35:0] table_word;

  always_ff @(posedge clk_sys) begin
    for (int lane = 0; lane < LANES; lane++)
      if (table_write && table_write_lane == 2'(lane))
        table_ram[table_write_address][9*lane +: 9] <= table_write_index;
    table_word <= table_ram[scan_address];
  end

  // Select registers
  // Each 64-to-1 group has its own copy of the low index bits, so that no
  // select line drives more than one group across the crossbar.
  logic [2:0] select_high [LANES];
  logic [5:0] group_index [LANES][GROUPS];

  always_ff @(posedge clk_sys) begin
    for (int lane = 0; lane < LANES; lane++)
      select_high[lane] <= table_word[9*lane+6 +: 3];
  end

  // First multiplexer stage
  logic [GROUPS-1:0] group_out [LANES];
  logic [GROUPS-1:0] group_bits [LANES];
  logic [2:0]        group_select [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      replica_register #(.W(6)) index_copy (
        .clk (clk_sys),
        .d   (table_word[9*lane +: 6]),
        .q   (group_index[lane][group])
      );

      merge_mux64 mux (
        .data   (sources[64*group +: 64]),
        .select (group_index[lane][group]),
        .out    (group_out[lane][group])
      );
    end
  end

  always_ff @(posedge clk_sys) begin
    for (int lane = 0; lane < LANES; lane++) begin
      group_bits[lane]   <= group_out[lane];
      group_select[lane] <= select_high[lane];
    end
  end

  // Second stage and payload assembly
  logic [LANES-1:0] step_bits;
  logic [43:0]      assembly;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      step_bits[lane] = group_select[lane] < 3'(GROUPS) &&
                        group_bits[lane][group_select[lane]];
  end

  always_ff @(posedge clk_sys) begin
    if (merge_valid && !merge_last)
      assembly <= {step_bits, assembly[43:4]};
  end

  always_ff @(posedge clk_sys) begin
    if (rst_sys)
      payload <= '0;
    else if (merge_last)
      payload <= {step_bits, assembly};
  end

endmodule

`default_nettype wire
