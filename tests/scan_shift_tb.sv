`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARKER_BITS = 8;
  localparam int PATTERN_BITS = 72;
  localparam time HALF_PERIOD = 20ns;

  logic               clk_fast = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  wire  [CHAINS-1:0]  scan_out;
  logic [31:0]        lengths [CHAINS];
  int                 errors [CHAINS];
  int                 first_error [CHAINS];
  int                 longest;
  int                 failed;
  string              lengths_file;

  // shift mode with every functional input held quiet
  larache_rx dut (
    .clk_fast    (clk_fast),
    .div_sync    (1'b0),
    .rst_n       (1'b1),
    .smp_valid   (1'b0),
    .smp_data    (16'h0000),
    .smp_ready   (),
    .sym_valid   (),
    .sym_data    (),
    .sym_first   (),
    .sym_last    (),
    .sym_ready   (1'b0),
    .pclk        (1'b0),
    .presetn     (1'b1),
    .apb_paddr   (12'h000),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  (32'h0000_0000),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // a marker that names the chain, then alternating bits
  function automatic logic pattern(int chain, int index);
    logic [MARKER_BITS-1:0] marker;
    marker = {4'b1101, 4'(chain)};
    if (index < MARKER_BITS) begin
      return marker[MARKER_BITS - 1 - index];
    end
    return index[0];
  endfunction

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $fatal(1, "no +lengths= file with the chain lengths");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = 0;
    end
    $readmemh(lengths_file, lengths);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] == 0 || $isunknown(lengths[chain])) begin
        $fatal(1, "chain %0d has no length in %s", chain, lengths_file);
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
      errors[chain] = 0;
      first_error[chain] = -1;
    end

    // The SRAMs see chain data on their pins while the chains shift, so the models'
    // collision check is off.
    $assertoff(0, dut);

    // Bit k enters at the rising edge of cycle k, so it must reach scan_out after
    // exactly the chain's length in edges.
    for (int cycle = 0; cycle <= longest + PATTERN_BITS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = cycle - int'(lengths[chain]);
        if (index >= 0 && index < PATTERN_BITS && scan_out[chain] !== pattern(chain, index)) begin
          if (errors[chain] == 0) begin
            first_error[chain] = index;
          end
          errors[chain]++;
        end
        scan_in[chain] = cycle < PATTERN_BITS ? pattern(chain, cycle) : 1'b0;
      end
      #HALF_PERIOD clk_fast = 1'b1;
      #HALF_PERIOD clk_fast = 1'b0;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("chain %0d length %0d: pass", chain, lengths[chain]);
      end else begin
        $display("chain %0d length %0d: FAIL, %0d of %0d bits wrong from bit %0d", chain, lengths[chain],
          errors[chain], PATTERN_BITS, first_error[chain]);
        failed++;
      end
    end
    if (failed > 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
