// Register file

module czt_regfile #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                request,
  output logic                acknowledge,
  input  logic [13:0]         request_addr,
  input  logic                request_write,
  input  logic [31:0]         request_wdata,
  output logic [31:0]         response_rdata,
  output logic                response_error,
  output logic [LANES-1:0]    lane_enable,
  input  logic [LANES-1:0]    lane_idle,
  output logic [11:0]         time_window,
  output logic [11:0]         share_window,
  output logic [LANES-1:0]    cfg_valid,
  output logic                cfg_write,
  output logic [1:0]          cfg_target,
  output logic [8:0]          cfg_addr,
  output logic [31:0]         cfg_wdata,
  input  logic [LANES-1:0]    cfg_done,
  input  logic [32*LANES-1:0] cfg_rdata,
  output logic [LANES-1:0]    cfg_open,
  input  logic [LANES-1:0]    drop_strip,
  input  logic [LANES-1:0]    drop_other,
  input  logic [LANES-1:0]    reserved_hit,
  input  logic [LANES-1:0]    event_closed,
  output logic                irq_core
);

  localparam logic [31:0] ID_VALUE = 32'h435A_5400 + 32'(LANES);

  // Register indices below 0x040
  localparam logic [3:0] INDEX_ID         = 4'h0;
  localparam logic [3:0] INDEX_CTRL       = 4'h1;
  localparam logic [3:0] INDEX_STATUS     = 4'h2;
  localparam logic [3:0] INDEX_WINDOW     = 4'h3;
  localparam logic [3:0] INDEX_IRQ_STATUS = 4'h4;
  localparam logic [3:0] INDEX_IRQ_MASK   = 4'h5;

  localparam logic [1:0] TARGET_GAIN  = 2'd0;
  localparam logic [1:0] TARGET_DEPTH = 2'd1;
  localparam logic [1:0] TARGET_MAP   = 2'd2;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_MAP,
    STATE_ACKNOWLEDGE
  } state_t;

  state_t state;
  logic   request_seen;

  czt_sync2 #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // Decode the held address
  logic [1:0] address_lane;
  logic       lane_exists;
  logic       register_space;
  logic       register_mapped;
  logic       map_space;
  logic       map_mapped;
  logic [1:0] map_target;
  logic [8:0] map_addr;
  logic       lane_ready;
  logic       decode_error;

  assign address_lane    = request_addr[11:10];
  assign lane_exists     = (32'(address_lane) < LANES);
  assign register_space  = (request_addr[13:4] == 10'd0);
  assign map_space       = (request_addr[13:12] == 2'b01);

  always_comb begin
    register_mapped = 1'b0;
    if (request_addr[3:0] <= INDEX_IRQ_MASK) begin
      register_mapped = 1'b1;
    end else if (request_addr[3] && (32'(request_addr[1:0]) < LANES)) begin
      register_mapped = 1'b1;
    end
  end

  // Decode the map window of a lane
  always_comb begin
    map_mapped = 1'b1;
    map_target = TARGET_GAIN;
    map_addr   = {1'b0, request_addr[7:0]};
    if (request_addr[9]) begin
      map_target = TARGET_MAP;
      map_addr   = request_addr[8:0];
    end else if (request_addr[9:6] == 4'b0100) begin
      map_target = TARGET_DEPTH;
      map_addr   = {3'b000, request_addr[5:0]};
    end else if (request_addr[9:8] != 2'b00) begin
      map_mapped = 1'b0;
    end
  end

  always_comb begin
    lane_ready = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (address_lane == 2'(lane)) begin
        lane_ready = lane_idle[lane];
      end
    end
  end

  assign decode_error = register_space ? !register_mapped :
                        map_space      ? !(lane_exists && map_mapped && lane_ready) :
                                         1'b1;

  // Decoded access
  logic             access_error;
  logic             access_map;
  logic [3:0]       access_index;
  logic [LANES-1:0] access_lane;
  logic             map_issue;
  logic             map_done;
  logic [31:0]      map_rdata;
  logic             register_access;

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && request_seen) begin
      access_error <= decode_error;
      access_map   <= map_space;
      access_index <= request_addr[3:0];
      for (int lane = 0; lane < LANES; lane++) begin
        access_lane[lane] <= map_space ? (address_lane == 2'(lane)) : (request_addr[1:0] == 2'(lane));
      end
    end
  end

  assign map_issue       = (state == STATE_DECODE) && access_map && !access_error;
  assign register_access = (state == STATE_DECODE) && !access_map && !access_error;
  assign map_done        = (state == STATE_MAP) && ((cfg_done & access_lane) != '0);

  always_comb begin
    map_rdata = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      map_rdata = map_rdata | (cfg_rdata[32*lane +: 32] & {32{access_lane[lane]}});
    end
  end

  // Handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= STATE_IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (request_seen) begin
            state <= STATE_DECODE;
          end
        end
        STATE_DECODE: begin
          if (map_issue) begin
            state <= STATE_MAP;
          end else begin
            state       <= STATE_ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end
        end
        STATE_MAP: begin
          if (map_done) begin
            state       <= STATE_ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!request_seen) begin
            state       <= STATE_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Configuration bus, one register stage
  // cfg_valid drives the load enable of the lane registers that take a map access in, and cfg_open
  // keeps the lane's configuration clock running through the access, so the reset clears both at
  // a clock edge: the edge that takes an access in then sees them settled. The clock runs in reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= '0;
      cfg_open  <= '0;
    end else begin
      cfg_valid <= map_issue ? access_lane : '0;
      if (map_issue) begin
        cfg_open <= access_lane;
      end else if (state == STATE_ACKNOWLEDGE && !request_seen) begin
        cfg_open <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && request_seen) begin
      cfg_write  <= request_write;
      cfg_target <= map_target;
      cfg_addr   <= map_addr;
      cfg_wdata  <= request_wdata;
    end
  end

  // Control registers
  logic write_ctrl;
  logic write_window;
  logic write_irq_status;
  logic write_irq_mask;
  logic write_drops;

  assign write_ctrl       = register_access && request_write && (access_index == INDEX_CTRL);
  assign write_window     = register_access && request_write && (access_index == INDEX_WINDOW);
  assign write_irq_status = register_access && request_write && (access_index == INDEX_IRQ_STATUS);
  assign write_irq_mask   = register_access && request_write && (access_index == INDEX_IRQ_MASK);
  assign write_drops      = register_access && request_write && (access_index[3:2] == 2'b10);

  logic [LANES-1:0] irq_status;
  logic [LANES-1:0] irq_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable  <= '0;
      time_window  <= 12'h010;
      share_window <= 12'h040;
      irq_mask     <= '0;
      irq_status   <= '0;
      irq_core     <= 1'b0;
    end else begin
      if (write_ctrl) begin
        lane_enable <= request_wdata[LANES-1:0];
      end
      if (write_window) begin
        time_window  <= request_wdata[11:0];
        share_window <= request_wdata[27:16];
      end
      if (write_irq_mask) begin
        irq_mask <= request_wdata[LANES-1:0];
      end
      // set wins over a write-1-to-clear in the same cycle
      if (write_irq_status) begin
        irq_status <= (irq_status & ~request_wdata[LANES-1:0]) | reserved_hit;
      end else begin
        irq_status <= irq_status | reserved_hit;
      end
      irq_core <= ((irq_status & irq_mask) != '0);
    end
  end

  // Per-lane counters
  logic [15:0] strip_drops [LANES];
  logic [15:0] other_drops [LANES];
  logic [31:0] events      [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_count
    logic clear;

    // an increment in the cycle of the clearing write leaves 1
    assign clear = write_drops && access_lane[lane];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        strip_drops[lane] <= '0;
        other_drops[lane] <= '0;
        events[lane]      <= '0;
      end else begin
        if (clear) begin
          strip_drops[lane] <= 16'(drop_strip[lane]);
        end else if (drop_strip[lane] && strip_drops[lane] != 16'hFFFF) begin
          strip_drops[lane] <= strip_drops[lane] + 16'd1;
        end
        if (clear) begin
          other_drops[lane] <= 16'(drop_other[lane]);
        end else if (drop_other[lane] && other_drops[lane] != 16'hFFFF) begin
          other_drops[lane] <= other_drops[lane] + 16'd1;
        end
        if (event_closed[lane]) begin
          events[lane] <= events[lane] + 32'd1;
        end
      end
    end
  end

  // Read data
  logic [31:0] register_rdata;

  always_comb begin
    register_rdata = '0;
    case (access_index)
      INDEX_ID:         register_rdata = ID_VALUE;
      INDEX_CTRL:       register_rdata[LANES-1:0] = lane_enable;
      INDEX_STATUS:     register_rdata[LANES-1:0] = lane_idle;
      INDEX_WINDOW:     register_rdata = {4'h0, share_window, 4'h0, time_window};
      INDEX_IRQ_STATUS: register_rdata[LANES-1:0] = irq_status;
      INDEX_IRQ_MASK:   register_rdata[LANES-1:0] = irq_mask;
      default: begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (access_lane[lane]) begin
            register_rdata = access_index[2] ? events[lane] : {other_drops[lane], strip_drops[lane]};
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == STATE_DECODE) begin
      response_error <= access_error;
      response_rdata <= (access_map || access_error) ? '0 : register_rdata;
    end else if (map_done && !request_write) begin
      response_rdata <= map_rdata;
    end
  end

`ifndef SYNTHESIS
  // Arm the checks at the first clock edge in reset. From a random start rst_n can read high
  // before any register has been reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Catch configuration accesses to a running lane
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(cfg_valid != '0 && (cfg_valid & lane_idle) != cfg_valid))
        else $error("czt_regfile: configuration access to a lane that is not idle");
    end
  end
`endif

endmodule
