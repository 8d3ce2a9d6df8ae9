`timescale 1ns/1ps

module tb_larache_rx;

  localparam int MAX_SAMPLES = 1 << 17;
  localparam int MAX_SYMBOLS = 1 << 15;
  localparam int MAX_BLOCKS = 128;
  localparam int MAX_PACKETS = MAX_SYMBOLS / 80;
  localparam int BLOCK = 1024;
  localparam int PACKET = 80;
  localparam int SLOT_FAST = 12800;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h008;
  localparam logic [11:0] ADDR_LOOP_GAINS = 12'h00c;
  localparam logic [11:0] ADDR_SEARCH_SPAN = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_PKT_COUNT = 12'h020;
  localparam logic [11:0] ADDR_CAND_COUNT = 12'h024;
  localparam logic [11:0] ADDR_CAND_LOST = 12'h028;
  localparam logic [11:0] ADDR_CAND_DROPPED = 12'h02c;
  localparam logic [11:0] ADDR_DUP_COUNT = 12'h030;
  localparam logic [11:0] ADDR_MOVE_COUNT = 12'h034;

  localparam logic [31:0] ID_VALUE = 32'h4c525832;
  localparam logic [31:0] CTRL_RESET = 32'h00000001;
  localparam logic [31:0] THRESHOLD_RESET = 32'h00000800;
  localparam logic [31:0] LOOP_GAINS_RESET = 32'h040e0901;
  localparam logic [31:0] SEARCH_SPAN_RESET = 32'h00000400;

  localparam logic [31:0] STATUS_RUNNING = 32'h1;
  localparam logic [31:0] STATUS_PHASE_SLIP = 32'h2;
  localparam logic [31:0] STATUS_CONFIG_BUSY = 32'h4;

  // ports
  logic clk_fast;
  logic div_sync;
  logic rst_n;
  logic smp_valid;
  logic [15:0] smp_data;
  logic smp_ready;
  logic sym_valid;
  logic [15:0] sym_data;
  logic sym_first;
  logic sym_last;
  logic sym_ready;
  logic pclk;
  logic presetn;
  logic [11:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  larache_rx dut (
    .clk_fast(clk_fast),
    .div_sync(div_sync),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .smp_ready(smp_ready),
    .sym_valid(sym_valid),
    .sym_data(sym_data),
    .sym_first(sym_first),
    .sym_last(sym_last),
    .sym_ready(sym_ready),
    .pclk(pclk),
    .presetn(presetn),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case data, bit above the word marks a line the file did not fill
  logic [16:0] sample_mem [MAX_SAMPLES];
  logic [20:0] symbol_mem [MAX_SYMBOLS];
  logic [32:0] config_mem [12];
  logic [32:0] gate_mem [MAX_BLOCKS];
  logic [32:0] clear_mem [7];

  string test_name;
  string case_dir;
  int seed;
  real period_ns;
  real half_fast;
  real half_pclk;

  logic [31:0] cfg_threshold;
  logic [31:0] cfg_loop_gains;
  logic [31:0] cfg_search_span;
  int sample_count;
  int symbol_count;
  int block_count;
  int case_packets;
  logic [15:0] expect_counter [6];
  int case_span;
  int search_fast;
  int case_budget;
  int case_slots;
  int clear_after_packet;
  bit clear_done;
  logic [15:0] clear_counter [6];

  // failures
  int failures;
  int failure_limit;
  int mismatches;
  longint watchdog_limit;

  // bench copy of the divider phase
  int phase_count;
  bit phase_known;
  bit sym_edge_last;
  longint fast_cycle;
  longint sym_edges;
  int sync_request;
  int slip_pulses;
  longint sync_edge;
  realtime fast_edge_time;
  realtime fast_period;

  // reset tracking
  int edges_in_reset;
  int edges_since_release;
  int reset_events;
  bit checks_on;
  int samples_since_reset;

  // sample source
  bit source_on;
  bit source_wrap;
  bit source_flush;
  bit source_restart;
  bit gate_on;
  int pace_mode;
  int pace_interval;
  bit pace_check;
  int pace_gap;
  int edges_since_accept;
  int sample_index;
  int sample_limit;
  int samples_lost;
  bit take_sample_last;
  longint block_done [MAX_BLOCKS];
  int blocked_run;
  int blocked_run_max;

  // symbol sink
  int ready_mode;
  bit sink_flush;
  bit exact;
  int symbol_index;
  int packet_symbol;
  int packets_done;
  int packets_total;
  int packets_cut;
  bit held_symbol;
  logic [17:0] held_word;
  int held_reset_events;
  longint first_cycle [MAX_PACKETS];
  int first_moves [MAX_PACKETS];

  // output watch
  logic last_smp_ready;
  logic last_sym_valid;
  logic [17:0] last_sym_word;

  // counters polled over APB
  int moves_seen;
  longint move_seen_cycle [MAX_BLOCKS + 2];
  logic [31:0] counter_value [6];
  logic [31:0] behind_busy;

  // counter clears seen on APB, for the PHASE_SLIP rule
  bit clear_pending;
  bit clear_confirmed;
  bit slip_since_clear;
  int clear_checks;

  int unsigned random_state;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % unsigned'(high - low + 1));
  endfunction

  task automatic finish_bench();
    $display("packets %0d, cut %0d, realigning div_sync pulses %0d, clk_fast cycles %0d", packets_total, packets_cut,
             slip_pulses, fast_cycle);
    $display("STATUS reads checked for PHASE_SLIP after a clear: %0d", clear_checks);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures, %0d symbol mismatches", failures, mismatches);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL at %0t cycle %0d: %s", $time, fast_cycle, message);
    if (failures >= failure_limit) begin
      finish_bench();
    end
  endtask

  task automatic note(input string message);
    $display("note at %0t cycle %0d: %s", $time, fast_cycle, message);
  endtask

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 10.1725;
    end
    half_fast = period_ns / 2.0;
    clk_fast = 0;
    forever begin
      #(half_fast) clk_fast = 1;
      #(half_fast) clk_fast = 0;
    end
  end

  // pclk is offset so that its edges wander against clk_fast
  initial begin
    pclk = 0;
    #3.3;
    forever begin
      #(half_pclk) pclk = ~pclk;
    end
  end

  always @(posedge clk_fast) begin
    fast_cycle <= fast_cycle + 1;
    fast_period <= $realtime - fast_edge_time;
    fast_edge_time <= $realtime;
    sym_edge_last <= phase_known && !div_sync && phase_count == 3;
    if (div_sync) begin
      phase_count <= 1;
      phase_known <= 1;
    end else begin
      phase_count <= (phase_count + 1) % 4;
    end
  end

  always @(posedge clk_fast) begin
    if (fast_cycle > watchdog_limit) begin
      fail($sformatf("watchdog: test %s not finished after %0d clk_fast cycles", test_name, watchdog_limit));
      finish_bench();
    end
  end

  // port activity happens at falling clk_fast edges: outputs are sampled before a clk_sym edge and
  // inputs change after one
  always @(negedge clk_fast) begin
    port_step();
  end

  task automatic port_step();
    bit next_sym_edge;
    if (sym_edge_last) begin
      sym_edges++;
      if (!rst_n) begin
        edges_in_reset++;
      end else begin
        edges_since_release++;
      end
    end
    watch_outputs();
    if (sym_edge_last) begin
      after_edge();
    end
    div_sync = 0;
    if (sync_request == 4 || (phase_known && sync_request == phase_count)) begin
      div_sync = 1;
      if (phase_known && phase_count != 0) begin
        slip_pulses++;
      end
      sync_request = -1;
    end
    if (sync_edge >= 0 && fast_cycle + 1 == sync_edge) begin
      div_sync = 1;
      if (phase_known && phase_count != 0) begin
        slip_pulses++;
      end
      sync_edge = -1;
    end
    next_sym_edge = phase_known && !div_sync && phase_count == 3;
    if (next_sym_edge) begin
      before_edge();
    end
  endtask

  task automatic watch_outputs();
    logic [17:0] word;
    word = {sym_first, sym_last, sym_data};
    if (checks_on && !sym_edge_last) begin
      if (smp_ready !== last_smp_ready) begin
        fail("smp_ready changed away from a clk_sym edge");
      end
      if (sym_valid !== last_sym_valid) begin
        fail("sym_valid changed away from a clk_sym edge");
      end
      if (word !== last_sym_word) begin
        fail("sym_data, sym_first or sym_last changed away from a clk_sym edge");
      end
    end
    last_smp_ready = smp_ready;
    last_sym_valid = sym_valid;
    last_sym_word = word;
  endtask

  task automatic before_edge();
    bit take_sample;
    bit take_symbol;

    if (!checks_on && phase_known && !rst_n && edges_in_reset >= 3) begin
      checks_on = 1;
    end

    // reset rules
    if (checks_on) begin
      if (!rst_n && edges_in_reset >= 2 && (smp_ready !== 1'b0 || sym_valid !== 1'b0)) begin
        fail("smp_ready or sym_valid high from the second clk_sym edge of rst_n");
      end
      if (rst_n && edges_since_release <= 2 && smp_ready === 1'b1) begin
        fail("smp_ready high within two clk_sym edges of the rst_n release");
      end
      if (rst_n && sym_valid === 1'b1 && samples_since_reset < 5 * BLOCK) begin
        fail($sformatf("sym_valid after only %0d samples since rst_n", samples_since_reset));
      end
      if (smp_ready === 1'bx || sym_valid === 1'bx) begin
        fail("smp_ready or sym_valid unknown");
      end
    end

    // a waiting symbol keeps its value until it is taken, unless rst_n drops it
    if (checks_on && held_symbol && held_reset_events == reset_events && rst_n) begin
      if (sym_valid !== 1'b1) begin
        fail("sym_valid fell before its transfer");
      end else if ({sym_first, sym_last, sym_data} !== held_word) begin
        fail("symbol changed while it waited for sym_ready");
      end
    end

    take_sample = smp_valid === 1'b1 && smp_ready === 1'b1;
    take_symbol = sym_valid === 1'b1 && sym_ready === 1'b1;

    if (smp_valid === 1'b1 && smp_ready !== 1'b1) begin
      blocked_run++;
      if (blocked_run > blocked_run_max) begin
        blocked_run_max = blocked_run;
      end
      if (pace_check && rst_n && checks_on) begin
        fail("smp_ready held back a sample at the paced rate");
      end
    end else begin
      blocked_run = 0;
    end

    if (take_sample) begin
      accept_sample();
    end
    if (take_symbol) begin
      accept_symbol();
    end
    take_sample_last = take_sample;

    held_symbol = sym_valid === 1'b1 && !take_symbol;
    held_word = {sym_first, sym_last, sym_data};
    held_reset_events = reset_events;

    // after rst_n the bench replays the case from its first sample
    if (source_flush && edges_in_reset >= 2 && smp_ready === 1'b0) begin
      source_flush = 0;
      source_restart = 1;
      sample_index = 0;
    end
    if (sink_flush && edges_in_reset >= 2 && sym_valid === 1'b0) begin
      sink_flush = 0;
      if (packet_symbol != 0) begin
        packets_cut++;
      end
      packet_symbol = 0;
      symbol_index = 0;
      packets_done = 0;
    end
  endtask

  task automatic accept_sample();
    if (source_flush) begin
      samples_lost++;
      return;
    end
    if (rst_n) begin
      samples_since_reset++;
    end
    sample_index++;
    edges_since_accept = 0;
    if (!source_wrap && sample_index % BLOCK == 0 && sample_index / BLOCK <= MAX_BLOCKS) begin
      block_done[sample_index / BLOCK - 1] = fast_cycle + 1;
    end
  endtask

  task automatic accept_symbol();
    logic [17:0] word;
    word = {sym_first, sym_last, sym_data};
    if (^word === 1'bx) begin
      fail("symbol with unknown bits");
    end
    if (packet_symbol == 0 && sym_first !== 1'b1) begin
      fail($sformatf("packet %0d starts without sym_first", packets_total));
    end
    if (packet_symbol != 0 && sym_first === 1'b1) begin
      fail($sformatf("sym_first on symbol %0d of packet %0d", packet_symbol, packets_total));
    end
    if ((packet_symbol == PACKET - 1) != (sym_last === 1'b1)) begin
      fail($sformatf("sym_last %0b on symbol %0d of packet %0d", sym_last, packet_symbol, packets_total));
    end
    if (packet_symbol == 0 && packets_total < MAX_PACKETS) begin
      first_cycle[packets_total] = fast_cycle + 1;
      first_moves[packets_total] = moves_seen;
    end
    if (exact) begin
      if (symbol_index >= symbol_count) begin
        mismatches++;
        if (mismatches <= 8) begin
          fail($sformatf("symbol %0d beyond the %0d expected: 0x%05x", symbol_index, symbol_count, word));
        end
      end else if (word !== symbol_mem[symbol_index][17:0]) begin
        mismatches++;
        if (mismatches <= 8) begin
          fail($sformatf("symbol %0d (packet %0d, symbol %0d): got 0x%05x, expected 0x%05x",
                         symbol_index, symbol_index / PACKET, symbol_index % PACKET, word,
                         symbol_mem[symbol_index][17:0]));
        end
      end
    end
    symbol_index++;
    packet_symbol++;
    if (packet_symbol == PACKET) begin
      packet_symbol = 0;
      packets_done++;
      packets_total++;
    end
  endtask

  task automatic after_edge();
    bit offer;
    int block;

    // sample source
    edges_since_accept++;
    if (source_restart) begin
      source_restart = 0;
      smp_valid = 0;
    end
    if (!(smp_valid === 1'b1 && !take_sample_last)) begin
      offer = source_on && !source_flush && sample_index < sample_limit;
      if (offer && pace_mode == 1) begin
        if (pace_gap > 0) begin
          pace_gap--;
          offer = 0;
        end else if (random_range(0, 99) < 6) begin
          pace_gap = random_range(0, 30);
          offer = 0;
        end
      end
      if (offer && pace_mode == 2 && edges_since_accept < pace_interval) begin
        offer = 0;
      end
      block = sample_index / BLOCK;
      if (offer && gate_on && sample_index % BLOCK == BLOCK - 1 && block < MAX_BLOCKS) begin
        if (packets_done < int'(gate_mem[block][31:0])) begin
          offer = 0;
        end
      end
      smp_valid = offer;
      if (offer) begin
        smp_data = sample_mem[sample_count > 0 ? sample_index % sample_count : 0][15:0];
      end
    end

    // symbol sink
    case (ready_mode)
      0: sym_ready = 1;
      1: sym_ready = random_range(0, 99) < 70;
      default: sym_ready = 0;
    endcase
  endtask

  // waits
  task automatic wait_fast(input int cycles);
    longint target;
    target = fast_cycle + cycles;
    while (fast_cycle < target) begin
      @(negedge clk_fast);
    end
  endtask

  task automatic wait_sym_edges(input int count);
    longint target;
    target = sym_edges + longint'(count);
    while (sym_edges < target) begin
      @(negedge clk_fast);
    end
  endtask

  task automatic wait_fast_phase(input int phase);
    @(negedge clk_fast);
    while (phase_count != phase) begin
      @(negedge clk_fast);
    end
  endtask

  // APB master: setup at a falling pclk edge, sampling 2 ns before the rising edge
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit answered);
    int waits;
    @(negedge pclk);
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = wdata;
    apb_psel = 1;
    apb_penable = 0;
    @(negedge pclk);
    apb_penable = 1;
    answered = 0;
    error = 0;
    rdata = 0;
    waits = 0;
    forever begin
      #8;
      if (!presetn) begin
        break;
      end
      if (apb_pready === 1'b1) begin
        answered = 1;
        rdata = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waits++;
      if (waits > 8) begin
        fail($sformatf("no apb_pready for address 0x%03x", address));
        break;
      end
      @(negedge pclk);
    end
    if (answered && waits > 0) begin
      fail($sformatf("apb_pready late by %0d cycles at address 0x%03x", waits, address));
    end
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  // two writes back to back, the second setup phase in the cycle after the first access
  task automatic apb_write_pair(input logic [11:0] address, input logic [31:0] first, input logic [31:0] second);
    @(negedge pclk);
    apb_paddr = address;
    apb_pwrite = 1;
    apb_pwdata = first;
    apb_psel = 1;
    apb_penable = 0;
    @(negedge pclk);
    apb_penable = 1;
    #8;
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
      fail($sformatf("first write of a pair to 0x%03x not answered at once", address));
    end
    @(negedge pclk);
    apb_pwdata = second;
    apb_penable = 0;
    @(negedge pclk);
    apb_penable = 1;
    #8;
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
      fail($sformatf("second write of a pair to 0x%03x not answered at once", address));
    end
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bit answered;
    apb_access(1, address, data, rdata, error, answered);
    if (answered && error) begin
      fail($sformatf("apb_pslverr on a write to 0x%03x", address));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit answered;
    apb_access(0, address, 0, data, error, answered);
    if (answered && error) begin
      fail($sformatf("apb_pslverr on a read of 0x%03x", address));
    end
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register 0x%03x reads 0x%08x, expected 0x%08x under mask 0x%08x", address, data, expected, mask));
    end
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] data;
    bit error;
    bit answered;
    apb_access(write, address, wdata, data, error, answered);
    if (!answered || !error) begin
      fail($sformatf("no apb_pslverr at unmapped address 0x%03x", address));
    end
    if (!write && data !== 0) begin
      fail($sformatf("unmapped address 0x%03x reads 0x%08x", address, data));
    end
  endtask

  // poll a register until it matches, or fail after the given clk_fast cycles
  task automatic apb_poll(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                          input longint cycles, input string what);
    logic [31:0] data;
    longint deadline;
    deadline = fast_cycle + cycles;
    forever begin
      apb_read(address, data);
      if ((data & mask) === (expected & mask)) begin
        break;
      end
      if (fast_cycle > deadline) begin
        fail($sformatf("%s: register 0x%03x reads 0x%08x, expected 0x%08x under mask 0x%08x",
                       what, address, data, expected, mask));
        break;
      end
    end
  endtask

  task automatic read_counters();
    logic [31:0] data;
    for (int i = 0; i < 6; i++) begin
      apb_read(ADDR_PKT_COUNT + 12'(4 * i), data);
      counter_value[i] = data;
      if (data[31:16] !== 0) begin
        fail($sformatf("counter 0x%03x has upper bits set: 0x%08x", ADDR_PKT_COUNT + 12'(4 * i), data));
      end
    end
    note_moves(counter_value[5]);
  endtask

  task automatic note_moves(input logic [31:0] value);
    while (moves_seen < int'(value[15:0]) && moves_seen < MAX_BLOCKS + 1) begin
      moves_seen++;
      move_seen_cycle[moves_seen] = fast_cycle;
    end
  endtask

  task automatic poll_moves();
    logic [31:0] data;
    apb_read(ADDR_MOVE_COUNT, data);
    note_moves(data);
  endtask

  function automatic string counter_name(input int index);
    case (index)
      0: return "PKT_COUNT";
      1: return "CAND_COUNT";
      2: return "CAND_LOST";
      3: return "CAND_DROPPED";
      4: return "DUP_COUNT";
      default: return "MOVE_COUNT";
    endcase
  endfunction

  // the case's counters are those of the idle receiver, so they are compared once no counter has moved for longer
  // than a whole search and two slots; the snapshot lag is far shorter
  task automatic check_case_counters(input int cycles);
    longint deadline;
    longint stable_since;
    logic [15:0] last_value [6];
    bit changed;
    deadline = fast_cycle + cycles;
    read_counters();
    for (int i = 0; i < 6; i++) begin
      last_value[i] = counter_value[i][15:0];
    end
    stable_since = fast_cycle;
    while (fast_cycle - stable_since < search_fast + 2 * SLOT_FAST) begin
      wait_fast(1000);
      read_counters();
      changed = 0;
      for (int i = 0; i < 6; i++) begin
        if (counter_value[i][15:0] !== last_value[i]) begin
          changed = 1;
        end
        last_value[i] = counter_value[i][15:0];
      end
      if (changed) begin
        stable_since = fast_cycle;
      end
      if (fast_cycle > deadline) begin
        fail("counters still changing at the end of the case");
        break;
      end
    end
    for (int i = 0; i < 6; i++) begin
      if (last_value[i] !== expect_counter[i]) begin
        fail($sformatf("%s is %0d, expected %0d", counter_name(i), last_value[i], expect_counter[i]));
      end
    end
  endtask

  // resets
  task automatic assert_rst_n();
    rst_n = 0;
    edges_in_reset = 0;
    reset_events++;
    source_flush = 1;
    sink_flush = 1;
    samples_since_reset = 0;
  endtask

  task automatic release_rst_n();
    rst_n = 1;
    edges_since_release = 0;
  endtask

  // rst_n for the given clk_fast periods, starting in the given phase (-1 for any); no div_sync follows
  task automatic pulse_rst_n(input int periods, input int phase);
    if (phase >= 0) begin
      wait_fast_phase(phase);
    end else begin
      @(negedge clk_fast);
    end
    #1;
    assert_rst_n();
    wait_fast(periods);
    #1;
    release_rst_n();
  endtask

  // presetn release with an access set up in the same pclk cycle. apb_pready rises at the second pclk edge after the
  // release, so the access waits one cycle, or two where the synchronizer takes one more.
  task automatic presetn_release_with_read(input logic [11:0] address, input logic [31:0] expected);
    int waits;
    bit answered;
    @(negedge pclk);
    #(random_range(0, 7));
    presetn = 1;
    apb_paddr = address;
    apb_pwrite = 0;
    apb_psel = 1;
    apb_penable = 0;
    @(negedge pclk);
    apb_penable = 1;
    answered = 0;
    waits = 0;
    forever begin
      #8;
      if (apb_pready === 1'b1) begin
        answered = 1;
        break;
      end
      if (waits == 3) begin
        break;
      end
      waits++;
      @(negedge pclk);
    end
    if (!answered) begin
      fail("no apb_pready within three wait states for the first access after presetn");
    end else if (waits < 1 || waits > 2) begin
      fail($sformatf("first access after presetn answered after %0d wait states, expected one or two", waits));
    end else if (apb_prdata !== expected || apb_pslverr !== 1'b0) begin
      fail($sformatf("first access after presetn read 0x%08x with pslverr %b, expected 0x%08x", apb_prdata,
                     apb_pslverr, expected));
    end
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  // an access whose access phase meets the fall of presetn gets no response
  task automatic presetn_during_access(input int periods);
    @(negedge pclk);
    apb_paddr = ADDR_ID;
    apb_pwrite = 0;
    apb_psel = 1;
    apb_penable = 0;
    @(negedge pclk);
    apb_penable = 1;
    #2;
    presetn = 0;
    #6;
    if (apb_pready !== 1'b0) begin
      fail("apb_pready high for an access cut by presetn");
    end
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
    repeat (periods) @(negedge pclk);
  endtask

  // a write whose access phase meets the fall of presetn is given up while apb_pready is low
  task automatic presetn_during_write(input int periods, input logic [11:0] address, input logic [31:0] data);
    @(negedge pclk);
    apb_paddr = address;
    apb_pwrite = 1;
    apb_pwdata = data;
    apb_psel = 1;
    apb_penable = 0;
    @(negedge pclk);
    apb_penable = 1;
    #2;
    presetn = 0;
    #6;
    if (apb_pready !== 1'b0) begin
      fail("apb_pready high for a write cut by presetn");
    end
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
    repeat (periods) @(negedge pclk);
  endtask

  // a CTRL write of 0x3 started in presetn and held through its release, answered after one or two wait states
  task automatic presetn_held_clear();
    int waits;
    bit answered;
    @(negedge pclk);
    presetn = 0;
    apb_paddr = ADDR_CTRL;
    apb_pwrite = 1;
    apb_pwdata = 32'h3;
    apb_psel = 1;
    apb_penable = 0;
    @(negedge pclk);
    apb_penable = 1;
    repeat (3) @(negedge pclk);
    #(random_range(0, 7));
    presetn = 1;
    answered = 0;
    waits = 0;
    forever begin
      @(negedge pclk);
      #8;
      if (apb_pready === 1'b1) begin
        answered = 1;
        break;
      end
      if (waits == 3) begin
        break;
      end
      waits++;
    end
    if (!answered) begin
      fail("no apb_pready within three wait states for a write held through presetn");
    end else if (waits < 1 || waits > 2 || apb_pslverr !== 1'b0) begin
      fail($sformatf("write held through presetn answered after %0d wait states with pslverr %b", waits, apb_pslverr));
    end
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
    check_reset_config();
    wait_busy_low(5, 200, "clear held through presetn");
    expect_cleared(5, "clear held through presetn");
  endtask

  // A read whose access phase meets the fall of presetn, held by the master until apb_pready, with presetn low for 10
  // to 110 pclk cycles. With with_rst_n, rst_n falls one to four clk_fast periods before presetn and rises before it,
  // so the receiver is still clearing its ring when the read is answered.
  task automatic presetn_held_read(input logic [11:0] address, input logic [31:0] expected, input bit with_rst_n);
    realtime start;
    realtime reset_fall;
    int periods;
    int reset_periods;
    int waits;
    bit answered;

    @(negedge pclk);
    start = $realtime;
    reset_fall = start + 42.0 - real'(random_range(1, 4)) * period_ns;
    periods = random_range(10, 110);
    reset_periods = random_range(16, int'((42.0 + 20.0 * periods - (reset_fall - start)) / period_ns) - 2);
    fork
      begin
        if (with_rst_n) begin
          #(reset_fall - $realtime);
          assert_rst_n();
          wait_fast(reset_periods);
          #1;
          release_rst_n();
        end
      end
      begin
        @(negedge pclk);
        apb_paddr = address;
        apb_pwrite = 0;
        apb_psel = 1;
        apb_penable = 0;
        @(negedge pclk);
        apb_penable = 1;
        #2;
        presetn = 0;
        #6;
        if (apb_pready !== 1'b0) begin
          fail($sformatf("apb_pready high for a read of 0x%03x held through presetn", address));
        end
        repeat (periods) @(negedge pclk);
        #(random_range(0, 7));
        if (with_rst_n && !rst_n) begin
          fail("rst_n still low at the release of presetn");
        end
        presetn = 1;
      end
    join

    answered = 0;
    waits = 0;
    forever begin
      @(negedge pclk);
      #8;
      if (apb_pready === 1'b1) begin
        answered = 1;
        break;
      end
      if (waits == 3) begin
        break;
      end
      waits++;
    end
    if (!answered) begin
      fail($sformatf("no apb_pready within three wait states for a read of 0x%03x held through presetn", address));
    end else if (waits < 1 || waits > 2 || apb_pslverr !== 1'b0) begin
      fail($sformatf("read of 0x%03x held through presetn answered after %0d wait states with pslverr %b", address,
                     waits, apb_pslverr));
    end else if (apb_prdata !== expected) begin
      fail($sformatf("read of 0x%03x held through presetn returned 0x%08x, expected 0x%08x", address, apb_prdata,
                     expected));
    end
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  // presetn clears the response at once, not at a pclk edge
  always @(negedge presetn) begin
    #0.5;
    if (!presetn && (apb_pready !== 1'b0 || apb_prdata !== 32'h0)) begin
      fail("apb_pready or apb_prdata not zero just after presetn fell");
    end
  end

  always @(negedge pclk) begin
    #8;
    if (!presetn && checks_on) begin
      if (apb_pready !== 1'b0 || apb_prdata !== 32'h0) begin
        fail("apb_pready or apb_prdata not zero while presetn is low");
      end
    end
  end

  // PHASE_SLIP after every clear. The take edge T of a clear cannot be seen at the ports, but it comes after the
  // write, so a realignment before the write is one before T + 1. Once CONFIG_BUSY reads low after a clear with no
  // realignment since its write, every STATUS read must show PHASE_SLIP 0 until the next realignment. presetn may drop
  // a clear that has not been seen through, so it ends the wait for one.
  always @(posedge clk_fast) begin
    if (div_sync === 1'b1 && (!phase_known || phase_count != 0)) begin
      slip_since_clear = 1;
      clear_confirmed = 0;
    end
  end

  always @(negedge pclk) begin
    #8;
    if (!presetn) begin
      clear_pending = 0;
    end else if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1) begin
      if (apb_pwrite === 1'b1 && apb_paddr[11:2] == ADDR_CTRL[11:2] && apb_pwdata[1] === 1'b1) begin
        clear_pending = 1;
        slip_since_clear = 0;
      end
      if (apb_pwrite === 1'b0 && apb_paddr[11:2] == ADDR_STATUS[11:2] && apb_prdata[2] === 1'b0) begin
        if (clear_pending) begin
          clear_pending = 0;
          clear_confirmed = !slip_since_clear;
        end
        if (clear_confirmed) begin
          clear_checks++;
          if (apb_prdata[1] !== 1'b0) begin
            fail($sformatf("STATUS reads 0x%08x after a clear with CONFIG_BUSY low and no realignment since the clear",
                           apb_prdata));
          end
        end
      end
    end
  end

  // case files
  task automatic load_case_plusarg(input string name);
    string dir;
    if (!$value$plusargs({name, "=%s"}, dir)) begin
      fail($sformatf("no +%s given for test %s", name, test_name));
      finish_bench();
    end
    load_case(dir);
  endtask

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot read %s", path));
      finish_bench();
    end
    $fclose(handle);
  endtask

  task automatic load_case(input string dir);
    for (int i = 0; i < MAX_SAMPLES; i++) begin
      sample_mem[i] = 17'h10000;
    end
    for (int i = 0; i < MAX_SYMBOLS; i++) begin
      symbol_mem[i] = 21'h100000;
    end
    for (int i = 0; i < 12; i++) begin
      config_mem[i] = 33'h100000000;
    end
    for (int i = 0; i < MAX_BLOCKS; i++) begin
      gate_mem[i] = 33'h100000000;
    end
    case_dir = dir;
    require_file({dir, "/config.hex"});
    require_file({dir, "/samples.hex"});
    require_file({dir, "/symbols.hex"});
    require_file({dir, "/gate.hex"});
    $readmemh({case_dir, "/config.hex"}, config_mem);
    for (int i = 0; i < 12; i++) begin
      if (config_mem[i][32]) begin
        fail($sformatf("%s/config.hex has fewer than 12 lines", case_dir));
        finish_bench();
      end
    end
    cfg_threshold = config_mem[0][31:0];
    cfg_loop_gains = config_mem[1][31:0];
    cfg_search_span = config_mem[2][31:0];
    sample_count = int'(config_mem[3][31:0]);
    symbol_count = int'(config_mem[4][31:0]);
    for (int i = 0; i < 6; i++) begin
      expect_counter[i] = config_mem[5 + i][15:0];
    end
    block_count = int'(config_mem[11][31:0]);
    case_packets = symbol_count / PACKET;
    // every DUP_COUNT event can be a dropped packet, which holds its slot to the end
    case_slots = case_packets + int'(expect_counter[4]);
    if (sample_count <= 0 || sample_count >= MAX_SAMPLES || symbol_count < 0 || symbol_count >= MAX_SYMBOLS
        || block_count <= 0 || block_count > MAX_BLOCKS || symbol_count % PACKET != 0) begin
      fail($sformatf("%s: counts out of range (samples %0d, symbols %0d, blocks %0d)", case_dir, sample_count,
                     symbol_count, block_count));
      finish_bench();
    end
    $readmemh({case_dir, "/samples.hex"}, sample_mem);
    if (symbol_count > 0) begin
      $readmemh({case_dir, "/symbols.hex"}, symbol_mem);
    end
    $readmemh({case_dir, "/gate.hex"}, gate_mem);
    load_clear(dir);
    if (sample_mem[sample_count - 1][16] || !sample_mem[sample_count][16]) begin
      fail($sformatf("%s/samples.hex does not hold %0d lines", case_dir, sample_count));
    end
    if ((symbol_count > 0 && symbol_mem[symbol_count - 1][20]) || !symbol_mem[symbol_count][20]) begin
      fail($sformatf("%s/symbols.hex does not hold %0d lines", case_dir, symbol_count));
    end
    if (gate_mem[block_count - 1][32] || (block_count < MAX_BLOCKS && !gate_mem[block_count][32])) begin
      fail($sformatf("%s/gate.hex does not hold %0d lines", case_dir, block_count));
    end

    case_span = (cfg_search_span[10:0] == 0 || cfg_search_span[10:0] > 1024) ? 1024 : int'(cfg_search_span[10:0]);
    // three sweeps cover 3 lanes, which bounds the 4-lane schedule
    search_fast = 3 * (case_span + 2) * 160 + 2048;
    case_budget = block_count * (4 * BLOCK + search_fast) + (case_slots + 2) * 2 * SLOT_FAST + 200000;
    note($sformatf("case %s: %0d samples, %0d blocks, %0d symbols, span %0d, threshold 0x%0x, gains 0x%08x",
                   case_dir, sample_count, block_count, symbol_count, case_span, cfg_threshold, cfg_loop_gains));
  endtask

  // a case folder may hold clear.hex: the packet after whose last symbol the counters are cleared, and the
  // counters at the end of the case with that clear
  task automatic load_clear(input string dir);
    int handle;
    clear_after_packet = -1;
    clear_done = 0;
    handle = $fopen({dir, "/clear.hex"}, "r");
    if (handle == 0) begin
      return;
    end
    $fclose(handle);
    for (int i = 0; i < 7; i++) begin
      clear_mem[i] = 33'h100000000;
    end
    $readmemh({dir, "/clear.hex"}, clear_mem);
    if (clear_mem[6][32]) begin
      fail($sformatf("%s/clear.hex has fewer than 7 lines", dir));
      finish_bench();
    end
    clear_after_packet = int'(clear_mem[0][31:0]);
    for (int i = 0; i < 6; i++) begin
      clear_counter[i] = clear_mem[1 + i][15:0];
    end
    note($sformatf("case %s: counters cleared after packet %0d", dir, clear_after_packet));
  endtask

  task automatic program_case_config();
    apb_write(ADDR_THRESHOLD, cfg_threshold);
    apb_write(ADDR_LOOP_GAINS, cfg_loop_gains);
    apb_write(ADDR_SEARCH_SPAN, cfg_search_span);
    apb_write(ADDR_CTRL, 32'h1);
  endtask

  task automatic check_case_config();
    apb_check(ADDR_CTRL, 32'h1, 32'hffffffff);
    apb_check(ADDR_THRESHOLD, cfg_threshold & 32'hffff, 32'hffffffff);
    apb_check(ADDR_LOOP_GAINS, cfg_loop_gains & 32'h0f0f0f0f, 32'hffffffff);
    apb_check(ADDR_SEARCH_SPAN, cfg_search_span & 32'h7ff, 32'hffffffff);
  endtask

  task automatic check_reset_config();
    apb_check(ADDR_CTRL, CTRL_RESET, 32'hffffffff);
    apb_check(ADDR_THRESHOLD, THRESHOLD_RESET, 32'hffffffff);
    apb_check(ADDR_LOOP_GAINS, LOOP_GAINS_RESET, 32'hffffffff);
    apb_check(ADDR_SEARCH_SPAN, SEARCH_SPAN_RESET, 32'hffffffff);
  endtask

  task automatic wait_running(input string what);
    apb_poll(ADDR_STATUS, STATUS_RUNNING, STATUS_RUNNING | STATUS_CONFIG_BUSY, 200000, what);
  endtask

  // power-up: both resets low, one div_sync in reset, then presetn, configuration and rst_n
  task automatic power_up(input bit with_case);
    wait_fast(18);
    sync_request = 4;
    wait_fast(4);
    if (!phase_known) begin
      fail("div_sync pulse not seen");
    end
    repeat (3) @(negedge pclk);
    presetn_release_with_read(ADDR_ID, ID_VALUE);
    if (with_case) begin
      program_case_config();
    end
    wait_fast(40);
    @(negedge clk_fast);
    #1;
    release_rst_n();
    wait_running("receiver not running after power-up");
  endtask

  task automatic start_source(input int limit, input bit wrap, input bit gated);
    sample_limit = limit;
    source_wrap = wrap;
    gate_on = gated;
    source_on = 1;
  endtask

  task automatic start_replay();
    sample_index = 0;
    symbol_index = 0;
    packet_symbol = 0;
    packets_done = 0;
    source_restart = 1;
  endtask

  // full case with its exact symbols and counters
  task automatic run_exact_case(input bit poll);
    longint deadline;
    deadline = fast_cycle + case_budget;
    exact = 1;
    start_source(sample_count, 0, 1);
    while (sample_index < sample_count || symbol_index < symbol_count || (clear_after_packet >= 0 && !clear_done)) begin
      if (poll) begin
        poll_moves();
      end else begin
        wait_fast(64);
      end
      if (clear_after_packet >= 0 && !clear_done && packets_done > clear_after_packet) begin
        clear_between_slots();
      end
      if (fast_cycle > deadline) begin
        if (clear_after_packet >= 0 && !clear_done) begin
          fail($sformatf("case %s: the clear was never written, %0d packets done", case_dir, packets_done));
        end
        fail($sformatf("case %s stalled: %0d of %0d samples taken, %0d of %0d symbols received", case_dir, sample_index,
                       sample_count, symbol_index, symbol_count));
        finish_bench();
      end
    end
    check_case_counters(3 * search_fast + (8 + case_slots) * SLOT_FAST + 20000);
    if (symbol_index != symbol_count) begin
      fail($sformatf("%0d symbols received, expected %0d", symbol_index, symbol_count));
    end
    note($sformatf("case %s: %0d packets, %0d symbol mismatches", case_dir, packets_done, mismatches));
  endtask

  task automatic check_status_clean();
    apb_check(ADDR_STATUS, STATUS_RUNNING, 32'hffffffff);
  endtask

  // throughput figures from what the ports and counters show
  task automatic report_figures();
    longint start;
    longint search_best;
    longint value;
    longint track_best;
    longint spacing;

    // search_cycles runs from a block's last sample to the snapshot that first shows the next move, which cannot start
    // before the search's last candidate write. A block that the bench gives ahead of the nominal rate waits for the
    // previous search, so its completion is then moved up to the earliest time at which that move could have started
    // behind one slot: the move's snapshot time less the move (512), the snapshot lag (200) and a slot (12,800). Both
    // make the figure an upper bound. Windows whose next move waited for its own block are left out.
    search_best = -1;
    for (int move = 4; move < block_count && move + 1 <= MAX_BLOCKS; move++) begin
      if (move_seen_cycle[move + 1] == 0 || move_seen_cycle[move] == 0 || block_done[move - 1] == 0) begin
        continue;
      end
      if (block_done[move] > move_seen_cycle[move + 1] - 2048) begin
        continue;
      end
      start = block_done[move - 1];
      if (start < move_seen_cycle[move] - 512 - 200 - SLOT_FAST) begin
        start = move_seen_cycle[move] - 512 - 200 - SLOT_FAST;
      end
      value = move_seen_cycle[move + 1] - start;
      note($sformatf("window %0d: %0d clk_fast cycles from block completion to the next move", move, value));
      if (value > search_best) begin
        search_best = value;
      end
    end
    if (search_best < 0) begin
      fail("no window gave a search_cycles figure");
    end else begin
      $display("FIGURE search_cycles %0d", search_best);
    end

    // track_cycles is the spacing of the first symbols of consecutive packets tracked in one window advance; slots run
    // back to back there, so the spacing is one packet's slot in clk_mem cycles
    track_best = -1;
    for (int packet = 0; packet + 1 < packets_total && packet + 1 < MAX_PACKETS; packet++) begin
      if (first_moves[packet] != first_moves[packet + 1] || first_moves[packet] == 0) begin
        continue;
      end
      spacing = (first_cycle[packet + 1] - first_cycle[packet]) / 2;
      if (spacing > track_best) begin
        track_best = spacing;
      end
    end
    if (track_best < 0) begin
      fail("no two packets in one window advance to give a track_cycles figure");
    end else begin
      $display("FIGURE track_cycles %0d", track_best);
    end
  endtask

  // a further case on the same power-up, from an rst_n that empties the receiver
  task automatic further_case(input string dir);
    source_on = 0;
    load_case(dir);
    watchdog_limit = fast_cycle + 2 * case_budget + 400000;
    program_case_config();
    wait_config_idle({"configuration of ", dir});
    pulse_rst_n(16, random_range(0, 3));
    wait_running({"receiver not running before ", dir});
    check_case_config();
    run_exact_case(0);
    check_status_clean();
  endtask

  // tests
  task automatic test_case();
    string further;

    load_case_plusarg("case");
    watchdog_limit = fast_cycle + 2 * case_budget + 400000;
    power_up(1);
    check_case_config();
    run_exact_case(0);
    check_status_clean();

    if ($value$plusargs("second_case=%s", further)) begin
      further_case(further);
    end
    if ($value$plusargs("third_case=%s", further)) begin
      further_case(further);
    end
  endtask

  task automatic test_workload();
    load_case_plusarg("case");
    watchdog_limit = fast_cycle + 2 * case_budget + 400000;
    power_up(1);
    run_exact_case(1);
    report_figures();
    check_status_clean();
  endtask

  task automatic wait_packets(input int count, input longint cycles, input string what);
    longint deadline;
    deadline = fast_cycle + cycles;
    while (packets_done < count) begin
      wait_fast(64);
      if (fast_cycle > deadline) begin
        fail($sformatf("%s: %0d of %0d packets after %0d cycles", what, packets_done, count, cycles));
        break;
      end
    end
  endtask

  task automatic wait_mid_packet(input longint cycles, input string what);
    longint deadline;
    deadline = fast_cycle + cycles;
    while (packet_symbol < 20 || packet_symbol > 60) begin
      @(negedge clk_fast);
      if (fast_cycle > deadline) begin
        fail($sformatf("%s: no packet in progress after %0d cycles", what, cycles));
        break;
      end
    end
  endtask

  task automatic wait_packet_symbol(input int count, input longint cycles, input string what);
    longint deadline;
    deadline = fast_cycle + cycles;
    while (packet_symbol != count) begin
      @(negedge clk_fast);
      if (fast_cycle > deadline) begin
        fail($sformatf("%s: symbol %0d of a packet not reached after %0d cycles", what, count, cycles));
        break;
      end
    end
  endtask

  task automatic wait_config_idle(input string what);
    apb_poll(ADDR_STATUS, 0, STATUS_CONFIG_BUSY, 100000, what);
  endtask

  // the search span the receiver holds shows as the time the sample port stays blocked behind a search
  task automatic expect_long_search(input string what);
    longint deadline;
    int limit;
    limit = int'(search_fast / 4) + SLOT_FAST / 4 + 512;
    blocked_run_max = 0;
    deadline = fast_cycle + 8 * BLOCK * 4 + 4 * search_fast + 2 * SLOT_FAST;
    while (blocked_run_max <= limit && fast_cycle < deadline) begin
      wait_fast(256);
    end
    if (blocked_run_max <= limit) begin
      fail($sformatf("%s: sample port never blocked beyond %0d clk_sym edges, so the search span stayed short", what,
                     limit));
    end
  endtask

  task automatic expect_short_searches(input longint cycles, input string what);
    longint deadline;
    int limit;
    limit = int'(search_fast / 4) + SLOT_FAST / 4 + 512;
    deadline = fast_cycle + cycles;
    while (blocked_run != 0 && fast_cycle < deadline) begin
      @(negedge clk_fast);
    end
    blocked_run_max = 0;
    while (fast_cycle < deadline) begin
      wait_fast(256);
    end
    if (blocked_run_max > limit) begin
      fail($sformatf("%s: sample port blocked for %0d clk_sym edges", what, blocked_run_max));
    end
  endtask

  task automatic test_resets();
    int cut_before;
    int cut_symbol;
    logic [31:0] data;
    longint first_packet_budget;

    load_case_plusarg("case");
    watchdog_limit = 40 * case_budget + 4000000;
    first_packet_budget = 6 * (4 * BLOCK + search_fast) + 4 * SLOT_FAST + 50000;
    power_up(1);
    exact = 1;
    start_source(sample_count, 0, 1);

    // rst_n alone in mid-packet for 16 to 24 clk_fast periods from any phase, with no div_sync after it. Three cuts
    // follow each other in the packets of successive replays, three symbols apart, with sym_ready high, toggling and
    // held low.
    cut_symbol = random_range(1, 60);
    for (int mode = 0; mode < 3; mode++) begin
      ready_mode = mode == 1 ? 1 : 0;
      wait_packet_symbol(cut_symbol + 3 * mode, first_packet_budget, "rst_n in mid-packet");
      if (mode == 2) begin
        ready_mode = 2;
        wait_sym_edges(random_range(1, 8));
      end
      cut_before = packets_cut;
      pulse_rst_n(random_range(16, 24), random_range(0, 3));
      wait_sym_edges(4);
      if (packets_cut != cut_before + 1) begin
        fail("the packet cut by rst_n was not seen to end");
      end
    end
    ready_mode = 0;
    wait_packets(case_packets < 1 ? case_packets : 1, first_packet_budget, "replay after rst_n in mid-packet");

    // rst_n alone during sampling: status in reset, then an access on both ports in the first cycle after it
    wait_fast(random_range(100, 4000));
    @(negedge clk_fast);
    #1;
    assert_rst_n();
    wait_fast(16);
    apb_poll(ADDR_STATUS, STATUS_CONFIG_BUSY, 32'hffffffff, 2000, "STATUS while rst_n is low");
    @(negedge pclk);
    #5;
    release_rst_n();
    apb_check(ADDR_THRESHOLD, cfg_threshold, 32'hffff);
    wait_packets(case_packets < 1 ? case_packets : 1, first_packet_budget, "replay after rst_n during sampling");

    // rst_n alone after an even and an odd number of configuration writes
    for (int writes = 2; writes <= 3; writes++) begin
      for (int i = 0; i < writes; i++) begin
        data = ((writes - 1 - i) % 2 == 0) ? cfg_search_span : SEARCH_SPAN_RESET;
        apb_write(ADDR_SEARCH_SPAN, data);
        wait_config_idle("configuration transfer");
      end
      wait_fast(random_range(100, 3000));
      pulse_rst_n(16, random_range(0, 3));
      check_case_config();
      wait_packets(case_packets < 2 ? case_packets : 2, first_packet_budget + 2 * SLOT_FAST,
                   $sformatf("replay after rst_n with %0d writes", writes));
    end

    // presetn alone after an even and an odd number of writes: the receiver must fall back to the reset values,
    // which shows as a full-span search blocking the sample port
    exact = 0;
    start_source(MAX_SAMPLES, 1, 0);
    for (int writes = 2; writes <= 3; writes++) begin
      for (int i = 0; i < writes; i++) begin
        data = ((writes - 1 - i) % 2 == 0) ? cfg_search_span : SEARCH_SPAN_RESET;
        apb_write(ADDR_SEARCH_SPAN, data);
        wait_config_idle("configuration transfer");
      end
      expect_short_searches(6 * 4 * BLOCK + 2 * search_fast, $sformatf("span after %0d writes", writes));
      presetn_during_access(3);
      presetn_release_with_read(ADDR_SEARCH_SPAN, SEARCH_SPAN_RESET);
      check_reset_config();
      expect_long_search($sformatf("presetn after %0d writes", writes));
      program_case_config();
      expect_short_searches(4 * 4 * BLOCK + 2 * search_fast + 2 * SLOT_FAST,
                            $sformatf("span written after presetn (%0d writes)", writes));
    end

    // minimum-length resets, alone and together, from each clk_fast phase within clk_sym
    for (int phase = 0; phase < 4; phase++) begin
      for (int kind = 0; kind < 3; kind++) begin
        wait_fast(random_range(50, 3000));
        reset_at_phase(kind, phase);
        recover_after_reset(kind);
      end
    end

    // and from each pclk cycle of a configuration transfer
    for (int delay = 0; delay < 12; delay++) begin
      for (int kind = 0; kind < 3; kind++) begin
        apb_write(ADDR_THRESHOLD, 32'(random_range(1, 65535)));
        repeat (delay) @(negedge pclk);
        reset_at_phase(kind, -1);
        recover_after_reset(kind);
      end
    end

    // a clean run of the whole case on the restored configuration
    program_case_config();
    wait_config_idle("restored configuration");
    pulse_rst_n(16, random_range(0, 3));
    exact = 1;
    start_source(sample_count, 0, 1);
    wait_sym_edges(8);
    run_exact_case(0);
    check_status_clean();
  endtask

  // kind 0: rst_n alone, 1: presetn alone, 2: both
  task automatic reset_at_phase(input int kind, input int phase);
    if (phase >= 0) begin
      wait_fast_phase(phase);
    end else begin
      @(negedge clk_fast);
    end
    #1;
    if (kind != 1) begin
      assert_rst_n();
    end
    if (kind != 0) begin
      presetn = 0;
    end
    fork
      begin
        if (kind != 1) begin
          wait_fast(16);
          #1;
          release_rst_n();
        end
      end
      begin
        if (kind != 0) begin
          repeat (3) @(negedge pclk);
          presetn_release_with_read(ADDR_ID, ID_VALUE);
        end
      end
    join
  endtask

  task automatic recover_after_reset(input int kind);
    wait_running("receiver not running after a reset");
    if (kind != 0) begin
      check_reset_config();
      apb_poll(ADDR_MOVE_COUNT, 0, 32'hffff0000, 2000, "counter snapshot after presetn");
    end
  endtask

  task automatic test_backpressure();
    longint deadline;
    int pace;
    int moves_at_stall;
    int packets_before;
    int dropped_before;

    load_case_plusarg("case");
    watchdog_limit = 4 * case_budget + 3000000;
    power_up(1);

    // random gaps and bursts on both ports keep the exact result
    pace_mode = 1;
    ready_mode = 1;
    run_exact_case(0);
    check_status_clean();

    // sym_ready low for a whole window advance, on a case whose low threshold gives a full bank every window; the
    // packets then depend on the bench's timing, so the port rules and counters are checked instead of the symbols
    exact = 0;
    ready_mode = 0;
    pace_mode = 0;
    source_on = 0;
    load_case_plusarg("stall_case");
    program_case_config();
    wait_config_idle("stall configuration");
    pulse_rst_n(16, random_range(0, 3));
    start_source(MAX_SAMPLES, 1, 0);
    wait_sym_edges(8);
    deadline = fast_cycle + 6 * (4 * BLOCK + search_fast) + 4 * SLOT_FAST + 50000;
    while (sym_valid !== 1'b1 && fast_cycle < deadline) begin
      @(negedge clk_fast);
    end
    if (sym_valid !== 1'b1) begin
      fail("no packet before the stall");
    end
    ready_mode = 2;

    // one sample every pace edges leaves the loop time for a move, a short search and one slot per block, as the
    // nominal 128 edges do at full span
    pace = int'((256 + 3 * (case_span + 2) * 80 + 6400 + 1000) / 2048) + 2;
    note($sformatf("stall with one sample every %0d clk_sym edges", pace));
    pace_interval = pace;
    pace_mode = 2;
    deadline = fast_cycle + 2 * search_fast + 2 * SLOT_FAST;
    while ((blocked_run != 0 || edges_since_accept > pace) && fast_cycle < deadline) begin
      @(negedge clk_fast);
    end
    pace_check = 1;
    read_counters();
    moves_at_stall = int'(counter_value[5][15:0]);
    dropped_before = int'(counter_value[3][15:0]);
    packets_before = packets_done;
    deadline = fast_cycle + 4 * pace * BLOCK * 4 + 100000;
    while (int'(counter_value[5][15:0]) < moves_at_stall + 3 && fast_cycle < deadline) begin
      read_counters();
      wait_fast(1000);
    end
    if (int'(counter_value[5][15:0]) < moves_at_stall + 3) begin
      fail("the window did not advance while sym_ready was low");
    end
    if (packets_done != packets_before) begin
      fail("packets completed while sym_ready was low");
    end
    if (int'(counter_value[3][15:0]) <= dropped_before) begin
      fail("CAND_DROPPED did not count the candidates left at the moves during the stall");
    end
    pace_check = 0;
    ready_mode = 1;
    pace_mode = 1;

    // the waiting packets and the later ones come out whole
    wait_packets(packets_before + 3, 3 * (4 * BLOCK + search_fast) + 6 * SLOT_FAST, "packets after the stall");
    drain_and_check();
  endtask

  // with ENABLE low no search or slot starts, so three more moves drop every candidate left; then every candidate
  // written is a packet, a duplicate or a drop, and every counted packet has left the symbol port
  task automatic drain_and_check();
    longint deadline;
    int moves;
    apb_write(ADDR_CTRL, 0);
    read_counters();
    moves = int'(counter_value[5][15:0]);
    source_on = 1;
    pace_mode = 0;
    apb_poll(ADDR_MOVE_COUNT, 32'(moves + 3), 32'hffffffff, 3 * 4 * BLOCK + 2 * search_fast + 2 * SLOT_FAST + 20000,
             "moves with ENABLE low");
    source_on = 0;
    deadline = fast_cycle + 2 * SLOT_FAST;
    forever begin
      wait_fast(2000);
      read_counters();
      if (int'(counter_value[0][15:0]) == packets_done && packet_symbol == 0 && sym_valid !== 1'b1) begin
        break;
      end
      if (fast_cycle > deadline) begin
        fail($sformatf("PKT_COUNT %0d, but %0d packets were received since rst_n", counter_value[0][15:0],
                       packets_done));
        break;
      end
    end
    if (counter_value[0][15:0] + counter_value[3][15:0] + counter_value[4][15:0] != counter_value[1][15:0]) begin
      fail($sformatf("CAND_COUNT %0d is not PKT_COUNT %0d + CAND_DROPPED %0d + DUP_COUNT %0d", counter_value[1][15:0],
                     counter_value[0][15:0], counter_value[3][15:0], counter_value[4][15:0]));
    end
    apb_write(ADDR_CTRL, 1);
  endtask

  task automatic test_phase();
    load_case_plusarg("case");
    watchdog_limit = 3 * case_budget + 400000;
    power_up(1);
    apb_check(ADDR_STATUS, 0, STATUS_PHASE_SLIP);
    exact = 1;
    start_source(sample_count, 0, 1);

    // an aligned pulse changes nothing
    wait_fast(3000);
    sync_request = 0;
    wait_fast(200);
    apb_check(ADDR_STATUS, 0, STATUS_PHASE_SLIP);
    apb_check(ADDR_STATUS, 0, STATUS_PHASE_SLIP);

    // each wrong phase in turn, while both ports work and before the first search
    for (int phase = 1; phase < 4; phase++) begin
      wait_fast(random_range(500, 2000));
      sync_request = phase;
      wait_fast(8);
      if (sync_request != -1) begin
        fail("div_sync request not taken");
      end
      apb_poll(ADDR_STATUS, STATUS_PHASE_SLIP, STATUS_PHASE_SLIP, 1000, "PHASE_SLIP after a realigning div_sync");
    end

    // A pulse in phase 1 lengthens clk_mem by one clk_fast cycle. Given early in the first search, it makes that
    // search end an odd number of clk_fast cycles after its start, and the search after it must be unchanged.
    while (block_done[3] == 0) begin
      wait_fast(64);
      if (fast_cycle > case_budget) begin
        fail("fourth block not taken");
        break;
      end
    end
    wait_fast(2000 - int'(fast_cycle - block_done[3]));
    sync_request = 1;
    wait_fast(8);
    if (sync_request != -1) begin
      fail("div_sync request in the first search not taken");
    end

    wait_mid_packet(case_budget, "packet for a slip in mid-packet");
    sync_request = 2;
    run_exact_case(0);
    apb_check(ADDR_STATUS, STATUS_PHASE_SLIP | STATUS_RUNNING, 32'hffffffff);

    // a CTRL write with CLEAR_COUNTS at 0 leaves PHASE_SLIP set
    apb_write(ADDR_CTRL, 32'h1);
    expect_idle_status(STATUS_PHASE_SLIP | STATUS_RUNNING, "CTRL write without CLEAR_COUNTS");
    wait_fast(200);
    apb_check(ADDR_STATUS, STATUS_PHASE_SLIP | STATUS_RUNNING, 32'hffffffff);

    // rst_n still clears PHASE_SLIP
    pulse_rst_n(16, random_range(0, 3));
    wait_running("receiver not running after rst_n");
    apb_poll(ADDR_STATUS, STATUS_RUNNING, 32'hffffffff, 1000, "STATUS after rst_n");

    // and so does a counter clear
    sync_request = 3;
    wait_fast(8);
    apb_poll(ADDR_STATUS, STATUS_PHASE_SLIP, STATUS_PHASE_SLIP, 1000, "PHASE_SLIP before a clear");
    apb_write(ADDR_CTRL, 32'h3);
    expect_idle_status(STATUS_RUNNING, "clear after a realignment");
    wait_fast(200);
    apb_check(ADDR_STATUS, STATUS_RUNNING, 32'hffffffff);

    slip_clear_sweep();
    realign_in_searches();
  endtask

  // Realigning div_sync pulses during searches of span 16 over a silent input, timed for four lanes. From each block's
  // last sample a pulse comes every 20 to 140 clk_mem cycles. The search hands its end to its clk_mem stage at one
  // clk_mem edge between the last port-1 read and the end of the drain, and there a pulse comes at every third clk_fast
  // edge, which realigns every clk_mem edge. A pulse with the count at 1 or 3 delays every later clk_mem edge by one
  // clk_fast period, so the dense pulses start that much later, and one edge later in each search to meet the
  // hand-over in another phase.
  task automatic realign_in_searches();
    localparam int SEARCHES = 4;
    localparam int SPAN = 16;
    longint block_edge;
    longint reads_end;
    logic [31:0] data;
    int moves;
    int target;
    int delay;
    int count;

    apb_write(ADDR_SEARCH_SPAN, SPAN);
    wait_config_idle("span for realignments in searches");
    exact = 0;
    for (int i = 0; i < 2 * BLOCK; i++) begin
      sample_mem[i] = 0;
    end
    sample_count = 2 * BLOCK;
    source_wrap = 1;
    gate_on = 0;
    hold_block("realignments in searches");
    apb_read(ADDR_MOVE_COUNT, data);
    moves = int'(data[15:0]);

    for (int search = 0; search < SEARCHES; search++) begin
      target = (sample_index / BLOCK + 1) * BLOCK;
      sample_limit++;
      while (sample_index < target) begin
        @(negedge clk_fast);
      end
      block_edge = fast_cycle + 1;
      reads_end = block_edge + 2 * (256 + 80 * (SPAN + 2) * 2);
      fork
        hold_block("realignments in searches");
        begin
          delay = 0;
          while (fast_cycle + 300 < reads_end) begin
            wait_fast(random_range(40, 280));
            count = random_range(1, 3);
            sync_request = count;
            while (sync_request != -1) begin
              @(negedge clk_fast);
            end
            if (count != 2) begin
              delay++;
            end
          end
          for (longint pulse = reads_end + 100 + delay + search; pulse < reads_end + 3 * 256 + 300 + delay;
               pulse += 3) begin
            sync_edge = pulse;
            while (sync_edge != -1) begin
              @(negedge clk_fast);
            end
          end
        end
      join
    end

    // each block moved and the receiver running
    apb_poll(ADDR_MOVE_COUNT, 32'(moves + SEARCHES), 32'hffff, 4000, "moves after realignments in searches");
    expect_idle_status(STATUS_RUNNING | STATUS_PHASE_SLIP, "realignments in searches");
    source_on = 0;
  endtask

  // STATUS polled until CONFIG_BUSY is low, and that read compared whole
  task automatic expect_idle_status(input logic [31:0] expected, input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      apb_read(ADDR_STATUS, status);
      if (!status[2]) begin
        break;
      end
      polls++;
      if (polls > 200) begin
        fail($sformatf("%s: CONFIG_BUSY still high after %0d reads", what, polls));
        return;
      end
    end
    if (status !== expected) begin
      fail($sformatf("%s: STATUS reads 0x%08x at CONFIG_BUSY low, expected 0x%08x", what, status, expected));
    end
  endtask

  // One clear against one div_sync pulse. PHASE_SLIP is set first by a pulse in phase 2. The write is then timed to
  // complete 5 ns before clk_fast edge anchor, a clk_mem edge with the given count before it, so that every trial
  // meets clk_fast and clk_mem alike, and the pulse comes at edge anchor + offset. PHASE_SLIP is read at the first
  // STATUS read with CONFIG_BUSY low and again ten pclk cycles later.
  task automatic slip_trial(input int anchor_count, input int offset, output bit first_slip, output bit final_slip);
    longint anchor;
    realtime write_edge;
    logic [31:0] status;
    int polls;

    sync_request = 2;
    wait_fast(8);
    apb_poll(ADDR_STATUS, STATUS_PHASE_SLIP, STATUS_PHASE_SLIP | STATUS_CONFIG_BUSY, 1000,
             "PHASE_SLIP before a clear trial");

    @(negedge clk_fast);
    anchor = fast_cycle + 24;
    while ((phase_count + int'(anchor - fast_cycle - 1)) % 4 != anchor_count) begin
      anchor++;
    end
    write_edge = fast_edge_time + real'(anchor - fast_cycle) * fast_period - 5.0;
    sync_edge = anchor + offset;
    align_pclk_rise(write_edge);
    #(write_edge - 40.0 - $realtime);
    apb_write(ADDR_CTRL, 32'h3);
    if ($realtime - write_edge < 9.0 || $realtime - write_edge > 11.0) begin
      fail("clear trial write not completed at its planned pclk edge");
    end

    polls = 0;
    forever begin
      apb_read(ADDR_STATUS, status);
      if (!status[2] || polls > 200) begin
        break;
      end
      polls++;
    end
    if (status[2]) begin
      fail("clear trial: CONFIG_BUSY still high after 200 reads");
    end
    first_slip = status[1];
    while (sync_edge != -1 && fast_cycle <= anchor + offset) begin
      @(negedge clk_fast);
    end
    if (sync_edge != -1) begin
      fail("div_sync pulse of a clear trial not given");
      sync_edge = -1;
    end
    repeat (10) @(negedge pclk);
    apb_read(ADDR_STATUS, status);
    final_slip = status[1];
  endtask

  // The take edge T cannot be seen at the ports, so it is found from trials whose pulse falls on a clk_mem edge. Such a
  // pulse always realigns, and it is cleared up to T and kept from the clk_mem edge after T, since a pulse before T
  // can move the take later but never before itself. With T so placed against the anchor, each case puts the pulse
  // from two clk_fast edges before T to three after it, with the count before T at 1 and at 3. PHASE_SLIP must end
  // set exactly when the pulse realigns after T, and must read 0 at CONFIG_BUSY low otherwise.
  task automatic slip_clear_sweep();
    localparam int STEPS = 16;
    int searched [8];
    bit search_first [8];
    bit search_final [8];
    int trials;
    int low;
    int high;
    int middle;
    int take;
    int anchor_count;
    int pulse_count;
    bit first_slip;
    bit final_slip;
    bit expected;
    string sign;
    string kind;
    string place;

    // search over the clk_mem edges after the anchor
    searched[0] = 0;
    searched[1] = 2 * STEPS;
    slip_trial(1, searched[0], search_first[0], search_final[0]);
    slip_trial(1, searched[1], search_first[1], search_final[1]);
    if (search_final[0] || !search_final[1]) begin
      fail($sformatf("clear trials: PHASE_SLIP %0d for a pulse at the anchor and %0d for one %0d edges later",
                     search_final[0], search_final[1], searched[1]));
    end
    trials = 2;
    low = 0;
    high = STEPS;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      searched[trials] = 2 * middle;
      slip_trial(1, searched[trials], search_first[trials], search_final[trials]);
      if (search_final[trials]) begin
        high = middle;
      end else begin
        low = middle;
      end
      trials++;
    end
    take = 2 * low;
    note($sformatf("clear trials: T is %0d clk_fast edges after the anchor", take));
    for (int i = 0; i < trials; i++) begin
      expected = searched[i] > take;
      if (search_final[i] !== expected || (!expected && search_first[i] !== 1'b0)) begin
        fail($sformatf("clear trial with the pulse %0d edges after the anchor: PHASE_SLIP %0d and %0d, expected %0d",
                       searched[i], search_first[i], search_final[i], expected));
      end
    end

    // the cases
    for (int count = 1; count <= 3; count += 2) begin
      anchor_count = (count - take % 4 + 4) % 4;
      for (int offset = -2; offset <= 3; offset++) begin
        slip_trial(anchor_count, take + offset, first_slip, final_slip);
        pulse_count = (count + offset + 4) % 4;
        expected = pulse_count != 0 && offset >= 1;
        sign = "+";
        if (offset < 0) begin
          sign = "";
        end
        kind = "realigning";
        if (pulse_count == 0) begin
          kind = "aligned";
        end
        place = $sformatf("count %0d before T, pulse at T%s%0d", count, sign, offset);
        note($sformatf("clear case: %s (count %0d, %s), PHASE_SLIP expected %0d, read %0d at idle, %0d after",
                       place, pulse_count, kind, expected, first_slip, final_slip));
        if (final_slip !== expected || (!expected && first_slip !== 1'b0)) begin
          fail($sformatf("clear case with %s: PHASE_SLIP read %0d and %0d, expected %0d", place, first_slip, final_slip,
                         expected));
        end
      end
    end
  endtask

  task automatic test_overload();
    int packets_before;

    load_case_plusarg("case");
    watchdog_limit = 2 * case_budget + 2000000;
    power_up(1);
    run_exact_case(0);
    if (expect_counter[2] == 0) begin
      fail("overload case loses no candidate");
    end
    check_status_clean();

    // the same input without the gate and at full rate gives far more candidates than the slots of one advance: the
    // rest must be dropped and counted, and the packets that come must be whole
    exact = 0;
    pulse_rst_n(16, random_range(0, 3));
    start_source(MAX_SAMPLES, 1, 0);
    pace_mode = 1;
    ready_mode = 1;
    wait_sym_edges(8);
    packets_before = packets_done;
    apb_poll(ADDR_MOVE_COUNT, 8, 32'hffffffff, 8 * (4 * BLOCK + search_fast) + 8 * SLOT_FAST, "moves under overload");
    wait_packets(packets_before + 2, 2 * (4 * BLOCK + search_fast) + 4 * SLOT_FAST, "packets under overload");
    drain_and_check();
    if (counter_value[2][15:0] == 0 || counter_value[3][15:0] == 0) begin
      fail($sformatf("under overload CAND_LOST is %0d and CAND_DROPPED %0d", counter_value[2][15:0],
                     counter_value[3][15:0]));
    end

    clear_sweep();
  endtask

  localparam int REGISTER_COUNT = 12;
  localparam logic [31:0] PATTERNS [4] = '{32'hffffffff, 32'h00000000, 32'ha5a5a5a5, 32'h5a5a5a5a};

  function automatic logic [11:0] register_address(input int index);
    case (index)
      0: return ADDR_ID;
      1: return ADDR_CTRL;
      2: return ADDR_THRESHOLD;
      3: return ADDR_LOOP_GAINS;
      4: return ADDR_SEARCH_SPAN;
      5: return ADDR_STATUS;
      6: return ADDR_PKT_COUNT;
      7: return ADDR_CAND_COUNT;
      8: return ADDR_CAND_LOST;
      9: return ADDR_CAND_DROPPED;
      10: return ADDR_DUP_COUNT;
      default: return ADDR_MOVE_COUNT;
    endcase
  endfunction

  function automatic logic [31:0] register_mask(input int index);
    case (index)
      1: return 32'h00000001;
      2: return 32'h0000ffff;
      3: return 32'h0f0f0f0f;
      4: return 32'h000007ff;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit mapped(input logic [11:0] address);
    for (int i = 0; i < REGISTER_COUNT; i++) begin
      if (address[11:2] == register_address(i)[11:2]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic check_all_registers(input logic [31:0] values [REGISTER_COUNT], input logic [31:0] status_mask);
    for (int i = 0; i < REGISTER_COUNT; i++) begin
      apb_check(register_address(i), values[i], i == 5 ? status_mask : 32'hffffffff);
    end
  endtask

  task automatic test_apb();
    logic [31:0] values [REGISTER_COUNT];
    logic [31:0] pattern;

    watchdog_limit = 3000000;
    values = '{ID_VALUE, CTRL_RESET, THRESHOLD_RESET, LOOP_GAINS_RESET, SEARCH_SPAN_RESET, 0, 0, 0, 0, 0, 0, 0};

    // no response while presetn is low
    wait_fast(10);
    sync_request = 4;
    wait_fast(20);
    @(negedge pclk);
    apb_paddr = ADDR_ID;
    apb_psel = 1;
    @(negedge pclk);
    apb_penable = 1;
    repeat (4) begin
      #8;
      if (apb_pready !== 1'b0 || apb_prdata !== 32'h0) begin
        fail("response while presetn is low");
      end
      @(negedge pclk);
    end
    apb_psel = 0;
    apb_penable = 0;
    presetn_release_with_read(ADDR_ID, ID_VALUE);

    // reset values, with the receiver still in reset
    values[5] = STATUS_CONFIG_BUSY;
    check_all_registers(values, 32'hffffffff);

    // every word address: mapped ones answer, the others give pslverr and zero
    for (int word = 0; word < 1024; word++) begin
      if (!mapped(12'(4 * word))) begin
        apb_expect_error(0, 12'(4 * word) | 12'(word % 4), 0);
        apb_expect_error(1, 12'(4 * word), 32'hffffffff);
      end
    end
    check_all_registers(values, 32'hffffffff);

    // address bits 1:0 are ignored
    apb_write(ADDR_THRESHOLD | 12'h3, 32'h00001234);
    apb_check(ADDR_THRESHOLD | 12'h1, 32'h00001234, 32'hffffffff);
    apb_write(ADDR_THRESHOLD, THRESHOLD_RESET);

    // field masks of the read-write registers
    for (int i = 1; i <= 4; i++) begin
      for (int p = 0; p < 4; p++) begin
        pattern = PATTERNS[p];
        apb_write(register_address(i), pattern);
        apb_check(register_address(i), pattern & register_mask(i), 32'hffffffff);
      end
      apb_write(register_address(i), values[i]);
    end

    // read-only registers ignore writes
    for (int i = 0; i < REGISTER_COUNT; i++) begin
      if (register_mask(i) == 0) begin
        apb_write(register_address(i), 32'hffffffff);
        apb_write(register_address(i), 32'h5a5a5a5a);
      end
    end
    check_all_registers(values, 32'hffffffff);

    // receiver out of reset: running, configuration taken
    wait_fast(20);
    @(negedge clk_fast);
    #1;
    release_rst_n();
    wait_running("receiver not running after rst_n");
    values[5] = STATUS_RUNNING;
    check_all_registers(values, 32'hffffffff);

    // a configuration write is busy until the receiver holds it
    apb_write(ADDR_SEARCH_SPAN, 32'h20);
    apb_check(ADDR_STATUS, STATUS_CONFIG_BUSY, STATUS_CONFIG_BUSY);
    wait_config_idle("configuration write");
    values[4] = 32'h20;

    // counters move with blocks and survive presetn in the snapshot
    load_blank_source();
    start_source(2 * BLOCK, 0, 0);
    apb_poll(ADDR_MOVE_COUNT, 2, 32'hffffffff, 40000, "MOVE_COUNT after two blocks");
    for (int i = 6; i < 11; i++) begin
      apb_check(register_address(i), 0, 32'hffffffff);
    end
    presetn_during_write(3, ADDR_CTRL, 32'h3);
    presetn_release_with_read(ADDR_SEARCH_SPAN, SEARCH_SPAN_RESET);
    values[4] = SEARCH_SPAN_RESET;

    // after presetn CONFIG_BUSY covers the first snapshot, and the clear cut by presetn is not taken
    wait_busy_low(5, 200, "snapshot after presetn");
    if (behind_busy !== 2) begin
      fail($sformatf("MOVE_COUNT reads %0d right after CONFIG_BUSY fell after presetn, expected 2", behind_busy));
    end
    apb_poll(ADDR_MOVE_COUNT, 2, 32'hffffffff, 2000, "MOVE_COUNT once the snapshot returns after presetn");
    values[11] = 2;
    check_all_registers(values, STATUS_RUNNING | STATUS_PHASE_SLIP);
    wait_config_idle("reset values sent after presetn");

    // a clear held through the release of presetn is answered and taken
    presetn_held_clear();

    // reads held through presetn return the register as it is when answered
    source_on = 0;
    apb_write(ADDR_LOOP_GAINS, 32'h0f000000);
    apb_check(ADDR_LOOP_GAINS, 32'h0f000000, 32'hffffffff);
    presetn_held_read(ADDR_LOOP_GAINS, LOOP_GAINS_RESET, 0);
    apb_check(ADDR_LOOP_GAINS, LOOP_GAINS_RESET, 32'hffffffff);
    wait_running("receiver not running before a STATUS read held through presetn");
    presetn_held_read(ADDR_STATUS, STATUS_CONFIG_BUSY, 1);
    wait_running("receiver not running after rst_n within presetn");
    check_reset_config();

    // rst_n: busy and not running in reset, counters back to zero after it
    source_on = 0;
    @(negedge clk_fast);
    #1;
    assert_rst_n();
    apb_poll(ADDR_STATUS, STATUS_CONFIG_BUSY, 32'hffffffff, 2000, "STATUS while rst_n is low");
    wait_fast(40);
    #1;
    release_rst_n();
    wait_running("receiver not running after rst_n");
    apb_poll(ADDR_MOVE_COUNT, 0, 32'hffffffff, 2000, "MOVE_COUNT after rst_n");
    values[11] = 0;
    values[5] = STATUS_RUNNING;
    check_all_registers(values, 32'hffffffff);

    threshold_pair();
    clear_cases();
  endtask

  // THRESHOLD written 0 and then 0xffff back to back early in a search. The receiver takes complete sets in write
  // order, so it holds 0 until the second transfer. pclk is slowed to 1 us once the writes are in, which stretches
  // that hold over several offsets of random samples, so candidates must be found in it and in no other time.
  task automatic threshold_pair();
    apb_write(ADDR_THRESHOLD, 32'hffff);
    apb_write(ADDR_SEARCH_SPAN, 32'h20);
    wait_config_idle("configuration before the threshold pair");
    load_blank_source();
    start_source(6 * BLOCK, 0, 0);
    apb_poll(ADDR_MOVE_COUNT, 4, 32'hffffffff, 8 * 4 * BLOCK, "fourth move before the threshold pair");
    wait_fast(1500);
    apb_write_pair(ADDR_THRESHOLD, 0, 32'hffff);
    @(negedge pclk);
    half_pclk = 500.0;
    wait_config_idle("second threshold transfer");
    half_pclk = 10.0;
    wait_fast(3 * (32 + 2) * 160 + 2 * SLOT_FAST);
    read_counters();
    if (counter_value[1][15:0] == 0) begin
      fail("no candidate while THRESHOLD 0 was held between two transfers");
    end
    note($sformatf("%0d candidates while THRESHOLD 0 was held", counter_value[1][15:0]));
    source_on = 0;
  endtask

  // counter clear

  // two reads back to back, the second setup phase in the cycle after the first access
  task automatic apb_read_pair(input logic [11:0] first, input logic [11:0] second, output logic [31:0] first_data,
                               output logic [31:0] second_data);
    @(negedge pclk);
    apb_paddr = first;
    apb_pwrite = 0;
    apb_psel = 1;
    apb_penable = 0;
    @(negedge pclk);
    apb_penable = 1;
    #8;
    first_data = apb_prdata;
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
      fail($sformatf("first read of a pair at 0x%03x not answered at once", first));
    end
    @(negedge pclk);
    apb_paddr = second;
    apb_penable = 0;
    @(negedge pclk);
    apb_penable = 1;
    #8;
    second_data = apb_prdata;
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
      fail($sformatf("second read of a pair at 0x%03x not answered at once", second));
    end
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  // writes back to back to two addresses, as apb_write_pair does for one
  task automatic apb_write_two(input logic [11:0] first, input logic [31:0] first_data, input logic [11:0] second,
                               input logic [31:0] second_data);
    @(negedge pclk);
    apb_paddr = first;
    apb_pwrite = 1;
    apb_pwdata = first_data;
    apb_psel = 1;
    apb_penable = 0;
    @(negedge pclk);
    apb_penable = 1;
    #8;
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
      fail($sformatf("first write of two to 0x%03x not answered at once", first));
    end
    @(negedge pclk);
    apb_paddr = second;
    apb_pwdata = second_data;
    apb_penable = 0;
    @(negedge pclk);
    apb_penable = 1;
    #8;
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
      fail($sformatf("second write of two to 0x%03x not answered at once", second));
    end
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  // CONFIG_BUSY is polled with a read of the given counter right behind each STATUS read, so that behind_busy is
  // the counter as read in the access after the first STATUS with CONFIG_BUSY low
  task automatic wait_busy_low(input int counter, input int limit, input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      apb_read_pair(ADDR_STATUS, ADDR_PKT_COUNT + 12'(4 * counter), status, behind_busy);
      if (!status[2]) begin
        break;
      end
      polls++;
      if (polls > limit) begin
        fail($sformatf("%s: CONFIG_BUSY still high after %0d reads", what, polls));
        break;
      end
    end
  endtask

  // a clear into a receiver with no event due: every counter reads 0, the first read after CONFIG_BUSY included
  task automatic expect_cleared(input int counter, input string what);
    if (behind_busy !== 0) begin
      fail($sformatf("%s: %s reads %0d right after CONFIG_BUSY fell, expected 0", what, counter_name(counter),
                     behind_busy));
    end
    read_counters();
    for (int i = 0; i < 6; i++) begin
      if (counter_value[i] !== 0) begin
        fail($sformatf("%s: %s is %0d after the clear, expected 0", what, counter_name(i), counter_value[i]));
      end
    end
  endtask

  // The slot schedule leaves about 3,000 clk_mem cycles without a counter event between a packet's last symbol
  // write and the next scan, and the model gives the counts of a clear written there.
  task automatic clear_between_slots();
    int largest;
    clear_done = 1;
    read_counters();
    largest = 0;
    for (int i = 0; i < 6; i++) begin
      if (counter_value[i][15:0] == 0) begin
        fail($sformatf("%s is 0 before the clear in mid-traffic", counter_name(i)));
      end
      if (counter_value[i][15:0] > counter_value[largest][15:0]) begin
        largest = i;
      end
    end
    note($sformatf("clear after packet %0d, counters %0d %0d %0d %0d %0d %0d", clear_after_packet,
                   counter_value[0][15:0], counter_value[1][15:0], counter_value[2][15:0], counter_value[3][15:0],
                   counter_value[4][15:0], counter_value[5][15:0]));
    apb_write(ADDR_CTRL, 32'h3);
    apb_check(ADDR_CTRL, 32'h1, 32'hffffffff);
    wait_busy_low(largest, 100, "clear in mid-traffic");
    expect_cleared(largest, "clear in mid-traffic");
    for (int i = 0; i < 6; i++) begin
      expect_counter[i] = clear_counter[i];
    end
  endtask

  // hold the source one sample short of the next block
  task automatic hold_block(input string what);
    longint deadline;
    sample_limit = (sample_index / BLOCK + 1) * BLOCK - 1;
    source_on = 1;
    deadline = fast_cycle + 4 * 4 * BLOCK;
    while (sample_index < sample_limit || smp_valid === 1'b1) begin
      wait_fast(16);
      if (fast_cycle > deadline) begin
        fail($sformatf("%s: block not filled", what));
        break;
      end
    end
  endtask

  task automatic await_move(input int moves, input string what);
    apb_poll(ADDR_MOVE_COUNT, 32'(moves), 32'hffffffff, 4 * 4 * BLOCK, what);
  endtask

  // Writes to the configuration with pclk slowed to 2 us, and the block's last sample given once they are answered.
  // A transfer then takes several microseconds, so the move lies between the transfer of the first write and the
  // transfer that the last write starts, which carries a clear in every case.
  task automatic clear_around_move(input int kind, input string what);
    hold_block(what);
    @(negedge pclk);
    half_pclk = 1000.0;
    case (kind)
      0: apb_write_pair(ADDR_CTRL, 32'h2, 32'h2);
      1: apb_write_two(ADDR_THRESHOLD, 32'hffff, ADDR_CTRL, 32'h2);
      default: begin
        apb_write_two(ADDR_THRESHOLD, 32'hffff, ADDR_CTRL, 32'h2);
        apb_write(ADDR_CTRL, 32'h2);
      end
    endcase
    sample_limit++;
    wait_fast(200);
    half_pclk = 10.0;
    wait_busy_low(5, 200, what);
    if (behind_busy !== 0) begin
      fail($sformatf("%s: MOVE_COUNT reads %0d right after CONFIG_BUSY fell, expected 0", what, behind_busy));
    end
    read_counters();
    if (counter_value[5] !== 0 || counter_value[3] !== 0) begin
      fail($sformatf("%s: MOVE_COUNT %0d and CAND_DROPPED %0d, expected 0 with the move before the last clear",
                     what, counter_value[5], counter_value[3]));
    end
  endtask

  // clears of a running receiver over APB, each case after the counters have moved
  task automatic clear_cases();
    int moves;

    // ENABLE goes with the clear, and bit 1 reads 0
    read_counters();
    if (counter_value[1] == 0 || counter_value[5] == 0) begin
      fail("no candidate or move before the first clear");
    end
    apb_write(ADDR_CTRL, 32'h2);
    apb_check(ADDR_CTRL, 32'h0, 32'hffffffff);
    wait_busy_low(1, 200, "clear with ENABLE low");

    // a slot already started runs to its end, so one packet may still be counted
    if (behind_busy !== 0) begin
      fail($sformatf("CAND_COUNT reads %0d right after CONFIG_BUSY fell, expected 0", behind_busy));
    end
    wait_fast(2 * SLOT_FAST);
    read_counters();
    for (int i = 1; i < 6; i++) begin
      if (counter_value[i] !== 0) begin
        fail($sformatf("%s is %0d after the clear with ENABLE low, expected 0", counter_name(i), counter_value[i]));
      end
    end
    if (counter_value[0] > 1) begin
      fail($sformatf("PKT_COUNT is %0d after the clear with ENABLE low, expected at most 1", counter_value[0]));
    end

    // no search with ENABLE low, even at THRESHOLD 0
    apb_write(ADDR_THRESHOLD, 32'h0);
    wait_config_idle("THRESHOLD 0 with ENABLE low");
    start_source(sample_index + 2 * BLOCK, 0, 0);
    await_move(2, "moves with ENABLE low after a clear");
    wait_fast(2 * (32 + 2) * 160 + 2000);
    read_counters();
    if (counter_value[1] !== 0 || counter_value[4] !== 0) begin
      fail($sformatf("CAND_COUNT %0d and DUP_COUNT %0d with ENABLE low", counter_value[1], counter_value[4]));
    end

    // 0x3 clears and sets ENABLE, which shows as candidates at THRESHOLD 0
    apb_write(ADDR_CTRL, 32'h3);
    apb_check(ADDR_CTRL, 32'h1, 32'hffffffff);
    wait_busy_low(5, 200, "clear with ENABLE high");
    expect_cleared(5, "clear with ENABLE high");
    start_source(sample_index + 2 * BLOCK, 0, 0);
    await_move(2, "moves after the clear with ENABLE high");
    apb_write(ADDR_CTRL, 32'h0);
    read_counters();
    if (counter_value[5] !== 2 || counter_value[1] == 0) begin
      fail($sformatf("MOVE_COUNT %0d and CAND_COUNT %0d after the clear with ENABLE high, expected 2 and some",
                     counter_value[5], counter_value[1]));
    end
    wait_config_idle("ENABLE low");

    // two clears back to back, a clear during a transfer, and two clears during one
    clear_around_move(0, "two clears back to back");
    clear_around_move(1, "clear written during a transfer");
    clear_around_move(2, "two clears written during a transfer");

    // A clear written in rst_n is answered and leaves the last snapshot in place, and CONFIG_BUSY then covers the
    // first snapshot after the release. Its transfer is taken at the release, so it is applied once and not held
    // over to a later transfer.
    start_source(sample_index + 2 * BLOCK, 0, 0);
    await_move(2, "moves before rst_n");
    @(negedge clk_fast);
    #1;
    assert_rst_n();
    apb_write(ADDR_CTRL, 32'h2);
    apb_check(ADDR_MOVE_COUNT, 2, 32'hffffffff);
    wait_fast(40);
    #1;
    release_rst_n();
    wait_busy_low(5, 400, "clear written during rst_n");
    expect_cleared(5, "clear written during rst_n");
    wait_running("receiver not running after rst_n with a clear");
    start_source(2 * BLOCK, 0, 0);
    await_move(2, "moves after rst_n with a clear");
    apb_write(ADDR_SEARCH_SPAN, 32'h20);
    wait_config_idle("transfer without a clear after rst_n");
    repeat (40) @(negedge pclk);
    apb_check(ADDR_MOVE_COUNT, 2, 32'hffffffff);
    apb_write(ADDR_CTRL, 32'h2);
    wait_busy_low(5, 200, "clear after rst_n");
    expect_cleared(5, "clear after rst_n");
    source_on = 0;
  endtask

  // A pclk high phase is stretched so that a later rising edge of pclk lands at the given time. A slower cycle is
  // legal on the asynchronous APB clock and makes the write's edge exact against clk_fast.
  task automatic align_pclk_rise(input realtime target);
    realtime now;
    realtime stretch;
    int cycles;
    @(negedge pclk);
    now = $realtime;
    stretch = target - now - 20.0;
    cycles = int'($floor((stretch - 10.0) / 20.0));
    stretch = stretch - 20.0 * cycles;
    #1;
    half_pclk = stretch;
    #14;
    half_pclk = 10.0;
  endtask

  // A clear written at stepped times around the move that a block's last sample sets off. With sym_ready low and
  // every symbol buffer full no slot starts, so the move, and CAND_DROPPED with it, counts a fixed number of clk_mem
  // cycles after that sample's clk_sym edge. The write's pclk edge moves 20 ns a trial, less than a clk_mem period,
  // so the clear cycle passes the move cycle without skipping it: the last trial that counts the move has its clear
  // in that cycle or earlier, and the next one has it later.
  task automatic clear_sweep();
    localparam int TRIALS = 12;
    realtime sample_edge;
    realtime write_edge;
    int offset;
    int counted [TRIALS];
    int crossings;
    longint deadline;

    source_on = 0;
    ready_mode = 2;
    apb_write(ADDR_THRESHOLD, 32'h0);
    apb_write(ADDR_SEARCH_SPAN, 32'h2);
    apb_write(ADDR_CTRL, 32'h1);
    wait_config_idle("sweep configuration");

    // Noise candidates after the case's burst are dropped at their pilots, so only the burst can fill the
    // buffers. It starts at window offset 1,030, so the source is rotated by five samples to bring it to 1,025,
    // inside the span of 2, once in every pass of the source.
    for (int i = 0; i < 5; i++) begin
      sample_mem[sample_count + i] = sample_mem[i];
    end
    for (int i = 0; i < sample_count; i++) begin
      sample_mem[i] = sample_mem[i + 5];
    end
    start_source(MAX_SAMPLES, 1, 0);
    deadline = fast_cycle + 4 * block_count * (4 * BLOCK + 2 * SLOT_FAST);
    forever begin
      wait_fast(2000);
      read_counters();
      if (int'(counter_value[0][15:0]) >= packets_done + 3) begin
        break;
      end
      if (fast_cycle > deadline) begin
        fail("symbol buffers not full before the clear sweep");
        break;
      end
    end

    for (int trial = 0; trial < TRIALS; trial++) begin
      offset = 130 - 20 * trial;
      hold_block("clear sweep");

      // the sample is offered after the clk_sym edge after next and taken at the one after that
      wait_fast_phase(0);
      #1;
      sample_edge = $realtime - 1.0 - half_fast + 26.0 * 4.0 * period_ns;
      write_edge = sample_edge - offset;
      fork
        begin
          #(sample_edge - 2.0 * 4.0 * period_ns + half_fast + 1.0 - $realtime);
          sample_limit++;
        end
        begin
          align_pclk_rise(write_edge);
          #(write_edge - 40.0 - $realtime);
          apb_write(ADDR_CTRL, 32'h3);
        end
      join

      wait_busy_low(5, 200, "clear sweep");
      read_counters();
      counted[trial] = int'(counter_value[5][15:0]);
      note($sformatf("clear sweep: write %0d ns before the sample's edge, MOVE_COUNT %0d, CAND_DROPPED %0d",
                     offset, counter_value[5][15:0], counter_value[3][15:0]));
      if (behind_busy > 1 || counter_value[5] > 1) begin
        fail($sformatf("clear sweep, write %0d ns before the sample: MOVE_COUNT %0d after it, read %0d at CONFIG_BUSY low",
                       offset, counter_value[5], behind_busy));
      end
      if (counter_value[5] == 0 && counter_value[3] != 0) begin
        fail($sformatf("clear sweep, write %0d ns before the sample: CAND_DROPPED %0d without the move", offset,
                       counter_value[3]));
      end
      if (counter_value[5] == 1 && (counter_value[3] == 0 || counter_value[3] > 128)) begin
        fail($sformatf("clear sweep, write %0d ns before the sample: CAND_DROPPED %0d with the move, expected 1 to 128",
                       offset, counter_value[3]));
      end
      if (counter_value[0] != 0 || counter_value[4] != 0) begin
        fail($sformatf("clear sweep: PKT_COUNT %0d and DUP_COUNT %0d with no slot", counter_value[0],
                       counter_value[4]));
      end
    end

    // the move is counted while the clear is early and not once it is late
    crossings = 0;
    for (int trial = 1; trial < TRIALS; trial++) begin
      if (counted[trial] > counted[trial - 1]) begin
        fail($sformatf("clear sweep: move counted again at trial %0d after a later clear missed it", trial));
      end
      if (counted[trial] != counted[trial - 1]) begin
        crossings++;
      end
    end
    if (counted[0] != 1 || counted[TRIALS - 1] != 0 || crossings != 1) begin
      fail("clear sweep did not pass from a counted move to an uncounted one");
    end
    source_on = 0;
    ready_mode = 1;
  endtask

  task automatic load_blank_source();
    for (int i = 0; i < 2 * BLOCK; i++) begin
      sample_mem[i] = 17'(random_range(0, 65535)) & 17'h0ffff;
    end
    sample_count = 2 * BLOCK;
  endtask

  task automatic initialize_bench();
    rst_n = 0;
    presetn = 0;
    div_sync = 0;
    smp_valid = 0;
    smp_data = 0;
    sym_ready = 0;
    apb_paddr = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_pwdata = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = 0;
    failures = 0;
    mismatches = 0;
    watchdog_limit = 2000000;
    half_pclk = 10.0;
    phase_count = 0;
    phase_known = 0;
    sym_edge_last = 0;
    fast_cycle = 0;
    sym_edges = 0;
    sync_request = -1;
    slip_pulses = 0;
    sync_edge = -1;
    fast_edge_time = 0;
    fast_period = 0;
    clear_pending = 0;
    clear_confirmed = 0;
    slip_since_clear = 0;
    clear_checks = 0;
    edges_in_reset = 0;
    edges_since_release = 0;
    reset_events = 0;
    checks_on = 0;
    samples_since_reset = 0;
    source_on = 0;
    source_wrap = 0;
    source_flush = 0;
    source_restart = 0;
    gate_on = 0;
    pace_mode = 0;
    pace_interval = 1;
    pace_check = 0;
    pace_gap = 0;
    edges_since_accept = 0;
    sample_index = 0;
    sample_limit = 0;
    samples_lost = 0;
    take_sample_last = 0;
    blocked_run = 0;
    blocked_run_max = 0;
    ready_mode = 0;
    sink_flush = 0;
    exact = 0;
    symbol_index = 0;
    packet_symbol = 0;
    packets_done = 0;
    packets_total = 0;
    packets_cut = 0;
    held_symbol = 0;
    held_word = 0;
    held_reset_events = 0;
    last_smp_ready = 0;
    last_sym_valid = 0;
    last_sym_word = 0;
    moves_seen = 0;
    sample_count = 0;
    symbol_count = 0;
    block_count = 0;
    case_span = 1024;
    search_fast = 0;
    case_budget = 0;
    for (int i = 0; i < MAX_BLOCKS; i++) begin
      block_done[i] = 0;
    end
    for (int i = 0; i < MAX_BLOCKS + 2; i++) begin
      move_seen_cycle[i] = 0;
    end
  endtask

  initial begin
    initialize_bench();
    if (!$value$plusargs("failure_limit=%d", failure_limit)) begin
      failure_limit = 20;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9e3779b9 ^ seed;
    if (random_state == 0) begin
      random_state = 1;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("test %s, seed %0d", test_name, seed);

    case (test_name)
      "workload": test_workload();
      "case": test_case();
      "resets": test_resets();
      "backpressure": test_backpressure();
      "phase": test_phase();
      "overload": test_overload();
      "apb": test_apb();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
