// ============================================================================
// spey_config_hold_check.sv  Configuration registers held through register reads
// ============================================================================

`timescale 1ns/1ps

module spey_config_hold_check #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             access_write,
  input  logic             reg_ready,
  input  logic [WIDTH-1:0] value
);

  // The constraints time the reads of these registers into answer_rdata over two core
  // cycles because a register changes only at the end of its own unit's write cycle,
  // which is the first check. The register block takes the data at the end of the cycle
  // after reg_ready, so the second check holds the register over the one edge that the
  // two-cycle path relies on.
  written_only_when_selected : assert property (
    @(posedge clk) disable iff (!rst_n)
    $past(rst_n) && value != $past(value) |-> $past(access_write)
  );

  held_for_answer : assert property (
    @(posedge clk) disable iff (!rst_n)
    reg_ready |=> value == $past(value)
  );

endmodule

// The checks are bound to the RTL modules that own the registers. A netlist holds one
// flat spey_gw in which these modules have no instance, so the checks do not run in the
// gate-level runs.

// Stream identification
bind spey_frer spey_config_hold_check #(.WIDTH(STREAM_COUNT)) u_hold_entry_valid (
  .clk (clk_core), .rst_n (rst_core_n), .access_write, .reg_ready, .value ({>>{u_cam.entry_valid}}));
bind spey_frer spey_config_hold_check #(.WIDTH(48 * STREAM_COUNT)) u_hold_entry_da (
  .clk (clk_core), .rst_n (rst_core_n), .access_write, .reg_ready, .value ({>>{u_cam.entry_da}}));
bind spey_frer spey_config_hold_check #(.WIDTH($bits(control_interval))) u_hold_control_interval (
  .clk (clk_core), .rst_n (rst_core_n), .access_write, .reg_ready, .value (control_interval));

// Converter headers
bind spey_conv_registers spey_config_hold_check #(.WIDTH($bits(destination))) u_hold_destination (
  .clk, .rst_n, .access_write, .reg_ready, .value ({>>{destination}}));
bind spey_conv_registers spey_config_hold_check #(.WIDTH($bits(source))) u_hold_source (
  .clk, .rst_n, .access_write, .reg_ready, .value ({>>{source}}));
bind spey_conv_registers spey_config_hold_check #(.WIDTH($bits(ethertype))) u_hold_ethertype (
  .clk, .rst_n, .access_write, .reg_ready, .value (ethertype));
bind spey_conv_registers spey_config_hold_check #(.WIDTH($bits(pcp))) u_hold_pcp (
  .clk, .rst_n, .access_write, .reg_ready, .value (pcp));
bind spey_conv_registers spey_config_hold_check #(.WIDTH($bits(vid))) u_hold_vid (
  .clk, .rst_n, .access_write, .reg_ready, .value (vid));

// Time bases and translator references
bind spey_tsx spey_config_hold_check #(.WIDTH($bits(tsn_step))) u_hold_tsn_step (
  .clk (clk_core), .rst_n (rst_core_n), .access_write, .reg_ready, .value (tsn_step));
bind spey_tsx spey_config_hold_check #(.WIDTH($bits(lane_step))) u_hold_lane_step (
  .clk (clk_core), .rst_n (rst_core_n), .access_write, .reg_ready, .value (lane_step));
bind spey_tsx spey_config_hold_check #(.WIDTH($bits(l2t_reference_in))) u_hold_l2t_reference_in (
  .clk (clk_core), .rst_n (rst_core_n), .access_write, .reg_ready, .value (l2t_reference_in));
bind spey_tsx spey_config_hold_check #(.WIDTH($bits(l2t_reference_out))) u_hold_l2t_reference_out (
  .clk (clk_core), .rst_n (rst_core_n), .access_write, .reg_ready, .value (l2t_reference_out));
bind spey_tsx spey_config_hold_check #(.WIDTH($bits(l2t_ratio))) u_hold_l2t_ratio (
  .clk (clk_core), .rst_n (rst_core_n), .access_write, .reg_ready, .value (l2t_ratio));
bind spey_tsx spey_config_hold_check #(.WIDTH($bits(t2l_reference_in))) u_hold_t2l_reference_in (
  .clk (clk_core), .rst_n (rst_core_n), .access_write, .reg_ready, .value (t2l_reference_in));
bind spey_tsx spey_config_hold_check #(.WIDTH($bits(t2l_reference_out))) u_hold_t2l_reference_out (
  .clk (clk_core), .rst_n (rst_core_n), .access_write, .reg_ready, .value (t2l_reference_out));
bind spey_tsx spey_config_hold_check #(.WIDTH($bits(t2l_ratio))) u_hold_t2l_ratio (
  .clk (clk_core), .rst_n (rst_core_n), .access_write, .reg_ready, .value (t2l_ratio));

// Gate control, both egress ports
bind spey_egress_gate spey_config_hold_check #(.WIDTH($bits(gate_enable))) u_hold_gate_enable (
  .clk, .rst_n, .access_write, .reg_ready, .value (gate_enable));
bind spey_egress_gate spey_config_hold_check #(.WIDTH($bits(admin_length))) u_hold_admin_length (
  .clk, .rst_n, .access_write, .reg_ready, .value (admin_length));
bind spey_egress_gate spey_config_hold_check #(.WIDTH($bits(admin_cycle))) u_hold_admin_cycle (
  .clk, .rst_n, .access_write, .reg_ready, .value (admin_cycle));
