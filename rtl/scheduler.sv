module scheduler #(
  parameter int LANES = 4
) (
  input  logic        clk_mem,
  input  logic        rst_mem_n,

  input  logic        cfg_enable,
  input  logic [10:0] cfg_span,
  input  logic        cfg_loaded,
  input  logic        cfg_clear,

  input  logic [1:0]  block_full,
  input  logic        block_next,
  output logic        move_start,
  output logic        move_block,
  output logic        ready_mem,
  output logic        running,

  output logic        clear_write,
  output logic [8:0]  clear_row,

  output logic        search_start,
  output logic        search_bank,
  output logic        search_consecutive,
  output logic [10:0] search_span,
  output logic [1:0]  search_sweeps,
  input  logic        search_done,

  output logic        slot_start,
  output logic        slot_bank,
  output logic        bank_clear,
  output logic        bank_clear_index,
  input  logic        slot_busy,
  input  logic        bank_exhausted,
  input  logic [7:0]  bank_valid_count,
  input  logic        buffer_free,

  input  logic        packet_done,
  input  logic        ev_candidate,
  input  logic        ev_cand_lost,
  input  logic        ev_duplicate,

  output logic [15:0] pkt_count,
  output logic [15:0] cand_count,
  output logic [15:0] cand_lost,
  output logic [15:0] cand_dropped,
  output logic [15:0] dup_count,
  output logic [15:0] move_count
);

  localparam int SWEEPS = (8 + LANES - 1) / LANES;
  // Registered outputs decided in cycle M + 255 are seen in M + 256. The
  // next move is held off until M + 258, after sample_in has taken block_free.
  localparam logic [8:0] WINDOW_TURN = 9'd255;
  localparam logic [8:0] MOVE_HOLD = 9'd257;
  localparam logic [12:0] SLOT_SCAN = 13'd256;
  localparam logic [12:0] SLOT_LAST = 13'd6399;

  function automatic logic [15:0] saturate_add(input logic [15:0] value, input logic [7:0] amount);
    logic [16:0] sum;
    sum = {1'b0, value} + {9'b0, amount};
    return sum[16] ? 16'hffff : sum[15:0];
  endfunction

  logic       ring_cleared;
  logic       moving;
  logic [8:0] move_cycle;
  logic [2:0] move_index;
  logic       move_parity;
  logic       search_running;
  logic [17:0] search_timer;
  logic [17:0] search_length;
  logic       search_finished;
  logic       search_start_last;
  logic       slot_due;
  logic       slot_running;
  logic [12:0] slot_timer;
  logic       exhausted;
  logic [15:0] pkt_next;
  logic [15:0] cand_next;
  logic [15:0] lost_next;
  logic [15:0] dropped_next;
  logic [15:0] dup_next;
  logic [15:0] moves_next;

  logic       window_turn;
  logic       waiting_block;
  logic       move_pending;
  logic       move_due;
  logic       slot_scanning;
  logic       scan_empty;
  logic       slot_active;
  logic       move_go;
  logic       slot_due_now;
  logic       slot_go;

  // ring clear after reset
  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      clear_write <= 1'b0;
      clear_row <= '0;
      ring_cleared <= 1'b0;
    end else if (!ring_cleared) begin
      if (!clear_write) begin
        clear_write <= 1'b1;
      end else if (clear_row == 9'd511) begin
        clear_write <= 1'b0;
        ring_cleared <= 1'b1;
      end else begin
        clear_row <= clear_row + 9'd1;
      end
    end
  end

  assign ready_mem = ring_cleared;

  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      running <= 1'b0;
    end else begin
      running <= ring_cleared & cfg_loaded;
    end
  end

  // start conditions
  assign window_turn = moving && move_cycle == WINDOW_TURN;
  assign waiting_block = moving ? block_full[~move_block] : block_full[block_next];
  assign move_pending = ring_cleared & waiting_block;

  // A slot is in progress for its 6,400 cycles unless its scan came back
  // empty. The tracker's flags are read only after the 256-cycle scan.
  assign slot_scanning = slot_running && slot_timer < SLOT_SCAN;
  assign scan_empty = exhausted | (slot_running & ~slot_scanning & bank_exhausted);
  assign slot_active = slot_busy | (slot_running & ~scan_empty);

  // A due move waits only for the slot in progress, and no new slot starts
  // while it is due, so the move is never starved by a long candidate list.
  assign move_due = move_pending & ~moving & ~search_running;
  assign move_go = move_due & ~slot_active;

  assign slot_due_now = slot_due
                      | (window_turn && move_index >= 3'd5)
                      | (slot_running && slot_timer == SLOT_LAST);
  assign slot_go = slot_due_now & buffer_free & cfg_enable & ~move_due & ~scan_empty;

  // moves
  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      move_start <= 1'b0;
      move_block <= 1'b0;
      moving <= 1'b0;
      move_cycle <= '0;
      move_index <= '0;
      move_parity <= 1'b0;
    end else begin
      move_start <= move_go;
      if (move_go) begin
        move_block <= block_next;
        moving <= 1'b1;
        move_cycle <= '0;
        move_index <= (move_index == 3'd5) ? move_index : move_index + 3'd1;
        move_parity <= ~move_parity;
      end else if (moving) begin
        move_cycle <= move_cycle + 9'd1;
        if (move_cycle == MOVE_HOLD) begin
          moving <= 1'b0;
        end
      end
    end
  end

  // whether the previous window was searched, for the boundary flags
  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      search_start_last <= 1'b0;
    end else if (window_turn) begin
      search_start_last <= move_index >= 3'd4 && cfg_enable;
    end
  end

  // search and bank turn at M + 256
  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      search_start <= 1'b0;
      search_bank <= 1'b0;
      search_consecutive <= 1'b0;
      search_timer <= '0;
      search_finished <= 1'b1;
      bank_clear <= 1'b0;
      bank_clear_index <= 1'b0;
      slot_bank <= 1'b1;
    end else begin
      search_start <= 1'b0;
      bank_clear <= 1'b0;
      if (search_timer != '0) begin
        search_timer <= search_timer - 18'd1;
      end
      if (search_done) begin
        search_finished <= 1'b1;
      end
      // this branch also runs while the reset is still X at start-up
      if (rst_mem_n === 1'b1 && search_timer == 18'd1) begin
        search_done_in_time: assert (search_finished || search_done);
      end
      if (window_turn) begin
        search_consecutive <= search_start_last;
        bank_clear <= 1'b1;
        bank_clear_index <= move_parity;
        slot_bank <= ~move_parity;
        if (move_index >= 3'd4 && cfg_enable) begin
          search_start <= 1'b1;
          search_bank <= move_parity;
          search_timer <= search_length;
          search_finished <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      search_span <= 11'd1024;
    end else begin
      search_span <= cfg_span;
    end
  end

  assign search_sweeps = 2'(SWEEPS);

  // the search counts as finished 80 cycles an offset plus 256 after its start,
  // so the move time does not depend on the lanes' pipeline depth
  assign search_length = 18'(80 * SWEEPS) * (18'(cfg_span) + 18'd2) + 18'd256;
  assign search_running = search_timer != '0;

  // slots
  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      slot_start <= 1'b0;
      slot_due <= 1'b0;
      slot_running <= 1'b0;
      slot_timer <= '0;
      exhausted <= 1'b0;
    end else begin
      slot_start <= slot_go;
      if (move_go) begin
        slot_due <= 1'b0;
        slot_running <= 1'b0;
        exhausted <= 1'b0;
      end else begin
        slot_due <= slot_due_now & ~slot_go;
        if (slot_running && !slot_scanning && bank_exhausted) begin
          exhausted <= 1'b1;
        end
        if (slot_go) begin
          slot_running <= 1'b1;
          slot_timer <= '0;
        end else if (slot_running) begin
          slot_timer <= slot_timer + 13'd1;
          if (slot_timer == SLOT_LAST) begin
            slot_running <= 1'b0;
          end
        end
      end
    end
  end

  // counters
  always_comb begin
    pkt_next = saturate_add(cfg_clear ? 16'd0 : pkt_count, {7'b0, packet_done});
    cand_next = saturate_add(cfg_clear ? 16'd0 : cand_count, {7'b0, ev_candidate});
    lost_next = saturate_add(cfg_clear ? 16'd0 : cand_lost, {7'b0, ev_cand_lost});
    dup_next = saturate_add(cfg_clear ? 16'd0 : dup_count, {7'b0, ev_duplicate});
    dropped_next = saturate_add(cfg_clear ? 16'd0 : cand_dropped, move_go ? bank_valid_count : 8'd0);
    moves_next = saturate_add(cfg_clear ? 16'd0 : move_count, {7'b0, move_go});
  end

  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      pkt_count <= '0;
      cand_count <= '0;
      cand_lost <= '0;
      cand_dropped <= '0;
      dup_count <= '0;
      move_count <= '0;
    end else begin
      pkt_count <= pkt_next;
      cand_count <= cand_next;
      cand_lost <= lost_next;
      cand_dropped <= dropped_next;
      dup_count <= dup_next;
      move_count <= moves_next;
      if (rst_mem_n === 1'b1 && !cfg_clear) begin
        counters_never_wrap: assert (pkt_next >= pkt_count && cand_next >= cand_count
                                     && lost_next >= cand_lost && dropped_next >= cand_dropped
                                     && dup_next >= dup_count && moves_next >= move_count);
      end
    end
  end

endmodule
