module peak_transfer_miter (
  input  logic         clk_fast,
  input  logic         rst_fast_n,
  input  logic         mem_phase,
  input  logic         clk_mem,
  input  logic         rst_mem_n,
  input  logic         scan_en,
  input  logic         seg_valid,
  input  logic [10:0]  seg_offset,
  input  logic [1:0]   seg_sweep,
  input  logic [3:0]   bin_valid,
  input  logic [15:0]  bin_index,
  input  logic [59:0]  bin_value,
  input  logic         search_start,
  input  logic         search_bank,
  input  logic         search_consecutive,
  input  logic [10:0]  search_span,
  input  logic [1:0]   search_sweeps,
  input  logic [15:0]  cfg_threshold
);

  logic        frozen_write;
  logic [7:0]  frozen_addr;
  logic [31:0] frozen_data;
  logic        frozen_done;
  logic        frozen_candidate;
  logic        frozen_lost;
  logic        mutant_write;
  logic [7:0]  mutant_addr;
  logic [31:0] mutant_data;
  logic        mutant_done;
  logic        mutant_candidate;
  logic        mutant_lost;

  peak_unit_frozen #(.LANES(4)) u_frozen (
    .clk_fast           (clk_fast),
    .rst_fast_n         (rst_fast_n),
    .mem_phase          (mem_phase),
    .clk_mem            (clk_mem),
    .rst_mem_n          (rst_mem_n),
    .scan_en            (scan_en),
    .seg_valid          (seg_valid),
    .seg_offset         (seg_offset),
    .seg_sweep          (seg_sweep),
    .bin_valid          (bin_valid),
    .bin_index          (bin_index),
    .bin_value          (bin_value),
    .search_start       (search_start),
    .search_bank        (search_bank),
    .search_consecutive (search_consecutive),
    .search_span        (search_span),
    .search_sweeps      (search_sweeps),
    .cfg_threshold      (cfg_threshold),
    .cand_write         (frozen_write),
    .cand_addr          (frozen_addr),
    .cand_data          (frozen_data),
    .search_done        (frozen_done),
    .ev_candidate       (frozen_candidate),
    .ev_cand_lost       (frozen_lost)
  );

  peak_unit_mutant #(.LANES(4)) u_mutant (
    .clk_fast           (clk_fast),
    .rst_fast_n         (rst_fast_n),
    .mem_phase          (mem_phase),
    .clk_mem            (clk_mem),
    .rst_mem_n          (rst_mem_n),
    .scan_en            (scan_en),
    .seg_valid          (seg_valid),
    .seg_offset         (seg_offset),
    .seg_sweep          (seg_sweep),
    .bin_valid          (bin_valid),
    .bin_index          (bin_index),
    .bin_value          (bin_value),
    .search_start       (search_start),
    .search_bank        (search_bank),
    .search_consecutive (search_consecutive),
    .search_span        (search_span),
    .search_sweeps      (search_sweeps),
    .cfg_threshold      (cfg_threshold),
    .cand_write         (mutant_write),
    .cand_addr          (mutant_addr),
    .cand_data          (mutant_data),
    .search_done        (mutant_done),
    .ev_candidate       (mutant_candidate),
    .ev_cand_lost       (mutant_lost)
  );

  // the block reads cand_addr and cand_data only with cand_write, in the candidate table and the tracker's flags
  always_comb begin
    assert (frozen_write == mutant_write);
    assert (frozen_done == mutant_done);
    assert (frozen_candidate == mutant_candidate);
    assert (frozen_lost == mutant_lost);
    if (frozen_write) begin
      assert (frozen_addr == mutant_addr && frozen_data == mutant_data);
    end
  end

  // Induction needs the registers' relation, so every register but the transfer's address and data is equal
  // in both, and those are equal while a write is pending.
  always_comb begin
    assert (u_frozen.after_mem_edge == u_mutant.after_mem_edge);
    assert (u_frozen.bank == u_mutant.bank);
    assert (u_frozen.best_bin == u_mutant.best_bin);
    assert (u_frozen.best_value == u_mutant.best_value);
    assert (u_frozen.boundary_flags == u_mutant.boundary_flags);
    assert (u_frozen.claimed_next == u_mutant.claimed_next);
    assert (u_frozen.claimed_previous == u_mutant.claimed_previous);
    assert (u_frozen.count == u_mutant.count);
    assert (u_frozen.decide_bin == u_mutant.decide_bin);
    assert (u_frozen.decide_due == u_mutant.decide_due);
    assert (u_frozen.done_due == u_mutant.done_due);
    assert (u_frozen.ev_cand_lost == u_mutant.ev_cand_lost);
    assert (u_frozen.finalize == u_mutant.finalize);
    assert (u_frozen.flags_ready == u_mutant.flags_ready);
    assert (u_frozen.flags_use == u_mutant.flags_use);
    assert (u_frozen.full_span == u_mutant.full_span);
    assert (u_frozen.history == u_mutant.history);
    assert (u_frozen.kept_previous == u_mutant.kept_previous);
    assert (u_frozen.maximum == u_mutant.maximum);
    assert (u_frozen.maximum_value == u_mutant.maximum_value);
    assert (u_frozen.merge_busy == u_mutant.merge_busy);
    assert (u_frozen.merge_found == u_mutant.merge_found);
    assert (u_frozen.merge_hypothesis == u_mutant.merge_hypothesis);
    assert (u_frozen.merge_lane == u_mutant.merge_lane);
    assert (u_frozen.merge_last == u_mutant.merge_last);
    assert (u_frozen.merge_start == u_mutant.merge_start);
    assert (u_frozen.merge_value == u_mutant.merge_value);
    assert (u_frozen.merged == u_mutant.merged);
    assert (u_frozen.merged_last == u_mutant.merged_last);
    assert (u_frozen.offset == u_mutant.offset);
    assert (u_frozen.over_current == u_mutant.over_current);
    assert (u_frozen.pending_offset == u_mutant.pending_offset);
    assert (u_frozen.pending_sweep == u_mutant.pending_sweep);
    assert (u_frozen.over_previous == u_mutant.over_previous);
    assert (u_frozen.rise_current == u_mutant.rise_current);
    assert (u_frozen.rise_previous == u_mutant.rise_previous);
    assert (u_frozen.start_before == u_mutant.start_before);
    assert (u_frozen.start_flags == u_mutant.start_flags);
    assert (u_frozen.saved_fifteen == u_mutant.saved_fifteen);
    assert (u_frozen.saved_zero == u_mutant.saved_zero);
    assert (u_frozen.search_done == u_mutant.search_done);
    assert (u_frozen.shift_count == u_mutant.shift_count);
    assert (u_frozen.shift_due == u_mutant.shift_due);
    assert (u_frozen.span == u_mutant.span);
    assert (u_frozen.start == u_mutant.start);
    assert (u_frozen.sweep == u_mutant.sweep);
    assert (u_frozen.sweeps == u_mutant.sweeps);
    assert (u_frozen.window_last == u_mutant.window_last);
    assert (u_frozen.window_left == u_mutant.window_left);
    assert (u_frozen.window_middle == u_mutant.window_middle);
    assert (u_frozen.window_offset == u_mutant.window_offset);
    assert (u_frozen.window_right == u_mutant.window_right);
    assert (u_frozen.xfer_done == u_mutant.xfer_done);
    assert (u_frozen.xfer_lost == u_mutant.xfer_lost);
    assert (u_frozen.xfer_write == u_mutant.xfer_write);
    assert (u_frozen.cand_write == u_mutant.cand_write);
    if (u_frozen.xfer_write) begin
      pending_transfer_alike: assert (u_frozen.xfer_addr == u_mutant.xfer_addr
                                      && u_frozen.xfer_data == u_mutant.xfer_data);
    end
  end

endmodule
