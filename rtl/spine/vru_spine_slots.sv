module vru_spine_slots #(
  parameter int SLICE = 0
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_enable,

  input  logic            sret_valid,
  output logic            sret_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]     sret_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [6:0]      open_pointer,
  input  logic [16*7-1:0] table_length,
  input  logic [15:0]     table_has_vertex,

  input  logic [2:0]      taken_rows,
  output logic [4:0]      held_rows,
  output logic [1:0]      read_offset,
  output logic [4*28-1:0] read_rows,
  output logic [4:0]      complete_round,
  output logic [4*7-1:0]  vertex_counts
);

  // ring size, a multiple of four so that every row stays in its bank
  localparam int ROWS = 24;
  localparam int GROUPS = ROWS / 4;

  // codes keep seven bits, 8'hFF becoming 7'h7F
  logic [27:0] codes;

  assign codes = {sret_data[30:24], sret_data[22:16], sret_data[14:8], sret_data[6:0]};

  // the row of a beat is the fill pointer plus the beat of the cycle before
  logic       arrived;
  logic [4:0] fill_pointer;
  logic [4:0] write_row;
  logic [4:0] held;
  logic [4:0] read_pointer;
  logic [4:0] read_sum;
  logic       room;

  assign write_row = (arrived && fill_pointer == 5'(ROWS - 1)) ? 5'd0 : fill_pointer + 5'(arrived);
  assign held_rows = held + 5'(arrived) - 5'(taken_rows);

  // rows that the drain took in the last cycle are not counted free yet, since
  // their credits cannot have come back, and the gate enables stay local
  assign room = held + 5'(arrived) != 5'(ROWS);
  assign read_sum = read_pointer + 5'(taken_rows);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pointer <= '0;
      held <= '0;
    end else begin
      fill_pointer <= write_row;
      held <= held_rows;
    end
  end

  // sret_valid is taken straight from the pin and counts from the second cycle after reset
  logic captured;
  logic settled;

  always_ff @(posedge clk) begin
    captured <= sret_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settled <= 1'b0;
    end else begin
      settled <= 1'b1;
    end
  end

  assign arrived = captured && settled;

  // the drain's take of the last cycle moves the read pointer now
  logic [4:0] read_next;

  assign read_next = read_sum >= 5'(ROWS) ? read_sum - 5'(ROWS) : read_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= read_next;
    end
  end

  // rows, each behind its own gate, which opens only for the next row while it is free
  logic [27:0] row [ROWS];

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic        gated_clk;
    logic [27:0] row_codes;

    vru_clock_gate u_gate (
      .clk         (clk),
      .enable      ((room && write_row == 5'(r)) || !rst_n),
      .test_enable (scan_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      row_codes <= codes;
    end

    assign row[r] = row_codes;
  end

  // row 4g+m of the ring sits in bank m, so four rows from any start are one
  // row of each bank
  logic [2:0] read_group;
  logic [2:0] later_group;
  logic [3:0] wrapped;

  assign read_group = 3'(read_next >> 2);
  assign later_group = read_group == 3'(GROUPS - 1) ? 3'd0 : read_group + 3'd1;
  assign read_offset = read_next[1:0];
  assign wrapped = (4'd1 << read_offset) - 4'd1;

  for (genvar m = 0; m < 4; m++) begin : g_bank
    logic [2:0] group;

    assign group = wrapped[m] ? later_group : read_group;

    always_comb begin
      read_rows[28*m +: 28] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        if (group == 3'(g)) begin
          read_rows[28*m +: 28] = row[4*g + m];
        end
      end
    end
  end

  // a copy of the last beat's codes for the vertex count
  logic        copy_clk;
  logic [27:0] copy;

  vru_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (room || !rst_n),
    .test_enable (scan_enable),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy <= codes;
  end

  // batch being filled
  logic [4:0] fill_round;
  logic [4:0] fill_rows;
  logic [3:0] fill_tag;
  logic [4:0] last_row;
  logic       final_row;

  assign fill_tag = {fill_round[1:0], 2'(SLICE)};
  assign last_row = 5'((table_length[7*fill_tag +: 7] - 7'd1) >> 2);
  assign final_row = fill_rows == last_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_round <= '0;
      fill_rows <= '0;
    end else if (arrived) begin
      if (final_row) begin
        fill_round <= fill_round + 5'd1;
        fill_rows <= '0;
      end else begin
        fill_rows <= fill_rows + 5'd1;
      end
    end
  end

  // highest slot of each lane. Zeros in empty lanes do no harm, because a batch
  // with any vertex has slot 0.
  logic [6:0] lane_maximum [4];

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic [6:0] code;
    logic [6:0] slot;
    logic [6:0] base;

    assign code = copy[7*k +: 7];
    assign slot = code == 7'h7F ? 7'd0 : code;
    assign base = fill_rows == '0 ? 7'd0 : lane_maximum[k];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_maximum[k] <= '0;
      end else if (arrived) begin
        lane_maximum[k] <= slot > base ? slot : base;
      end
    end
  end

  // vertex count, written the cycle after the batch's last row
  logic       count_write;
  logic [6:0] pair_maximum [2];
  logic [6:0] maximum;
  logic [3:0] complete_tag;
  logic [6:0] count [4];

  assign pair_maximum[0] = lane_maximum[0] > lane_maximum[1] ? lane_maximum[0] : lane_maximum[1];
  assign pair_maximum[1] = lane_maximum[2] > lane_maximum[3] ? lane_maximum[2] : lane_maximum[3];
  assign maximum = pair_maximum[0] > pair_maximum[1] ? pair_maximum[0] : pair_maximum[1];
  assign complete_tag = {complete_round[1:0], 2'(SLICE)};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_write <= 1'b0;
      complete_round <= '0;
    end else begin
      count_write <= arrived && final_row;
      if (count_write) begin
        complete_round <= complete_round + 5'd1;
      end
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_count
    always_ff @(posedge clk) begin
      if (count_write && complete_round[1:0] == 2'(j)) begin
        count[j] <= table_has_vertex[complete_tag] ? maximum + 7'd1 : 7'd0;
      end
    end

    assign vertex_counts[7*j +: 7] = count[j];
  end

  // one credit a cycle for each row taken, after the first R once the first batch is open
  logic       started;
  logic [4:0] owed;
  logic       credit;

  assign credit = started && (owed != '0 || taken_rows != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      owed <= 5'(ROWS);
      sret_ready <= 1'b0;
    end else begin
      started <= started || open_pointer != '0;
      owed <= owed + 5'(taken_rows) - 5'(credit);
      sret_ready <= credit;
    end
  end

endmodule
