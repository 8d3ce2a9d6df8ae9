`timescale 1ns / 1ps

module capture_tb;

  localparam int CHAINS = 8;
  localparam int MOST_SHIFTS = 4096;
  localparam time HALF_PERIOD = 20ns;
  localparam time QUARTER_PERIOD = 10ns;

  logic              clk_fast = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out_low;
  wire  [CHAINS-1:0] scan_out_high;
  logic [31:0]       lengths [CHAINS];
  logic [CHAINS-1:0] load [MOST_SHIFTS];
  string             unload_low [CHAINS];
  string             unload_high [CHAINS];
  int                longest;
  string             lengths_file;
  string             load_file;

  // the tested gates' enable tied 0 in one copy and 1 in the other, every other input alike and quiet
  larache_rx_enable_low enable_low (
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
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out_low)
  );

  larache_rx_enable_high enable_high (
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
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out_high)
  );

  task automatic shift_edge;
    #HALF_PERIOD clk_fast = 1'b1;
    #HALF_PERIOD clk_fast = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $fatal(1, "no +lengths= file with the chain lengths");
    end
    if (!$value$plusargs("load=%s", load_file)) begin
      $fatal(1, "no +load= file with the scan_in word of each shift");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = 0;
    end
    $readmemh(lengths_file, lengths);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] == 0 || $isunknown(lengths[chain]) || lengths[chain] > MOST_SHIFTS) begin
        $fatal(1, "chain %0d has no usable length in %s", chain, lengths_file);
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
      unload_low[chain] = "";
      unload_high[chain] = "";
    end
    for (int shift = 0; shift < MOST_SHIFTS; shift++) begin
      load[shift] = 'x;
    end
    $readmemh(load_file, load);
    for (int shift = 0; shift < longest; shift++) begin
      if ($isunknown(load[shift])) begin
        $fatal(1, "%s ends before shift %0d of %0d", load_file, shift, longest);
      end
    end
    $display("capture load %s", load_file);

    // The SRAMs see chain data on their pins while the chains shift, so the models'
    // collision check is off.
    $assertoff(0, enable_low);
    $assertoff(0, enable_high);

    // load
    for (int shift = 0; shift < longest; shift++) begin
      scan_in = load[shift];
      shift_edge();
    end
    scan_in = '0;

    // scan_en changes only while clk_fast is low, when the gates' latches are open, so the
    // capture edge sees each gate's tied enable alone and the first unload edge sees scan_en.
    #QUARTER_PERIOD scan_en = 1'b0;
    #QUARTER_PERIOD clk_fast = 1'b1;
    #HALF_PERIOD clk_fast = 1'b0;
    #QUARTER_PERIOD scan_en = 1'b1;
    #QUARTER_PERIOD;

    // unload, last flop of each chain first
    for (int shift = 0; shift < longest; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift < lengths[chain]) begin
          unload_low[chain] = {unload_low[chain], $sformatf("%b", scan_out_low[chain])};
          unload_high[chain] = {unload_high[chain], $sformatf("%b", scan_out_high[chain])};
        end
      end
      shift_edge();
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("unload low %0d %s", chain, unload_low[chain]);
      $display("unload high %0d %s", chain, unload_high[chain]);
    end
    $display("CAPTURE PATTERN END");
    $finish;
  end

endmodule
