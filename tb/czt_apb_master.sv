// APB master of the testbench
module czt_apb_master
  import czt_tb_pkg::*;
#(
  parameter int TIMEOUT_CYCLES = 400
) (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [15:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  int transfers;
  int last_wait_cycles;

  // One transfer; presetn low ends it at the next edge with ABORTED
  task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error, output apb_result_t result);
    int wait_cycles;
    read_data = '0;
    error = 1'b0;
    result = APB_DONE;

    // setup phase
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;

    // access phase
    @(posedge pclk);
    penable <= 1'b1;

    // wait for pready
    wait_cycles = 0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        result = APB_ABORTED;
        break;
      end
      if (pready) begin
        read_data = prdata;
        error = pslverr;
        break;
      end
      wait_cycles++;
      if (wait_cycles > TIMEOUT_CYCLES) begin
        result = APB_TIMEOUT;
        break;
      end
    end

    psel <= 1'b0;
    penable <= 1'b0;
    last_wait_cycles = wait_cycles;
    transfers++;
  endtask

  // Drive a setup phase at the coming edge
  task automatic drive_setup(input logic write, input logic [15:0] address, input logic [31:0] data);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
  endtask

  // Drive the access phase at the coming edge
  task automatic drive_access();
    penable <= 1'b1;
  endtask

  // Wait for the answer to an access phase driven by drive_access
  task automatic await_answer(output logic [31:0] read_data, output logic error, output apb_result_t result);
    int wait_cycles;
    read_data = '0;
    error = 1'b0;
    result = APB_DONE;

    // wait for pready
    wait_cycles = 0;
    forever begin
      @(posedge pclk);
      if (presetn && pready) begin
        read_data = prdata;
        error = pslverr;
        break;
      end
      wait_cycles++;
      if (wait_cycles > TIMEOUT_CYCLES) begin
        result = APB_TIMEOUT;
        break;
      end
    end

    psel <= 1'b0;
    penable <= 1'b0;
    last_wait_cycles = wait_cycles;
    transfers++;
  endtask

endmodule
