module vru_spine_batcher (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          draw_valid,
  output logic          draw_pop,
  input  logic [5:0]    draw_offset,
  input  logic [31:0]   draw_count,
  input  logic [1:0]    draw_size,
  input  logic          draw_restart,

  input  logic [3:0]    slice_idle,
  input  logic [6:0]    complete_pointer,
  output logic [6:0]    open_pointer,
  output logic          zero_draw_done,

  output logic          open_valid,
  output logic [1:0]    open_slice,
  output logic [5:0]    open_slot,
  output logic [5:0]    open_offset,
  output logic [6:0]    open_length,
  output logic [1:0]    open_size,
  output logic          open_restart,
  output logic          open_shared,
  output logic          open_draw_last,
  output logic [1:0]    open_round,

  input  logic [3:0]    close_valid,
  input  logic [7:0]    close_round,
  input  logic [3:0]    close_has_vertex,

  output logic [16*7-1:0] table_length,
  output logic [15:0]   table_draw_end,
  output logic [15:0]   table_has_vertex
);

  // cursor over the current draw
  logic        active;
  logic [5:0]  slot;
  logic [5:0]  offset;
  logic [31:0] remaining;
  logic [1:0]  size;
  logic        restart;
  logic        first;
  logic [6:0]  batch;
  logic [6:0]  outstanding;
  logic        window_open;
  logic        last;
  logic [6:0]  length;
  logic        settle;
  logic        empty;

  assign outstanding = batch - complete_pointer;

  // the batch length and the window are registered, so an open or a new draw is
  // followed by a cycle without either
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 1'b0;
      length <= '0;
      settle <= 1'b0;
      window_open <= 1'b0;
      empty <= 1'b0;
    end else begin
      window_open <= outstanding < 7'd16;
      empty <= outstanding == '0;
      last <= remaining <= 32'd96;
      length <= remaining <= 32'd96 ? remaining[6:0] : 7'd96;
      settle <= draw_pop || open_valid;
    end
  end

  assign open_valid = active && !settle && slice_idle[batch[1:0]] && window_open;
  assign open_slice = batch[1:0];
  assign open_slot = slot;
  assign open_offset = offset;
  assign open_length = length;
  assign open_size = size;
  assign open_restart = restart;
  assign open_shared = !first && offset != '0;
  assign open_draw_last = last;
  assign open_round = batch[3:2];
  assign open_pointer = batch;

  // a draw of no index completes once every earlier batch has completed
  logic zero_draw;

  assign zero_draw = draw_count == '0;
  assign draw_pop = draw_valid && !active && !settle && (!zero_draw || empty);
  assign zero_draw_done = draw_pop && zero_draw;

  // position after the batch
  logic [9:0] batch_bytes;
  logic [9:0] next_position;
  logic [3:0] last_line;

  assign batch_bytes = {3'b0, length} << size;
  assign next_position = {4'b0, offset} + batch_bytes;
  assign last_line = 4'((next_position - 10'd1) >> 6);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      slot <= '0;
      batch <= '0;
    end else begin
      if (draw_pop) begin
        active <= !zero_draw;
      end else if (open_valid && last) begin
        active <= 1'b0;
      end
      if (open_valid) begin
        batch <= batch + 1'b1;
        if (last) begin
          slot <= slot + 6'(last_line) + 6'd1;
        end else begin
          slot <= slot + 6'(next_position[9:6]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset <= '0;
      remaining <= '0;
      size <= '0;
      restart <= 1'b0;
      first <= 1'b0;
    end else if (draw_pop) begin
      offset <= draw_offset;
      remaining <= draw_count;
      size <= draw_size;
      restart <= draw_restart;
      first <= 1'b1;
    end else if (open_valid) begin
      offset <= next_position[5:0];
      remaining <= remaining - 32'd96;
      first <= 1'b0;
    end
  end

  // batch table, indexed by batch number mod 16
  logic [6:0] length_entry [16];

  for (genvar i = 0; i < 16; i++) begin : g_table
    logic opened;
    logic closed;

    assign opened = open_valid && batch[3:0] == 4'(i);
    assign closed = close_valid[i%4] && close_round[2*(i%4) +: 2] == 2'(i/4);

    always_ff @(posedge clk) begin
      if (opened) begin
        length_entry[i] <= length;
        table_draw_end[i] <= last;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        table_has_vertex[i] <= 1'b0;
      end else if (opened) begin
        table_has_vertex[i] <= 1'b0;
      end else if (closed) begin
        table_has_vertex[i] <= close_has_vertex[i%4];
      end
    end

    assign table_length[7*i +: 7] = length_entry[i];
  end

endmodule
