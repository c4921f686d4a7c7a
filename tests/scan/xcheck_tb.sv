// Unknown-value check after reset

module xcheck_tb;

  localparam int LANES = 3;
  localparam real CLK_PERIOD = 9.615;
  localparam real PCLK_PERIOD = 20.0;
  localparam int OUTPUT_TIMEOUT = 500;

  // registers
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CTRL = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] WINDOW = 16'h000C;
  localparam logic [15:0] IRQ_STATUS = 16'h0010;
  localparam logic [15:0] DROPS_0 = 16'h0020;
  localparam logic [15:0] EVENTS_0 = 16'h0030;
  localparam logic [15:0] GAIN_0 = 16'h4000;
  localparam logic [15:0] PAIRMAP_0 = 16'h4800;

  // one event on lane 0: anode strip 5 and cathode strip 7, unit gains
  localparam logic [4:0] ANODE_STRIP = 5'd5;
  localparam logic [4:0] CATHODE_STRIP = 5'd7;
  localparam logic [11:0] ANODE_ENERGY = 12'd1000;
  localparam logic [11:0] CATHODE_ENERGY = 12'd500;
  localparam logic [11:0] ANODE_TIME = 12'd100;
  localparam logic [11:0] CATHODE_TIME = 12'd102;
  localparam logic [31:0] UNIT_GAIN = 32'h0000_4000;
  localparam logic [31:0] UNIT_PAIR_GAIN = 32'h4000_4000;
  localparam logic [5:0] DEPTH = 6'd32;
  localparam logic [63:0] EXPECTED_WORD = {2'd0, 1'b1, 1'b0, ANODE_STRIP, CATHODE_STRIP, DEPTH,
                                           4'd0, ANODE_ENERGY, ANODE_TIME, 4'd0, CATHODE_ENERGY};

  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(PCLK_PERIOD / 2.0) pclk = ~pclk;

  // ports, every input held at a known value
  logic                rst_n = 1'b0;
  logic                presetn = 1'b0;
  logic                test_mode = 1'b0;
  logic                scan_en = 1'b0;
  logic [15:0]         scan_in = '0;
  logic [15:0]         scan_out;
  logic [LANES-1:0]    hit_valid = '0;
  logic [LANES-1:0]    hit_ready;
  logic [32*LANES-1:0] hit_data = '0;
  logic                out_valid;
  logic                out_ready = 1'b1;
  logic [63:0]         out_data;
  logic                apb_psel;
  logic                apb_penable;
  logic                apb_pwrite;
  logic [15:0]         apb_paddr;
  logic [31:0]         apb_pwdata;
  logic [31:0]         apb_prdata;
  logic                apb_pready;
  logic                apb_pslverr;
  logic                irq;

  czt_recon dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .hit_valid   (hit_valid),
    .hit_ready   (hit_ready),
    .hit_data    (hit_data),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq)
  );

  check_apb_master u_apb (
    .pclk    (pclk),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  int errors = 0;
  int samples = 0;
  int words = 0;
  logic watch = 1'b0;

  // Count a failed check
  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t: %s", $time, message);
  endtask

  // control outputs of each domain
  always @(negedge clk) begin
    if (watch) begin
      samples++;
      if ($isunknown({hit_ready, out_valid})) fail($sformatf("hit_ready %b out_valid %b", hit_ready, out_valid));
      if (out_valid === 1'b1) begin
        words++;
        if ($isunknown(out_data)) fail($sformatf("out_data %h with out_valid", out_data));
        else if (out_data !== EXPECTED_WORD) fail($sformatf("out_data %h, expected %h", out_data, EXPECTED_WORD));
        else $display("xcheck: interaction word %h", out_data);
      end
    end
  end

  always @(negedge pclk) begin
    if (watch) begin
      samples++;
      if ($isunknown({apb_pready, apb_pslverr, irq}))
        fail($sformatf("apb_pready %b apb_pslverr %b irq %b", apb_pready, apb_pslverr, irq));
      if (apb_pready === 1'b1 && $isunknown(apb_prdata)) fail($sformatf("apb_prdata %h with apb_pready", apb_prdata));
    end
  end

  // Read a register and compare it
  task automatic expect_register(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] data;
    logic error;
    u_apb.read(address, data, error);
    if (error !== 1'b0 || data !== value)
      fail($sformatf("0x%04h reads %h with pslverr %b, expected %h", address, data, error, value));
    else
      $display("xcheck: 0x%04h reads %h", address, data);
  endtask

  // Write a register without error
  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    logic error;
    u_apb.write(address, value, error);
    if (error !== 1'b0) fail($sformatf("write of %h to 0x%04h ends with pslverr %b", value, address, error));
  endtask

  // Send one hit on lane 0
  task automatic send_hit(input logic end_of_event, input logic [1:0] side, input logic [4:0] strip,
                          input logic [11:0] energy, input logic [11:0] timestamp);
    @(negedge clk);
    hit_valid[0] = 1'b1;
    hit_data[31:0] = {end_of_event, side, strip, energy, timestamp};
    while (hit_ready[0] !== 1'b1) @(negedge clk);
    @(negedge clk);
    hit_valid[0] = 1'b0;
    hit_data[31:0] = '0;
  endtask

  initial begin
    int waited;
    $timeformat(-9, 1, " ns", 0);

    // both resets from the start, each past its minimum length
    #1;
    watch = 1'b1;
    #400;
    rst_n = 1'b1;
    #400;
    presetn = 1'b1;
    $display("xcheck: resets released at %0t", $time);
    repeat (20) @(negedge pclk);

    // registers after reset
    expect_register(ID, 32'h435A_5400 + 32'(LANES));
    expect_register(CTRL, 32'h0);
    expect_register(STATUS, 32'((1 << LANES) - 1));
    expect_register(WINDOW, 32'h0040_0010);
    expect_register(IRQ_STATUS, 32'h0);

    // gains of the event's two hits and its strip pair, then enable lane 0
    write_register(GAIN_0 + 16'(4 * {2'd0, ANODE_STRIP}), UNIT_GAIN);
    write_register(GAIN_0 + 16'(4 * {2'd1, CATHODE_STRIP}), UNIT_GAIN);
    write_register(PAIRMAP_0 + 16'(4 * (16 * ANODE_STRIP + CATHODE_STRIP / 2)), UNIT_PAIR_GAIN);
    expect_register(GAIN_0 + 16'(4 * {2'd0, ANODE_STRIP}), UNIT_GAIN);
    write_register(CTRL, 32'h1);
    $display("xcheck: lane 0 enabled at %0t", $time);

    // one event of two hits
    send_hit(1'b0, 2'd0, ANODE_STRIP, ANODE_ENERGY, ANODE_TIME);
    send_hit(1'b1, 2'd1, CATHODE_STRIP, CATHODE_ENERGY, CATHODE_TIME);
    waited = 0;
    while (words == 0 && waited < OUTPUT_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (words != 1) fail($sformatf("%0d interaction words, expected 1", words));
    repeat (10) @(negedge clk);

    // counters after the event
    expect_register(EVENTS_0, 32'h1);
    expect_register(DROPS_0, 32'h0);
    expect_register(STATUS, 32'((1 << LANES) - 2));
    if (u_apb.unanswered != 0) fail($sformatf("%0d transfers unanswered", u_apb.unanswered));
    repeat (10) @(negedge pclk);

    $display("xcheck: %0d output samples, %0d words, %0d errors", samples, words, errors);
    if (errors != 0) $fatal(1, "XCHECK FAIL: %0d errors", errors);
    $display("XCHECK PASS");
    $finish;
  end

endmodule
