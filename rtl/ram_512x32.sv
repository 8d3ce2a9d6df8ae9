module ram_512x32 (
  input  logic        clk_fast,
  input  logic        mem_phase,
  input  logic        scan_mode,
  input  logic        enable0,
  input  logic        write0,
  input  logic [8:0]  address0,
  input  logic [31:0] write_data0,
  output logic [31:0] read_data0,
  input  logic        enable1,
  input  logic [8:0]  address1,
  output logic [31:0] read_data1
);

  // Each port's clock passes only the clk_mem pulses at which the port is selected. The whole
  // pulse is passed, so a read still drives its data after the falling edge of that pulse.
  // These gates keep scan_mode as their test enable, unlike the functional gates. Data read in
  // the capture pulse would be taken only at the first unload shift, where the chains take scan
  // data, so no pattern could observe their enables.
  logic clk_rw;
  logic clk_read;

  clock_gate u_cgm_rw (
    .clk         (clk_fast),
    .enable      (mem_phase & enable0),
    .test_enable (scan_mode),
    .gated_clk   (clk_rw)
  );

  clock_gate u_cgm_read (
    .clk         (clk_fast),
    .enable      (mem_phase & enable1),
    .test_enable (scan_mode),
    .gated_clk   (clk_read)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk_rw),
    .csb0   (~enable0),
    .web0   (~write0),
    .wmask0 (4'hf),
    .addr0  (address0),
    .din0   (write_data0),
    .dout0  (read_data0),
    .clk1   (clk_read),
    .csb1   (~enable1),
    .addr1  (address1),
    .dout1  (read_data1)
  );

endmodule
