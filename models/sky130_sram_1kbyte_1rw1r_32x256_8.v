module sky130_sram_1kbyte_1rw1r_32x256_8 (
  clk0,
  csb0,
  web0,
  wmask0,
  addr0,
  din0,
  dout0,
  clk1,
  csb1,
  addr1,
  dout1
);

  input         clk0;
  input         csb0;
  input         web0;
  input  [3:0]  wmask0;
  input  [7:0]  addr0;
  input  [31:0] din0;
  output [31:0] dout0;
  input         clk1;
  input         csb1;
  input  [7:0]  addr1;
  output [31:0] dout1;

  reg [31:0] mem [0:255];

  reg        csb0_reg;
  reg        web0_reg;
  reg [3:0]  wmask0_reg;
  reg [7:0]  addr0_reg;
  reg [31:0] din0_reg;
  reg [31:0] dout0;
  reg        csb1_reg;
  reg [7:0]  addr1_reg;
  reg [31:0] dout1;

  // input registers
  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
  end

  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
  end

  // port 0 write and read
  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      if (wmask0_reg[0])
        mem[addr0_reg][7:0] <= din0_reg[7:0];
      if (wmask0_reg[1])
        mem[addr0_reg][15:8] <= din0_reg[15:8];
      if (wmask0_reg[2])
        mem[addr0_reg][23:16] <= din0_reg[23:16];
      if (wmask0_reg[3])
        mem[addr0_reg][31:24] <= din0_reg[31:24];
    end
    if (!csb0_reg && web0_reg)
      dout0 <= mem[addr0_reg];
  end

  // port 1 read
  always @(negedge clk1) begin
    if (!csb1_reg)
      dout1 <= mem[addr1_reg];
  end

  // A port-1 read of the word that port 0 writes in the same cycle returns
  // undefined data in the macro.
  always @(posedge clk0) begin
    if (!csb0 && !web0 && !csb1)
      same_word_write_read: assert (addr0 != addr1)
        else $error("%m: port 0 writes and port 1 reads address %0d in one cycle", addr0);
  end

endmodule
