// CZT event reconstructor

module czt_recon #(
  parameter int LANES = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                pclk,
  input  logic                presetn,
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out,
  input  logic [LANES-1:0]    hit_valid,
  output logic [LANES-1:0]    hit_ready,
  input  logic [32*LANES-1:0] hit_data,
  output logic                out_valid,
  input  logic                out_ready,
  output logic [63:0]         out_data,
  input  logic                apb_psel,
  input  logic                apb_penable,
  input  logic                apb_pwrite,
  input  logic [15:0]         apb_paddr,
  input  logic [31:0]         apb_pwdata,
  output logic [31:0]         apb_prdata,
  output logic                apb_pready,
  output logic                apb_pslverr,
  output logic                irq
);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Reset synchronizers
  logic core_rst_n;
  logic apb_rst_n;

  czt_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  czt_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // APB crossing
  logic        request;
  logic        acknowledge;
  logic [13:0] request_addr;
  logic        request_write;
  logic [31:0] request_wdata;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        irq_core;

  czt_apb_bridge u_bridge (
    .pclk           (pclk),
    .presetn        (apb_rst_n),
    .core_rst_n     (core_rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .request        (request),
    .acknowledge    (acknowledge),
    .request_addr   (request_addr),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .irq_core       (irq_core),
    .irq            (irq)
  );

  // Register file
  logic [LANES-1:0]    lane_enable;
  logic [LANES-1:0]    lane_idle;
  logic [11:0]         time_window;
  logic [11:0]         share_window;
  logic [LANES-1:0]    cfg_valid;
  logic                cfg_write;
  logic [1:0]          cfg_target;
  logic [8:0]          cfg_addr;
  logic [31:0]         cfg_wdata;
  logic [LANES-1:0]    cfg_done;
  logic [32*LANES-1:0] cfg_rdata;
  logic [LANES-1:0]    cfg_open;
  logic [LANES-1:0]    drop_strip;
  logic [LANES-1:0]    drop_other;
  logic [LANES-1:0]    reserved_hit;
  logic [LANES-1:0]    event_closed;

  czt_regfile #(
    .LANES (LANES)
  ) u_regfile (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .request        (request),
    .acknowledge    (acknowledge),
    .request_addr   (request_addr),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .lane_enable    (lane_enable),
    .lane_idle      (lane_idle),
    .time_window    (time_window),
    .share_window   (share_window),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_target     (cfg_target),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_done       (cfg_done),
    .cfg_rdata      (cfg_rdata),
    .cfg_open       (cfg_open),
    .drop_strip     (drop_strip),
    .drop_other     (drop_other),
    .reserved_hit   (reserved_hit),
    .event_closed   (event_closed),
    .irq_core       (irq_core)
  );

  // Lanes
  logic [LANES-1:0]    commit;
  logic [LANES-1:0]    credit_ok;
  logic [LANES-1:0]    lane_empty;
  logic [LANES-1:0]    word_valid;
  logic [62*LANES-1:0] word_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    czt_lane #(
      .LANE (lane)
    ) u_lane (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .enable       (lane_enable[lane]),
      .idle         (lane_idle[lane]),
      .time_window  (time_window),
      .share_window (share_window),
      .hit_valid    (hit_valid[lane]),
      .hit_ready    (hit_ready[lane]),
      .hit_data     (hit_data[32*lane +: 32]),
      .cfg_valid    (cfg_valid[lane]),
      .cfg_write    (cfg_write),
      .cfg_target   (cfg_target),
      .cfg_addr     (cfg_addr),
      .cfg_wdata    (cfg_wdata),
      .cfg_done     (cfg_done[lane]),
      .cfg_rdata    (cfg_rdata[32*lane +: 32]),
      .cfg_open     (cfg_open[lane]),
      .drop_strip   (drop_strip[lane]),
      .drop_other   (drop_other[lane]),
      .reserved_hit (reserved_hit[lane]),
      .event_closed (event_closed[lane]),
      .commit       (commit[lane]),
      .credit_ok    (credit_ok[lane]),
      .lane_empty   (lane_empty[lane]),
      .word_valid   (word_valid[lane]),
      .word_data    (word_data[62*lane +: 62])
    );
  end

  // Output stage
  czt_output #(
    .LANES (LANES)
  ) u_output (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .commit     (commit),
    .credit_ok  (credit_ok),
    .lane_empty (lane_empty),
    .word_valid (word_valid),
    .word_data  (word_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data)
  );

endmodule
