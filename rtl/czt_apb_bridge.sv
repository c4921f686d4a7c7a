// APB bridge

module czt_apb_bridge (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        core_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request,
  input  logic        acknowledge,
  output logic [13:0] request_addr,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic [31:0] response_rdata,
  input  logic        response_error,
  input  logic        irq_core,
  output logic        irq
);

  logic access;
  logic acknowledge_seen;
  logic core_running;
  logic start;
  logic complete;
  logic request_next;
  logic ready_next;
  logic error_next;
  logic [31:0] rdata_next;

  // Core reset state
  // The core's synchronized reset falls at once when rst_n is asserted, and it reaches the bridge
  // only as data through this synchronizer, so that every input of the answer registers and of
  // the request changes only at pclk edges. Neither reset clears the synchronizer: with both
  // clocks running through each reset, it follows the core's state while presetn is low, and a
  // reset of the bridge alone does not refuse the next access. Its clear input is tied off.
  czt_sync2 #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_state (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_running)
  );

  czt_sync2 #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  czt_sync2 #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_irq_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (irq_core),
    .q     (irq)
  );

  // Access phase not yet answered
  assign access   = apb_psel && apb_penable && !apb_pready;
  assign start    = access && core_running && !request && !acknowledge_seen;
  assign complete = core_running && request && acknowledge_seen;

  // Next state of the request and of the answer registers
  always_comb begin
    request_next = request;
    if (!core_running || complete) begin
      request_next = 1'b0;
    end else if (start) begin
      request_next = 1'b1;
    end
  end

  always_comb begin
    ready_next = 1'b0;
    error_next = 1'b0;
    rdata_next = apb_prdata;
    if (access && !core_running) begin
      ready_next = 1'b1;
      error_next = 1'b1;
      rdata_next = '0;
    end else if (complete) begin
      ready_next = 1'b1;
      error_next = response_error;
      rdata_next = response_rdata;
    end
  end

  // Four-phase request
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      request <= 1'b0;
    end else begin
      request <= request_next;
    end
  end

  // Holding registers, stable while the request is open
  always_ff @(posedge pclk) begin
    if (start) begin
      request_addr  <= apb_paddr[15:2];
      request_write <= apb_pwrite;
      request_wdata <= apb_pwdata;
    end
  end

  // Answer
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready  <= ready_next;
      apb_pslverr <= error_next;
      apb_prdata  <= rdata_next;
    end
  end

`ifndef SYNTHESIS
  // Arm the check at the first pclk edge in reset. From a random start presetn can read high
  // before any register has been reset.
  logic reset_seen = 1'b0;
  realtime pclk_rise_ns = -1.0;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge pclk) begin
    pclk_rise_ns = $realtime;
  end

  // The block's own inputs to the answer registers and to the request change only at pclk edges,
  // also when rst_n is asserted between edges, so that an answer is either whole or refused: the
  // core's state, the acknowledge, the request, and the response while it is selected. The APB
  // inputs come from the master, timed by the port budgets.
  logic [35:0] internal_inputs;

  assign internal_inputs = {core_running, acknowledge_seen, request, complete,
                            complete ? {response_error, response_rdata} : 33'd0};

  always @(internal_inputs) begin
    if (presetn && reset_seen) begin
      assert ($realtime == pclk_rise_ns)
        else $error("czt_apb_bridge: an input of the answer registers or of the request from inside the block changed between pclk edges");
    end
  end
`endif

endmodule
