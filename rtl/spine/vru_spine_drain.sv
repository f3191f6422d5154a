module vru_spine_drain (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,

  input  logic [6:0]       open_pointer,
  input  logic [16*7-1:0]  table_length,
  input  logic [15:0]      table_draw_end,

  input  logic [4*5-1:0]   held_rows,
  input  logic [4*2-1:0]   read_offset,
  input  logic [4*112-1:0] read_rows,
  input  logic [4*5-1:0]   complete_round,
  input  logic [16*7-1:0]  vertex_counts,
  output logic [4*3-1:0]   taken_rows,

  output logic             conn_valid,
  input  logic             conn_ready,
  output logic [159:0]     conn_data,

  input  logic [6:0]       vertex_sent,
  output logic [6:0]       complete_pointer,
  output logic             draw_done,
  output logic             batch_sent
);

  // the fields of the oldest batch and of the next one are registered. A field
  // that is a cycle old can only be a late open flag of 0.
  logic [6:0] drain_batch;
  logic [2:0] drain_beat;
  logic [1:0] slice;
  logic [6:0] following;
  logic [2:0] last_index;
  logic [4:0] last_codes;
  logic [1:0] last_rows;
  logic       draw_end;
  logic       opened;
  logic [2:0] field_index [3];
  logic [4:0] field_codes [3];
  logic [1:0] field_rows  [3];
  logic       field_end   [3];
  logic       field_open  [3];
  logic [2:0] next_index;
  logic [4:0] next_codes;
  logic [1:0] next_rows;
  logic       next_end;
  logic       next_open;
  logic       advance;

  assign slice = drain_batch[1:0];
  assign following = drain_batch + 7'd1;

  // the batch after the next one is needed when two batches end in consecutive cycles
  for (genvar i = 0; i < 3; i++) begin : g_field
    logic [6:0] batch;
    logic [6:0] length_less;

    assign batch = drain_batch + 7'(i);
    assign length_less = table_length[7*batch[3:0] +: 7] - 7'd1;
    assign field_index[i] = length_less[6:4];
    assign field_codes[i] = {1'b0, length_less[3:0]} + 5'd1;
    assign field_rows[i] = length_less[3:2];
    assign field_end[i] = table_draw_end[batch[3:0]];
    assign field_open[i] = open_pointer - batch - 7'd1 < 7'd16;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_index <= '0;
      last_codes <= '0;
      last_rows <= '0;
      draw_end <= 1'b0;
      opened <= 1'b0;
      next_index <= '0;
      next_codes <= '0;
      next_rows <= '0;
      next_end <= 1'b0;
      next_open <= 1'b0;
    end else begin
      if (advance) begin
        next_index <= field_index[2];
        next_codes <= field_codes[2];
        next_rows <= field_rows[2];
        next_end <= field_end[2];
        next_open <= field_open[2];
      end else begin
        next_index <= field_index[1];
        next_codes <= field_codes[1];
        next_rows <= field_rows[1];
        next_end <= field_end[1];
        next_open <= field_open[1];
      end
      if (advance) begin
        last_index <= next_index;
        last_codes <= next_codes;
        last_rows <= next_rows;
        draw_end <= next_end;
        opened <= next_open;
      end else begin
        last_index <= field_index[0];
        last_codes <= field_codes[0];
        last_rows <= field_rows[0];
        draw_end <= field_end[0];
        opened <= field_open[0];
      end
    end
  end

  // a beat goes once its four rows are in, and the last beat once the batch is complete
  logic       last_beat;
  logic [4:0] codes;
  logic [2:0] rows;
  logic [4:0] slice_held;
  logic       complete;
  logic       available;
  logic       load;

  assign last_beat = drain_beat == last_index;
  assign codes = last_beat ? last_codes : 5'd16;
  assign rows = last_beat ? 3'(last_rows) + 3'd1 : 3'd4;
  assign slice_held = held_rows[5*slice +: 5];
  assign complete = complete_round[5*slice +: 5] != drain_batch[6:2];
  assign available = opened && (last_beat ? complete : slice_held >= 5'd4);
  assign load = available && (!conn_valid || conn_ready);
  assign advance = load && last_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_batch <= '0;
      drain_beat <= '0;
      taken_rows <= '0;
    end else begin
      if (load) begin
        if (last_beat) begin
          drain_batch <= following;
          drain_beat <= '0;
        end else begin
          drain_beat <= drain_beat + 3'd1;
        end
      end
      for (int s = 0; s < 4; s++) begin
        taken_rows[3*s +: 3] <= (load && slice == 2'(s)) ? rows : 3'd0;
      end
    end
  end

  // the oldest slice's four bank rows, turned so that the ring's read row comes first
  logic [3:0]   slice_select;
  logic [111:0] bank_rows;
  logic [1:0]   offset;
  logic [111:0] beat_rows;

  assign slice_select = 4'b0001 << slice;
  assign offset = read_offset[2*slice +: 2];

  always_comb begin
    bank_rows = '0;
    for (int s = 0; s < 4; s++) begin
      bank_rows = bank_rows | ({112{slice_select[s]}} & read_rows[112*s +: 112]);
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_turn
    logic [1:0] bank;

    assign bank = offset + 2'(k);
    assign beat_rows[28*k +: 28] = bank_rows[28*bank +: 28];
  end

  // beat fields, with 7'h7F sent as the restart code 8'hFF
  logic [15:0]  lanes;
  logic [127:0] lane_codes;
  logic [6:0]   vertices;
  logic [159:0] beat;

  for (genvar k = 0; k < 16; k++) begin : g_lane
    logic [6:0] code;

    assign code = beat_rows[7*k +: 7];
    assign lanes[k] = 5'(k) < codes;
    assign lane_codes[8*k +: 8] = lanes[k] ? {&code, code} : 8'h00;
  end

  assign vertices = last_beat ? vertex_counts[7*{slice, drain_batch[3:2]} +: 7] : 7'd0;
  assign beat = {drain_batch, last_beat && draw_end, last_beat, vertices, lanes, lane_codes};

  // output register at the pins
  logic output_clk;

  vru_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load || !rst_n),
    .test_enable (scan_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      conn_data <= '0;
    end else begin
      conn_data <= beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      conn_valid <= 1'b0;
    end else if (load) begin
      conn_valid <= 1'b1;
    end else if (conn_ready) begin
      conn_valid <= 1'b0;
    end
  end

  // batches sent on both ports complete in order
  logic [6:0] conn_sent;
  logic       retire;

  assign batch_sent = conn_valid && conn_ready && conn_data[151];
  assign retire = complete_pointer != conn_sent && complete_pointer != vertex_sent;
  assign draw_done = retire && table_draw_end[complete_pointer[3:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      conn_sent <= '0;
      complete_pointer <= '0;
    end else begin
      if (batch_sent) begin
        conn_sent <= conn_sent + 7'd1;
      end
      if (retire) begin
        complete_pointer <= complete_pointer + 7'd1;
      end
    end
  end

endmodule
