// Reconstruction lane

module czt_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  output logic        idle,
  input  logic [11:0] time_window,
  input  logic [11:0] share_window,
  input  logic        hit_valid,
  output logic        hit_ready,
  input  logic [31:0] hit_data,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [1:0]  cfg_target,
  input  logic [8:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_done,
  output logic [31:0] cfg_rdata,
  input  logic        cfg_open,
  output logic        drop_strip,
  output logic        drop_other,
  output logic        reserved_hit,
  output logic        event_closed,
  output logic        commit,
  input  logic        credit_ok,
  input  logic        lane_empty,
  output logic        word_valid,
  output logic [61:0] word_data
);

  localparam logic [1:0] TARGET_GAIN  = 2'd0;
  localparam logic [1:0] TARGET_DEPTH = 2'd1;
  localparam logic [1:0] TARGET_MAP   = 2'd2;

  // Clocks
  logic        datapath_clk;
  logic        config_clk;

  // Configuration access
  logic        config_issue;
  logic        config_wait;
  logic        config_capture;
  logic        config_busy;
  logic        config_write;
  logic [1:0]  config_target;
  logic [8:0]  config_addr;
  logic [31:0] config_wdata;

  // Gain and offset memory
  logic        gain_read;
  logic [7:0]  gain_addr;
  logic        gain_ram_read;
  logic        gain_ram_write;
  logic [7:0]  gain_ram_addr;
  logic [31:0] gain_rdata;

  // Hit buffer
  logic        buffer_write;
  logic [7:0]  buffer_write_addr;
  logic [31:0] buffer_wdata;
  logic        buffer_read;
  logic [7:0]  buffer_read_addr;
  logic [31:0] buffer_rdata;
  logic [7:0]  written_pointer;
  logic        word_consumed;

  // Gain map
  logic        map_read;
  logic [8:0]  map_addr;
  logic        map_ram_read;
  logic        map_ram_write;
  logic [8:0]  map_ram_addr;
  logic [31:0] map_rdata;

  // Depth table
  logic        table_write;
  logic [15:0] table_rdata;

  // Steered event
  logic        event_valid;
  logic        event_ready;
  logic [5:0]  anode_present;
  logic [5:0]  cathode_present;
  logic [29:0] anode_strip;
  logic [29:0] cathode_strip;
  logic [71:0] anode_energy;
  logic [71:0] cathode_energy;
  logic [71:0] anode_time;
  logic [71:0] cathode_time;
  logic [5:0]  cathode_shared;
  logic [35:0] adjacent;

  // Pairing
  logic        pair_last;
  logic [4:0]  pair_x;
  logic [4:0]  pair_y;
  logic [11:0] pair_energy_anode;
  logic [11:0] pair_energy_cathode;
  logic [11:0] pair_time;
  logic        pair_shared;

  // Unit status
  logic        event_open;
  logic        intake_empty;
  logic        steering_empty;
  logic        match_busy;
  logic        correction_empty;

  // Gate the lane clocks
  // The gates stay open while the reset is asserted, so that a reset that is already low when
  // the clock starts still reaches every flop behind them.
  czt_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (enable || !idle || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  czt_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (enable || !idle || cfg_open || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  // Report idle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= !enable && !event_open && intake_empty && steering_empty && !match_busy
           && correction_empty && lane_empty;
    end
  end

  // Sequence configuration accesses
  // An access takes four cycles: issue, macro read, capture in the wrapper, answer.
  assign config_busy = config_issue || config_wait || config_capture || cfg_done;

  // config_issue selects the map address and enables the map write, so the reset clears it at a
  // clock edge: the map pins then change only at edges of config_clk, which runs in reset.
  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      config_issue <= 1'b0;
    end else begin
      config_issue <= cfg_valid && !config_busy;
    end
  end

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      config_wait <= 1'b0;
      config_capture <= 1'b0;
      cfg_done <= 1'b0;
    end else begin
      config_wait <= config_issue;
      config_capture <= config_wait;
      cfg_done <= config_capture;
    end
  end

  always_ff @(posedge config_clk) begin
    if (cfg_valid && !config_busy) begin
      config_write <= cfg_write;
      config_target <= cfg_target;
      config_addr <= cfg_addr;
      config_wdata <= cfg_wdata;
    end
  end

  always_ff @(posedge config_clk) begin
    if (config_capture) begin
      case (config_target)
        TARGET_GAIN:  cfg_rdata <= gain_rdata;
        TARGET_DEPTH: cfg_rdata <= {16'd0, table_rdata};
        TARGET_MAP:   cfg_rdata <= map_rdata;
        default:      cfg_rdata <= '0;
      endcase
    end
  end

  // Share the map ports with the configuration bus
  assign gain_ram_read = gain_read || (config_issue && !config_write && (config_target == TARGET_GAIN));
  assign gain_ram_write = config_issue && config_write && (config_target == TARGET_GAIN);
  assign gain_ram_addr = config_issue ? config_addr[7:0] : gain_addr;

  assign map_ram_read = map_read || (config_issue && !config_write && (config_target == TARGET_MAP));
  assign map_ram_write = config_issue && config_write && (config_target == TARGET_MAP);
  assign map_ram_addr = config_issue ? config_addr : map_addr;

  assign table_write = config_issue && config_write && (config_target == TARGET_DEPTH);

  // Memories
  czt_sram_256x32 #(
    .PORT1_USED (1'b0)
  ) u_gain_ram (
    .clk    (config_clk),
    .rst_n  (rst_n),
    .read0  (gain_ram_read),
    .write0 (gain_ram_write),
    .addr0  (gain_ram_addr),
    .wdata0 (config_wdata),
    .rdata0 (gain_rdata),
    .read1  (1'b0),
    .addr1  (8'd0),
    .rdata1 ()
  );

  czt_sram_256x32 #(
    .PORT1_USED (1'b1)
  ) u_hit_ram (
    .clk    (datapath_clk),
    .rst_n  (rst_n),
    .read0  (1'b0),
    .write0 (buffer_write),
    .addr0  (buffer_write_addr),
    .wdata0 (buffer_wdata),
    .rdata0 (),
    .read1  (buffer_read),
    .addr1  (buffer_read_addr),
    .rdata1 (buffer_rdata)
  );

  czt_sram_512x32 #(
    .PORT1_USED (1'b0)
  ) u_pair_ram (
    .clk    (config_clk),
    .rst_n  (rst_n),
    .read0  (map_ram_read),
    .write0 (map_ram_write),
    .addr0  (map_ram_addr),
    .wdata0 (config_wdata),
    .rdata0 (map_rdata),
    .read1  (1'b0),
    .addr1  (9'd0),
    .rdata1 ()
  );

  // Units
  czt_intake u_intake (
    .clk             (datapath_clk),
    .rst_n           (rst_n),
    .enable          (enable),
    .hit_valid       (hit_valid),
    .hit_ready       (hit_ready),
    .hit_data        (hit_data),
    .gain_read       (gain_read),
    .gain_addr       (gain_addr),
    .gain_rdata      (gain_rdata),
    .buffer_write    (buffer_write),
    .buffer_addr     (buffer_write_addr),
    .buffer_wdata    (buffer_wdata),
    .written_pointer (written_pointer),
    .word_consumed   (word_consumed),
    .event_open      (event_open),
    .empty           (intake_empty),
    .drop_strip      (drop_strip),
    .drop_other      (drop_other),
    .reserved_hit    (reserved_hit),
    .event_closed    (event_closed)
  );

  czt_steering u_steering (
    .clk             (datapath_clk),
    .rst_n           (rst_n),
    .share_window    (share_window),
    .written_pointer (written_pointer),
    .buffer_read     (buffer_read),
    .buffer_addr     (buffer_read_addr),
    .buffer_rdata    (buffer_rdata),
    .word_consumed   (word_consumed),
    .event_valid     (event_valid),
    .event_ready     (event_ready),
    .anode_present   (anode_present),
    .cathode_present (cathode_present),
    .anode_strip     (anode_strip),
    .cathode_strip   (cathode_strip),
    .anode_energy    (anode_energy),
    .cathode_energy  (cathode_energy),
    .anode_time      (anode_time),
    .cathode_time    (cathode_time),
    .cathode_shared  (cathode_shared),
    .adjacent        (adjacent),
    .empty           (steering_empty)
  );

  czt_match u_match (
    .clk                 (datapath_clk),
    .rst_n               (rst_n),
    .time_window         (time_window),
    .event_valid         (event_valid),
    .event_ready         (event_ready),
    .anode_present       (anode_present),
    .cathode_present     (cathode_present),
    .anode_strip         (anode_strip),
    .cathode_strip       (cathode_strip),
    .anode_energy        (anode_energy),
    .cathode_energy      (cathode_energy),
    .anode_time          (anode_time),
    .cathode_time        (cathode_time),
    .cathode_shared      (cathode_shared),
    .adjacent            (adjacent),
    .credit_ok           (credit_ok),
    .pair_valid          (commit),
    .pair_last           (pair_last),
    .pair_x              (pair_x),
    .pair_y              (pair_y),
    .pair_energy_anode   (pair_energy_anode),
    .pair_energy_cathode (pair_energy_cathode),
    .pair_time           (pair_time),
    .pair_shared         (pair_shared),
    .busy                (match_busy)
  );

  czt_correction u_correction (
    .clk                 (datapath_clk),
    .rst_n               (rst_n),
    .table_clk           (config_clk),
    .scan_en             (scan_en),
    .pair_valid          (commit),
    .pair_last           (pair_last),
    .pair_x              (pair_x),
    .pair_y              (pair_y),
    .pair_energy_anode   (pair_energy_anode),
    .pair_energy_cathode (pair_energy_cathode),
    .pair_time           (pair_time),
    .map_read            (map_read),
    .map_addr            (map_addr),
    .map_rdata           (map_rdata),
    .table_select        (config_busy),
    .table_write         (table_write),
    .table_addr          (config_addr[5:0]),
    .table_wdata         (config_wdata[15:0]),
    .table_rdata         (table_rdata),
    .word_valid          (word_valid),
    .word_data           (word_data),
    .empty               (correction_empty)
  );

`ifndef SYNTHESIS
  // Arm the checks at the first clock edge in reset. From a random start rst_n can read high
  // before any register has been reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The port-0 pins of the gain-and-offset map and of the gain map change only at edges of
  // their clock, also when rst_n is asserted between edges, so that a write cut by the reset
  // changes at most the word that it addresses
  realtime config_rise_ns = -1.0;

  always @(posedge config_clk) begin
    config_rise_ns = $realtime;
  end

  always @(gain_ram_read or gain_ram_write or gain_ram_addr or map_ram_read or map_ram_write
           or map_ram_addr) begin
    if (reset_seen) begin
      assert ($realtime == config_rise_ns)
        else $error("czt_lane: a port-0 pin of a map changed between edges of its clock");
    end
  end

  // One register earlier: the data and load-enable inputs of the registers that drive those
  // pins in a configuration access (config_issue, config_write, config_target, config_addr,
  // config_wdata) change only at edges of clk, from which config_clk is gated, so that the
  // edge that takes an access in loads all of them from settled values. The reset term of
  // config_issue's synchronous clear is left out: it has a whole cycle to settle before the
  // macro samples config_issue. The gate's enable term cfg_open, which keeps config_clk running
  // through an access, is held to the same rule.
  realtime clk_rise_ns = -1.0;

  always @(posedge clk) begin
    clk_rise_ns = $realtime;
  end

  logic config_load;

  assign config_load = cfg_valid && !config_busy;

  always @(config_load or cfg_write or cfg_target or cfg_addr or cfg_wdata or cfg_open) begin
    if (reset_seen) begin
      assert ($realtime == clk_rise_ns)
        else $error("czt_lane: an input of a register that drives a map's port 0 changed between edges of its clock");
    end
  end

  // The gate's other terms, the lane's enable and idle, change at once when the reset is
  // asserted, but not during an access, in which they hold their reset values
  always @(enable or idle) begin
    if (reset_seen && cfg_open) begin
      assert ($realtime == clk_rise_ns)
        else $error("czt_lane: an enable term of the configuration clock changed between edges during an access");
    end
  end

  // Catch configuration accesses to a running lane
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(cfg_valid && !config_busy && !idle))
        else $error("czt_lane %0d: configuration access while the lane is not idle", LANE);
      assert (!(config_issue && (gain_read || map_read)))
        else $error("czt_lane %0d: configuration access meets a unit read", LANE);
    end
  end
`endif

endmodule
