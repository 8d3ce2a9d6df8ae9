module dechirp_lane
  import search_tables_pkg::*;
#(
  parameter int LANE = 0,
  parameter int LANES = 4
) (
  input  logic         clk_fast,
  input  logic         rst_fast_n,
  input  logic         scan_en,

  input  logic         seg_valid,
  input  logic [207:0] seg_i,
  input  logic [207:0] seg_q,
  input  logic [1:0]   seg_sweep,

  output logic         bin_valid,
  output logic [3:0]   bin_index,
  output logic [14:0]  bin_value
);

  // one complex product a cycle serves bins k and k + 8, as X(k) = E + O and X(k + 8) = E - O
  // with E and O the sums over even and odd segments, because W(m + 8) = -W(m) in the table
  logic       busy;
  logic [6:0] step;
  logic [3:0] hypothesis;

  // unit gate: the control registers and every valid and due flag
  logic        pick_valid;
  logic        rotate_valid;
  logic        multiply_valid;
  logic        product_valid;
  logic        pair_done;
  logic        spectrum_low_due;
  logic        spectrum_high_due;
  logic        spectrum_valid;
  logic        abs_valid;
  logic [1:0]  low_count;
  logic [3:0]  high_count;
  logic [2:0]  spacing;
  logic        lane_enable;
  logic        clk_lane;

  assign lane_enable = seg_valid | busy | pick_valid | rotate_valid | multiply_valid | product_valid | pair_done
    | spectrum_low_due | spectrum_high_due | spectrum_valid | abs_valid | (low_count != 2'd0)
    | (high_count != 4'd0) | (spacing != 3'd0) | bin_valid;

  clock_gate u_cg_lane (
    .clk         (clk_fast),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_lane)
  );

  always_ff @(posedge clk_lane or negedge rst_fast_n) begin
    if (!rst_fast_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (seg_valid) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      busy <= (step != 7'd127);
      step <= step + 7'd1;
    end
  end

  always_ff @(posedge clk_lane) begin
    if (seg_valid) begin
      hypothesis <= 4'(LANES * seg_sweep + LANE);
    end
  end

  // operand select: pairs in the order (15, 7), (0, 8) .. (6, 14), segments 0 to 15 within a pair;
  // the first bin of a pair is E + O and goes out first
  logic [3:0] segment;
  logic [3:0] first_bin;
  logic [3:0] twiddle_index;
  logic       lane_active;

  assign segment = step[3:0];
  assign first_bin = 4'(step[6:4]) - 4'd1;
  assign twiddle_index = first_bin * segment;
  assign lane_active = (hypothesis < 4'd8);

  logic               pick_odd;
  logic               pick_first;
  logic               pick_last;
  logic signed [12:0] pick_re;
  logic signed [12:0] pick_im;
  logic signed [2:0]  pick_ramp;
  logic signed [9:0]  pick_twiddle_re;
  logic signed [9:0]  pick_twiddle_im;
  logic               clk_pick;

  always_ff @(posedge clk_lane or negedge rst_fast_n) begin
    if (!rst_fast_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= busy;
    end
  end

  clock_gate u_cg_pick (
    .clk         (clk_fast),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (clk_pick)
  );

  always_ff @(posedge clk_pick) begin
    pick_odd <= segment[0];
    pick_first <= (segment[3:1] == 3'd0);
    pick_last <= (segment == 4'd15);
    pick_re <= lane_active ? seg_i[13 * segment +: 13] : 13'sd0;
    pick_im <= lane_active ? seg_q[13 * segment +: 13] : 13'sd0;
    pick_ramp <= ramp_imag(hypothesis[2:0], segment);
    pick_twiddle_re <= twiddle_real(twiddle_index);
    pick_twiddle_im <= twiddle_imag(twiddle_index);
  end

  // dechirp: the ramp's real part is 511 for every h and s, so only its small imaginary part multiplies
  logic signed [15:0] ramp_cross_re;
  logic signed [15:0] ramp_cross_im;
  logic signed [22:0] ramp_re_sum;
  logic signed [22:0] ramp_im_sum;

  assign ramp_cross_re = pick_im * pick_ramp;
  assign ramp_cross_im = pick_re * pick_ramp;
  assign ramp_re_sum = (23'(pick_re) <<< 9) - 23'(pick_re) - 23'(ramp_cross_re);
  assign ramp_im_sum = (23'(pick_im) <<< 9) - 23'(pick_im) + 23'(ramp_cross_im);

  logic               rotate_odd;
  logic               rotate_first;
  logic               rotate_last;
  logic signed [12:0] rotate_re;
  logic signed [12:0] rotate_im;
  logic signed [9:0]  rotate_twiddle_re;
  logic signed [9:0]  rotate_twiddle_im;
  logic               clk_rotate;

  always_ff @(posedge clk_lane or negedge rst_fast_n) begin
    if (!rst_fast_n) begin
      rotate_valid <= 1'b0;
    end else begin
      rotate_valid <= pick_valid;
    end
  end

  clock_gate u_cg_rotate (
    .clk         (clk_fast),
    .enable      (pick_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_rotate)
  );

  always_ff @(posedge clk_rotate) begin
    rotate_odd <= pick_odd;
    rotate_first <= pick_first;
    rotate_last <= pick_last;
    rotate_re <= 13'(ramp_re_sum >>> 9);
    rotate_im <= 13'(ramp_im_sum >>> 9);
    rotate_twiddle_re <= pick_twiddle_re;
    rotate_twiddle_im <= pick_twiddle_im;
  end

  // complex product D(s) * W(k * s), the four partial products registered before the final add
  logic               multiply_odd;
  logic               multiply_first;
  logic               multiply_last;
  logic signed [21:0] multiply_rr;
  logic signed [21:0] multiply_ii;
  logic signed [21:0] multiply_ri;
  logic signed [21:0] multiply_ir;
  logic               clk_multiply;

  always_ff @(posedge clk_lane or negedge rst_fast_n) begin
    if (!rst_fast_n) begin
      multiply_valid <= 1'b0;
    end else begin
      multiply_valid <= rotate_valid;
    end
  end

  clock_gate u_cg_multiply (
    .clk         (clk_fast),
    .enable      (rotate_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_multiply)
  );

  always_ff @(posedge clk_multiply) begin
    multiply_odd <= rotate_odd;
    multiply_first <= rotate_first;
    multiply_last <= rotate_last;
    multiply_rr <= rotate_re * rotate_twiddle_re;
    multiply_ii <= rotate_im * rotate_twiddle_im;
    multiply_ri <= rotate_re * rotate_twiddle_im;
    multiply_ir <= rotate_im * rotate_twiddle_re;
  end

  logic               product_odd;
  logic               product_first;
  logic               product_last;
  logic signed [21:0] product_re;
  logic signed [21:0] product_im;
  logic               clk_product;

  always_ff @(posedge clk_lane or negedge rst_fast_n) begin
    if (!rst_fast_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= multiply_valid;
    end
  end

  clock_gate u_cg_product (
    .clk         (clk_fast),
    .enable      (multiply_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_product)
  );

  always_ff @(posedge clk_product) begin
    product_odd <= multiply_odd;
    product_first <= multiply_first;
    product_last <= multiply_last;
    product_re <= multiply_rr - multiply_ii;
    product_im <= multiply_ri + multiply_ir;
  end

  // even and odd sums
  logic signed [24:0] even_re;
  logic signed [24:0] even_im;
  logic signed [24:0] odd_re;
  logic signed [24:0] odd_im;
  logic signed [24:0] add_base_re;
  logic signed [24:0] add_base_im;
  logic signed [24:0] add_re;
  logic signed [24:0] add_im;

  always_comb begin
    if (product_first) begin
      add_base_re = '0;
      add_base_im = '0;
    end else if (product_odd) begin
      add_base_re = odd_re;
      add_base_im = odd_im;
    end else begin
      add_base_re = even_re;
      add_base_im = even_im;
    end
  end

  assign add_re = add_base_re + 25'(product_re);
  assign add_im = add_base_im + 25'(product_im);

  always_ff @(posedge clk_lane or negedge rst_fast_n) begin
    if (!rst_fast_n) begin
      pair_done <= 1'b0;
    end else begin
      pair_done <= product_valid && product_last;
    end
  end

  logic clk_odd;
  logic clk_even;

  clock_gate u_cg_odd (
    .clk         (clk_fast),
    .enable      (product_valid & product_odd),
    .test_enable (scan_en),
    .gated_clk   (clk_odd)
  );

  clock_gate u_cg_even (
    .clk         (clk_fast),
    .enable      (product_valid & ~product_odd),
    .test_enable (scan_en),
    .gated_clk   (clk_even)
  );

  always_ff @(posedge clk_odd) begin
    odd_re <= add_re;
    odd_im <= add_im;
  end

  always_ff @(posedge clk_even) begin
    even_re <= add_re;
    even_im <= add_im;
  end

  // X(k) and X(k + 8) from one adder, sum then difference
  // The even sum is overwritten in the cycle after pair_done, so both sums are held first.
  logic signed [24:0] hold_even_re;
  logic signed [24:0] hold_even_im;
  logic signed [24:0] hold_odd_re;
  logic signed [24:0] hold_odd_im;
  logic               clk_hold;

  clock_gate u_cg_hold (
    .clk         (clk_fast),
    .enable      (pair_done),
    .test_enable (scan_en),
    .gated_clk   (clk_hold)
  );

  always_ff @(posedge clk_hold) begin
    hold_even_re <= even_re;
    hold_even_im <= even_im;
    hold_odd_re <= odd_re;
    hold_odd_im <= odd_im;
  end

  logic               spectrum_high;
  logic signed [16:0] spectrum_re;
  logic signed [16:0] spectrum_im;
  logic signed [25:0] combine_re;
  logic signed [25:0] combine_im;
  logic               clk_spectrum;

  assign combine_re = spectrum_high_due ? 26'(hold_even_re) - 26'(hold_odd_re) : 26'(hold_even_re) + 26'(hold_odd_re);
  assign combine_im = spectrum_high_due ? 26'(hold_even_im) - 26'(hold_odd_im) : 26'(hold_even_im) + 26'(hold_odd_im);

  always_ff @(posedge clk_lane or negedge rst_fast_n) begin
    if (!rst_fast_n) begin
      spectrum_low_due <= 1'b0;
      spectrum_high_due <= 1'b0;
      spectrum_valid <= 1'b0;
    end else begin
      spectrum_low_due <= pair_done;
      spectrum_high_due <= spectrum_low_due;
      spectrum_valid <= spectrum_low_due || spectrum_high_due;
    end
  end

  clock_gate u_cg_spectrum (
    .clk         (clk_fast),
    .enable      (spectrum_low_due | spectrum_high_due),
    .test_enable (scan_en),
    .gated_clk   (clk_spectrum)
  );

  always_ff @(posedge clk_spectrum) begin
    spectrum_high <= spectrum_high_due;
    spectrum_re <= 17'(combine_re >>> 9);
    spectrum_im <= 17'(combine_im >>> 9);
  end

  // magnitude, low bin first then high bin
  logic        abs_high;
  logic [16:0] abs_re;
  logic [16:0] abs_im;
  logic        clk_magnitude;

  always_ff @(posedge clk_lane or negedge rst_fast_n) begin
    if (!rst_fast_n) begin
      abs_valid <= 1'b0;
    end else begin
      abs_valid <= spectrum_valid;
    end
  end

  clock_gate u_cg_magnitude (
    .clk         (clk_fast),
    .enable      (spectrum_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_magnitude)
  );

  always_ff @(posedge clk_magnitude) begin
    abs_high <= spectrum_high;
    abs_re <= spectrum_re[16] ? 17'(-spectrum_re) : 17'(spectrum_re);
    abs_im <= spectrum_im[16] ? 17'(-spectrum_im) : 17'(spectrum_im);
  end

  logic [16:0] larger;
  logic [16:0] smaller;
  logic [17:0] estimate;
  logic [14:0] magnitude;

  assign larger = (abs_re > abs_im) ? abs_re : abs_im;
  assign smaller = (abs_re > abs_im) ? abs_im : abs_re;
  assign estimate = (18'(larger) + 18'(smaller >> 1)) >> 1;
  assign magnitude = (estimate[17:15] != 3'd0) ? 15'h7fff : estimate[14:0];

  // reorder: bins 15, 0 .. 6 leave as they come, bins 7 .. 14 wait for them
  localparam int LOW_DEPTH = 2;
  localparam int HIGH_DEPTH = 8;

  logic [14:0] low_queue [LOW_DEPTH];
  logic [14:0] high_queue [HIGH_DEPTH];
  logic        low_push;
  logic        high_push;
  logic        low_pop;
  logic        high_pop;
  logic [3:0]  emitted;
  logic        emit;
  logic        clk_low_queue;
  logic        clk_high_queue;

  assign low_push = abs_valid && !abs_high;
  assign high_push = abs_valid && abs_high;
  assign emit = (spacing == 3'd0) && (emitted[3] ? (high_count != 4'd0) : (low_count != 2'd0));
  assign low_pop = emit && !emitted[3];
  assign high_pop = emit && emitted[3];

  always_ff @(posedge clk_lane or negedge rst_fast_n) begin
    if (!rst_fast_n) begin
      low_count <= '0;
      high_count <= '0;
      emitted <= '0;
      spacing <= '0;
    end else begin
      low_count <= low_count + 2'(low_push) - 2'(low_pop);
      high_count <= high_count + 4'(high_push) - 4'(high_pop);
      if (emit) begin
        emitted <= emitted + 4'd1;
        spacing <= 3'd7;
      end else if (spacing != 3'd0) begin
        spacing <= spacing - 3'd1;
      end
    end
  end

  clock_gate u_cg_low_queue (
    .clk         (clk_fast),
    .enable      (low_push | low_pop),
    .test_enable (scan_en),
    .gated_clk   (clk_low_queue)
  );

  clock_gate u_cg_high_queue (
    .clk         (clk_fast),
    .enable      (high_push | high_pop),
    .test_enable (scan_en),
    .gated_clk   (clk_high_queue)
  );

  always_ff @(posedge clk_low_queue) begin
    for (int e = 0; e < LOW_DEPTH; e++) begin
      if (low_push && 2'(e) == low_count - 2'(low_pop)) begin
        low_queue[e] <= magnitude;
      end else if (low_pop && e < LOW_DEPTH - 1) begin
        low_queue[e] <= low_queue[e + 1];
      end
    end
  end

  always_ff @(posedge clk_high_queue) begin
    for (int e = 0; e < HIGH_DEPTH; e++) begin
      if (high_push && 4'(e) == high_count - 4'(high_pop)) begin
        high_queue[e] <= magnitude;
      end else if (high_pop && e < HIGH_DEPTH - 1) begin
        high_queue[e] <= high_queue[e + 1];
      end
    end
  end

  // output register
  logic clk_bin;

  always_ff @(posedge clk_lane or negedge rst_fast_n) begin
    if (!rst_fast_n) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= emit;
    end
  end

  clock_gate u_cg_bin (
    .clk         (clk_fast),
    .enable      (emit),
    .test_enable (scan_en),
    .gated_clk   (clk_bin)
  );

  always_ff @(posedge clk_bin) begin
    bin_index <= emitted - 4'd1;
    bin_value <= emitted[3] ? high_queue[0] : low_queue[0];
  end

  // checks
  // The domain reset is X until the divided clocks run, so checking starts only once it is
  // known to be high.
  logic checking;

  always_ff @(posedge clk_fast or negedge rst_fast_n) begin
    if (!rst_fast_n) begin
      checking <= 1'b0;
    end else begin
      checking <= (rst_fast_n === 1'b1);
    end
  end

  // the unit gate opens for every write of the control registers and flags
  logic lane_write;

  assign lane_write = seg_valid || busy || (pick_valid != busy) || (rotate_valid != pick_valid)
    || (multiply_valid != rotate_valid) || (product_valid != multiply_valid)
    || (pair_done != (product_valid && product_last)) || (spectrum_low_due != pair_done)
    || (spectrum_high_due != spectrum_low_due) || (spectrum_valid != (spectrum_low_due || spectrum_high_due))
    || (abs_valid != spectrum_valid) || low_push || low_pop || high_push || high_pop || emit
    || (spacing != 3'd0) || (bin_valid != emit);

  always_ff @(posedge clk_fast) begin
    if (checking && lane_write) begin
      assert (lane_enable)
        else $error("lane %0d: control state changes behind a closed gate", LANE);
    end
    if (checking && seg_valid) begin
      assert (!busy)
        else $error("lane %0d: segments arrived during a transform", LANE);
    end
    if (checking && low_push) begin
      assert (low_count - 2'(low_pop) < 2'(LOW_DEPTH))
        else $error("lane %0d: low bin queue overflow", LANE);
    end
    if (checking && high_push) begin
      assert (high_count - 4'(high_pop) < 4'(HIGH_DEPTH))
        else $error("lane %0d: high bin queue overflow", LANE);
    end
  end

endmodule
