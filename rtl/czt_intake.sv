// Hit intake

module czt_intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        hit_valid,
  output logic        hit_ready,
  input  logic [31:0] hit_data,
  output logic        gain_read,
  output logic [7:0]  gain_addr,
  input  logic [31:0] gain_rdata,
  output logic        buffer_write,
  output logic [7:0]  buffer_addr,
  output logic [31:0] buffer_wdata,
  output logic [7:0]  written_pointer,
  input  logic        word_consumed,
  output logic        event_open,
  output logic        empty,
  output logic        drop_strip,
  output logic        drop_other,
  output logic        reserved_hit,
  output logic        event_closed
);

  localparam logic [1:0] SIDE_ANODE     = 2'd0;
  localparam logic [1:0] SIDE_CATHODE   = 2'd1;
  localparam logic [1:0] SIDE_STEERING  = 2'd2;
  localparam logic [1:0] SIDE_RESERVED  = 2'd3;
  localparam int         BUFFER_WORDS   = 256;
  // When hit_ready is set, up to three words are not yet reserved: the one in the input
  // register, the one accepted at this edge and the one accepted at the next. The count must
  // stay below 256, so that equal pointers mean an empty buffer.
  localparam int         READY_LIMIT    = BUFFER_WORDS - 4;

  // Input register
  logic        accept;
  logic        input_valid;
  logic [31:0] input_hit;
  logic        event_open_next;

  // Classification
  logic        input_end;
  logic [1:0]  input_side;
  logic        is_anode;
  logic        is_cathode;
  logic        is_steering;
  logic        is_reserved;
  logic        keep;
  logic        store;
  logic [2:0]  anode_count;
  logic [2:0]  cathode_count;
  logic [3:0]  steering_count;
  logic [8:0]  reserved_words;

  // Lookup stage
  logic        lookup_valid;
  logic        lookup_end;
  logic [1:0]  lookup_side;
  logic [4:0]  lookup_strip;
  logic [11:0] lookup_energy;
  logic [11:0] lookup_time;

  // Gain stage
  logic        gain_valid;
  logic        gain_end;
  logic [1:0]  gain_side;
  logic [4:0]  gain_strip;
  logic [11:0] gain_energy;
  logic [11:0] gain_time;

  // Product stage
  logic        product_valid;
  logic        product_end;
  logic [1:0]  product_side;
  logic [4:0]  product_strip;
  logic [11:0] product_time;
  logic [15:0] product_low;
  logic [21:0] product_high;
  logic [15:0] product_offset;

  // Write stage
  logic signed [24:0] scaled_sum;
  logic signed [16:0] offset_energy;
  logic [11:0]        calibrated;
  logic               write_valid;
  logic [31:0]        write_word;

  // Accept hits
  assign accept = hit_valid && hit_ready;
  assign event_open_next = accept ? !hit_data[31] : event_open;

  // input_valid selects the gain map for a read, so the reset clears it at a clock edge: the map
  // pins then change only at clock edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_open <= 1'b0;
      hit_ready <= 1'b0;
    end else begin
      event_open <= event_open_next;
      hit_ready <= (enable || event_open_next) && (reserved_words <= 9'(READY_LIMIT));
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      input_hit <= hit_data;
    end
  end

  // Look up gain and offset
  assign gain_read = input_valid;
  assign gain_addr = {1'b0, input_hit[30:24]};

  // Apply the per-side caps
  assign input_end = input_hit[31];
  assign input_side = input_hit[30:29];
  assign is_anode = (input_side == SIDE_ANODE);
  assign is_cathode = (input_side == SIDE_CATHODE);
  assign is_steering = (input_side == SIDE_STEERING);
  assign is_reserved = (input_side == SIDE_RESERVED);
  assign keep = (is_anode && (anode_count != 3'd6))
             || (is_cathode && (cathode_count != 3'd6))
             || (is_steering && (steering_count != 4'd8));

  // A dropped hit that ends its event is stored as a marker word with the reserved side code,
  // so the steering unit sees every event boundary in the buffer.
  assign store = keep || input_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      anode_count <= '0;
      cathode_count <= '0;
      steering_count <= '0;
    end else if (input_valid) begin
      if (input_end) begin
        anode_count <= '0;
        cathode_count <= '0;
        steering_count <= '0;
      end else if (keep) begin
        anode_count <= anode_count + 3'(is_anode);
        cathode_count <= cathode_count + 3'(is_cathode);
        steering_count <= steering_count + 4'(is_steering);
      end
    end
  end

  // Register the drop and event pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_strip <= 1'b0;
      drop_other <= 1'b0;
      reserved_hit <= 1'b0;
      event_closed <= 1'b0;
    end else begin
      drop_strip <= input_valid && (is_anode || is_cathode) && !keep;
      drop_other <= input_valid && (is_steering || is_reserved) && !keep;
      reserved_hit <= input_valid && is_reserved;
      event_closed <= input_valid && input_end;
    end
  end

  // Reserve buffer words at classification
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved_words <= '0;
    end else begin
      reserved_words <= reserved_words + 9'(input_valid && store) - 9'(word_consumed);
    end
  end

  // Lookup stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= input_valid && store;
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid) begin
      lookup_end <= input_end;
      lookup_side <= keep ? input_side : SIDE_RESERVED;
      lookup_strip <= input_hit[28:24];
      lookup_energy <= input_hit[23:12];
      lookup_time <= input_hit[11:0];
    end
  end

  // Wait for the gain word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_valid <= 1'b0;
    end else begin
      gain_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      gain_end <= lookup_end;
      gain_side <= lookup_side;
      gain_strip <= lookup_strip;
      gain_energy <= lookup_energy;
      gain_time <= lookup_time;
    end
  end

  // Multiply raw energy by gain in two halves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= gain_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (gain_valid) begin
      product_end <= gain_end;
      product_side <= gain_side;
      product_strip <= gain_strip;
      product_time <= gain_time;
      product_low <= 16'((22'(gain_energy[5:0]) * gain_rdata[15:0]) >> 6);
      product_high <= gain_energy[11:6] * gain_rdata[15:0];
      product_offset <= gain_rdata[31:16];
    end
  end

  // Scale, add offset and clamp
  // ((high << 6) + low) >> 14 + offset equals (high + (low >> 6) + (offset << 8)) >> 8.
  assign scaled_sum = $signed({3'b000, product_high})
                    + $signed({9'd0, product_low})
                    + $signed({product_offset, 8'd0});
  assign offset_energy = scaled_sum[24:8];
  assign calibrated = offset_energy[16] ? 12'd0
                    : (offset_energy[15:12] != 4'd0) ? 12'hFFF
                    : offset_energy[11:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      write_word <= {product_end, product_side, product_strip, calibrated, product_time};
    end
  end

  // Write the hit buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_pointer <= '0;
    end else if (write_valid) begin
      written_pointer <= written_pointer + 8'd1;
    end
  end

  assign buffer_write = write_valid;
  assign buffer_addr = written_pointer;
  assign buffer_wdata = write_word;

  assign empty = !input_valid && !hit_ready && (reserved_words == '0);

`ifndef SYNTHESIS
  // Arm the checks at the first clock edge in reset. From a random start rst_n can read high
  // before any register has been reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Catch reservation overflow and underflow
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (reserved_words < 9'(BUFFER_WORDS))
        else $error("czt_intake: %0d hit buffer words reserved", reserved_words);
      assert (!(word_consumed && (reserved_words == '0)))
        else $error("czt_intake: word consumed from an empty hit buffer");
    end
  end
`endif

endmodule
