module vru_slice_staging (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      write_valid,
  input  logic [3:0][6:0] write_position,
  input  logic [3:0][6:0] write_code,
  input  logic            write_half,
  input  logic            length_valid,
  input  logic            length_half,
  input  logic [6:0]      length,
  input  logic            clear,
  input  logic            clear_half,
  input  logic [1:0]      held,
  input  logic            sret_open,
  output logic            sret_valid,
  output logic [31:0]     sret_data,
  output logic [1:0]      codes_complete,
  output logic [1:0]      codes_sent
);

  // codes by position, 7'h7F for a restart
  logic [1:0][95:0][6:0] code;
  logic [1:0][95:0]      ready;

  for (genvar p = 0; p < 96; p++) begin : g_position
    logic [3:0] select;
    logic [6:0] data;

    for (genvar j = 0; j < 4; j++) begin : g_lane
      assign select[j] = write_valid[j] && write_position[j] == 7'(p);
    end

    always_comb begin
      data = '0;
      for (int j = 0; j < 4; j++) begin
        if (select[j]) begin
          data = write_code[j];
        end
      end
    end

    for (genvar h = 0; h < 2; h++) begin : g_half
      logic write;

      assign write = |select && write_half == 1'(h);

      always_ff @(posedge clk) begin
        if (write) begin
          code[h][p] <= data;
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          ready[h][p] <= 1'b0;
        end else if (clear && clear_half == 1'(h)) begin
          ready[h][p] <= 1'b0;
        end else if (write) begin
          ready[h][p] <= 1'b1;
        end
      end
    end
  end

  // batch length and resolved positions
  logic [1:0][6:0] resolved;
  logic [1:0][6:0] batch_length;
  logic [1:0]      length_seen;
  logic [2:0]      write_count;

  assign write_count = {2'b0, write_valid[0]} + {2'b0, write_valid[1]} + {2'b0, write_valid[2]} + {2'b0, write_valid[3]};

  for (genvar h = 0; h < 2; h++) begin : g_batch
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        resolved[h] <= '0;
        length_seen[h] <= 1'b0;
      end else if (clear && clear_half == 1'(h)) begin
        resolved[h] <= '0;
        length_seen[h] <= 1'b0;
      end else begin
        if (write_half == 1'(h)) begin
          resolved[h] <= resolved[h] + 7'(write_count);
        end
        if (length_valid && length_half == 1'(h)) begin
          length_seen[h] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (length_valid && length_half == 1'(h)) begin
        batch_length[h] <= length;
      end
    end

    assign codes_complete[h] = length_seen[h] && resolved[h] == batch_length[h];
  end

  // slot return, one beat of four positions
  logic       sret_half;
  logic [4:0] sret_beat;
  logic       sret_last;
  logic       sret_data_half;
  logic       present;
  logic [3:0] in_range;
  logic [3:0] lane_ready;
  logic       beat_ready;
  logic       last_beat;
  logic       load;
  logic [31:0] beat_data;

  assign present = held[sret_half] && !codes_sent[sret_half];

  // one-hot beat select, kept in flops beside the beat count
  // decoding the count in front of the 48-way read cost about 0.4 ns at the slow corner
  logic [1:0][23:0] beat_select;

  for (genvar k = 0; k < 4; k++) begin : g_sret_lane
    logic [6:0]       position;
    logic [6:0]       lane_code;
    logic [47:0][6:0] code_term;
    logic [47:0]      ready_term;

    assign position = {sret_beat, 2'(k)};
    assign in_range[k] = !length_seen[sret_half] || position < batch_length[sret_half];

    for (genvar h = 0; h < 2; h++) begin : g_half
      for (genvar b = 0; b < 24; b++) begin : g_beat
        assign code_term[24*h+b] = beat_select[h][b] ? code[h][4*b+k] : 7'b0;
        assign ready_term[24*h+b] = beat_select[h][b] && ready[h][4*b+k];
      end
    end

    always_comb begin
      lane_code = '0;
      for (int i = 0; i < 48; i++) begin
        lane_code = lane_code | code_term[i];
      end
    end

    assign lane_ready[k] = |ready_term;

    assign beat_data[8*k +: 8] = in_range[k] ? {&lane_code, lane_code} : 8'h00;
  end

  assign beat_ready = present && &(lane_ready | ~in_range);
  assign last_beat = length_seen[sret_half] && {sret_beat, 2'b11} >= batch_length[sret_half] - 7'd1;
  assign load = beat_ready && sret_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sret_valid <= 1'b0;
      sret_data <= '0;
      sret_last <= 1'b0;
      sret_data_half <= 1'b0;
      sret_half <= 1'b0;
      sret_beat <= '0;
      beat_select <= 48'd1;
    end else begin
      sret_valid <= load;
      if (load) begin
        sret_data <= beat_data;
        sret_last <= last_beat;
        sret_data_half <= sret_half;
        if (last_beat) begin
          sret_half <= !sret_half;
          sret_beat <= '0;
          beat_select <= sret_half ? 48'd1 : 48'd1 << 24;
        end else begin
          sret_beat <= sret_beat + 5'd1;
          if (sret_half) begin
            beat_select[1] <= {beat_select[1][22:0], 1'b0};
          end else begin
            beat_select[0] <= {beat_select[0][22:0], 1'b0};
          end
        end
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_sent
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        codes_sent[h] <= 1'b0;
      end else if (clear && clear_half == 1'(h)) begin
        codes_sent[h] <= 1'b0;
      end else if (sret_valid && sret_last && sret_data_half == 1'(h)) begin
        codes_sent[h] <= 1'b1;
      end
    end
  end

endmodule
