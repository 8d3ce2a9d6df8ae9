module canceller (
  input  logic               clk,
  input  logic               rst_n,

  // tracker
  input  logic               track_start,
  input  logic [9:0]         track_offset,
  input  logic               symbol_done,
  input  logic signed [13:0] symbol_si,
  input  logic signed [13:0] symbol_sq,
  input  logic               osc_load,
  input  logic [31:0]        osc_acc,
  input  logic [31:0]        osc_freq,
  input  logic               tracker_read,

  // residual ring port 0
  output logic               cancel_read,
  output logic [8:0]         cancel_row,
  input  logic [127:0]       port0_data,
  output logic               cancel_write,
  output logic [8:0]         cancel_wrow,
  output logic [127:0]       cancel_data
);

  localparam logic [255:0] PILOT = 256'hb1e87f90a7d57062b32fde6ee54a25a339e361175edf0d35b504ec9303a47101;
  localparam logic [15:0] CODE = 16'h066b;

  // position 0 is replica slot 0 of the packet's first row, 60 cycles after track_start
  localparam logic signed [12:0] FIRST_POSITION = -13'sd59;
  localparam logic signed [12:0] LAST_READ_SETUP = 13'sd3077;
  localparam logic signed [12:0] LAST_POSITION = 13'sd3079;
  localparam logic signed [12:0] LAST_SAMPLE = 13'sd3071;

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    next_slot = (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  function automatic logic [7:0] saturate(input logic signed [10:0] value);
    if (value > 11'sd127) saturate = 8'h7f;
    else if (value < -11'sd128) saturate = 8'h80;
    else saturate = value[7:0];
  endfunction

  // position and sample counters
  logic                active;
  logic signed [12:0]  position;
  logic signed [12:0]  sample;
  logic                in_packet;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      position <= '0;
      sample <= '0;
    end else if (track_start) begin
      active <= 1'b1;
      position <= FIRST_POSITION;
      sample <= FIRST_POSITION - 13'(track_offset[2:0]);
    end else if (active) begin
      position <= position + 13'sd1;
      sample <= sample + 13'sd1;
      if (position == LAST_POSITION)
        active <= 1'b0;
    end
  end

  assign in_packet = active && sample >= 13'sd0 && sample <= LAST_SAMPLE;

  // symbol averages, one slot per symbol in flight
  logic signed [8:0] average_i [3];
  logic signed [8:0] average_q [3];
  logic [1:0]        average_write;
  logic [1:0]        average_read;

  always_ff @(posedge clk) begin
    if (symbol_done) begin
      average_i[average_write] <= 9'(symbol_si >>> 5);
      average_q[average_write] <= 9'(symbol_sq >>> 5);
    end
  end

  // oscillator values
  // The canceller runs 60 to 67 samples behind the tracker, so it replays the oscillator
  // from the values sent at the packet start and after each loop update, three sets deep.
  logic [31:0] snapshot_acc [3];
  logic [31:0] snapshot_freq [3];
  logic [1:0]  snapshot_write;
  logic [1:0]  snapshot_read;
  logic        snapshot_take;
  logic [31:0] acc;
  logic [31:0] freq;

  always_ff @(posedge clk) begin
    if (osc_load) begin
      snapshot_acc[snapshot_write] <= osc_acc;
      snapshot_freq[snapshot_write] <= osc_freq;
    end
  end

  // the next sample is 0 or follows a loop update (32k + 37)
  assign snapshot_take = active && (sample == -13'sd1
                         || (sample >= 13'sd36 && sample <= LAST_SAMPLE && sample[4:0] == 5'd4));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      average_write <= '0;
      average_read <= '0;
      snapshot_write <= '0;
      snapshot_read <= '0;
    end else if (track_start) begin
      average_write <= '0;
      average_read <= '0;
      snapshot_write <= 2'd1;
      snapshot_read <= '0;
    end else begin
      if (symbol_done)
        average_write <= next_slot(average_write);
      if (in_packet && sample[4:0] == 5'd31)
        average_read <= next_slot(average_read);
      if (osc_load)
        snapshot_write <= next_slot(snapshot_write);
      if (snapshot_take)
        snapshot_read <= next_slot(snapshot_read);
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot_take) begin
      acc <= snapshot_acc[snapshot_read];
      freq <= snapshot_freq[snapshot_read];
    end else if (active) begin
      acc <= acc + freq;
    end
  end

  // replica of the current sample
  logic               chip_negative;
  logic signed [7:0]  cosine;
  logic signed [7:0]  sine;
  logic signed [9:0]  spread_i;
  logic signed [9:0]  spread_q;
  logic signed [17:0] product_ic;
  logic signed [17:0] product_qs;
  logic signed [17:0] product_qc;
  logic signed [17:0] product_is;
  logic signed [18:0] mix_i;
  logic signed [18:0] mix_q;
  logic signed [9:0]  replica_i [8];
  logic signed [9:0]  replica_q [8];

  sine_table u_sine_table (
    .phase  (acc[31:24]),
    .cosine (cosine),
    .sine   (sine)
  );

  assign chip_negative = (sample < 13'sd512) ? PILOT[sample[8:1]] : CODE[sample[4:1]];
  assign spread_i = chip_negative ? -10'(average_i[average_read]) : 10'(average_i[average_read]);
  assign spread_q = chip_negative ? -10'(average_q[average_read]) : 10'(average_q[average_read]);

  assign product_ic = spread_i * cosine;
  assign product_qs = spread_q * sine;
  assign product_qc = spread_q * cosine;
  assign product_is = spread_i * sine;
  assign mix_i = {product_ic[17], product_ic} - {product_qs[17], product_qs};
  assign mix_q = {product_qc[17], product_qc} + {product_is[17], product_is};

  always_ff @(posedge clk) begin
    if (active) begin
      replica_i[position[2:0]] <= in_packet ? 10'(mix_i >>> 7) : 10'sd0;
      replica_q[position[2:0]] <= in_packet ? 10'(mix_q >>> 7) : 10'sd0;
    end
  end

  // row read, subtraction and write-back
  logic         read_request;
  logic         read_issued;
  logic         row_ready;
  logic [8:0]   read_row;

  assign read_request = active && position[2:0] == 3'd5
                        && position >= 13'sd5 && position <= LAST_READ_SETUP;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel_read <= 1'b0;
      cancel_row <= '0;
      read_issued <= 1'b0;
      row_ready <= 1'b0;
      cancel_write <= 1'b0;
      cancel_wrow <= '0;
    end else begin
      cancel_read <= read_request;
      if (track_start)
        cancel_row <= {2'b00, track_offset[9:3]};
      else if (cancel_read)
        cancel_row <= cancel_row + 9'd1;

      read_issued <= cancel_read;
      row_ready <= read_issued;
      cancel_write <= row_ready;
      if (row_ready)
        cancel_wrow <= read_row;
    end
  end

  always_ff @(posedge clk) begin
    if (cancel_read)
      read_row <= cancel_row;
  end

  always_ff @(posedge clk) begin
    if (row_ready) begin
      for (int i = 0; i < 8; i++) begin
        logic signed [7:0]  x_i;
        logic signed [7:0]  x_q;
        x_i = port0_data[16 * i + 8 +: 8];
        x_q = port0_data[16 * i +: 8];
        cancel_data[16 * i + 8 +: 8] <= saturate(11'(x_i) - 11'(replica_i[i]));
        cancel_data[16 * i +: 8] <= saturate(11'(x_q) - 11'(replica_q[i]));
      end
    end
  end

  // checks
  logic       check_enable;
  logic [2:0] since_read;
  logic [1:0] average_level;
  logic [1:0] snapshot_level;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_enable <= 1'b0;
      since_read <= '0;
      average_level <= '0;
      snapshot_level <= '0;
    end else begin
      check_enable <= 1'b1;
      if (cancel_read)
        since_read <= 3'd1;
      else if (since_read != 3'd7)
        since_read <= since_read + 3'd1;
      if (track_start)
        average_level <= '0;
      else
        average_level <= average_level + 2'(symbol_done) - 2'(in_packet && sample[4:0] == 5'd31);
      snapshot_level <= snapshot_level + 2'(osc_load) - 2'(snapshot_take);
    end
  end

  always @(posedge clk) begin
    if (check_enable) begin
      assert (!cancel_write || since_read == 3'd3)
        else $error("canceller write later than 3 cycles after its read");
      assert (!(tracker_read && (cancel_read || cancel_write)) && !(cancel_read && cancel_write))
        else $error("two port-0 requests in one cycle");
      assert (!in_packet || 13'(track_offset) + sample <= 13'sd4095)
        else $error("canceller sample outside the window");
      assert (!track_start || osc_load)
        else $error("packet start without oscillator values");
      assert (!snapshot_take || snapshot_level != 2'd0)
        else $error("oscillator values taken before they were sent");
      assert (!osc_load || snapshot_level != 2'd3 || snapshot_take)
        else $error("oscillator values overrun");
      assert (!(in_packet && sample[4:0] == 5'd0) || (average_level != 2'd0))
        else $error("symbol average used before it was sent");
    end
  end

endmodule
