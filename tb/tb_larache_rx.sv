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

  localparam logic [31:0] ID_VALUE = 32'h4c525831;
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

    // a waiting symbol keeps its value until it is taken
    if (checks_on && held_symbol && held_reset_events == reset_events) begin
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
    case_budget = block_count * (4 * BLOCK + search_fast) + (case_packets + 2) * 2 * SLOT_FAST
                  + 200000;
    note($sformatf("case %s: %0d samples, %0d blocks, %0d symbols, span %0d, threshold 0x%0x, gains 0x%08x",
                   case_dir, sample_count, block_count, symbol_count, case_span, cfg_threshold, cfg_loop_gains));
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
    while (sample_index < sample_count || symbol_index < symbol_count) begin
      if (poll) begin
        poll_moves();
      end else begin
        wait_fast(64);
      end
      if (fast_cycle > deadline) begin
        fail($sformatf("case %s stalled: %0d of %0d samples taken, %0d of %0d symbols received", case_dir, sample_index,
                       sample_count, symbol_index, symbol_count));
        finish_bench();
      end
    end
    check_case_counters(3 * search_fast + 8 * SLOT_FAST + 20000);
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

  // tests
  task automatic test_case();
    load_case_plusarg("case");
    watchdog_limit = fast_cycle + 2 * case_budget + 400000;
    power_up(1);
    check_case_config();
    run_exact_case(0);
    check_status_clean();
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
    logic [31:0] data;
    longint first_packet_budget;

    load_case_plusarg("case");
    watchdog_limit = 40 * case_budget + 4000000;
    first_packet_budget = 6 * (4 * BLOCK + search_fast) + 4 * SLOT_FAST + 50000;
    power_up(1);
    exact = 1;
    start_source(sample_count, 0, 1);

    // rst_n alone in mid-packet, at minimum length and with no div_sync after it
    wait_mid_packet(first_packet_budget, "rst_n in mid-packet");
    cut_before = packets_cut;
    pulse_rst_n(16, random_range(0, 3));
    wait_sym_edges(4);
    if (packets_cut != cut_before + 1) begin
      fail("the packet cut by rst_n was not seen to end");
    end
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

    // rst_n alone clears PHASE_SLIP
    pulse_rst_n(16, random_range(0, 3));
    wait_running("receiver not running after rst_n");
    apb_poll(ADDR_STATUS, STATUS_RUNNING, 32'hffffffff, 1000, "STATUS after rst_n");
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
    presetn_during_access(3);
    presetn_release_with_read(ADDR_SEARCH_SPAN, SEARCH_SPAN_RESET);
    values[4] = SEARCH_SPAN_RESET;
    apb_poll(ADDR_MOVE_COUNT, 2, 32'hffffffff, 2000, "MOVE_COUNT once the snapshot returns after presetn");
    values[11] = 2;
    check_all_registers(values, STATUS_RUNNING | STATUS_PHASE_SLIP);
    wait_config_idle("reset values sent after presetn");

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
