module block_mover (
  input  logic         clk_mem,
  input  logic         rst_mem_n,
  input  logic         clk_fast,
  input  logic         mem_phase,
  input  logic         scan_mode,
  input  logic         scan_en,

  input  logic         move_start,
  input  logic         move_block,
  output logic         move_done,

  input  logic         raw_write,
  input  logic         raw_write_block,
  input  logic [8:0]   raw_write_address,
  input  logic [31:0]  raw_write_data,

  output logic         raw0_enable0,
  output logic         raw0_write0,
  output logic [8:0]   raw0_address0,
  output logic [31:0]  raw0_write_data0,
  input  logic [31:0]  raw0_read_data0,
  output logic         raw0_enable1,
  output logic [8:0]   raw0_address1,
  input  logic [31:0]  raw0_read_data1,

  output logic         raw1_enable0,
  output logic         raw1_write0,
  output logic [8:0]   raw1_address0,
  output logic [31:0]  raw1_write_data0,
  input  logic [31:0]  raw1_read_data0,
  output logic         raw1_enable1,
  output logic [8:0]   raw1_address1,
  input  logic [31:0]  raw1_read_data1,

  output logic         mover_write,
  output logic [8:0]   mover_row,
  output logic [127:0] mover_data
);

  logic       reading;
  logic [7:0] pair;
  logic       read_now;

  // word pair 2p and 2p + 1, one pair a cycle from cycle M
  assign read_now = move_start | reading;

  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      reading <= 1'b0;
      pair <= '0;
      move_done <= 1'b0;
    end else begin
      move_done <= read_now & (pair == 8'd254);
      if (read_now) begin
        pair <= pair + 8'd1;
        reading <= pair != 8'd255;
      end
    end
  end

  // raw port 0 shared with the sample writer, which fills the other macro
  logic mover_on0;
  logic mover_on1;
  logic sample_on0;
  logic sample_on1;

  assign mover_on0 = read_now & ~move_block;
  assign mover_on1 = read_now & move_block;
  assign sample_on0 = raw_write & ~raw_write_block;
  assign sample_on1 = raw_write & raw_write_block;

  assign raw0_enable0 = mover_on0 | sample_on0;
  assign raw0_write0 = sample_on0;
  assign raw0_address0 = mover_on0 ? {pair, 1'b0} : raw_write_address;
  assign raw0_write_data0 = raw_write_data;
  assign raw0_enable1 = mover_on0;
  assign raw0_address1 = {pair, 1'b1};

  assign raw1_enable0 = mover_on1 | sample_on1;
  assign raw1_write0 = sample_on1;
  assign raw1_address0 = mover_on1 ? {pair, 1'b0} : raw_write_address;
  assign raw1_write_data0 = raw_write_data;
  assign raw1_enable1 = mover_on1;
  assign raw1_address1 = {pair, 1'b1};

  // read data, registered after the falling edge
  logic        read_last;
  logic        read_odd;
  logic [63:0] pair_data;
  logic [63:0] row_low;
  logic [63:0] row_high;
  logic [6:0]  write_index;

  assign pair_data = move_block ? {raw1_read_data1, raw1_read_data0} : {raw0_read_data1, raw0_read_data0};

  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      read_last <= 1'b0;
      read_odd <= 1'b0;
      mover_write <= 1'b0;
      write_index <= '0;
    end else begin
      read_last <= read_now;
      read_odd <= pair[0];
      mover_write <= read_last & read_odd;
      if (mover_write) begin
        write_index <= write_index + 7'd1;
      end
    end
  end

  // row halves, clocked only at the clk_mem edges that take read data
  logic row_enable;
  logic row_clock;

  assign row_enable = mem_phase & read_last;

  clock_gate u_cgm_row (
    .clk         (clk_fast),
    .enable      (row_enable),
    .test_enable (scan_en),
    .gated_clk   (row_clock)
  );

  always_ff @(posedge row_clock) begin
    if (!read_odd) begin
      row_low <= pair_data;
    end
    if (read_odd) begin
      row_high <= pair_data;
    end
  end

  // residual row 384 + i of the window after the advance
  assign mover_row = {2'b11, write_index};
  assign mover_data = {row_high, row_low};

  move_starts_idle: assert property (@(posedge clk_mem) disable iff (rst_mem_n !== 1'b1)
    move_start |-> !reading && pair == 8'd0 && write_index == 7'd0);

  // the clk_mem edge that takes read data also passes u_cgm_row
  row_gate_open: assert property (@(posedge clk_mem) disable iff (rst_mem_n !== 1'b1)
    read_last |-> row_enable || scan_mode);

  raw_port_free: assert property (@(posedge clk_mem) disable iff (rst_mem_n !== 1'b1)
    !(read_now && raw_write && raw_write_block == move_block));

endmodule
