// Scan shift testbench

module scan_shift_tb;

  localparam int LANES = 3;
  localparam int CHAINS = 16;
  localparam real SHIFT_PERIOD = 40.0;
  localparam real CLK_PERIOD = 9.615;
  localparam real PCLK_PERIOD = 20.0;
  localparam logic [31:0] ID_VALUE = 32'h435A_5400 + 32'(LANES);
  localparam logic [31:0] WINDOW_RESET = 32'h0040_0010;
  localparam logic [31:0] IDLE_ALL = 32'((1 << LANES) - 1);

  // clocks, both at the shift period and in phase until scan ends
  real clk_half = SHIFT_PERIOD / 2.0;
  real pclk_half = SHIFT_PERIOD / 2.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial forever #(clk_half) clk = ~clk;
  initial forever #(pclk_half) pclk = ~pclk;

  // ports
  logic                rst_n = 1'b1;
  logic                presetn = 1'b1;
  logic                test_mode = 1'b1;
  logic                scan_en = 1'b1;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;
  logic [LANES-1:0]    hit_valid = '0;
  logic [LANES-1:0]    hit_ready;
  logic [32*LANES-1:0] hit_data = '0;
  logic                out_valid;
  logic                out_ready = 1'b0;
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
  int length [CHAINS];
  bit inverted [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];

  // Count a failed check
  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t: %s", $time, message);
  endtask

  // Read one register and compare it
  task automatic expect_register(input string name, input logic [15:0] address, input logic [31:0] value);
    logic [31:0] data;
    logic error;
    u_apb.read(address, data, error);
    if (error !== 1'b0 || data !== value)
      fail($sformatf("%s reads 0x%08h with pslverr %b, expected 0x%08h", name, data, error, value));
    else
      $display("scan: %s reads 0x%08h", name, data);
  endtask

  // Outputs after scan: no transfer or word that the bench did not start
  logic watch = 1'b0;

  always @(negedge pclk) begin
    if (watch && !u_apb.busy && apb_pready !== 1'b0) fail($sformatf("apb_pready %b with no transfer", apb_pready));
    if (watch && irq !== 1'b0) fail($sformatf("irq %b after reset", irq));
  end

  always @(negedge clk) begin
    if (watch && out_valid !== 1'b0) fail($sformatf("out_valid %b after reset", out_valid));
    if (watch && hit_ready !== '0) fail($sformatf("hit_ready %b with every lane disabled", hit_ready));
  end

  initial begin
    string chain_file;
    int file;
    int items;
    int longest;
    int cycles;
    logic [CHAINS-1:0] history [];
    logic [31:0] lfsr [CHAINS];

    $timeformat(-9, 1, " ns", 0);

    // chain lengths from the netlist trace
    if (!$value$plusargs("chains=%s", chain_file)) $fatal(1, "no +chains=FILE");
    file = $fopen(chain_file, "r");
    if (file == 0) $fatal(1, "cannot open %s", chain_file);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int bit_inverted;
      items = $fscanf(file, "%d %d\n", length[chain], bit_inverted);
      if (items != 2) $fatal(1, "%s: no line for chain %0d", chain_file, chain);
      inverted[chain] = bit_inverted != 0;
      if (length[chain] > longest) longest = length[chain];
    end
    $fclose(file);

    // Shift the longest chain full and out again, so that every flop's bit reaches scan_out.
    cycles = 2 * longest + 8;
    history = new[cycles];
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (32'(chain + 1) * 32'h9E37_79B9);
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
    end
    $display("scan: shift %0d cycles at %0.1f ns, longest chain %0d flops", cycles, SHIFT_PERIOD, longest);

    // shift with test_mode and scan_en high, resets released
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);

      // compare each chain's output with the bit shifted in length cycles ago
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] > 0 && cycle >= length[chain]) begin
          logic expected;
          expected = history[cycle - length[chain]][chain] ^ inverted[chain];
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
            if (unknowns[chain] == 1) fail($sformatf("chain %0d: scan_out unknown at cycle %0d", chain, cycle));
          end else if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] == 1)
              fail($sformatf("chain %0d: scan_out %b at cycle %0d, expected %b", chain, scan_out[chain], cycle, expected));
          end
        end
      end

      // next bit of each chain's sequence
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        history[cycle][chain] = lfsr[chain][0];
      end
      scan_in = history[cycle];
      if (cycle % 500 == 0) $display("scan: cycle %0d of %0d, %0d errors", cycle, cycles, errors);
    end

    // result by chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %2d length %5d: %5d bits compared, %0d mismatches, %0d unknown", chain,
               length[chain], compared[chain], mismatches[chain], unknowns[chain]);
      if (compared[chain] < length[chain] || length[chain] == 0) fail($sformatf("chain %0d too few bits compared", chain));
    end

    // Assert both resets while test_mode is still high, then leave test mode.
    @(negedge clk);
    rst_n = 1'b0;
    presetn = 1'b0;
    scan_in = '0;
    @(negedge clk);
    scan_en = 1'b0;
    repeat (2) @(negedge clk);
    test_mode = 1'b0;
    clk_half = CLK_PERIOD / 2.0;
    pclk_half = PCLK_PERIOD / 2.0;
    $display("scan: resets asserted, test_mode low at %0t", $time);

    // release the resets at their minimum lengths and more
    repeat (4) @(negedge pclk);
    watch = 1'b1;
    #400;
    rst_n = 1'b1;
    #800;
    presetn = 1'b1;
    $display("scan: resets released at %0t", $time);
    repeat (20) @(negedge pclk);

    // registers answer as after a plain reset
    expect_register("ID", 16'h0000, ID_VALUE);
    expect_register("CTRL", 16'h0004, 32'h0);
    expect_register("STATUS", 16'h0008, IDLE_ALL);
    expect_register("WINDOW", 16'h000C, WINDOW_RESET);
    expect_register("IRQ_STATUS", 16'h0010, 32'h0);
    if (u_apb.unanswered != 0) fail($sformatf("%0d transfers unanswered", u_apb.unanswered));
    repeat (20) @(negedge pclk);

    if (errors != 0) $fatal(1, "SCAN FAIL: %0d errors", errors);
    $display("SCAN PASS");
    $finish;
  end

endmodule
