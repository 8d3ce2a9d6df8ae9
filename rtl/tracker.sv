module tracker (
  input  logic                clk,
  input  logic                clk_fast,
  input  logic                mem_phase,
  input  logic                scan_en,
  input  logic                rst_n,

  // scheduler
  input  logic                slot_start,
  input  logic                slot_bank,
  input  logic                bank_clear,
  input  logic                bank_clear_index,
  output logic                slot_busy,
  output logic                bank_exhausted,
  output logic [7:0]          bank_valid_count,
  output logic                ev_duplicate,

  // peak unit candidate writes
  input  logic                cand_write,
  input  logic [7:0]          cand_addr,

  // candidate table port 1
  output logic                cand_read,
  output logic [7:0]          cand_read_addr,
  input  logic [31:0]         cand_read_data,

  // symbol output
  input  logic                buffer_free,
  input  logic [1:0]          free_buffer,
  output logic                buffer_claim,
  output logic [1:0]          buffer_claim_index,
  output logic                packet_done,
  output logic                packet_drop,
  output logic [1:0]          packet_buffer,

  // configuration
  input  logic [3:0]          cfg_kp,
  input  logic [3:0]          cfg_kf,
  input  logic [3:0]          cfg_kr,
  input  logic [3:0]          cfg_soft_shift,

  // residual ring port 0
  output logic                tracker_read,
  output logic [8:0]          tracker_row,
  input  logic [127:0]        port0_data,

  // packet state port 0
  output logic                symbol_write,
  output logic [7:0]          symbol_addr,
  output logic [15:0]         symbol_value,

  // canceller
  output logic                track_start,
  output logic [9:0]          track_offset,
  output logic                symbol_done,
  output logic                track_drop,
  output logic signed [13:0]  symbol_si,
  output logic signed [13:0]  symbol_sq,
  output logic                osc_load,
  output logic [31:0]         osc_acc,
  output logic [31:0]         osc_freq
);

  localparam logic [255:0] PILOT = 256'hb1e87f90a7d57062b32fde6ee54a25a339e361175edf0d35b504ec9303a47101;
  localparam logic [15:0] CODE = 16'h066b;

  // slot timing, in cycles after slot_start
  localparam logic [12:0] DECIDE_CYCLE = 13'd131;
  localparam logic [12:0] FIRST_READ_CYCLE = 13'd239;
  localparam logic [12:0] LAST_READ_CYCLE = 13'd3311;
  localparam logic [12:0] START_CYCLE = 13'd255;
  localparam logic [12:0] LAST_SLOT_CYCLE = 13'd6399;
  localparam logic [11:0] LAST_SAMPLE = 12'd3071;

  // vectoring angles in 16-bit phase units, step 11 first
  localparam logic [11:0][15:0] ARCTAN = {
    16'd5, 16'd10, 16'd20, 16'd41, 16'd81, 16'd163,
    16'd326, 16'd651, 16'd1297, 16'd2555, 16'd4836, 16'd8192
  };

  // the symbol sums stay within 5,760, so the vector stays within 13,415
  typedef struct packed {
    logic signed [14:0] x;
    logic signed [14:0] y;
    logic [15:0]        angle;
  } vector_t;

  function automatic vector_t vector_step(input vector_t current, input logic [3:0] step);
    vector_t next;
    logic signed [14:0] x_shifted;
    logic signed [14:0] y_shifted;
    x_shifted = current.x >>> step;
    y_shifted = current.y >>> step;
    if (current.y > 15'sd0) begin
      next.x = current.x + y_shifted;
      next.y = current.y - x_shifted;
      next.angle = current.angle + ARCTAN[step];
    end else begin
      next.x = current.x - y_shifted;
      next.y = current.y + x_shifted;
      next.angle = current.angle - ARCTAN[step];
    end
    return next;
  endfunction

  function automatic logic signed [31:0] rate_start(input logic [2:0] hypothesis);
    case (hypothesis)
      3'd0: rate_start = -32'sd3728;
      3'd1: rate_start = -32'sd2663;
      3'd2: rate_start = -32'sd1598;
      3'd3: rate_start = -32'sd533;
      3'd4: rate_start = 32'sd533;
      3'd5: rate_start = 32'sd1598;
      3'd6: rate_start = 32'sd2663;
      default: rate_start = 32'sd3728;
    endcase
  endfunction

  function automatic logic [7:0] saturate(input logic signed [13:0] value);
    if (value > 14'sd127) saturate = 8'h7f;
    else if (value < -14'sd128) saturate = 8'h80;
    else saturate = value[7:0];
  endfunction

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    next_slot = (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  logic [12:0] slot_cycle;
  logic        scan_bank;
  logic        choose;
  logic        give_up;
  logic        packet_active;

  logic [127:0] valid_flags [2];
  logic [7:0]   valid_count [2];
  logic         flag_clear;
  logic [7:0]   flag_clear_addr;

  // clock gates
  // The valid flags are written by candidate writes and the bank clear while no slot runs, so
  // they have gates of their own, one for each bank, beside the slot's gate.
  logic       track_enable;
  logic       flags_enable;
  logic       clk_track;
  logic [1:0] clk_flags;

  assign track_enable = slot_start | slot_busy | packet_active | bank_clear;
  assign flags_enable = cand_write | bank_clear | flag_clear | (bank_valid_count != valid_count[slot_bank]);

  clock_gate u_cgm_tracker (
    .clk         (clk_fast),
    .enable      (mem_phase & track_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_track)
  );

  clock_gate u_cgm_flags_0 (
    .clk         (clk_fast),
    .enable      (mem_phase & flags_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_flags[0])
  );

  clock_gate u_cgm_flags_1 (
    .clk         (clk_fast),
    .enable      (mem_phase & flags_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_flags[1])
  );

  // candidate valid flags
  for (genvar b = 0; b < 2; b++) begin : gen_bank
    logic bank_set;
    logic bank_drop;
    logic bank_wipe;

    assign bank_set = cand_write && cand_addr[7] == 1'(b);
    assign bank_drop = flag_clear && flag_clear_addr[7] == 1'(b);
    assign bank_wipe = bank_clear && bank_clear_index == 1'(b);

    always_ff @(posedge clk_flags[b] or negedge rst_n) begin
      if (!rst_n) begin
        valid_flags[b] <= '0;
        valid_count[b] <= '0;
      end else begin
        for (int i = 0; i < 128; i++) begin
          if (bank_set && cand_addr[6:0] == 7'(i))
            valid_flags[b][i] <= 1'b1;
          else if (bank_wipe || (bank_drop && flag_clear_addr[6:0] == 7'(i)))
            valid_flags[b][i] <= 1'b0;
        end

        if (bank_wipe)
          valid_count[b] <= {7'd0, bank_set};
        else
          valid_count[b] <= valid_count[b] + {7'd0, bank_set} - {7'd0, bank_drop};
      end
    end
  end

  always_ff @(posedge clk_flags[1] or negedge rst_n) begin
    if (!rst_n)
      bank_valid_count <= '0;
    else
      bank_valid_count <= valid_count[slot_bank];
  end

  // slot control
  always_ff @(posedge clk_track or negedge rst_n) begin
    if (!rst_n) begin
      slot_cycle <= '0;
      slot_busy <= 1'b0;
      bank_exhausted <= 1'b0;
      scan_bank <= 1'b0;
    end else if (slot_start) begin
      slot_cycle <= 13'd1;
      slot_busy <= 1'b1;
      bank_exhausted <= 1'b0;
      scan_bank <= slot_bank;
    end else if (slot_busy) begin
      if (give_up) begin
        slot_cycle <= '0;
        slot_busy <= 1'b0;
        bank_exhausted <= 1'b1;
      end else if (slot_cycle == LAST_SLOT_CYCLE) begin
        slot_cycle <= '0;
        slot_busy <= 1'b0;
      end else begin
        slot_cycle <= slot_cycle + 13'd1;
      end
    end
  end

  // scan reads
  logic [6:0]  scan_index;
  logic        scan_pending;
  logic [6:0]  pending_index;
  logic        evaluate;
  logic [6:0]  evaluate_index;
  logic [31:0] evaluate_word;

  always_ff @(posedge clk_track or negedge rst_n) begin
    if (!rst_n) begin
      cand_read <= 1'b0;
      scan_index <= '0;
      scan_pending <= 1'b0;
      evaluate <= 1'b0;
    end else begin
      if (slot_start) begin
        cand_read <= 1'b1;
        scan_index <= '0;
      end else if (cand_read) begin
        scan_index <= scan_index + 7'd1;
        if (scan_index == 7'd127)
          cand_read <= 1'b0;
      end
      scan_pending <= cand_read;
      evaluate <= scan_pending;
    end
  end

  always_ff @(posedge clk_track) begin
    pending_index <= scan_index;
    evaluate_index <= pending_index;
    if (scan_pending)
      evaluate_word <= cand_read_data;
  end

  assign cand_read_addr = {scan_bank, scan_index};

  // duplicate and leakage rule
  logic                best_found;
  logic [6:0]          best_index;
  logic [31:0]         best_word;
  logic                previous_valid;
  logic                previous_bank;
  logic [14:0]         previous_magnitude;
  logic [3:0]          previous_bin;
  logic [9:0]          previous_offset;
  logic [14:0]         evaluate_magnitude;
  logic [3:0]          evaluate_bin;
  logic [9:0]          evaluate_offset;
  logic                evaluate_flag;
  logic signed [10:0]  offset_gap;
  logic [3:0]          bin_gap;
  logic                near_offset;
  logic                near_bin;
  logic                leakage;
  logic                duplicate;
  logic                eligible;
  logic                better;
  logic                pilot_decide;
  logic                pilot_weak;

  assign evaluate_magnitude = evaluate_word[31:17];
  assign evaluate_bin = evaluate_word[13:10];
  assign evaluate_offset = evaluate_word[9:0];
  assign evaluate_flag = valid_flags[scan_bank][evaluate_index];

  assign offset_gap = {1'b0, evaluate_offset} - {1'b0, previous_offset};
  assign bin_gap = evaluate_bin - previous_bin;
  assign near_offset = offset_gap >= -11'sd2 && offset_gap <= 11'sd2;
  assign near_bin = bin_gap == 4'd0 || bin_gap == 4'd1 || bin_gap == 4'd15;
  assign leakage = {evaluate_magnitude, 1'b0} <= {1'b0, previous_magnitude};

  assign duplicate = evaluate && evaluate_flag && previous_valid && previous_bank == scan_bank
                     && near_offset && (near_bin || leakage);
  assign eligible = evaluate && evaluate_flag && !duplicate;
  assign better = eligible && (!best_found || evaluate_magnitude > best_word[31:17]);

  assign choose = slot_busy && slot_cycle == DECIDE_CYCLE && best_found;
  assign give_up = slot_busy && slot_cycle == DECIDE_CYCLE && !best_found;

  assign flag_clear = duplicate || choose;
  assign flag_clear_addr = {scan_bank, choose ? best_index : evaluate_index};

  always_ff @(posedge clk_track or negedge rst_n) begin
    if (!rst_n) begin
      best_found <= 1'b0;
      previous_valid <= 1'b0;
      previous_bank <= 1'b0;
      ev_duplicate <= 1'b0;
      buffer_claim <= 1'b0;
      buffer_claim_index <= '0;
    end else begin
      if (slot_start)
        best_found <= 1'b0;
      else if (better)
        best_found <= 1'b1;

      if (choose) begin
        previous_valid <= 1'b1;
        previous_bank <= scan_bank;
      end else if (bank_clear && bank_clear_index == previous_bank) begin
        previous_valid <= 1'b0;
      end

      ev_duplicate <= duplicate || (pilot_decide && pilot_weak);
      buffer_claim <= choose;
      if (choose)
        buffer_claim_index <= free_buffer;
    end
  end

  always_ff @(posedge clk_track) begin
    if (better) begin
      best_index <= evaluate_index;
      best_word <= evaluate_word;
    end
    if (choose) begin
      previous_magnitude <= best_word[31:17];
      previous_bin <= best_word[13:10];
      previous_offset <= best_word[9:0];
    end
  end

  // packet set-up
  logic [3:0] gain_kp;
  logic [3:0] gain_kf;
  logic [3:0] gain_kr;
  logic [3:0] gain_soft_shift;

  always_ff @(posedge clk_track or negedge rst_n) begin
    if (!rst_n) begin
      packet_active <= 1'b0;
      packet_buffer <= '0;
      track_offset <= '0;
      gain_kp <= '0;
      gain_kf <= '0;
      gain_kr <= '0;
      gain_soft_shift <= '0;
    end else if (choose) begin
      packet_active <= 1'b1;
      packet_buffer <= free_buffer;
      track_offset <= best_word[9:0];
      gain_kp <= cfg_kp;
      gain_kf <= cfg_kf;
      gain_kr <= cfg_kr;
      gain_soft_shift <= cfg_soft_shift;
    end else if (slot_start || !slot_busy) begin
      packet_active <= 1'b0;
    end
  end

  // window row reads
  // A row arrives up to 23 cycles before its last sample is used, so three rows are held.
  logic         read_request;
  logic         read_issued;
  logic         row_arriving;
  logic [1:0]   fill_slot;
  logic [127:0] row_buffer [3];

  assign read_request = packet_active && slot_cycle[2:0] == 3'd7
                        && slot_cycle >= FIRST_READ_CYCLE && slot_cycle <= LAST_READ_CYCLE;

  always_ff @(posedge clk_track or negedge rst_n) begin
    if (!rst_n) begin
      tracker_read <= 1'b0;
      tracker_row <= '0;
      read_issued <= 1'b0;
      row_arriving <= 1'b0;
      fill_slot <= '0;
    end else begin
      tracker_read <= read_request;
      if (choose)
        tracker_row <= {2'b00, best_word[9:3]};
      else if (tracker_read)
        tracker_row <= tracker_row + 9'd1;

      read_issued <= tracker_read;
      row_arriving <= read_issued;
      if (choose)
        fill_slot <= '0;
      else if (row_arriving)
        fill_slot <= next_slot(fill_slot);
    end
  end

  always_ff @(posedge clk_track) begin
    if (row_arriving)
      row_buffer[fill_slot] <= port0_data;
  end

  // sample sequence
  logic        sample_valid;
  logic [11:0] sample_index;
  logic [2:0]  sample_column;
  logic [1:0]  sample_slot;
  logic        start_request;

  assign start_request = packet_active && slot_cycle == START_CYCLE;

  always_ff @(posedge clk_track or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_index <= '0;
      sample_column <= '0;
      sample_slot <= '0;
    end else if (start_request) begin
      sample_valid <= 1'b1;
      sample_index <= '0;
      sample_column <= track_offset[2:0];
      sample_slot <= '0;
    end else if (sample_valid) begin
      sample_index <= sample_index + 12'd1;
      sample_column <= sample_column + 3'd1;
      if (sample_column == 3'd7)
        sample_slot <= next_slot(sample_slot);
      if (sample_index == LAST_SAMPLE)
        sample_valid <= 1'b0;
    end
  end

  // oscillator lookup and despreading products
  logic [15:0]        sample_word;
  logic signed [7:0]  sample_i;
  logic signed [7:0]  sample_q;
  logic signed [7:0]  cosine;
  logic signed [7:0]  sine;
  logic signed [15:0] product_ic;
  logic signed [15:0] product_qs;
  logic signed [15:0] product_qc;
  logic signed [15:0] product_is;
  logic signed [16:0] mix_i;
  logic signed [16:0] mix_q;
  logic               chip_negative;

  sine_table u_sine_table (
    .phase  (osc_acc[31:24]),
    .cosine (cosine),
    .sine   (sine)
  );

  assign sample_word = row_buffer[sample_slot][{sample_column, 4'd0} +: 16];
  assign sample_i = sample_word[15:8];
  assign sample_q = sample_word[7:0];

  assign product_ic = sample_i * cosine;
  assign product_qs = sample_q * sine;
  assign product_qc = sample_q * cosine;
  assign product_is = sample_i * sine;
  assign mix_i = {product_ic[15], product_ic} + {product_qs[15], product_qs};
  assign mix_q = {product_qc[15], product_qc} - {product_is[15], product_is};

  assign chip_negative = (sample_index < 12'd512) ? PILOT[sample_index[8:1]] : CODE[sample_index[4:1]];

  logic              mix_valid;
  logic              mix_first;
  logic              mix_last;
  logic [6:0]        mix_symbol;
  logic              mix_negative;
  logic signed [9:0] mix_y_i;
  logic signed [9:0] mix_y_q;

  always_ff @(posedge clk_track or negedge rst_n) begin
    if (!rst_n)
      mix_valid <= 1'b0;
    else
      mix_valid <= sample_valid;
  end

  always_ff @(posedge clk_track) begin
    mix_first <= sample_index[4:0] == 5'd0;
    mix_last <= sample_index[4:0] == 5'd31;
    mix_symbol <= sample_index[11:5];
    mix_negative <= chip_negative;
    mix_y_i <= 10'(mix_i >>> 7);
    mix_y_q <= 10'(mix_q >>> 7);
  end

  // symbol sums
  logic signed [13:0] chip_y_i;
  logic signed [13:0] chip_y_q;
  logic signed [13:0] sum_i;
  logic signed [13:0] sum_q;
  logic               sum_negative;
  logic [6:0]         done_symbol;

  assign chip_y_i = mix_negative ? -14'(mix_y_i) : 14'(mix_y_i);
  assign chip_y_q = mix_negative ? -14'(mix_y_q) : 14'(mix_y_q);
  assign sum_i = (mix_first ? 14'sd0 : symbol_si) + chip_y_i;
  assign sum_q = (mix_first ? 14'sd0 : symbol_sq) + chip_y_q;
  assign sum_negative = sum_i < 14'sd0;

  always_ff @(posedge clk_track or negedge rst_n) begin
    if (!rst_n)
      symbol_done <= 1'b0;
    else
      symbol_done <= mix_valid && mix_last;
  end

  always_ff @(posedge clk_track) begin
    if (mix_valid) begin
      symbol_si <= sum_i;
      symbol_sq <= sum_q;
    end
    if (mix_valid && mix_last)
      done_symbol <= mix_symbol;
  end

  // phase detector, four vectoring steps in each of three cycles
  vector_t    vector;
  vector_t    stepped;
  logic       vector_busy;
  logic [1:0] vector_pass;
  logic       vector_done;
  logic       vector_pilot;
  logic       vector_first_pilot;
  logic       vector_last_pilot;
  logic       vector_final;

  always_ff @(posedge clk_track or negedge rst_n) begin
    if (!rst_n) begin
      vector_busy <= 1'b0;
      vector_pass <= '0;
      vector_done <= 1'b0;
    end else begin
      if (mix_valid && mix_last) begin
        vector_busy <= 1'b1;
        vector_pass <= '0;
      end else if (vector_busy) begin
        vector_pass <= vector_pass + 2'd1;
        if (vector_pass == 2'd2)
          vector_busy <= 1'b0;
      end
      vector_done <= vector_busy && vector_pass == 2'd2;
    end
  end

  always_comb begin
    stepped = vector;
    for (int t = 0; t < 4; t++)
      stepped = vector_step(stepped, {vector_pass, 2'(t)});
  end

  always_ff @(posedge clk_track) begin
    if (mix_valid && mix_last) begin
      vector.x <= sum_negative ? -15'(sum_i) : 15'(sum_i);
      vector.y <= sum_negative ? -15'(sum_q) : 15'(sum_q);
      vector.angle <= sum_negative ? 16'h8000 : 16'h0000;
      vector_pilot <= mix_symbol < 7'd16;
      vector_first_pilot <= mix_symbol == 7'd0;
      vector_last_pilot <= mix_symbol == 7'd15;
      vector_final <= mix_symbol == 7'd95;
    end else if (vector_busy) begin
      vector <= stepped;
    end
  end

  // loop filter
  logic               loop_update;
  logic signed [15:0] phase_error;
  logic signed [31:0] error_scaled;
  logic signed [31:0] phase_step;
  logic signed [31:0] frequency_step;
  logic signed [31:0] rate_step;
  logic signed [31:0] rate;

  assign loop_update = vector_done && !vector_final;
  assign phase_error = vector_pilot ? vector.angle : {2'b00, vector.angle[13:0]} - 16'd8192;
  assign error_scaled = {phase_error, 16'd0};
  assign phase_step = error_scaled >>> gain_kp;
  assign frequency_step = error_scaled >>> gain_kf;
  assign rate_step = error_scaled >>> gain_kr;

  always_ff @(posedge clk_track) begin
    if (choose) begin
      osc_acc <= '0;
      osc_freq <= {{5{best_word[13]}}, best_word[13:10], 23'd0};
      rate <= rate_start(best_word[16:14]);
    end else if (sample_valid) begin
      if (loop_update) begin
        osc_acc <= osc_acc + osc_freq + phase_step;
        osc_freq <= osc_freq + rate + rate_step + frequency_step;
        rate <= rate + rate_step;
      end else begin
        osc_acc <= osc_acc + osc_freq;
      end
    end
  end

  always_ff @(posedge clk_track or negedge rst_n) begin
    if (!rst_n) begin
      track_start <= 1'b0;
      osc_load <= 1'b0;
    end else begin
      track_start <= start_request;
      osc_load <= start_request || (sample_valid && loop_update);
    end
  end

  // pilot check
  // A candidate of at most 5/8 of the reference could be a stronger packet's sidelobe or data
  // correlation, whose pilots do not follow the loop. From pilot 1 on, each pilot scores how far the
  // top byte of its phase error lies from what the loop update of the pilot before predicts, and such
  // a packet is dropped in the cycle after pilot 15 unless the score reaches 25 of 30.
  logic signed [7:0] pilot_coarse;
  logic signed [7:0] pilot_predicted;
  logic signed [7:0] pilot_miss;
  logic        [6:0] pilot_folded;
  logic signed [5:0] pilot_weight;
  logic signed [5:0] pilot_score;
  logic              pilot_coherent;
  logic              pilot_last;
  logic [14:0]       reference;
  logic [2:0]        reference_age;
  logic [14:0]       reference_share;
  logic              packet_exempt;
  logic              coherent_valid;
  logic              coherent_bank;
  logic              packet_on;
  logic              packet_free_lead;

  assign pilot_coarse = phase_error[15:8];
  assign pilot_miss = pilot_coarse - pilot_predicted;
  assign pilot_folded = pilot_miss[7] ? ~pilot_miss[6:0] : pilot_miss[6:0];

  always_comb begin
    case (pilot_folded[6:5])
      2'd0: pilot_weight = 6'sd2;
      2'd1: pilot_weight = 6'sd1;
      2'd2: pilot_weight = -6'sd1;
      default: pilot_weight = -6'sd2;
    endcase
  end

  always_ff @(posedge clk_track) begin
    if (choose)
      pilot_score <= '0;
    else if (vector_done && vector_pilot && !vector_first_pilot)
      pilot_score <= pilot_score + pilot_weight;
    if (vector_done && vector_pilot)
      pilot_predicted <= pilot_coarse - phase_step[31:24];
  end

  // A burst's sidelobes and data reach its own search and the three after it, so the reference holds
  // through the advance in which it was set and the three after it, counted by search starts.
  assign reference_share = reference_age[2] ? 15'd0 : {1'b0, reference[14:1]} + {3'd0, reference[14:3]};

  always_ff @(posedge clk_track) begin
    if (choose)
      packet_exempt <= best_word[31:17] > reference_share;
  end

  assign pilot_decide = pilot_last;
  assign pilot_coherent = pilot_score >= 6'sd25;
  assign pilot_weak = !packet_exempt && !pilot_coherent;
  assign packet_on = pilot_decide && !pilot_weak;
  assign packet_free_lead = packet_exempt && !(coherent_valid && coherent_bank == scan_bank);

  // The reference follows the packets that go on free of the check, until one with coherent pilots has
  // gone on from the bank, so a series of candidates over noise keeps going on. A packet with coherent
  // pilots renews it, at least at its own magnitude.
  always_ff @(posedge clk_track or negedge rst_n) begin
    if (!rst_n) begin
      reference <= '0;
      reference_age <= 3'd4;
      coherent_valid <= 1'b0;
      coherent_bank <= 1'b0;
    end else begin
      if (packet_on && packet_free_lead) begin
        reference <= previous_magnitude;
        reference_age <= 3'd0;
      end else if (packet_on && pilot_coherent) begin
        reference <= (reference_age[2] || previous_magnitude > reference) ? previous_magnitude : reference;
        reference_age <= 3'd0;
      end else if (bank_clear && !reference_age[2]) begin
        reference_age <= reference_age + 3'd1;
      end
      if (packet_on && pilot_coherent) begin
        coherent_valid <= 1'b1;
        coherent_bank <= scan_bank;
      end else if (bank_clear && bank_clear_index == coherent_bank) begin
        coherent_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_track or negedge rst_n) begin
    if (!rst_n) begin
      pilot_last <= 1'b0;
      track_drop <= 1'b0;
      packet_drop <= 1'b0;
    end else begin
      pilot_last <= vector_done && vector_last_pilot;
      if (choose)
        track_drop <= 1'b0;
      else if (pilot_decide && pilot_weak)
        track_drop <= 1'b1;
      packet_drop <= pilot_decide && pilot_weak;
    end
  end

  // soft symbols
  logic signed [13:0] soft_i;
  logic signed [13:0] soft_q;

  assign soft_i = symbol_si >>> gain_soft_shift;
  assign soft_q = symbol_sq >>> gain_soft_shift;

  always_ff @(posedge clk_track or negedge rst_n) begin
    if (!rst_n) begin
      symbol_write <= 1'b0;
      symbol_addr <= '0;
      packet_done <= 1'b0;
    end else begin
      symbol_write <= symbol_done && done_symbol >= 7'd16 && !track_drop;
      packet_done <= symbol_done && done_symbol == 7'd95 && !track_drop;
      if (choose) begin
        case (free_buffer)
          2'd0: symbol_addr <= 8'd0;
          2'd1: symbol_addr <= 8'd80;
          default: symbol_addr <= 8'd160;
        endcase
      end else if (symbol_write) begin
        symbol_addr <= symbol_addr + 8'd1;
      end
    end
  end

  always_ff @(posedge clk_track) begin
    if (symbol_done)
      symbol_value <= {saturate(soft_i), saturate(soft_q)};
  end

  // checks
  // The checks run on the ungated clk_mem, because candidate writes come while the slot's gate
  // is closed. The domain reset is X until the divided clocks run, so checking starts only once
  // it is known to be high.
  logic check_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      check_enable <= 1'b0;
    else
      check_enable <= (rst_n === 1'b1);
  end

  always @(posedge clk) begin
    if (check_enable) begin
      assert (!loop_update || sample_valid && sample_index[4:0] == 5'd4)
        else $error("loop update misses sample 32k + 36");
      assert (!sample_valid || {3'd0, track_offset} + {1'b0, sample_index} <= 13'd4095)
        else $error("tracker sample outside the window");
      assert (!slot_start || !slot_busy)
        else $error("slot start during a slot");
      assert (!choose || buffer_free)
        else $error("packet chosen with no free symbol buffer");
      assert (!cand_write || !valid_flags[cand_addr[7]][cand_addr[6:0]])
        else $error("candidate written over a valid entry");
      assert (track_enable || !(cand_read || scan_pending || evaluate || buffer_claim || ev_duplicate
                                || tracker_read || read_issued || row_arriving || sample_valid || mix_valid
                                || vector_busy || vector_done || symbol_done || symbol_write || packet_done
                                || packet_drop || track_start || osc_load))
        else $error("tracker register loaded while its clock gate is closed");
    end
  end

endmodule
