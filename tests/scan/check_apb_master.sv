// APB master of the check benches

// Every signal is driven and sampled at the falling pclk edge, because the registered APB outputs
// are stable there also in a netlist without delays.
module check_apb_master #(
  parameter int TIMEOUT_CYCLES = 200
) (
  input  logic        pclk,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [15:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  logic busy = 1'b0;
  int   unanswered = 0;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  end

  // One transfer
  task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error);
    int waited;

    // setup phase
    @(negedge pclk);
    busy = 1'b1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;

    // access phase
    @(negedge pclk);
    penable = 1'b1;

    // wait for pready
    waited = 0;
    do begin
      @(negedge pclk);
      waited++;
    end while (pready !== 1'b1 && waited < TIMEOUT_CYCLES);
    read_data = prdata;
    error = pslverr;
    if (pready !== 1'b1) begin
      unanswered++;
      error = 1'bx;
    end

    // end after the completing edge
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    busy = 1'b0;
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] read_data, output logic error);
    transfer(1'b0, address, '0, read_data, error);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data, output logic error);
    logic [31:0] ignored;
    transfer(1'b1, address, data, ignored, error);
  endtask

endmodule
