module read_capture (
  input  logic         clk_fast,
  input  logic         rst_fast_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]   phase,
  // verilator lint_on UNUSEDSIGNAL

  input  logic         read_valid,
  input  logic [15:0]  read_tag,
  input  logic [10:0]  read_offset,
  input  logic [127:0] port1_data,

  output logic         row_valid,
  output logic [127:0] row_data,
  output logic [15:0]  row_tag,
  output logic [10:0]  row_offset
);

  // An even phase is the first clk_fast cycle after a clk_mem edge, so the
  // capture edge lies midway, half a clk_mem cycle after the read data left
  // the macros at the falling edge.
  logic capture;

  assign capture = read_valid & ~phase[0];

  always_ff @(posedge clk_fast or negedge rst_fast_n) begin
    if (!rst_fast_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= capture;
    end
  end

  always_ff @(posedge clk_fast) begin
    if (capture) begin
      row_data <= port1_data;
      row_tag <= read_tag;
      row_offset <= read_offset;
    end
  end

  // the capture edge makes the phase odd, and the macro data and its tag
  // hold from it to the next clk_mem edge
  capture_midway: assert property (@(posedge clk_fast) disable iff (rst_fast_n !== 1'b1)
    capture |=> phase[0]);

  capture_data_stable: assert property (@(posedge clk_fast) disable iff (rst_fast_n !== 1'b1)
    capture |=> port1_data == row_data && read_tag == row_tag && read_offset == row_offset);

endmodule
