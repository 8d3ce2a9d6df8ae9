module read_capture (
  input  logic         clk_fast,
  input  logic         rst_fast_n,
  input  logic         scan_en,
  input  logic         mem_phase,

  input  logic         read_request,
  input  logic [15:0]  read_tag,
  input  logic [10:0]  read_offset,
  input  logic [127:0] port1_data,

  output logic         row_valid,
  output logic [127:0] row_data,
  output logic [15:0]  row_tag,
  output logic [10:0]  row_offset
);

  // read_pending is high in the first clk_fast cycle after each clk_mem edge that reads port 1,
  // so the capture edge lies midway, half a clk_mem cycle after the read data left the macros
  // at the falling edge. It follows the guarded phase, so a clk_mem pulse that the divider
  // leaves out does not move the capture away from its read.
  logic read_pending;

  always_ff @(posedge clk_fast or negedge rst_fast_n) begin
    if (!rst_fast_n) begin
      read_pending <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      read_pending <= mem_phase & read_request;
      row_valid <= read_pending;
    end
  end

  // capture
  logic clk_capture;

  clock_gate u_cg_capture (
    .clk         (clk_fast),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (clk_capture)
  );

  always_ff @(posedge clk_capture) begin
    row_data <= port1_data;
    row_tag <= read_tag;
    row_offset <= read_offset;
  end

  // the capture edge is no clk_mem edge, and the macro data and its tag hold from it to the
  // next clk_mem edge
  capture_midway: assert property (@(posedge clk_fast) disable iff (rst_fast_n !== 1'b1)
    read_pending |-> !mem_phase);

  capture_data_stable: assert property (@(posedge clk_fast) disable iff (rst_fast_n !== 1'b1)
    read_pending |=> port1_data == row_data && read_tag == row_tag && read_offset == row_offset);

endmodule
