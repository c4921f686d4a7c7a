// Match unit
module czt_match (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] time_window,
  input  logic        event_valid,
  output logic        event_ready,
  input  logic [5:0]  anode_present,
  input  logic [5:0]  cathode_present,
  input  logic [29:0] anode_strip,
  input  logic [29:0] cathode_strip,
  input  logic [71:0] anode_energy,
  input  logic [71:0] cathode_energy,
  input  logic [71:0] anode_time,
  input  logic [71:0] cathode_time,
  input  logic [5:0]  cathode_shared,
  input  logic [35:0] adjacent,
  input  logic        credit_ok,
  output logic        pair_valid,
  output logic        pair_last,
  output logic [4:0]  pair_x,
  output logic [4:0]  pair_y,
  output logic [11:0] pair_energy_anode,
  output logic [11:0] pair_energy_cathode,
  output logic [11:0] pair_time,
  output logic        pair_shared,
  output logic        busy
);

  // Ranked event
  logic              ranked_valid;
  logic              ranked_take;
  logic [35:0]       ranked_pairs;
  logic [35:0][17:0] ranked_precedence;
  logic [29:0]       ranked_anode_strip;
  logic [71:0]       ranked_anode_energy;
  logic [71:0]       ranked_anode_time;
  logic [29:0]       ranked_cathode_strip;
  logic [71:0]       ranked_cathode_energy;
  logic [5:0]        ranked_cathode_shared;
  logic              rank_busy;
  logic              loop_busy;

  czt_match_rank u_rank (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .time_window           (time_window),
    .event_valid           (event_valid),
    .event_ready           (event_ready),
    .anode_present         (anode_present),
    .cathode_present       (cathode_present),
    .anode_strip           (anode_strip),
    .cathode_strip         (cathode_strip),
    .anode_energy          (anode_energy),
    .cathode_energy        (cathode_energy),
    .anode_time            (anode_time),
    .cathode_time          (cathode_time),
    .cathode_shared        (cathode_shared),
    .adjacent              (adjacent),
    .ranked_valid          (ranked_valid),
    .ranked_take           (ranked_take),
    .ranked_pairs          (ranked_pairs),
    .ranked_precedence     (ranked_precedence),
    .ranked_anode_strip    (ranked_anode_strip),
    .ranked_anode_energy   (ranked_anode_energy),
    .ranked_anode_time     (ranked_anode_time),
    .ranked_cathode_strip  (ranked_cathode_strip),
    .ranked_cathode_energy (ranked_cathode_energy),
    .ranked_cathode_shared (ranked_cathode_shared),
    .busy                  (rank_busy)
  );

  czt_match_loop u_loop (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .credit_ok             (credit_ok),
    .ranked_valid          (ranked_valid),
    .ranked_take           (ranked_take),
    .ranked_pairs          (ranked_pairs),
    .ranked_precedence     (ranked_precedence),
    .ranked_anode_strip    (ranked_anode_strip),
    .ranked_anode_energy   (ranked_anode_energy),
    .ranked_anode_time     (ranked_anode_time),
    .ranked_cathode_strip  (ranked_cathode_strip),
    .ranked_cathode_energy (ranked_cathode_energy),
    .ranked_cathode_shared (ranked_cathode_shared),
    .pair_valid            (pair_valid),
    .pair_last             (pair_last),
    .pair_x                (pair_x),
    .pair_y                (pair_y),
    .pair_energy_anode     (pair_energy_anode),
    .pair_energy_cathode   (pair_energy_cathode),
    .pair_time             (pair_time),
    .pair_shared           (pair_shared),
    .busy                  (loop_busy)
  );

  assign busy = rank_busy || loop_busy;

endmodule
