module lane_queue_check #(
  parameter int SPACING = 160
) (
  input  logic         clk_fast,
  input  logic         rst_fast_n,
  input  logic         offer,
  input  logic [207:0] seg_i,
  input  logic [207:0] seg_q,
  input  logic [1:0]   seg_sweep
);

  // the search gives one offset every 80 clk_mem cycles, so segments come at least 160 clk_fast cycles apart
  logic [7:0] since;
  logic       seg_valid;

  assign seg_valid = offer && since >= 8'(SPACING - 1);

  always_ff @(posedge clk_fast or negedge rst_fast_n) begin
    if (!rst_fast_n) begin
      since <= 8'(SPACING - 1);
    end else if (seg_valid) begin
      since <= '0;
    end else if (since != 8'(SPACING - 1)) begin
      since <= since + 8'd1;
    end
  end

  logic        bin_valid;
  logic [3:0]  bin_index;
  logic [14:0] bin_value;

  dechirp_lane #(.LANE(3), .LANES(4)) u_lane (
    .clk_fast   (clk_fast),
    .rst_fast_n (rst_fast_n),
    .scan_en    (1'b0),
    .seg_valid  (seg_valid),
    .seg_i      (seg_i),
    .seg_q      (seg_q),
    .seg_sweep  (seg_sweep),
    .bin_valid  (bin_valid),
    .bin_index  (bin_index),
    .bin_value  (bin_value)
  );

  // the mutated write of entry 5 differs only when entry 5 is pushed in the cycle of a pop
  always_comb begin
    push_meets_pop_at_five: assert (!(u_lane.high_push && u_lane.high_pop && u_lane.high_count == 4'd6));
  end

endmodule
