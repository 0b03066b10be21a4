`timescale 1ps/1ps
// Two-cycle path checks on every crossing instance, and the planted parity
// fault, for the RTL builds of tb_hub

bind link_to_sys link_to_sys_check #(.W(W)) two_cycle_check (
    .clk_link(clk_link), .rst_link(rst_link), .clk_sys(clk_sys), .stage_valid(stage_valid),
    .stage_data(stage_data));

bind sys_to_link sys_to_link_check #(.W(W)) two_cycle_check (
    .clk_link(clk_link), .rst_link(rst_link), .tick_parity(tick_parity), .valid_sys(valid_sys),
    .data_sys(data_sys));

// +plant=parity delays the tick parity detector's route by 6 ns, which
// turns the parity round. The checks above must report it.
module parity_plant;
  logic routed = 1'b0;

  initial
    if ($test$plusargs("plant=parity")) begin
      force tb_hub.dut.clocks.sys_toggle_route = routed;
      forever begin
        @(tb_hub.dut.clocks.sys_toggle);
        routed <= #6000 tb_hub.dut.clocks.sys_toggle;
      end
    end
endmodule

bind hub_top parity_plant planted_parity ();
