// Testbench types
package czt_tb_pkg;

  typedef enum int {APB_DONE, APB_ABORTED, APB_TIMEOUT} apb_result_t;

endpackage
