module sample_in (
  input  logic        clk_sym,
  input  logic        clk_mem,
  input  logic        rst_sym_n,
  input  logic        rst_mem_n,

  input  logic        smp_valid,
  input  logic [15:0] smp_data,
  output logic        smp_ready,

  output logic        raw_write,
  output logic        raw_write_block,
  output logic [8:0]  raw_write_address,
  output logic [31:0] raw_write_data,

  output logic [1:0]  block_full,
  output logic        block_next,
  input  logic        block_free,
  input  logic        ready_mem
);

  logic        transfer;
  logic [15:0] sample_data;
  logic        sample_toggle;
  logic        room_one;
  logic        room_two;

  // port registers in clk_sym
  assign transfer = smp_valid & smp_ready;

  // The ready flag for the next edge must allow for a sample taken at this
  // edge, which the clk_mem side has not counted yet.
  always_ff @(posedge clk_sym or negedge rst_sym_n) begin
    if (!rst_sym_n) begin
      smp_ready <= 1'b0;
      sample_toggle <= 1'b0;
    end else begin
      smp_ready <= ready_mem & (room_two | (room_one & ~transfer));
      if (transfer) begin
        sample_toggle <= ~sample_toggle;
      end
    end
  end

  always_ff @(posedge clk_sym) begin
    if (transfer) begin
      sample_data <= smp_data;
    end
  end

  // packing and raw ring fill in clk_mem
  logic        sample_seen;
  logic        sample_new;
  logic        fill_block;
  logic [9:0]  fill_count;
  logic [15:0] even_sample;
  logic        fill_last;

  assign sample_new = sample_toggle ^ sample_seen;
  assign fill_last = fill_count == 10'd1023;

  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      sample_seen <= 1'b0;
      fill_block <= 1'b0;
      fill_count <= '0;
      raw_write <= 1'b0;
    end else begin
      sample_seen <= sample_toggle;
      raw_write <= sample_new & fill_count[0];
      if (sample_new) begin
        fill_count <= fill_count + 10'd1;
        if (fill_last) begin
          fill_block <= ~fill_block;
        end
      end
    end
  end

  always_ff @(posedge clk_mem) begin
    if (sample_new) begin
      if (fill_count[0]) begin
        raw_write_block <= fill_block;
        raw_write_address <= fill_count[9:1];
        raw_write_data <= {sample_data, even_sample};
      end else begin
        even_sample <= sample_data;
      end
    end
  end

  // A block counts as full once its last word is written, so a move that
  // starts at once never meets that write on port 0.
  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      block_full <= '0;
      block_next <= 1'b0;
    end else begin
      if (raw_write && raw_write_address == 9'd511) begin
        block_full[raw_write_block] <= 1'b1;
      end
      if (block_free) begin
        block_full[block_next] <= 1'b0;
        block_next <= ~block_next;
      end
    end
  end

  assign room_one = ~block_full[fill_block];
  assign room_two = room_one & (~fill_last | ~block_full[~fill_block]);

  // A sample never arrives without room. The check stops with the clk_sym
  // reset, which clears the port registers one clk_mem cycle before the rest.
  sample_has_room: assert property (@(posedge clk_mem) disable iff (rst_mem_n !== 1'b1 || rst_sym_n !== 1'b1)
    sample_new |-> room_one);

  free_block_was_full: assert property (@(posedge clk_mem) disable iff (rst_mem_n !== 1'b1)
    block_free |-> block_full[block_next]);

endmodule
