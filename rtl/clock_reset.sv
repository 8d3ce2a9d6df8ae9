module clock_reset (
  input  logic       clk_fast,
  input  logic       div_sync,
  input  logic       rst_n,
  input  logic       pclk,
  input  logic       presetn,
  input  logic       scan_mode,
  input  logic       cfg_clear,

  output logic       clk_mem,
  output logic       clk_sym,
  output logic       pclk_core,
  output logic       rst_fast_n,
  output logic       rst_mem_n,
  output logic       rst_sym_n,
  output logic       rst_apb_n,
  output logic       mem_phase,
  output logic       sym_phase,
  output logic       phase_slip
);

  logic [1:0] count;
  logic       mem_enable;
  logic       sym_enable;
  logic       mem_recent;
  logic [2:0] sym_recent;

  // phase counter, loaded by div_sync and never reset
  always_ff @(posedge clk_fast) begin
    if (div_sync) begin
      count <= 2'd1;
    end else begin
      count <= count + 2'd1;
    end
  end

  // The guard leaves out a pulse that comes too soon after the previous one
  // of the same clock, so realignment only lengthens a divided clock. Its
  // registers are cleared through a clk_fast synchronizer of rst_n, because the
  // domain resets need the divided clocks; the cleared value is the
  // steady-state one, so the release of rst_n cannot disturb an aligned divider.
  logic guard_reset_sync;
  logic guard_reset_n;

  sync_bit u_sync_guard (
    .clk      (clk_fast),
    .async_in (rst_n),
    .sync_out (guard_reset_sync)
  );

  assign guard_reset_n = scan_mode ? rst_n : guard_reset_sync;

  assign mem_enable = count[0] & ~mem_recent;
  assign sym_enable = (count == 2'd3) & ~(|sym_recent);

  // the guarded phases, for gates that fold a divided clock's phase into their own enable
  assign mem_phase = mem_enable;
  assign sym_phase = sym_enable;

  always_ff @(posedge clk_fast or negedge guard_reset_n) begin
    if (!guard_reset_n) begin
      mem_recent <= 1'b0;
      sym_recent <= '0;
    end else begin
      mem_recent <= mem_enable;
      sym_recent <= {sym_recent[1:0], sym_enable};
    end
  end

  // divided clocks and pclk scan mux
  clock_gate u_gate_mem (
    .clk         (clk_fast),
    .enable      (mem_enable),
    .test_enable (scan_mode),
    .gated_clk   (clk_mem)
  );

  clock_gate u_gate_sym (
    .clk         (clk_fast),
    .enable      (sym_enable),
    .test_enable (scan_mode),
    .gated_clk   (clk_sym)
  );

  clock_mux u_pclk_mux (
    .clk0    (pclk),
    .clk1    (clk_fast),
    .select  (scan_mode),
    .clk_out (pclk_core)
  );

  // receiver reset: clk_sym first, then clk_mem, then clk_fast
  logic sym_reset_sync;
  logic mem_reset_stage;
  logic fast_reset_stage;

  sync_bit u_sync_sym (
    .clk      (clk_sym),
    .async_in (rst_n),
    .sync_out (sym_reset_sync)
  );

  always_ff @(posedge clk_mem) begin
    mem_reset_stage <= sym_reset_sync;
  end

  always_ff @(posedge clk_fast) begin
    fast_reset_stage <= mem_reset_stage;
  end

  assign rst_sym_n = scan_mode ? rst_n : sym_reset_sync;
  assign rst_mem_n = scan_mode ? rst_n : mem_reset_stage;
  assign rst_fast_n = scan_mode ? rst_n : fast_reset_stage;

  // APB reset, asserted at once and released through the synchronizer
  logic apb_reset_sync;

  reset_sync u_sync_apb (
    .clk         (pclk_core),
    .reset_in_n  (presetn),
    .reset_out_n (apb_reset_sync)
  );

  assign rst_apb_n = scan_mode ? rst_n : apb_reset_sync;

  // divider status
  // A realigning pulse sets PHASE_SLIP. A counter clear (cfg_clear, high for the clk_mem
  // cycle after the clk_mem edge at which the receiver takes it) clears it at the first
  // clk_fast edge after that clk_mem edge, the one edge at which both cfg_clear and
  // mem_recent are high. A realigning pulse at that edge or later keeps it set.
  always_ff @(posedge clk_fast or negedge rst_fast_n) begin
    if (!rst_fast_n) begin
      phase_slip <= 1'b0;
    end else if (div_sync && count != 2'd0) begin
      phase_slip <= 1'b1;
    end else if (cfg_clear && mem_recent) begin
      phase_slip <= 1'b0;
    end
  end

  // every clk_sym edge is also a clk_mem edge
  sym_within_mem: assert property (@(posedge clk_fast) disable iff (rst_fast_n !== 1'b1 || scan_mode)
    sym_enable |-> mem_enable);

endmodule
