module residual_ring (
  input  logic         clk_mem,
  input  logic         clk_fast,
  input  logic         mem_phase,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic         rst_mem_n,

  input  logic         base_advance,

  input  logic         clear_write,
  input  logic [8:0]   clear_row,
  input  logic         mover_write,
  input  logic [8:0]   mover_row,
  input  logic [127:0] mover_data,
  input  logic         tracker_read,
  input  logic [8:0]   tracker_row,
  input  logic         cancel_read,
  input  logic [8:0]   cancel_row,
  input  logic         cancel_write,
  input  logic [8:0]   cancel_wrow,
  input  logic [127:0] cancel_data,
  output logic [127:0] port0_data,

  input  logic         search_start,
  input  logic [10:0]  search_span,
  input  logic [1:0]   search_sweeps,
  output logic         p1_read,
  output logic         read_valid,
  output logic [15:0]  read_tag,
  output logic [10:0]  read_offset,
  output logic [127:0] port1_data
);

  // window base quarter
  logic [1:0] base;

  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      base <= '0;
    end else if (base_advance) begin
      base <= base + 2'd1;
    end
  end

  // The last mover row is written after the base has advanced, so the
  // window base that mover rows refer to is taken at the first row.
  logic       mover_first;
  logic [1:0] mover_base;
  logic [1:0] mover_base_now;

  assign mover_first = mover_row[6:0] == 7'd0;
  assign mover_base_now = mover_first ? base + 2'd1 : mover_base;

  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      mover_base <= '0;
    end else if (mover_write && mover_first) begin
      mover_base <= mover_base_now;
    end
  end

  // window row to ring row
  logic [8:0] mover_ring_row;
  logic [8:0] tracker_ring_row;
  logic [8:0] cancel_ring_row;
  logic [8:0] cancel_write_ring_row;

  assign mover_ring_row = {mover_row[8:7] + mover_base_now, mover_row[6:0]};
  assign tracker_ring_row = {tracker_row[8:7] + base, tracker_row[6:0]};
  assign cancel_ring_row = {cancel_row[8:7] + base, cancel_row[6:0]};
  assign cancel_write_ring_row = {cancel_wrow[8:7] + base, cancel_wrow[6:0]};

  // port-1 search sequence: 65 rows per offset, 80 cycles per offset
  logic        busy;
  logic [6:0]  step;
  logic [10:0] offset_index;
  logic [1:0]  sweep;
  logic [8:0]  row;
  logic [8:0]  row_start;
  logic [10:0] offset_last;
  logic [1:0]  sweep_last;

  logic [8:0]  p1_window_row;
  logic [8:0]  p1_ring_row;
  logic [6:0]  p1_step;
  logic [10:0] p1_offset;
  logic [1:0]  p1_sweep;
  logic        p1_last;
  logic        offset_end;
  logic        sweep_end;
  logic [10:0] offset_next;

  // the first row is read in the cycle of search_start
  assign p1_read = search_start | (busy & (step <= 7'd64));
  assign p1_window_row = search_start ? 9'd127 : row;
  assign p1_step = search_start ? 7'd0 : step;
  assign p1_offset = search_start ? 11'd0 : offset_index;
  assign p1_sweep = search_start ? 2'd0 : sweep;
  assign p1_last = busy & (sweep == sweep_last) & (offset_index == offset_last) & (step == 7'd64);
  assign p1_ring_row = {p1_window_row[8:7] + base, p1_window_row[6:0]};

  assign offset_end = step == 7'd79;
  assign sweep_end = offset_index == offset_last;
  assign offset_next = offset_index + 11'd1;

  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      busy <= 1'b0;
      step <= '0;
      offset_index <= '0;
      sweep <= '0;
      row <= '0;
      row_start <= '0;
      offset_last <= '0;
      sweep_last <= '0;
    end else if (search_start) begin
      busy <= 1'b1;
      step <= 7'd1;
      offset_index <= '0;
      sweep <= '0;
      row <= 9'd128;
      row_start <= 9'd127;
      offset_last <= search_span + 11'd1;
      sweep_last <= search_sweeps - 2'd1;
    end else if (busy) begin
      if (!offset_end) begin
        step <= step + 7'd1;
        row <= row + 9'd1;
      end else if (!sweep_end) begin
        // window row (1,023 + i) / 8 steps up when i is 1 modulo 8
        step <= '0;
        offset_index <= offset_next;
        if (offset_next[2:0] == 3'd1) begin
          row <= row_start + 9'd1;
          row_start <= row_start + 9'd1;
        end else begin
          row <= row_start;
        end
      end else begin
        step <= '0;
        offset_index <= '0;
        sweep <= sweep + 2'd1;
        row <= 9'd127;
        row_start <= 9'd127;
        busy <= sweep != sweep_last;
      end
    end
  end

  // sideband that travels with each port-1 read
  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= p1_read;
    end
  end

  always_ff @(posedge clk_mem) begin
    if (p1_read) begin
      read_tag <= {p1_step == 7'd0, p1_last, p1_sweep, 5'd0, p1_step};
      read_offset <= p1_offset;
    end
  end

  // port-0 clients; a canceller write to the row that port 1 reads in the
  // same cycle is held for one cycle
  logic         collide;
  logic         slip_pending;
  logic [8:0]   slip_row;
  logic [127:0] slip_data;
  logic         p0_write;
  logic         p0_enable;
  logic [8:0]   p0_ring_row;
  logic [127:0] p0_write_data;

  assign collide = cancel_write & p1_read & (cancel_write_ring_row == p1_ring_row);

  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      slip_pending <= 1'b0;
    end else begin
      slip_pending <= collide;
    end
  end

  logic         slip_enable;
  logic         slip_clock;

  assign slip_enable = mem_phase & collide;

  clock_gate u_cgm_slip (
    .clk         (clk_fast),
    .enable      (slip_enable),
    .test_enable (scan_en),
    .gated_clk   (slip_clock)
  );

  always_ff @(posedge slip_clock) begin
    slip_row <= cancel_write_ring_row;
    slip_data <= cancel_data;
  end

  assign p0_write = slip_pending | clear_write | mover_write | (cancel_write & ~collide);
  assign p0_enable = p0_write | tracker_read | cancel_read;

  always_comb begin
    if (slip_pending) begin
      p0_ring_row = slip_row;
    end else if (clear_write) begin
      p0_ring_row = clear_row;
    end else if (mover_write) begin
      p0_ring_row = mover_ring_row;
    end else if (tracker_read) begin
      p0_ring_row = tracker_ring_row;
    end else if (cancel_read) begin
      p0_ring_row = cancel_ring_row;
    end else begin
      p0_ring_row = cancel_write_ring_row;
    end
  end

  always_comb begin
    if (slip_pending) begin
      p0_write_data = slip_data;
    end else if (mover_write) begin
      p0_write_data = mover_data;
    end else if (cancel_write) begin
      p0_write_data = cancel_data;
    end else begin
      p0_write_data = '0;
    end
  end

  // four banks, bank b holding samples 8r + 2b and 8r + 2b + 1 of row r
  logic [127:0] bank_read0;
  logic [127:0] bank_read1;

  ram_512x32 u_bank0 (
    .clk_fast    (clk_fast),
    .mem_phase   (mem_phase),
    .scan_mode   (scan_mode),
    .enable0     (p0_enable),
    .write0      (p0_write),
    .address0    (p0_ring_row),
    .write_data0 (p0_write_data[31:0]),
    .read_data0  (bank_read0[31:0]),
    .enable1     (p1_read),
    .address1    (p1_ring_row),
    .read_data1  (bank_read1[31:0])
  );

  ram_512x32 u_bank1 (
    .clk_fast    (clk_fast),
    .mem_phase   (mem_phase),
    .scan_mode   (scan_mode),
    .enable0     (p0_enable),
    .write0      (p0_write),
    .address0    (p0_ring_row),
    .write_data0 (p0_write_data[63:32]),
    .read_data0  (bank_read0[63:32]),
    .enable1     (p1_read),
    .address1    (p1_ring_row),
    .read_data1  (bank_read1[63:32])
  );

  ram_512x32 u_bank2 (
    .clk_fast    (clk_fast),
    .mem_phase   (mem_phase),
    .scan_mode   (scan_mode),
    .enable0     (p0_enable),
    .write0      (p0_write),
    .address0    (p0_ring_row),
    .write_data0 (p0_write_data[95:64]),
    .read_data0  (bank_read0[95:64]),
    .enable1     (p1_read),
    .address1    (p1_ring_row),
    .read_data1  (bank_read1[95:64])
  );

  ram_512x32 u_bank3 (
    .clk_fast    (clk_fast),
    .mem_phase   (mem_phase),
    .scan_mode   (scan_mode),
    .enable0     (p0_enable),
    .write0      (p0_write),
    .address0    (p0_ring_row),
    .write_data0 (p0_write_data[127:96]),
    .read_data0  (bank_read0[127:96]),
    .enable1     (p1_read),
    .address1    (p1_ring_row),
    .read_data1  (bank_read1[127:96])
  );

  // port-0 data registered at the edge after the falling edge
  always_ff @(posedge clk_mem) begin
    port0_data <= bank_read0;
  end

  assign port1_data = bank_read1;

  // ports never meet on a row in a write cycle
  port_rows_differ: assert property (@(posedge clk_mem) disable iff (rst_mem_n !== 1'b1)
    !(p0_write && p1_read && p0_ring_row == p1_ring_row));

  // the clk_mem edge that holds a colliding write also passes u_cgm_slip
  slip_gate_open: assert property (@(posedge clk_mem) disable iff (rst_mem_n !== 1'b1)
    collide |-> slip_enable || scan_mode);

  // one port-0 client a cycle
  port0_one_client: assert property (@(posedge clk_mem) disable iff (rst_mem_n !== 1'b1)
    $onehot0({slip_pending, clear_write, mover_write, tracker_read, cancel_read, cancel_write}));

  // a canceller write lands 1 to 4 cycles after its read of that row
  cancel_write_latency: assert property (@(posedge clk_mem) disable iff (rst_mem_n !== 1'b1)
    cancel_write && !collide |->
      ($past(cancel_read, 1) && $past(cancel_row, 1) == cancel_wrow)
      || ($past(cancel_read, 2) && $past(cancel_row, 2) == cancel_wrow)
      || ($past(cancel_read, 3) && $past(cancel_row, 3) == cancel_wrow)
      || ($past(cancel_read, 4) && $past(cancel_row, 4) == cancel_wrow));

  cancel_slip_latency: assert property (@(posedge clk_mem) disable iff (rst_mem_n !== 1'b1)
    slip_pending |->
      ($past(cancel_read, 2) && $past(cancel_row, 2) == $past(cancel_wrow, 1))
      || ($past(cancel_read, 3) && $past(cancel_row, 3) == $past(cancel_wrow, 1))
      || ($past(cancel_read, 4) && $past(cancel_row, 4) == $past(cancel_wrow, 1)));

  // interlock: no other port-0 access to a row between its canceller read
  // and the write, which cannot land before the third cycle
  logic       other_access;
  logic [8:0] other_ring_row;

  assign other_access = tracker_read | mover_write | clear_write;
  assign other_ring_row = tracker_read ? tracker_ring_row : (mover_write ? mover_ring_row : clear_row);

  cancel_row_held: assert property (@(posedge clk_mem) disable iff (rst_mem_n !== 1'b1)
    other_access |->
      !($past(cancel_read, 1) && $past(cancel_ring_row, 1) == other_ring_row)
      && !($past(cancel_read, 2) && $past(cancel_ring_row, 2) == other_ring_row)
      && !($past(cancel_read, 3) && $past(cancel_ring_row, 3) == other_ring_row));

  // window clamp: search rows stay inside the window and port-0 rows never
  // wrap from the window's end to its start
  search_rows_in_window: assert property (@(posedge clk_mem) disable iff (rst_mem_n !== 1'b1)
    p1_read |-> p1_window_row >= 9'd127 && p1_window_row <= 9'd320
      && p1_step <= 7'd64 && p1_offset <= 11'd1025);

  tracker_rows_no_wrap: assert property (@(posedge clk_mem) disable iff (rst_mem_n !== 1'b1)
    tracker_read && $past(tracker_read, 8) |-> !(tracker_row == 9'd0 && $past(tracker_row, 8) == 9'd511));

  cancel_rows_no_wrap: assert property (@(posedge clk_mem) disable iff (rst_mem_n !== 1'b1)
    cancel_read && $past(cancel_read, 8) |-> !(cancel_row == 9'd0 && $past(cancel_row, 8) == 9'd511));

endmodule
