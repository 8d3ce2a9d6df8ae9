module segment_correlator
  import search_tables_pkg::*;
(
  input  logic         clk_fast,
  input  logic         rst_fast_n,
  input  logic         scan_en,

  input  logic         row_valid,
  input  logic [127:0] row_data,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  row_tag,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [10:0]  row_offset,

  output logic         seg_valid,
  output logic [207:0] seg_i,
  output logic [207:0] seg_q,
  output logic [10:0]  seg_offset,
  output logic [1:0]   seg_sweep
);

  // chip c of the pilot sits at bit c + 4, so row q reads bits 4q to 4q + 7
  localparam logic [263:0] PILOT_PADDED = {4'b0, PILOT_CHIPS, 4'b0};

  // pilot chips of the row
  logic [2:0]  row_phase;
  logic [6:0]  row_number;
  logic [7:0]  chip_window;
  logic [3:0]  row_chips;

  assign row_phase = row_offset[2:0] + 3'd7;
  assign row_number = row_tag[6:0];
  assign chip_window = PILOT_PADDED[{row_number, 2'b00} +: 8];
  assign row_chips = 4'(chip_window >> (3'd4 - {1'b0, row_phase[2:1]}));

  // valid chain
  logic pick_valid;
  logic term_valid;
  logic sum_valid;
  logic sum_last;
  logic correlator_enable;
  logic clk_correlator;

  assign correlator_enable = row_valid | pick_valid | term_valid | sum_valid | seg_valid;

  clock_gate u_cg_correlator (
    .clk         (clk_fast),
    .enable      (correlator_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_correlator)
  );

  always_ff @(posedge clk_correlator or negedge rst_fast_n) begin
    if (!rst_fast_n) begin
      pick_valid <= 1'b0;
      term_valid <= 1'b0;
      sum_valid <= 1'b0;
      seg_valid <= 1'b0;
    end else begin
      pick_valid <= row_valid;
      term_valid <= pick_valid;
      sum_valid <= term_valid;
      seg_valid <= sum_valid && sum_last;
    end
  end

  // sample pick
  logic [15:0] pick_sample [4];
  logic [3:0]  pick_chip;
  logic [1:0]  pick_split;
  logic        pick_first;
  logic        pick_close;
  logic        pick_last;
  logic [10:0] pick_offset;
  logic [1:0]  pick_sweep;
  logic        clk_pick;

  clock_gate u_cg_pick (
    .clk         (clk_fast),
    .enable      (row_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_pick)
  );

  always_ff @(posedge clk_pick) begin
    for (int m = 0; m < 4; m++) begin
      pick_sample[m] <= row_data[32 * m + 16 * row_phase[0] +: 16];
      pick_chip[m] <= row_chips[m];
    end
    pick_split <= row_phase[2:1];
    pick_first <= (row_number == 7'd0);
    pick_close <= (row_number[1:0] == 2'd0) && (row_number != 7'd0);
    pick_last <= (row_number == 7'd64);
    pick_offset <= row_offset;
    pick_sweep <= row_tag[13:12];
  end

  // chip products
  logic signed [8:0] term_i [4];
  logic signed [8:0] term_q [4];
  logic [1:0]        term_split;
  logic              term_first;
  logic              term_close;
  logic              term_last;
  logic [10:0]       term_offset;
  logic [1:0]        term_sweep;
  logic              clk_term;

  clock_gate u_cg_term (
    .clk         (clk_fast),
    .enable      (pick_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_term)
  );

  always_ff @(posedge clk_term) begin
    for (int m = 0; m < 4; m++) begin
      term_i[m] <= pick_chip[m] ? -9'(signed'(pick_sample[m][15:8])) : 9'(signed'(pick_sample[m][15:8]));
      term_q[m] <= pick_chip[m] ? -9'(signed'(pick_sample[m][7:0])) : 9'(signed'(pick_sample[m][7:0]));
    end
    term_split <= pick_split;
    term_first <= pick_first;
    term_close <= pick_close;
    term_last <= pick_last;
    term_offset <= pick_offset;
    term_sweep <= pick_sweep;
  end

  // row sums: chips below the split end the previous segment on a closing row
  logic signed [10:0] row_low_i;
  logic signed [10:0] row_low_q;
  logic signed [10:0] row_high_i;
  logic signed [10:0] row_high_q;

  always_comb begin
    row_low_i = '0;
    row_low_q = '0;
    row_high_i = '0;
    row_high_q = '0;
    for (int m = 0; m < 4; m++) begin
      if (m < term_split) begin
        row_low_i = row_low_i + 11'(term_i[m]);
        row_low_q = row_low_q + 11'(term_q[m]);
      end else begin
        row_high_i = row_high_i + 11'(term_i[m]);
        row_high_q = row_high_q + 11'(term_q[m]);
      end
    end
  end

  logic signed [10:0] sum_add_i;
  logic signed [10:0] sum_add_q;
  logic signed [10:0] sum_high_i;
  logic signed [10:0] sum_high_q;
  logic               sum_first;
  logic               sum_close;
  logic [10:0]        sum_offset;
  logic [1:0]         sum_sweep;
  logic               clk_sum;

  clock_gate u_cg_sum (
    .clk         (clk_fast),
    .enable      (term_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_sum)
  );

  always_ff @(posedge clk_sum) begin
    sum_add_i <= term_close ? row_low_i : row_low_i + row_high_i;
    sum_add_q <= term_close ? row_low_q : row_low_q + row_high_q;
    sum_high_i <= row_high_i;
    sum_high_q <= row_high_q;
    sum_first <= term_first;
    sum_close <= term_close;
    sum_last <= term_last;
    sum_offset <= term_offset;
    sum_sweep <= term_sweep;
  end

  // segment accumulation, finished segments shift in from the top
  logic signed [12:0] acc_i;
  logic signed [12:0] acc_q;
  logic signed [12:0] acc_next_i;
  logic signed [12:0] acc_next_q;
  logic [194:0]       done_i;
  logic [194:0]       done_q;
  logic               clk_accumulator;

  assign acc_next_i = acc_i + 13'(sum_add_i);
  assign acc_next_q = acc_q + 13'(sum_add_q);

  clock_gate u_cg_accumulator (
    .clk         (clk_fast),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_accumulator)
  );

  always_ff @(posedge clk_accumulator) begin
    if (sum_first || sum_close) begin
      acc_i <= 13'(sum_high_i);
      acc_q <= 13'(sum_high_q);
    end else begin
      acc_i <= acc_next_i;
      acc_q <= acc_next_q;
    end
  end

  // The done and hand-over registers are wider than one tap serves, so their gates are
  // cloned with one enable: the in-phase part, the quadrature part, and for the hand-over
  // register the open segment with the offset and sweep.
  logic done_enable;
  logic clk_done_0;
  logic clk_done_1;

  assign done_enable = sum_valid & sum_close;

  clock_gate u_cg_done_0 (
    .clk         (clk_fast),
    .enable      (done_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_done_0)
  );

  clock_gate u_cg_done_1 (
    .clk         (clk_fast),
    .enable      (done_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_done_1)
  );

  always_ff @(posedge clk_done_0) begin
    done_i <= {acc_next_i, done_i[194:13]};
  end

  always_ff @(posedge clk_done_1) begin
    done_q <= {acc_next_q, done_q[194:13]};
  end

  // hand-over register, held for the whole next offset
  logic segment_enable;
  logic clk_segment_0;
  logic clk_segment_1;
  logic clk_segment_2;

  assign segment_enable = sum_valid & sum_last;

  clock_gate u_cg_segment_0 (
    .clk         (clk_fast),
    .enable      (segment_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_segment_0)
  );

  clock_gate u_cg_segment_1 (
    .clk         (clk_fast),
    .enable      (segment_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_segment_1)
  );

  clock_gate u_cg_segment_2 (
    .clk         (clk_fast),
    .enable      (segment_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_segment_2)
  );

  always_ff @(posedge clk_segment_0) begin
    seg_i[194:0] <= done_i;
  end

  always_ff @(posedge clk_segment_1) begin
    seg_q[194:0] <= done_q;
  end

  always_ff @(posedge clk_segment_2) begin
    seg_i[207:195] <= acc_next_i;
    seg_q[207:195] <= acc_next_q;
    seg_offset <= sum_offset;
    seg_sweep <= sum_sweep;
  end

  // row order: rows come every second cycle, 65 to an offset, the first tagged
  logic [6:0]  expect_row;
  logic [10:0] expect_offset;
  logic        row_seen;
  logic        checking;

  // The domain reset is X until the divided clocks run, so checking starts only once it is
  // known to be high.
  always_ff @(posedge clk_fast or negedge rst_fast_n) begin
    if (!rst_fast_n) begin
      expect_row <= '0;
      expect_offset <= '0;
      row_seen <= 1'b0;
      checking <= 1'b0;
    end else begin
      checking <= (rst_fast_n === 1'b1);
      row_seen <= row_valid;
      if (row_valid) begin
        expect_row <= (row_number == 7'd64) ? 7'd0 : row_number + 7'd1;
        expect_offset <= row_offset;
      end
    end
  end

  // the unit gate opens for every change of the valid chain
  logic correlator_write;

  assign correlator_write = (pick_valid != row_valid) || (term_valid != pick_valid) || (sum_valid != term_valid)
    || (seg_valid != (sum_valid && sum_last));

  always_ff @(posedge clk_fast) begin
    if (checking && correlator_write) begin
      assert (correlator_enable)
        else $error("valid chain changes behind a closed gate");
    end
    if (checking && row_valid) begin
      assert (row_tag[15] == (row_number == 7'd0))
        else $error("row %0d tagged %0d", row_number, row_tag[15]);
      assert (row_number == expect_row)
        else $error("row %0d where row %0d was due", row_number, expect_row);
      assert (row_number == 7'd0 || row_offset == expect_offset)
        else $error("offset changed within rows");
      assert (!row_seen)
        else $error("rows in consecutive cycles");
      assert (!row_tag[14] || row_number == 7'd64)
        else $error("search ended on row %0d", row_number);
    end
  end

endmodule
