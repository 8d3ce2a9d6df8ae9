`timescale 1ns/1ps

module tb_four_state;

  localparam real FAST_HALF = 5.08625;
  localparam real PCLK_HALF = 10.0;
  localparam int SYNC_CYCLE = 16;
  localparam int RELEASE_CYCLE = SYNC_CYCLE + 12;
  localparam int PRESET_CYCLES = 3;
  localparam int RUN_CYCLES = 1600;
  localparam int MIN_CHECKED = 1000;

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

  bit skip_reset;
  int fast_cycle;
  bit fast_checking;
  bit apb_checking;
  int fast_checked;
  int apb_checked;
  int accesses;
  int unknowns;

  // clocks
  initial begin
    clk_fast = 0;
    forever begin
      #(FAST_HALF) clk_fast = ~clk_fast;
    end
  end

  initial begin
    pclk = 0;
    #3.3;
    forever begin
      #(PCLK_HALF) pclk = ~pclk;
    end
  end

  always @(posedge clk_fast) begin
    fast_cycle <= fast_cycle + 1;
  end

  task automatic report_unknown(input string name, input string value);
    unknowns++;
    if (unknowns <= 10) begin
      $display("unknown %s = %s at %0t", name, value, $time);
    end
  endtask

  // every output is known at every edge once its reset has ended
  always @(posedge clk_fast) begin
    if (fast_checking) begin
      fast_checked++;
      if ($isunknown(smp_ready)) report_unknown("smp_ready", $sformatf("%b", smp_ready));
      if ($isunknown(sym_valid)) report_unknown("sym_valid", $sformatf("%b", sym_valid));
      if ($isunknown(sym_first)) report_unknown("sym_first", $sformatf("%b", sym_first));
      if ($isunknown(sym_last)) report_unknown("sym_last", $sformatf("%b", sym_last));
      if ($isunknown(sym_data)) report_unknown("sym_data", $sformatf("%h", sym_data));
      if ($isunknown(scan_out)) report_unknown("scan_out", $sformatf("%h", scan_out));
    end
  end

  always @(posedge pclk) begin
    if (apb_checking) begin
      apb_checked++;
      if ($isunknown(apb_pready)) report_unknown("apb_pready", $sformatf("%b", apb_pready));
      if ($isunknown(apb_pslverr)) report_unknown("apb_pslverr", $sformatf("%b", apb_pslverr));
      if (apb_psel === 1'b1 && apb_penable === 1'b1) begin
        accesses++;
        if ($isunknown(apb_prdata)) report_unknown("apb_prdata", $sformatf("%h", apb_prdata));
      end
    end
  end

  // APB master, setup at a falling pclk edge
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = data;
    apb_psel = 1;
    apb_penable = 0;
    @(negedge pclk);
    apb_penable = 1;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && presetn) begin
      @(posedge pclk);
    end
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  initial begin
    skip_reset = $test$plusargs("no_reset");
    rst_n = skip_reset;
    presetn = skip_reset;
    div_sync = 0;
    smp_valid = 0;
    smp_data = 16'h1234;
    sym_ready = 1;
    apb_paddr = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_pwdata = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = 0;
    fast_cycle = 0;
  end

  // div_sync and rst_n at their shortest legal spacing
  initial begin
    @(negedge clk_fast);
    while (fast_cycle < SYNC_CYCLE) begin
      @(negedge clk_fast);
    end
    div_sync = 1;
    @(negedge clk_fast);
    div_sync = 0;
    while (fast_cycle < RELEASE_CYCLE) begin
      @(negedge clk_fast);
    end
    rst_n = 1;
    fast_checking = 1;
    smp_valid = 1;
  end

  // presetn with an access in the first pclk cycle after it, then a read of every register and a write
  initial begin
    repeat (PRESET_CYCLES) @(negedge pclk);
    presetn = 1;
    apb_checking = 1;
    apb_access(0, 12'h000, 0);
    for (int address = 0; address < 12'h040; address += 4) begin
      apb_access(0, 12'(address), 0);
    end
    apb_access(1, 12'h008, 32'h00000400);
    apb_access(0, 12'h008, 0);
  end

  initial begin
    #(2.0 * FAST_HALF * (RELEASE_CYCLE + RUN_CYCLES));
    if (fast_checked < MIN_CHECKED || apb_checked < MIN_CHECKED / 4 || accesses < 16) begin
      $error("only %0d clk_fast edges, %0d pclk edges and %0d access phases checked", fast_checked, apb_checked,
             accesses);
      unknowns++;
    end
    if (unknowns == 0) begin
      $display("%0d clk_fast and %0d pclk edges checked, %0d access phases", fast_checked, apb_checked, accesses);
      $display("FOUR STATE PASS");
    end else begin
      $error("%0d unknown outputs after reset", unknowns);
      $display("FOUR STATE FAIL");
    end
    $finish;
  end

endmodule
