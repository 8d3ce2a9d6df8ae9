module peak_unit #(
  parameter int LANES = 4
) (
  input  logic                 clk_fast,
  input  logic                 rst_fast_n,
  input  logic                 mem_phase,
  input  logic                 clk_mem,
  input  logic                 rst_mem_n,
  input  logic                 scan_en,

  input  logic                 seg_valid,
  input  logic [10:0]          seg_offset,
  input  logic [1:0]           seg_sweep,

  input  logic [LANES-1:0]     bin_valid,
  input  logic [4*LANES-1:0]   bin_index,
  input  logic [15*LANES-1:0]  bin_value,

  input  logic                 search_start,
  input  logic                 search_bank,
  input  logic                 search_consecutive,
  input  logic [10:0]          search_span,
  input  logic [1:0]           search_sweeps,
  input  logic [15:0]          cfg_threshold,

  output logic                 cand_write,
  output logic [7:0]           cand_addr,
  output logic [31:0]          cand_data,
  output logic                 search_done,
  output logic                 ev_candidate,
  output logic                 ev_cand_lost
);

  // The guarded phase is decoded, so the transfer to the clk_mem stage holds over a
  // clk_mem pulse that the divider leaves out at a realignment.
  logic mem_edge;

  assign mem_edge = mem_phase;

  // bins arrive in the order 15, 0, 1, ..., 14 from every lane at once
  logic        arrive;
  logic [3:0]  bin;

  assign arrive = bin_valid[0];
  assign bin = bin_index[3:0];

  // unit gate, open for every event that writes the control registers
  logic        start;
  logic        merge_start;
  logic        merge_busy;
  logic        merged;
  logic        finalize;
  logic        shift_due;
  logic [4:0]  shift_count;
  logic        decide_due;
  logic        done_due;
  logic        xfer_write;
  logic        xfer_lost;
  logic        xfer_done;
  logic        peak_enable;
  logic        peak_clock;

  assign peak_enable = start | seg_valid | arrive | merge_start | merge_busy | merged | finalize
    | shift_due | shift_count[4] | decide_due | done_due | xfer_write | xfer_lost | xfer_done;

  clock_gate u_cg_peak (
    .clk         (clk_fast),
    .enable      (peak_enable),
    .test_enable (scan_en),
    .gated_clk   (peak_clock)
  );

  // search set-up, taken at the midway edge after the clk_mem pulse
  logic        bank;
  logic [10:0] span;
  logic [1:0]  sweeps;
  logic        full_span;
  logic        flags_ready;
  logic        flags_use;
  logic        search_end;

  // a realignment can lengthen the clk_mem cycle, so only its first clk_fast edge starts
  logic after_mem_edge;

  always_ff @(posedge clk_fast or negedge rst_fast_n) begin
    if (!rst_fast_n) begin
      after_mem_edge <= 1'b0;
      start <= 1'b0;
    end else begin
      after_mem_edge <= mem_edge;
      start <= after_mem_edge && search_start;
    end
  end

  always_ff @(posedge peak_clock or negedge rst_fast_n) begin
    if (!rst_fast_n) begin
      bank <= 1'b0;
      span <= '0;
      sweeps <= '0;
      full_span <= 1'b0;
      flags_ready <= 1'b0;
      flags_use <= 1'b0;
    end else begin
      if (start) begin
        bank <= search_bank;
        span <= search_span;
        sweeps <= search_sweeps;
        full_span <= (search_span == 11'd1024);
        flags_use <= flags_ready && search_consecutive;
        flags_ready <= 1'b0;
      end else if (search_end) begin
        flags_ready <= full_span;
      end
    end
  end

  // the lanes finish an offset after the next one has started, so its offset index
  // waits here and takes over when bin 15 arrives
  logic [10:0] offset;
  logic [1:0]  sweep;
  logic [10:0] pending_offset;
  logic [1:0]  pending_sweep;
  logic [10:0] bin_offset;
  logic [1:0]  bin_sweep;

  assign bin_offset = (bin == 4'd15) ? pending_offset : offset;
  assign bin_sweep = (bin == 4'd15) ? pending_sweep : sweep;

  logic        offset_clock;

  clock_gate u_cg_offset (
    .clk         (clk_fast),
    .enable      (seg_valid | (arrive & (bin == 4'd15))),
    .test_enable (scan_en),
    .gated_clk   (offset_clock)
  );

  always_ff @(posedge offset_clock) begin
    if (seg_valid) begin
      pending_offset <= seg_offset;
      pending_sweep <= seg_sweep;
    end
    if (arrive && bin == 4'd15) begin
      offset <= pending_offset;
      sweep <= pending_sweep;
    end
  end

  logic        evaluate;
  logic        boundary;
  logic        record;
  logic        offset_last;

  assign evaluate = (bin_offset >= 11'd2);
  assign boundary = (bin_offset == 11'd1) && flags_use;
  assign record = (bin_offset == span + 11'd1) && full_span;
  assign offset_last = (bin_offset == span + 11'd1) && (bin_sweep == sweeps - 2'd1);

  logic [3:0]  hypothesis [LANES];
  logic        lane_active [LANES];
  logic [14:0] history [LANES][16];
  logic [14:0] value [LANES];
  logic        rise [LANES];
  logic        over [LANES];
  logic        better [LANES];
  logic [14:0] best_value [LANES];
  logic [3:0]  best_bin [LANES];
  logic [15:0] rise_current [LANES];
  logic [15:0] over_current [LANES];
  logic [15:0] rise_previous [LANES];
  logic [15:0] kept_previous [LANES];
  logic [15:0] over_previous [LANES];
  logic [15:0] start_before [LANES];
  logic        plateau [LANES];
  logic        close [LANES];
  logic        start_fresh [LANES];
  logic        start_here [LANES];
  logic [15:0] boundary_flags [8];
  logic [15:0] start_flags [8];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      hypothesis[l] = 4'(LANES * bin_sweep + l);
      lane_active[l] = (hypothesis[l] < 4'd8);
      value[l] = bin_value[15 * l +: 15];
      rise[l] = (value[l] > history[l][0]);
      // the offset before starts a chip when it holds 3/4 of this value, and 7/8 below threshold
      plateau[l] = ({1'b0, history[l][0], 2'b00} >= {2'b00, value[l], 1'b0} + {3'b000, value[l]});
      close[l] = ({history[l][0], 3'b000} >= {value[l], 3'b000} - {3'b000, value[l]});
      start_fresh[l] = plateau[l] && (over_previous[l][bin] || close[l]);
      start_here[l] = rise_previous[l][bin] && start_fresh[l];
      over[l] = ({1'b0, value[l]} > cfg_threshold);
      if (best_bin[l] == 4'd15) begin
        better[l] = (value[l] >= best_value[l]);
      end else begin
        better[l] = (value[l] > best_value[l]);
      end
    end
  end

  // per-lane history, running best bin and the peak of the offset before
  logic        maximum [LANES];
  logic [14:0] maximum_value [LANES];
  logic        merge_last;
  logic [15:0] best_mask [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      best_mask[l] = 16'd1 << best_bin[l];
    end
  end

  // Over 1,100 flops load at each arrival, more than one clock tap can drive, so the gate is
  // built as six clones. Clone l takes all sixteen history positions and the running best of
  // lane l, so that the history shift register never links two clones and needs no hold
  // buffers between them. Clone 4 takes the rise and start flags and merge_last, clone 5 the
  // over flags.
  logic [5:0]  history_clock;

  clock_gate u_cg_history_0 (
    .clk         (clk_fast),
    .enable      (arrive),
    .test_enable (scan_en),
    .gated_clk   (history_clock[0])
  );

  clock_gate u_cg_history_1 (
    .clk         (clk_fast),
    .enable      (arrive),
    .test_enable (scan_en),
    .gated_clk   (history_clock[1])
  );

  clock_gate u_cg_history_2 (
    .clk         (clk_fast),
    .enable      (arrive),
    .test_enable (scan_en),
    .gated_clk   (history_clock[2])
  );

  clock_gate u_cg_history_3 (
    .clk         (clk_fast),
    .enable      (arrive),
    .test_enable (scan_en),
    .gated_clk   (history_clock[3])
  );

  clock_gate u_cg_history_4 (
    .clk         (clk_fast),
    .enable      (arrive),
    .test_enable (scan_en),
    .gated_clk   (history_clock[4])
  );

  clock_gate u_cg_history_5 (
    .clk         (clk_fast),
    .enable      (arrive),
    .test_enable (scan_en),
    .gated_clk   (history_clock[5])
  );

  for (genvar l = 0; l < LANES; l++) begin : gen_history
    for (genvar j = 0; j < 16; j++) begin : gen_position
      // each position is a register of its own, not an array element, so that no reader of
      // the RTL takes the history for a memory
      logic [14:0] stored;

      if (j == 15) begin : gen_newest
        always_ff @(posedge history_clock[l % 4]) begin
          stored <= value[l];
        end
      end else begin : gen_older
        always_ff @(posedge history_clock[l % 4]) begin
          stored <= history[l][j + 1];
        end
      end

      assign history[l][j] = stored;
    end

    logic [14:0] best_value_stored;
    logic [3:0]  best_bin_stored;

    always_ff @(posedge history_clock[l % 4]) begin
      if (bin == 4'd15 || better[l]) begin
        best_value_stored <= value[l];
        best_bin_stored <= bin;
      end
    end

    assign best_value[l] = best_value_stored;
    assign best_bin[l] = best_bin_stored;
  end

  always_ff @(posedge history_clock[4]) begin
    for (int l = 0; l < LANES; l++) begin
      if (boundary) begin
        rise_current[l][bin] <= boundary_flags[hypothesis[l][2:0]][bin];
      end else begin
        rise_current[l][bin] <= rise[l];
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (evaluate) begin
        start_before[l][bin] <= start_here[l];
      end else if (boundary) begin
        start_before[l][bin] <= start_flags[hypothesis[l][2:0]][bin];
      end else begin
        start_before[l][bin] <= start_fresh[l];
      end
    end
    merge_last <= offset_last;
  end

  always_ff @(posedge history_clock[5]) begin
    for (int l = 0; l < LANES; l++) begin
      over_current[l][bin] <= over[l];
    end
  end

  // maxima of the offset before, loaded at each arrival and shifted down during the merge
  logic        merge_clock;

  clock_gate u_cg_merge (
    .clk         (clk_fast),
    .enable      (arrive | merge_start | merge_busy),
    .test_enable (scan_en),
    .gated_clk   (merge_clock)
  );

  always_ff @(posedge merge_clock) begin
    for (int l = 0; l < LANES - 1; l++) begin
      if (arrive) begin
        maximum[l] <= evaluate && lane_active[l] && kept_previous[l][bin] && start_here[l] && !start_before[l][bin];
        maximum_value[l] <= history[l][0];
      end else begin
        maximum[l] <= maximum[l + 1];
        maximum_value[l] <= maximum_value[l + 1];
      end
    end
    if (arrive) begin
      maximum[LANES - 1] <= evaluate && lane_active[LANES - 1] && kept_previous[LANES - 1][bin]
        && start_here[LANES - 1] && !start_before[LANES - 1][bin];
      maximum_value[LANES - 1] <= history[LANES - 1][0];
    end
  end

  // flags kept for the next offset after bin 14
  logic        finalize_clock;

  clock_gate u_cg_finalize (
    .clk         (clk_fast),
    .enable      (finalize),
    .test_enable (scan_en),
    .gated_clk   (finalize_clock)
  );

  always_ff @(posedge finalize_clock) begin
    for (int l = 0; l < LANES; l++) begin
      kept_previous[l] <= over_current[l] & ~({best_mask[l][14:0], best_mask[l][15]} | {best_mask[l][0], best_mask[l][15:1]});
      over_previous[l] <= over_current[l];
      rise_previous[l] <= rise_current[l];
    end
  end

  // flags of v(2048, k) > v(2047, k) and of a chip start at 2,047, per hypothesis
  logic        boundary_clock;

  clock_gate u_cg_boundary (
    .clk         (clk_fast),
    .enable      (arrive & record),
    .test_enable (scan_en),
    .gated_clk   (boundary_clock)
  );

  always_ff @(posedge boundary_clock or negedge rst_fast_n) begin
    if (!rst_fast_n) begin
      for (int h = 0; h < 8; h++) begin
        boundary_flags[h] <= '0;
        start_flags[h] <= '0;
      end
    end else begin
      for (int h = 0; h < 8; h++) begin
        if (bin_sweep == 2'(h / LANES)) begin
          boundary_flags[h][bin] <= rise[h % LANES];
          start_flags[h][bin] <= start_here[h % LANES];
        end
      end
    end
  end

  // merge over lanes, one lane a cycle, lowest hypothesis first
  logic [2:0]  merge_lane;
  logic        merge_found;
  logic [14:0] merge_value;
  logic [2:0]  merge_hypothesis;
  logic        merged_last;
  logic        take;

  assign take = maximum[0] && (!merge_found || maximum_value[0] > merge_value);

  always_ff @(posedge peak_clock or negedge rst_fast_n) begin
    if (!rst_fast_n) begin
      merge_start <= 1'b0;
      merge_busy <= 1'b0;
      merge_lane <= '0;
      merged <= 1'b0;
      finalize <= 1'b0;
    end else begin
      merge_start <= arrive && evaluate;
      finalize <= arrive && (bin == 4'd14);
      merged <= 1'b0;
      if (merge_start) begin
        merge_busy <= (LANES > 1);
        merge_lane <= 3'd1;
        merged <= (LANES == 1);
      end else if (merge_busy) begin
        merge_lane <= merge_lane + 3'd1;
        if (merge_lane == 3'(LANES - 1)) begin
          merge_busy <= 1'b0;
          merged <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge merge_clock) begin
    if (merge_start) begin
      merge_found <= maximum[0];
      merge_value <= maximum_value[0];
      merge_hypothesis <= 3'(LANES * sweep);
      merged_last <= merge_last;
    end else if (merge_busy && take) begin
      merge_found <= 1'b1;
      merge_value <= maximum_value[0];
      merge_hypothesis <= 3'(LANES * sweep) + merge_lane;
    end
  end

  // three-bin window: bins 15 and 0 are kept to close the circle after bin 14
  logic [15:0] window_left;
  logic [18:0] window_middle;
  logic [18:0] window_right;
  logic [18:0] saved_fifteen;
  logic [18:0] saved_zero;
  logic [3:0]  decide_bin;
  logic        window_last;
  logic [9:0]  window_offset;
  logic [18:0] shift_source;
  logic        shift;

  assign shift = mem_edge && (shift_due || shift_count == 5'd16 || shift_count == 5'd17);

  always_comb begin
    if (shift_count == 5'd16) begin
      shift_source = saved_fifteen;
    end else if (shift_count == 5'd17) begin
      shift_source = saved_zero;
    end else begin
      shift_source = {merge_found, merge_value, merge_hypothesis};
    end
  end

  always_ff @(posedge peak_clock or negedge rst_fast_n) begin
    if (!rst_fast_n) begin
      shift_due <= 1'b0;
      shift_count <= '0;
      decide_due <= 1'b0;
    end else begin
      if (merged) begin
        shift_due <= 1'b1;
      end else if (shift && shift_due) begin
        shift_due <= 1'b0;
      end
      if (shift) begin
        shift_count <= (shift_count == 5'd17) ? 5'd0 : shift_count + 5'd1;
        decide_due <= (shift_count >= 5'd2);
      end else if (mem_edge) begin
        decide_due <= 1'b0;
      end
    end
  end

  logic        window_clock;

  clock_gate u_cg_window (
    .clk         (clk_fast),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (window_clock)
  );

  always_ff @(posedge window_clock) begin
    window_left <= window_middle[18:3];
    window_middle <= window_right;
    window_right <= shift_source;
    decide_bin <= 4'(shift_count - 5'd2);
    if (shift_count == 5'd0) begin
      saved_fifteen <= shift_source;
      window_last <= merged_last;
      window_offset <= 10'(offset - 11'd2);
    end
    if (shift_count == 5'd1) begin
      saved_zero <= shift_source;
    end
  end

  // bin decision: beat each existing neighbour, ties to the lower bin
  logic write_bin;
  logic beats_left;
  logic beats_right;

  always_comb begin
    if (decide_bin == 4'd0) begin
      beats_left = (window_middle[17:3] >= window_left[14:0]);
    end else begin
      beats_left = (window_middle[17:3] > window_left[14:0]);
    end
    if (decide_bin == 4'd15) begin
      beats_right = (window_middle[17:3] > window_right[17:3]);
    end else begin
      beats_right = (window_middle[17:3] >= window_right[17:3]);
    end
    write_bin = window_middle[18] && (!window_left[15] || beats_left) && (!window_right[18] || beats_right);
  end

  // clk_fast side of the candidate transfer, changed at clk_mem edges only
  logic [7:0]  xfer_addr;
  logic [31:0] xfer_data;
  logic [7:0]  count;

  // bins written at offset 2,047, and the drop at offset 1,024 of a directly following search
  logic [15:0] claimed_next;
  logic [15:0] claimed_previous;
  logic [15:0] claimed_near;
  logic        claimed_drop;
  logic        write_kept;

  assign claimed_near = claimed_previous | {claimed_previous[14:0], claimed_previous[15]}
    | {claimed_previous[0], claimed_previous[15:1]};
  assign claimed_drop = flags_use && (window_offset == 10'd0) && claimed_near[decide_bin];
  assign write_kept = write_bin && !claimed_drop;

  always_ff @(posedge peak_clock or negedge rst_fast_n) begin
    if (!rst_fast_n) begin
      claimed_next <= '0;
      claimed_previous <= '0;
    end else if (start) begin
      claimed_next <= '0;
      claimed_previous <= claimed_next;
    end else if (mem_edge && decide_due && write_kept && !count[7] && full_span && window_offset == 10'd1023) begin
      claimed_next[decide_bin] <= 1'b1;
    end
  end

  assign search_end = mem_edge && done_due;

  always_ff @(posedge peak_clock or negedge rst_fast_n) begin
    if (!rst_fast_n) begin
      xfer_write <= 1'b0;
      xfer_lost <= 1'b0;
      xfer_done <= 1'b0;
      count <= '0;
      done_due <= 1'b0;
    end else begin
      if (start) begin
        count <= '0;
      end else if (mem_edge && decide_due && write_kept && !count[7]) begin
        count <= count + 8'd1;
      end
      if (mem_edge) begin
        xfer_write <= decide_due && write_kept && !count[7];
        xfer_lost <= decide_due && write_kept && count[7];
        xfer_done <= done_due;
        done_due <= decide_due && window_last && (decide_bin == 4'd15);
      end
    end
  end

  logic        transfer_clock;

  clock_gate u_cg_transfer (
    .clk         (clk_fast),
    .enable      (mem_edge & decide_due & write_kept),
    .test_enable (scan_en),
    .gated_clk   (transfer_clock)
  );

  always_ff @(posedge transfer_clock) begin
    xfer_addr <= {bank, count[6:0]};
    xfer_data <= {window_middle[17:3], window_middle[2:0], decide_bin, window_offset};
  end

  // clk_mem write stage
  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      cand_write <= 1'b0;
      ev_cand_lost <= 1'b0;
      search_done <= 1'b0;
    end else begin
      cand_write <= xfer_write;
      ev_cand_lost <= xfer_lost;
      search_done <= xfer_done;
    end
  end

  always_ff @(posedge clk_mem) begin
    cand_addr <= xfer_addr;
    cand_data <= xfer_data;
  end

  assign ev_candidate = cand_write;

  // transfer held for the whole clk_mem cycle, bins in step and not overrunning the merge
  logic        held_mem_edge;
  logic [42:0] held_xfer;

  logic        checking;
  logic        offset_waiting;

  always_ff @(posedge clk_fast or negedge rst_fast_n) begin
    if (!rst_fast_n) begin
      offset_waiting <= 1'b0;
    end else if (seg_valid) begin
      offset_waiting <= 1'b1;
    end else if (arrive && bin == 4'd15) begin
      offset_waiting <= 1'b0;
    end
  end

  // The domain reset is X until the divided clocks run, so checking starts only once it is
  // known to be high.
  always_ff @(posedge clk_fast or negedge rst_fast_n) begin
    if (!rst_fast_n) begin
      checking <= 1'b0;
    end else begin
      checking <= (rst_fast_n === 1'b1);
    end
  end

  always_ff @(posedge clk_fast) begin
    held_mem_edge <= mem_edge;
    held_xfer <= {xfer_write, xfer_lost, xfer_done, xfer_addr, xfer_data};
  end

  always_ff @(posedge clk_fast) begin
    if (checking) begin
      // xfer_addr and xfer_data have no reset and stay X until the first candidate, so the
      // comparison is four-state
      assert (held_mem_edge || held_xfer === {xfer_write, xfer_lost, xfer_done, xfer_addr, xfer_data})
        else $error("candidate transfer changed between clk_mem edges");
      assert (!(arrive && (merge_start || merge_busy || merged)))
        else $error("bin %0d arrived before the previous bin was merged", bin);
      assert (!(seg_valid && offset_waiting))
        else $error("offset %0d started before the lanes began the one before", seg_offset);
      assert (!(merged && shift_due))
        else $error("merge result replaced before it was shifted in");
      // every write of a register behind u_cg_peak finds the gate open
      assert (!(start || search_end || arrive || merge_start || merge_busy || merged || finalize || shift
                || (mem_edge && (decide_due || done_due || xfer_write || xfer_lost || xfer_done)))
              || peak_enable)
        else $error("peak unit control written with its clock gate closed");
      for (int l = 0; l < LANES; l++) begin
        assert (bin_valid[l] == arrive && (!arrive || bin_index[4 * l +: 4] == bin))
          else $error("lane %0d out of step", l);
      end
    end
  end

endmodule
