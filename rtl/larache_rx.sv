module larache_rx #(
  parameter int LANES = 4
) (
  input  logic        clk_fast,
  input  logic        div_sync,
  input  logic        rst_n,

  input  logic        smp_valid,
  input  logic [15:0] smp_data,
  output logic        smp_ready,

  output logic        sym_valid,
  output logic [15:0] sym_data,
  output logic        sym_first,
  output logic        sym_last,
  input  logic        sym_ready,

  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_mode,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  // scan chains are stitched after placement
  assign scan_out = '0;

  // clocks and resets
  logic       clk_mem;
  logic       clk_sym;
  logic       pclk_core;
  logic       rst_fast_n;
  logic       rst_mem_n;
  logic       rst_sym_n;
  logic       rst_apb_n;
  logic       mem_phase;
  logic       sym_phase;
  logic       phase_slip;
  logic       cfg_clear;

  clock_reset u_clock_reset (
    .clk_fast   (clk_fast),
    .div_sync   (div_sync),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .scan_mode  (scan_mode),
    .cfg_clear  (cfg_clear),
    .clk_mem    (clk_mem),
    .clk_sym    (clk_sym),
    .pclk_core  (pclk_core),
    .rst_fast_n (rst_fast_n),
    .rst_mem_n  (rst_mem_n),
    .rst_sym_n  (rst_sym_n),
    .rst_apb_n  (rst_apb_n),
    .mem_phase  (mem_phase),
    .sym_phase  (sym_phase),
    .phase_slip (phase_slip)
  );

  // configuration and counters
  logic        cfg_enable;
  logic [15:0] cfg_threshold;
  logic [3:0]  cfg_kp;
  logic [3:0]  cfg_kf;
  logic [3:0]  cfg_kr;
  logic [3:0]  cfg_soft_shift;
  logic [10:0] cfg_span;
  logic        cfg_loaded;
  logic        running;
  logic [15:0] pkt_count;
  logic [15:0] cand_count;
  logic [15:0] cand_lost;
  logic [15:0] cand_dropped;
  logic [15:0] dup_count;
  logic [15:0] move_count;

  apb_regs u_apb_regs (
    .pclk_core      (pclk_core),
    .rst_apb_n      (rst_apb_n),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .clk_mem        (clk_mem),
    .rst_mem_n      (rst_mem_n),
    .cfg_enable     (cfg_enable),
    .cfg_threshold  (cfg_threshold),
    .cfg_kp         (cfg_kp),
    .cfg_kf         (cfg_kf),
    .cfg_kr         (cfg_kr),
    .cfg_soft_shift (cfg_soft_shift),
    .cfg_span       (cfg_span),
    .cfg_loaded     (cfg_loaded),
    .cfg_clear      (cfg_clear),
    .running        (running),
    .pkt_count      (pkt_count),
    .cand_count     (cand_count),
    .cand_lost      (cand_lost),
    .cand_dropped   (cand_dropped),
    .dup_count      (dup_count),
    .move_count     (move_count),
    .phase_slip     (phase_slip)
  );

  // sample port and raw ring
  logic        raw_write;
  logic        raw_write_block;
  logic [8:0]  raw_write_address;
  logic [31:0] raw_write_data;
  logic [1:0]  block_full;
  logic        block_next;
  logic        move_done;
  logic        ready_mem;

  sample_in u_sample_in (
    .clk_sym           (clk_sym),
    .clk_mem           (clk_mem),
    .rst_sym_n         (rst_sym_n),
    .rst_mem_n         (rst_mem_n),
    .smp_valid         (smp_valid),
    .smp_data          (smp_data),
    .smp_ready         (smp_ready),
    .raw_write         (raw_write),
    .raw_write_block   (raw_write_block),
    .raw_write_address (raw_write_address),
    .raw_write_data    (raw_write_data),
    .block_full        (block_full),
    .block_next        (block_next),
    .block_free        (move_done),
    .ready_mem         (ready_mem)
  );

  logic         raw0_enable0;
  logic         raw0_write0;
  logic [8:0]   raw0_address0;
  logic [31:0]  raw0_write_data0;
  logic [31:0]  raw0_read_data0;
  logic         raw0_enable1;
  logic [8:0]   raw0_address1;
  logic [31:0]  raw0_read_data1;
  logic         raw1_enable0;
  logic         raw1_write0;
  logic [8:0]   raw1_address0;
  logic [31:0]  raw1_write_data0;
  logic [31:0]  raw1_read_data0;
  logic         raw1_enable1;
  logic [8:0]   raw1_address1;
  logic [31:0]  raw1_read_data1;
  logic         move_start;
  logic         move_block;
  logic         mover_write;
  logic [8:0]   mover_row;
  logic [127:0] mover_data;

  ram_512x32 u_raw_ram0 (
    .clk_fast    (clk_fast),
    .mem_phase   (mem_phase),
    .scan_mode   (scan_mode),
    .enable0     (raw0_enable0),
    .write0      (raw0_write0),
    .address0    (raw0_address0),
    .write_data0 (raw0_write_data0),
    .read_data0  (raw0_read_data0),
    .enable1     (raw0_enable1),
    .address1    (raw0_address1),
    .read_data1  (raw0_read_data1)
  );

  ram_512x32 u_raw_ram1 (
    .clk_fast    (clk_fast),
    .mem_phase   (mem_phase),
    .scan_mode   (scan_mode),
    .enable0     (raw1_enable0),
    .write0      (raw1_write0),
    .address0    (raw1_address0),
    .write_data0 (raw1_write_data0),
    .read_data0  (raw1_read_data0),
    .enable1     (raw1_enable1),
    .address1    (raw1_address1),
    .read_data1  (raw1_read_data1)
  );

  block_mover u_block_mover (
    .clk_mem           (clk_mem),
    .rst_mem_n         (rst_mem_n),
    .clk_fast          (clk_fast),
    .mem_phase         (mem_phase),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .move_start        (move_start),
    .move_block        (move_block),
    .move_done         (move_done),
    .raw_write         (raw_write),
    .raw_write_block   (raw_write_block),
    .raw_write_address (raw_write_address),
    .raw_write_data    (raw_write_data),
    .raw0_enable0      (raw0_enable0),
    .raw0_write0       (raw0_write0),
    .raw0_address0     (raw0_address0),
    .raw0_write_data0  (raw0_write_data0),
    .raw0_read_data0   (raw0_read_data0),
    .raw0_enable1      (raw0_enable1),
    .raw0_address1     (raw0_address1),
    .raw0_read_data1   (raw0_read_data1),
    .raw1_enable0      (raw1_enable0),
    .raw1_write0       (raw1_write0),
    .raw1_address0     (raw1_address0),
    .raw1_write_data0  (raw1_write_data0),
    .raw1_read_data0   (raw1_read_data0),
    .raw1_enable1      (raw1_enable1),
    .raw1_address1     (raw1_address1),
    .raw1_read_data1   (raw1_read_data1),
    .mover_write       (mover_write),
    .mover_row         (mover_row),
    .mover_data        (mover_data)
  );

  // residual ring
  logic         clear_write;
  logic [8:0]   clear_row;
  logic         tracker_read;
  logic [8:0]   tracker_row;
  logic         cancel_read;
  logic [8:0]   cancel_row;
  logic         cancel_write;
  logic [8:0]   cancel_wrow;
  logic [127:0] cancel_data;
  logic [127:0] port0_data;
  logic         search_start;
  logic         search_bank;
  logic [10:0]  search_span;
  logic [1:0]   search_sweeps;
  logic         search_consecutive;
  logic         p1_read;
  // verilator lint_off UNUSEDSIGNAL
  logic         read_valid;
  // verilator lint_on UNUSEDSIGNAL
  logic [15:0]  read_tag;
  logic [10:0]  read_offset;
  logic [127:0] port1_data;

  residual_ring u_residual_ring (
    .clk_mem       (clk_mem),
    .clk_fast      (clk_fast),
    .mem_phase     (mem_phase),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .rst_mem_n     (rst_mem_n),
    .base_advance  (move_done),
    .clear_write   (clear_write),
    .clear_row     (clear_row),
    .mover_write   (mover_write),
    .mover_row     (mover_row),
    .mover_data    (mover_data),
    .tracker_read  (tracker_read),
    .tracker_row   (tracker_row),
    .cancel_read   (cancel_read),
    .cancel_row    (cancel_row),
    .cancel_write  (cancel_write),
    .cancel_wrow   (cancel_wrow),
    .cancel_data   (cancel_data),
    .port0_data    (port0_data),
    .search_start  (search_start),
    .search_span   (search_span),
    .search_sweeps (search_sweeps),
    .p1_read       (p1_read),
    .read_valid    (read_valid),
    .read_tag      (read_tag),
    .read_offset   (read_offset),
    .port1_data    (port1_data)
  );

  // search
  logic         row_valid;
  logic [127:0] row_data;
  logic [15:0]  row_tag;
  logic [10:0]  row_offset;

  read_capture u_read_capture (
    .clk_fast     (clk_fast),
    .rst_fast_n   (rst_fast_n),
    .scan_en      (scan_en),
    .mem_phase    (mem_phase),
    .read_request (p1_read),
    .read_tag     (read_tag),
    .read_offset  (read_offset),
    .port1_data   (port1_data),
    .row_valid    (row_valid),
    .row_data     (row_data),
    .row_tag      (row_tag),
    .row_offset   (row_offset)
  );

  logic         seg_valid;
  logic [207:0] seg_i;
  logic [207:0] seg_q;
  logic [10:0]  seg_offset;
  logic [1:0]   seg_sweep;

  segment_correlator u_correlator (
    .clk_fast   (clk_fast),
    .rst_fast_n (rst_fast_n),
    .scan_en    (scan_en),
    .row_valid  (row_valid),
    .row_data   (row_data),
    .row_tag    (row_tag),
    .row_offset (row_offset),
    .seg_valid  (seg_valid),
    .seg_i      (seg_i),
    .seg_q      (seg_q),
    .seg_offset (seg_offset),
    .seg_sweep  (seg_sweep)
  );

  logic [LANES-1:0]    bin_valid;
  logic [4*LANES-1:0]  bin_index;
  logic [15*LANES-1:0] bin_value;

  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    dechirp_lane #(
      .LANE  (i),
      .LANES (LANES)
    ) u_lane (
      .clk_fast   (clk_fast),
      .rst_fast_n (rst_fast_n),
      .scan_en    (scan_en),
      .seg_valid  (seg_valid),
      .seg_i      (seg_i),
      .seg_q      (seg_q),
      .seg_sweep  (seg_sweep),
      .bin_valid  (bin_valid[i]),
      .bin_index  (bin_index[4*i +: 4]),
      .bin_value  (bin_value[15*i +: 15])
    );
  end

  logic        cand_write;
  logic [7:0]  cand_addr;
  logic [31:0] cand_data;
  logic        search_done;
  logic        ev_candidate;
  logic        ev_cand_lost;

  peak_unit #(
    .LANES (LANES)
  ) u_peak_unit (
    .clk_fast      (clk_fast),
    .rst_fast_n    (rst_fast_n),
    .mem_phase     (mem_phase),
    .clk_mem       (clk_mem),
    .rst_mem_n     (rst_mem_n),
    .scan_en       (scan_en),
    .seg_valid     (seg_valid),
    .seg_offset    (seg_offset),
    .seg_sweep     (seg_sweep),
    .bin_valid     (bin_valid),
    .bin_index     (bin_index),
    .bin_value     (bin_value),
    .search_start  (search_start),
    .search_bank   (search_bank),
    .search_consecutive (search_consecutive),
    .search_span   (search_span),
    .search_sweeps (search_sweeps),
    .cfg_threshold (cfg_threshold),
    .cand_write    (cand_write),
    .cand_addr     (cand_addr),
    .cand_data     (cand_data),
    .search_done   (search_done),
    .ev_candidate  (ev_candidate),
    .ev_cand_lost  (ev_cand_lost)
  );

  logic        cand_read;
  logic [7:0]  cand_read_addr;
  logic [31:0] cand_read_data;

  // port 0 is written by the peak unit only
  // verilator lint_off PINCONNECTEMPTY
  ram_256x32 u_candidate_ram (
    .clk_fast    (clk_fast),
    .mem_phase   (mem_phase),
    .scan_mode   (scan_mode),
    .enable0     (cand_write),
    .write0      (cand_write),
    .address0    (cand_addr),
    .write_data0 (cand_data),
    .read_data0  (),
    .enable1     (cand_read),
    .address1    (cand_read_addr),
    .read_data1  (cand_read_data)
  );
  // verilator lint_on PINCONNECTEMPTY

  // loop control, tracking and cancellation
  logic       slot_start;
  logic       slot_bank;
  logic       bank_clear;
  logic       bank_clear_index;
  logic       slot_busy;
  logic       bank_exhausted;
  logic [7:0] bank_valid_count;
  logic       buffer_free;
  logic [1:0] free_buffer;
  logic       buffer_claim;
  logic [1:0] buffer_claim_index;
  logic       packet_done;
  logic       packet_drop;
  logic [1:0] packet_buffer;
  logic       ev_duplicate;

  scheduler #(
    .LANES (LANES)
  ) u_scheduler (
    .clk_mem          (clk_mem),
    .rst_mem_n        (rst_mem_n),
    .cfg_enable       (cfg_enable),
    .cfg_span         (cfg_span),
    .cfg_loaded       (cfg_loaded),
    .cfg_clear        (cfg_clear),
    .block_full       (block_full),
    .block_next       (block_next),
    .move_start       (move_start),
    .move_block       (move_block),
    .ready_mem        (ready_mem),
    .running          (running),
    .clear_write      (clear_write),
    .clear_row        (clear_row),
    .search_start     (search_start),
    .search_bank      (search_bank),
    .search_consecutive (search_consecutive),
    .search_span      (search_span),
    .search_sweeps    (search_sweeps),
    .search_done      (search_done),
    .slot_start       (slot_start),
    .slot_bank        (slot_bank),
    .bank_clear       (bank_clear),
    .bank_clear_index (bank_clear_index),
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

  logic                symbol_write;
  logic [7:0]          symbol_addr;
  logic [15:0]         symbol_value;
  logic                track_start;
  logic [9:0]          track_offset;
  logic                symbol_done;
  logic                track_drop;
  logic signed [13:0]  symbol_si;
  logic signed [13:0]  symbol_sq;
  logic                osc_load;
  logic [31:0]         osc_acc;
  logic [31:0]         osc_freq;

  tracker u_tracker (
    .clk                (clk_mem),
    .clk_fast           (clk_fast),
    .mem_phase          (mem_phase),
    .scan_en            (scan_en),
    .rst_n              (rst_mem_n),
    .slot_start         (slot_start),
    .slot_bank          (slot_bank),
    .bank_clear         (bank_clear),
    .bank_clear_index   (bank_clear_index),
    .slot_busy          (slot_busy),
    .bank_exhausted     (bank_exhausted),
    .bank_valid_count   (bank_valid_count),
    .ev_duplicate       (ev_duplicate),
    .cand_write         (cand_write),
    .cand_addr          (cand_addr),
    .cand_read          (cand_read),
    .cand_read_addr     (cand_read_addr),
    .cand_read_data     (cand_read_data),
    .buffer_free        (buffer_free),
    .free_buffer        (free_buffer),
    .buffer_claim       (buffer_claim),
    .buffer_claim_index (buffer_claim_index),
    .packet_done        (packet_done),
    .packet_drop        (packet_drop),
    .packet_buffer      (packet_buffer),
    .cfg_kp             (cfg_kp),
    .cfg_kf             (cfg_kf),
    .cfg_kr             (cfg_kr),
    .cfg_soft_shift     (cfg_soft_shift),
    .tracker_read       (tracker_read),
    .tracker_row        (tracker_row),
    .port0_data         (port0_data),
    .symbol_write       (symbol_write),
    .symbol_addr        (symbol_addr),
    .symbol_value       (symbol_value),
    .track_start        (track_start),
    .track_offset       (track_offset),
    .symbol_done        (symbol_done),
    .track_drop         (track_drop),
    .symbol_si          (symbol_si),
    .symbol_sq          (symbol_sq),
    .osc_load           (osc_load),
    .osc_acc            (osc_acc),
    .osc_freq           (osc_freq)
  );

  canceller u_canceller (
    .clk          (clk_mem),
    .clk_fast     (clk_fast),
    .mem_phase    (mem_phase),
    .scan_en      (scan_en),
    .rst_n        (rst_mem_n),
    .track_start  (track_start),
    .track_offset (track_offset),
    .symbol_done  (symbol_done),
    .track_drop   (track_drop),
    .symbol_si    (symbol_si),
    .symbol_sq    (symbol_sq),
    .osc_load     (osc_load),
    .osc_acc      (osc_acc),
    .osc_freq     (osc_freq),
    .tracker_read (tracker_read),
    .cancel_read  (cancel_read),
    .cancel_row   (cancel_row),
    .port0_data   (port0_data),
    .cancel_write (cancel_write),
    .cancel_wrow  (cancel_wrow),
    .cancel_data  (cancel_data)
  );

  // packet state and symbol output
  logic        packet_csb1;
  logic [7:0]  packet_addr1;
  logic [31:0] packet_dout1;

  // verilator lint_off PINCONNECTEMPTY
  ram_256x32 u_packet_ram (
    .clk_fast    (clk_fast),
    .mem_phase   (mem_phase),
    .scan_mode   (scan_mode),
    .enable0     (symbol_write),
    .write0      (symbol_write),
    .address0    (symbol_addr),
    .write_data0 ({16'd0, symbol_value}),
    .read_data0  (),
    .enable1     (~packet_csb1),
    .address1    (packet_addr1),
    .read_data1  (packet_dout1)
  );
  // verilator lint_on PINCONNECTEMPTY

  symbol_out u_symbol_out (
    .clk_mem            (clk_mem),
    .rst_mem_n          (rst_mem_n),
    .clk_sym            (clk_sym),
    .rst_sym_n          (rst_sym_n),
    .buffer_claim       (buffer_claim),
    .buffer_claim_index (buffer_claim_index),
    .packet_done        (packet_done),
    .packet_drop        (packet_drop),
    .packet_buffer      (packet_buffer),
    .buffer_free        (buffer_free),
    .free_buffer        (free_buffer),
    .packet_csb1        (packet_csb1),
    .packet_addr1       (packet_addr1),
    .packet_dout1       (packet_dout1),
    .sym_valid          (sym_valid),
    .sym_data           (sym_data),
    .sym_first          (sym_first),
    .sym_last           (sym_last),
    .sym_ready          (sym_ready)
  );

  // Spare cells for metal-only changes, one cluster a tile of the floorplan's grid. Clusters 0
  // to 21 lie south of the residual row among the clk_mem units, 22 to 53 north of it among the
  // search units on clk_fast.
  spare_cells #(
    .CLUSTERS      (54),
    .FAST_CLUSTERS ({{32{1'b1}}, {22{1'b0}}})
  ) spare_grid (
    .clk_fast (clk_fast),
    .clk_mem  (clk_mem)
  );

endmodule
