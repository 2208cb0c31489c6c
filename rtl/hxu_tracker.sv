module hxu_tracker (
  input  logic       clock,
  input  logic       reset_n,

  input  logic [7:0] wake,
  input  logic [7:0] fab_busy,
  input  logic [7:0] port_valid,
  input  logic [7:0] core_reset,
  input  logic [7:0] set_active,
  input  logic [7:0] from_bank_valid,
  input  logic [7:0] bank_request,
  input  logic [7:0] bank_idle,
  input  logic       packet_valid,
  input  logic       link_busy,

  output logic [7:0] enable_port,
  output logic [7:0] enable_bank,
  output logic [7:0] port_open,
  output logic [7:0] bank_open,
  output logic       cluster_idle
);

  logic [7:0] wake_sync;
  logic [1:0] startup_q;
  logic       startup;
  logic       apply_due_q;
  logic       cluster_idle_q;
  logic [7:0] enable_port_d;
  logic [7:0] enable_bank_d;
  logic [7:0] enable_port_q;
  logic [7:0] enable_bank_q;
  logic [7:0] port_open_q;
  logic [7:0] bank_open_q;

  // wake synchronizers
  for (genvar i = 0; i < 8; i++) begin : g_wake
    hxu_sync u_wake_sync (
      .clock   (clock),
      .data_in (wake[i]),
      .data_out(wake_sync[i])
    );
  end

  // gates stay open for two cycles after the reset releases, so that every
  // gated register sees its synchronous reset and settles before a gate closes.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      startup_q <= 2'd2;
    end else if (startup_q != 2'd0) begin
      startup_q <= startup_q - 2'd1;
    end
  end

  assign startup = startup_q != 2'd0;

  // cluster idle
  // the idle term gathers flops from the whole die, so it is registered once
  // here, and the packet waits a cycle longer for it.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      cluster_idle_q <= 1'b0;
    end else begin
      cluster_idle_q <= ~startup & ~|wake_sync & ~|fab_busy & ~|core_reset & &bank_idle & ~link_busy;
    end
  end

  assign cluster_idle = cluster_idle_q;

  // the bank gates open for a waiting packet one cycle after its first idle cycle,
  // which is still in time for the configuration strobe at every bank.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      apply_due_q <= 1'b0;
    end else begin
      apply_due_q <= packet_valid & cluster_idle_q;
    end
  end

  // gate enables
  // the enable flops stand beside their gates, so the logic that faces a gate takes
  // a copy of its enable, placed among that logic.
  assign enable_port_d = {8{startup}} | wake_sync | fab_busy | port_valid | core_reset | set_active | from_bank_valid;
  assign enable_bank_d = {8{startup | apply_due_q}} | bank_request;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      enable_port_q <= 8'hff;
      enable_bank_q <= 8'hff;
      port_open_q <= 8'hff;
      bank_open_q <= 8'hff;
    end else begin
      enable_port_q <= enable_port_d;
      enable_bank_q <= enable_bank_d;
      port_open_q <= enable_port_d;
      bank_open_q <= enable_bank_d;
    end
  end

  assign enable_port = enable_port_q;
  assign enable_bank = enable_bank_q;
  assign port_open = port_open_q;
  assign bank_open = bank_open_q;

endmodule
