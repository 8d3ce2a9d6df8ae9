module spare_cells #(
  parameter int                  CLUSTERS      = 1,
  parameter logic [CLUSTERS-1:0] FAST_CLUSTERS = '0
) (
  input logic clk_fast,
  input logic clk_mem
);

  // Every input is tied by the cluster's own tie cell and every output is left open, so that
  // a metal-only change can take any cell of the cluster.
  // verilator lint_off PINCONNECTEMPTY
  for (genvar index = 0; index < CLUSTERS; index++) begin : cluster
    logic tie_high;
    logic tie_low;
    logic clock;

    assign clock = FAST_CLUSTERS[index] ? clk_fast : clk_mem;

    sky130_fd_sc_hd__conb_1 tie (
      .HI (tie_high),
      .LO (tie_low)
    );

    sky130_fd_sc_hd__nand2_2 nand2 (
      .A (tie_low),
      .B (tie_low),
      .Y ()
    );

    sky130_fd_sc_hd__nor2_2 nor2 (
      .A (tie_low),
      .B (tie_low),
      .Y ()
    );

    sky130_fd_sc_hd__inv_2 inv (
      .A (tie_low),
      .Y ()
    );

    sky130_fd_sc_hd__a21oi_2 a21oi (
      .A1 (tie_low),
      .A2 (tie_low),
      .B1 (tie_low),
      .Y  ()
    );

    sky130_fd_sc_hd__o21ai_2 o21ai (
      .A1 (tie_low),
      .A2 (tie_low),
      .B1 (tie_low),
      .Y  ()
    );

    sky130_fd_sc_hd__mux2_2 mux2 (
      .A0 (tie_low),
      .A1 (tie_low),
      .S  (tie_low),
      .X  ()
    );

    sky130_fd_sc_hd__buf_4 buffer (
      .A (tie_low),
      .X ()
    );

    sky130_fd_sc_hd__sdfrtp_1 flop (
      .CLK     (clock),
      .D       (tie_low),
      .SCD     (tie_low),
      .SCE     (tie_low),
      .RESET_B (tie_high),
      .Q       ()
    );
  end
  // verilator lint_on PINCONNECTEMPTY

endmodule
