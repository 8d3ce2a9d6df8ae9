// Each counter of the scheduler against the rule count' = sat(clear ? inc : count + inc),
// from any state, so saturated counters and events in the clear cycle are included.
module counter_rule (
  input  logic        clk_mem,
  input  logic        rst_mem_n,
  input  logic        cfg_enable,
  input  logic [10:0] cfg_span,
  input  logic        cfg_loaded,
  input  logic        cfg_clear,
  input  logic [1:0]  block_full,
  input  logic        block_next,
  input  logic        search_done,
  input  logic        slot_busy,
  input  logic        bank_exhausted,
  input  logic [7:0]  bank_valid_count,
  input  logic        buffer_free,
  input  logic        packet_done,
  input  logic        ev_candidate,
  input  logic        ev_cand_lost,
  input  logic        ev_duplicate
);

  logic        move_start;
  logic [15:0] pkt_count;
  logic [15:0] cand_count;
  logic [15:0] cand_lost;
  logic [15:0] cand_dropped;
  logic [15:0] dup_count;
  logic [15:0] move_count;

  scheduler dut (
    .clk_mem          (clk_mem),
    .rst_mem_n        (rst_mem_n),
    .cfg_enable       (cfg_enable),
    .cfg_span         (cfg_span),
    .cfg_loaded       (cfg_loaded),
    .cfg_clear        (cfg_clear),
    .block_full       (block_full),
    .block_next       (block_next),
    .move_start       (move_start),
    .move_block       (),
    .ready_mem        (),
    .running          (),
    .clear_write      (),
    .clear_row        (),
    .search_start     (),
    .search_bank      (),
    .search_consecutive (),
    .search_span      (),
    .search_sweeps    (),
    .search_done      (search_done),
    .slot_start       (),
    .slot_bank        (),
    .bank_clear       (),
    .bank_clear_index (),
    .slot_busy        (slot_busy),
    .bank_exhausted   (bank_exhausted),
    .bank_valid_count (bank_valid_count),
    .buffer_free      (buffer_free),
    .packet_done      (packet_done),
    .ev_candidate     (ev_candidate),
    .ev_cand_lost     (ev_cand_lost),
    .ev_duplicate     (ev_duplicate),
    .pkt_count        (pkt_count),
    .cand_count       (cand_count),
    .cand_lost        (cand_lost),
    .cand_dropped     (cand_dropped),
    .dup_count        (dup_count),
    .move_count       (move_count)
  );

  function automatic logic [15:0] rule(input logic clear, input logic [15:0] count, input logic [7:0] increment);
    logic [16:0] sum;
    sum = {1'b0, clear ? 16'd0 : count} + {9'b0, increment};
    return sum[16] ? 16'hffff : sum[15:0];
  endfunction

  // the previous cycle's values; move_start is the previous cycle's move
  logic        previous_valid = 1'b0;
  logic        previous_clear;
  logic [15:0] previous_count [6];
  logic [7:0]  previous_increment [4];
  logic [7:0]  previous_valid_count;

  always_ff @(posedge clk_mem) begin
    previous_valid <= rst_mem_n;
    previous_clear <= cfg_clear;
    previous_count <= '{pkt_count, cand_count, cand_lost, dup_count, cand_dropped, move_count};
    previous_increment <= '{{7'b0, packet_done}, {7'b0, ev_candidate}, {7'b0, ev_cand_lost}, {7'b0, ev_duplicate}};
    previous_valid_count <= bank_valid_count;
  end

  always_comb begin
    if (!rst_mem_n) begin
      reset_clears: assert (pkt_count == 0 && cand_count == 0 && cand_lost == 0 && cand_dropped == 0
                            && dup_count == 0 && move_count == 0);
    end else if (previous_valid) begin
      packets: assert (pkt_count == rule(previous_clear, previous_count[0], previous_increment[0]));
      candidates: assert (cand_count == rule(previous_clear, previous_count[1], previous_increment[1]));
      lost: assert (cand_lost == rule(previous_clear, previous_count[2], previous_increment[2]));
      duplicates: assert (dup_count == rule(previous_clear, previous_count[3], previous_increment[3]));
      dropped: assert (cand_dropped == rule(previous_clear, previous_count[4], move_start ? previous_valid_count : 8'd0));
      moves: assert (move_count == rule(previous_clear, previous_count[5], {7'b0, move_start}));
    end
  end

endmodule
