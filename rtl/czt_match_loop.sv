// Match unit commit loop
module czt_match_loop (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              credit_ok,
  input  logic              ranked_valid,
  output logic              ranked_take,
  input  logic [35:0]       ranked_pairs,
  input  logic [35:0][17:0] ranked_precedence,
  input  logic [29:0]       ranked_anode_strip,
  input  logic [71:0]       ranked_anode_energy,
  input  logic [71:0]       ranked_anode_time,
  input  logic [29:0]       ranked_cathode_strip,
  input  logic [71:0]       ranked_cathode_energy,
  input  logic [5:0]        ranked_cathode_shared,
  output logic              pair_valid,
  output logic              pair_last,
  output logic [4:0]        pair_x,
  output logic [4:0]        pair_y,
  output logic [11:0]       pair_energy_anode,
  output logic [11:0]       pair_energy_cathode,
  output logic [11:0]       pair_time,
  output logic              pair_shared,
  output logic              busy
);

  // Loop state
  logic       full;
  logic [1:0] pairings;
  logic       go;
  logic       commit;
  logic       any_candidate;

  // Event in the loop
  logic [35:0]       candidate;
  logic [35:0][17:0] precedence;
  logic [5:0][4:0]   anode_strip;
  logic [5:0][11:0]  anode_energy;
  logic [5:0][11:0]  anode_time;
  logic [5:0][4:0]   cathode_strip;
  logic [5:0][11:0]  cathode_energy;
  logic [5:0]        cathode_shared;

  // Pick and retire
  logic [35:0][35:0] blocker;
  logic [35:0]       first;
  logic [5:0]        row_pick;
  logic [5:0]        col_pick;
  logic [35:0]       retire;
  logic [5:0]        column_left;
  logic              last;

  // Selected hits
  logic [4:0]        next_x;
  logic [4:0]        next_y;
  logic [11:0]       next_energy_anode;
  logic [11:0]       next_energy_cathode;
  logic [11:0]       next_time;
  logic              next_shared;

  // Loop control
  // The loop empties after its fourth pairing, or in the cycle after its mask runs empty, and the
  // next event loads in the cycle after that. The load enable drives every event register, so it
  // comes from the full flag alone and never from this cycle's pick.
  assign any_candidate = |candidate;
  assign ranked_take = ranked_valid && !full;
  assign go = full && credit_ok;
  assign commit = go && any_candidate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= 1'b0;
      pairings <= '0;
    end else begin
      if (ranked_take) begin
        full <= 1'b1;
        pairings <= '0;
      end else begin
        full <= full && any_candidate && !(commit && (pairings == 2'd3));
        pairings <= pairings + 2'(commit);
      end
    end
  end

  // Load the ranked event
  always_ff @(posedge clk) begin
    if (ranked_take) begin
      for (int a = 0; a < 36; a++) begin
        for (int k = 1; k <= 18; k++) begin
          if ((k < 18) || (a < 18)) begin
            precedence[a][k - 1] <= ranked_precedence[a][k - 1];
          end
        end
      end
      anode_strip <= ranked_anode_strip;
      anode_energy <= ranked_anode_energy;
      anode_time <= ranked_anode_time;
      cathode_strip <= ranked_cathode_strip;
      cathode_energy <= ranked_cathode_energy;
      cathode_shared <= ranked_cathode_shared;
    end
  end

  // Find pairs blocked by a candidate that precedes them
  // Bit [a][k-1] of the matrix says that pair a + k (mod 36) precedes pair a. The other half of
  // the order is the complement of the same bits.
  for (genvar a = 0; a < 36; a++) begin : g_pair
    for (genvar b = 0; b < 36; b++) begin : g_other
      localparam int K = (b - a + 36) % 36;

      if (b == a) begin : g_self
        assign blocker[a][b] = 1'b0;
      end else if ((K < 18) || ((K == 18) && (a < 18))) begin : g_stored
        assign blocker[a][b] = candidate[b] && precedence[a][K - 1];
      end else begin : g_complement
        assign blocker[a][b] = candidate[b] && !precedence[b][35 - K];
      end
    end

    assign first[a] = candidate[a] && !(|blocker[a]);
  end

  // Rows and columns of the first candidate
  always_comb begin
    row_pick = '0;
    col_pick = '0;
    for (int i = 0; i < 6; i++) begin
      for (int j = 0; j < 6; j++) begin
        row_pick[i] = row_pick[i] || first[6 * i + j];
        col_pick[j] = col_pick[j] || first[6 * i + j];
      end
    end
  end

  // Retire the picked row and column
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      for (int j = 0; j < 6; j++) begin
        retire[6 * i + j] = row_pick[i] || col_pick[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ranked_take) begin
      candidate <= ranked_pairs;
    end else begin
      for (int p = 0; p < 36; p++) begin
        candidate[p] <= candidate[p] && !(go && retire[p]);
      end
    end
  end

  // Look for a candidate left in an open column, outside the picked row
  always_comb begin
    for (int j = 0; j < 6; j++) begin
      column_left[j] = 1'b0;
      for (int i = 0; i < 6; i++) begin
        column_left[j] = column_left[j] || (candidate[6 * i + j] && !row_pick[i]);
      end
    end
  end

  assign last = (pairings == 2'd3) || !(|(column_left & ~col_pick));

  // Pairing to the correction unit
  // pair_valid selects the lane's gain map for a read, so the reset clears it at a clock edge: the
  // map pins then change only at clock edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= commit;
    end
  end

  always_comb begin
    next_x = '0;
    next_energy_anode = '0;
    next_time = '0;
    next_y = '0;
    next_energy_cathode = '0;
    next_shared = 1'b0;
    for (int i = 0; i < 6; i++) begin
      next_x |= {5{row_pick[i]}} & anode_strip[i];
      next_energy_anode |= {12{row_pick[i]}} & anode_energy[i];
      next_time |= {12{row_pick[i]}} & anode_time[i];
    end
    for (int j = 0; j < 6; j++) begin
      next_y |= {5{col_pick[j]}} & cathode_strip[j];
      next_energy_cathode |= {12{col_pick[j]}} & cathode_energy[j];
      next_shared |= col_pick[j] & cathode_shared[j];
    end
  end

  always_ff @(posedge clk) begin
    pair_last <= last;
    pair_x <= next_x;
    pair_energy_anode <= next_energy_anode;
    pair_time <= next_time;
    pair_y <= next_y;
    pair_energy_cathode <= next_energy_cathode;
    pair_shared <= next_shared;
  end

  assign busy = full || pair_valid;

`ifndef SYNTHESIS
  // Arm the checks at the first clock edge in reset. From a random start rst_n can read high
  // before any register has been reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // One first candidate at most, and none left in a retired row or column
  always_comb begin
    if (rst_n && reset_seen && full) begin
      assert ($onehot0(first))
        else $error("more than one first candidate");
    end
  end

  property retired_stays_retired;
    @(posedge clk) disable iff (!rst_n || !reset_seen)
      commit |=> !(|(candidate & $past(retire)));
  endproperty

  assert property (retired_stays_retired)
    else $error("a row or column was left open after its pairing");
`endif

endmodule
