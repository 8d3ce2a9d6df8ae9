module apb_regs (
  input  logic        pclk_core,
  input  logic        rst_apb_n,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk_mem,
  input  logic        rst_mem_n,
  output logic        cfg_enable,
  output logic [15:0] cfg_threshold,
  output logic [3:0]  cfg_kp,
  output logic [3:0]  cfg_kf,
  output logic [3:0]  cfg_kr,
  output logic [3:0]  cfg_soft_shift,
  output logic [10:0] cfg_span,
  output logic        cfg_loaded,
  output logic        cfg_clear,
  input  logic        running,
  input  logic [15:0] pkt_count,
  input  logic [15:0] cand_count,
  input  logic [15:0] cand_lost,
  input  logic [15:0] cand_dropped,
  input  logic [15:0] dup_count,
  input  logic [15:0] move_count,

  input  logic        phase_slip
);

  // "LRX2": the last character is the block's revision
  localparam logic [31:0] BLOCK_ID = 32'h4c525832;
  localparam logic [15:0] THRESHOLD_RESET = 16'h0800;
  localparam logic [15:0] GAINS_RESET = 16'h4e91;
  localparam logic [10:0] SPAN_RESET = 11'd1024;
  localparam logic [1:0] CLEAR_IDLE = 2'd0;
  localparam logic [1:0] CLEAR_SENT = 2'd1;
  localparam logic [1:0] CLEAR_SEEN = 2'd2;
  localparam logic [1:0] CLEAR_REQUESTED = 2'd3;

  // register file
  logic        ctrl_enable;
  logic [15:0] threshold;
  logic [3:0]  gain_kp;
  logic [3:0]  gain_kf;
  logic [3:0]  gain_kr;
  logic [3:0]  gain_soft_shift;
  logic [10:0] span;
  logic [15:0] snapshot_copy [6];

  logic        apb_live;
  logic        access;
  logic [31:0] read_data;
  logic        read_error;
  logic [9:0]  word;
  logic        mapped;
  logic [31:0] read_value;
  logic        config_write;

  // configuration handshake
  logic        cfg_req;
  logic        cfg_pending;
  logic        cfg_ack;
  logic        ack_seen_pclk;
  logic        req_seen_mem;
  logic        held_seen_pclk;
  logic        send_idle;
  logic        send_start;
  logic        send_enable;
  logic [15:0] send_threshold;
  logic [15:0] send_gains;
  logic [10:0] send_span;
  logic        config_busy;

  // counter clear
  logic        clear_write;
  logic        clear_request;
  logic        send_clear;
  logic [1:0]  clear_wait;
  logic        snap_start;
  logic        snap_copy;

  // counter snapshot handshake
  logic        snap_req;
  logic        snap_ack;
  logic        snap_ack_seen_pclk;
  logic        snap_req_seen_mem;
  logic        core_live;
  logic        snapshot_load;
  logic [15:0] snapshot [6];

  logic        running_seen_pclk;
  logic        slip_seen_pclk;

  // apb access
  assign word = apb_paddr[11:2];
  assign access = apb_psel && apb_penable;

  always_comb begin
    mapped = 1'b1;
    read_value = '0;
    case (word)
      10'h000: read_value = BLOCK_ID;
      10'h001: read_value = {31'b0, ctrl_enable};
      10'h002: read_value = {16'b0, threshold};
      10'h003: read_value = {4'b0, gain_soft_shift, 4'b0, gain_kr, 4'b0, gain_kf, 4'b0, gain_kp};
      10'h004: read_value = {21'b0, span};
      10'h005: read_value = {29'b0, config_busy, slip_seen_pclk, running_seen_pclk};
      10'h008: read_value = {16'b0, snapshot_copy[0]};
      10'h009: read_value = {16'b0, snapshot_copy[1]};
      10'h00a: read_value = {16'b0, snapshot_copy[2]};
      10'h00b: read_value = {16'b0, snapshot_copy[3]};
      10'h00c: read_value = {16'b0, snapshot_copy[4]};
      10'h00d: read_value = {16'b0, snapshot_copy[5]};
      default: mapped = 1'b0;
    endcase
  end

  assign config_write = access && apb_pwrite && word >= 10'h001 && word <= 10'h004;
  assign clear_write = access && apb_pwrite && word == 10'h001 && apb_pwdata[1];

  always_ff @(posedge pclk_core or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      apb_live <= 1'b0;
    end else begin
      apb_live <= 1'b1;
    end
  end

  // The response registers have no reset and load in every cycle outside an
  // access phase and while the register file is in reset, so an access held
  // through presetn is answered with the content of the register at its end.
  always_ff @(posedge pclk_core) begin
    if (!access || !apb_live) begin
      read_data <= (apb_psel && !apb_pwrite) ? read_value : 32'b0;
      read_error <= apb_psel && !mapped;
    end
  end

  assign apb_pready = rst_apb_n;
  assign apb_prdata = rst_apb_n ? read_data : 32'b0;
  assign apb_pslverr = rst_apb_n && read_error;

  always_ff @(posedge pclk_core or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      ctrl_enable <= 1'b1;
      threshold <= THRESHOLD_RESET;
      {gain_soft_shift, gain_kr, gain_kf, gain_kp} <= GAINS_RESET;
      span <= SPAN_RESET;
    end else if (access && apb_pwrite) begin
      case (word)
        10'h001: ctrl_enable <= apb_pwdata[0];
        10'h002: threshold <= apb_pwdata[15:0];
        10'h003: begin
          gain_kp <= apb_pwdata[3:0];
          gain_kf <= apb_pwdata[11:8];
          gain_kr <= apb_pwdata[19:16];
          gain_soft_shift <= apb_pwdata[27:24];
        end
        10'h004: span <= apb_pwdata[10:0];
        default: ;
      endcase
    end
  end

  // configuration send, pclk side
  sync_bit u_sync_cfg_ack (
    .clk(pclk_core),
    .async_in(cfg_ack),
    .sync_out(ack_seen_pclk)
  );

  sync_bit u_sync_cfg_held (
    .clk(pclk_core),
    .async_in(cfg_loaded),
    .sync_out(held_seen_pclk)
  );

  assign send_idle = !cfg_req && !ack_seen_pclk;
  assign send_start = apb_live && send_idle && (cfg_pending || !held_seen_pclk);
  assign config_busy = cfg_pending || cfg_req || !held_seen_pclk || clear_wait != CLEAR_IDLE;

  // A transfer is pending when presetn ends, so the receiver takes the reset
  // values once the register file runs again.
  always_ff @(posedge pclk_core or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      cfg_req <= 1'b0;
      cfg_pending <= 1'b1;
    end else begin
      // this branch also runs while the reset is still X at start-up
      if (rst_apb_n === 1'b1) begin
        config_stable_while_requested: assert (!(cfg_req && send_start));
      end
      if (send_start) begin
        cfg_req <= 1'b1;
      end else if (cfg_req && ack_seen_pclk) begin
        cfg_req <= 1'b0;
      end
      if (config_write) begin
        cfg_pending <= 1'b1;
      end else if (send_start) begin
        cfg_pending <= 1'b0;
      end
    end
  end

  // The copy has no reset, so presetn during a transfer never changes the
  // data that the core may still be taking.
  always_ff @(posedge pclk_core) begin
    if (send_start) begin
      send_enable <= ctrl_enable;
      send_threshold <= threshold;
      send_gains <= {gain_soft_shift, gain_kr, gain_kf, gain_kp};
      send_span <= span;
      send_clear <= clear_request;
    end
  end

  // A clear written in the cycle in which a transfer starts waits for the next one.
  always_ff @(posedge pclk_core or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      clear_request <= 1'b0;
    end else if (clear_write) begin
      clear_request <= 1'b1;
    end else if (send_start) begin
      clear_request <= 1'b0;
    end
  end

  // CONFIG_BUSY stays high after a clear until a snapshot requested after the receiver
  // took it has been copied. presetn starts the wait at its second step, so that the
  // counters read after presetn come from the receiver too.
  always_ff @(posedge pclk_core or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      clear_wait <= CLEAR_SEEN;
    end else if (send_start && clear_request) begin
      clear_wait <= CLEAR_SENT;
    end else begin
      case (clear_wait)
        CLEAR_SENT: begin
          if (cfg_req && ack_seen_pclk) begin
            clear_wait <= CLEAR_SEEN;
          end
        end
        CLEAR_SEEN: begin
          if (snap_start) begin
            clear_wait <= CLEAR_REQUESTED;
          end
        end
        CLEAR_REQUESTED: begin
          if (snap_copy) begin
            clear_wait <= CLEAR_IDLE;
          end
        end
        default: ;
      endcase
    end
  end

  // configuration receive, clk_mem side
  sync_bit u_sync_cfg_req (
    .clk(clk_mem),
    .async_in(cfg_req),
    .sync_out(req_seen_mem)
  );

  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      cfg_ack <= 1'b0;
      cfg_loaded <= 1'b0;
      cfg_enable <= 1'b1;
      cfg_threshold <= THRESHOLD_RESET;
      {cfg_soft_shift, cfg_kr, cfg_kf, cfg_kp} <= GAINS_RESET;
      cfg_span <= SPAN_RESET;
    end else if (req_seen_mem && !cfg_ack) begin
      cfg_ack <= 1'b1;
      cfg_loaded <= 1'b1;
      cfg_enable <= send_enable;
      cfg_threshold <= send_threshold;
      {cfg_soft_shift, cfg_kr, cfg_kf, cfg_kp} <= send_gains;
      cfg_span <= (send_span == 11'd0 || send_span > SPAN_RESET) ? SPAN_RESET : send_span;
    end else if (!req_seen_mem && cfg_ack) begin
      cfg_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      cfg_clear <= 1'b0;
    end else begin
      cfg_clear <= req_seen_mem && !cfg_ack && send_clear;
    end
  end

  // counter snapshot, clk_mem side
  sync_bit u_sync_snap_req (
    .clk(clk_mem),
    .async_in(snap_req),
    .sync_out(snap_req_seen_mem)
  );

  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      core_live <= 1'b0;
      snap_ack <= 1'b0;
    end else begin
      core_live <= 1'b1;
      // this branch also runs while the reset is still X at start-up
      if (rst_mem_n === 1'b1) begin
        snapshot_stable_while_acknowledged: assert (!(snap_ack && snapshot_load));
      end
      if (snapshot_load) begin
        snap_ack <= 1'b1;
      end else if (!snap_req_seen_mem && snap_ack) begin
        snap_ack <= 1'b0;
      end
    end
  end

  assign snapshot_load = snap_req_seen_mem && !snap_ack && core_live;

  // The snapshot has no reset and loads only out of reset, so rst_n in mid
  // handshake leaves a consistent set for the pclk side.
  always_ff @(posedge clk_mem) begin
    if (snapshot_load) begin
      snapshot[0] <= pkt_count;
      snapshot[1] <= cand_count;
      snapshot[2] <= cand_lost;
      snapshot[3] <= cand_dropped;
      snapshot[4] <= dup_count;
      snapshot[5] <= move_count;
    end
  end

  // counter snapshot, pclk side
  sync_bit u_sync_snap_ack (
    .clk(pclk_core),
    .async_in(snap_ack),
    .sync_out(snap_ack_seen_pclk)
  );

  assign snap_start = !snap_req && !snap_ack_seen_pclk && apb_live;
  assign snap_copy = snap_req && snap_ack_seen_pclk;

  always_ff @(posedge pclk_core or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      snap_req <= 1'b0;
      for (int i = 0; i < 6; i++) begin
        snapshot_copy[i] <= '0;
      end
    end else if (snap_start) begin
      snap_req <= 1'b1;
    end else if (snap_copy) begin
      snap_req <= 1'b0;
      snapshot_copy <= snapshot;
    end
  end

  // status
  sync_bit u_sync_running (
    .clk(pclk_core),
    .async_in(running),
    .sync_out(running_seen_pclk)
  );

  sync_bit u_sync_phase_slip (
    .clk(pclk_core),
    .async_in(phase_slip),
    .sync_out(slip_seen_pclk)
  );

  always_comb begin
    pready_low_in_reset: assert final (rst_apb_n !== 1'b0 || !apb_pready);
  end

endmodule
