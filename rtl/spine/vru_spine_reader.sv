module vru_spine_reader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,

  input  logic         open_valid,
  input  logic [5:0]   open_slot,
  input  logic [5:0]   open_offset,
  input  logic [6:0]   open_length,
  input  logic [1:0]   open_size,
  input  logic         open_restart,
  input  logic         open_shared,
  input  logic         open_draw_last,
  input  logic [1:0]   open_round,
  input  logic         open_filled,
  output logic         idle,
  input  logic         batch_returned,

  input  logic [63:0]  line_filled,
  output logic         request,
  output logic [7:0]   request_columns,
  output logic [5:0]   request_slot,
  input  logic         grant,
  input  logic [511:0] read_data,

  output logic         release_valid,
  output logic [5:0]   release_slot,
  output logic         release_shared,

  output logic         close_valid,
  output logic [1:0]   close_round,
  output logic         close_has_vertex,

  output logic         link_valid,
  input  logic         link_ready,
  output logic [139:0] link_data
);

  // open batch
  logic       active;
  logic [5:0] line;
  logic [5:0] position;
  logic [6:0] left;
  logic [1:0] size;
  logic       restart;
  logic       shared;
  logic       draw_last;
  logic [1:0] round;

  // first column of a group, which lies in two columns, one column or half a column
  function automatic logic [2:0] group_column(input logic [3:0] group, input logic [1:0] group_size);
    case (group_size)
      2'd0:    group_column = group[3:1];
      2'd1:    group_column = group[2:0];
      default: group_column = {group[1:0], 1'b0};
    endcase
  endfunction

  // stage R: one group a cycle, positions counted in indices from the start of the line
  logic [5:0] open_position;
  logic [1:0] skip;
  logic [2:0] room;
  logic [2:0] count;
  logic       line_end;
  logic [2:0] column;
  logic [5:0] next_line;
  logic       filled;
  logic [3:0] credits;
  logic       credit;
  logic [1:0] held;

  assign open_position = open_offset >> (open_size[1] ? 2'd2 : open_size);
  assign skip = position[1:0];
  assign room = 3'd4 - 3'(skip);
  assign count = left < 7'(room) ? left[2:0] : room;
  assign line_end = (size == 2'd0 && position[5:2] == 4'd15)
                 || (size == 2'd1 && position[4:2] == 3'd7)
                 || (size[1] && position[3:2] == 2'd3);
  assign column = group_column(position[5:2], size);
  assign next_line = line + 1'b1;

  assign request_columns = (8'd1 << column) | ({7'd0, size[1]} << (column + 3'd1));
  assign request_slot = line;

  // a request may use the credit captured in its own cycle besides the count as it stood at the end
  // of the previous cycle. Held counts the slice's batches opened and not yet returned, this one
  // included, so the first request of batch k waits until batch k-8 has come back.
  assign request = left != '0 && filled && (credits != '0 || credit) && held != 2'd3;

  // link_ready is taken straight from the pin and counts from the second cycle after reset
  logic captured;
  logic settled;

  always_ff @(posedge clk) begin
    captured <= link_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settled <= 1'b0;
    end else begin
      settled <= 1'b1;
    end
  end

  assign credit = captured && settled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
      held <= '0;
    end else begin
      credits <= credits + 4'(credit) - 4'(grant);
      held <= held + 2'(open_valid) - 2'(batch_returned);
    end
  end

  // filled flag of the line read next, registered to keep the line state off the read port's path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= 1'b0;
    end else if (open_valid) begin
      filled <= open_filled;
    end else if (grant && line_end) begin
      filled <= line_filled[next_line];
    end else begin
      filled <= line_filled[line];
    end
  end

  // the batch stays active until its last beat is in the link register, so its fields hold
  // through stage D
  logic read_valid;
  logic line_advanced;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      line <= '0;
      position <= '0;
      left <= '0;
      size <= '0;
      restart <= 1'b0;
      shared <= 1'b0;
      draw_last <= 1'b0;
      round <= '0;
    end else if (open_valid) begin
      active <= 1'b1;
      line <= open_slot;
      position <= open_position;
      left <= open_length;
      size <= open_size;
      restart <= open_restart;
      shared <= open_shared;
      draw_last <= open_draw_last;
      round <= open_round;
    end else begin
      if (close_valid) begin
        active <= 1'b0;
      end
      if (grant) begin
        left <= left - 7'(count);
        if (line_end) begin
          line <= next_line;
          position <= '0;
        end else begin
          position <= {position[5:2] + 4'd1, 2'b00};
        end
      end
      if (read_valid && line_advanced) begin
        shared <= 1'b0;
      end
    end
  end

  // stage D registers. The data select fans out to every lane bit, so it takes the group and the
  // size from these and leaves the request path lightly loaded.
  logic [3:0] read_group;
  logic [1:0] read_size;
  logic [1:0] read_skip;
  logic [1:0] read_last_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_group <= '0;
      read_size <= '0;
      read_skip <= '0;
      read_last_lane <= '0;
    end else begin
      read_valid <= grant;
      if (grant) begin
        read_group <= position[5:2];
        read_size <= size;
        read_skip <= skip;
        read_last_lane <= 2'(count - 3'd1);
      end
    end
  end

  // group select and unpacking
  logic        byte_format;
  logic        half_format;
  logic        word_format;
  logic [2:0]  low_column;
  logic [63:0] low_word;
  logic [63:0] high_word;
  logic [31:0] quarter_word;
  logic [31:0] element [4];
  logic [3:0]  marker;

  assign byte_format = read_size == 2'd0;
  assign half_format = read_size == 2'd1;
  assign word_format = read_size[1];
  assign low_column = group_column(read_group, read_size);
  assign low_word = read_data[64*low_column +: 64];
  assign high_word = read_data[64*{low_column[2:1], 1'b1} +: 64];
  assign quarter_word = read_group[0] ? low_word[63:32] : low_word[31:0];

  for (genvar j = 0; j < 4; j++) begin : g_element
    if (j < 2) begin : g_low
      assign element[j] = ({32{word_format}} & low_word[32*j +: 32])
                        | ({32{half_format}} & {16'd0, low_word[16*j +: 16]})
                        | ({32{byte_format}} & {24'd0, quarter_word[8*j +: 8]});
    end else begin : g_high
      assign element[j] = ({32{word_format}} & high_word[32*(j-2) +: 32])
                        | ({32{half_format}} & {16'd0, low_word[16*j +: 16]})
                        | ({32{byte_format}} & {24'd0, quarter_word[8*j +: 8]});
    end

    assign marker[j] = restart && (&element[j][7:0])
                    && (byte_format || ((&element[j][15:8]) && (half_format || (&element[j][31:16]))));
  end

  // lanes from 0 upwards into the link register
  logic         batch_done;
  logic [139:0] beat;
  logic         link_clk;

  assign batch_done = left == '0;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic [1:0] source;
    logic       lane_valid;

    if (k == 0) begin : g_first
      assign lane_valid = 1'b1;
    end else begin : g_next
      assign lane_valid = read_last_lane >= 2'(k);
    end

    assign source = read_skip + 2'(k);
    assign beat[35*k +: 35] = {batch_done && read_last_lane == 2'(k), lane_valid, marker[source], element[source]};
  end

  vru_clock_gate u_link_gate (
    .clk         (clk),
    .enable      (read_valid || !rst_n),
    .test_enable (scan_enable),
    .gated_clk   (link_clk)
  );

  always_ff @(posedge link_clk) begin
    link_data <= beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= read_valid;
    end
  end

  // line parts, reported in stage D. The group read was the line's last when the position has
  // wrapped, and the batch then ends the line only if its last index is the group's last.
  logic line_done;

  assign line_advanced = position == '0;
  assign line_done = line_advanced && read_skip + read_last_lane == 2'd3;
  assign release_valid = read_valid && (line_advanced || batch_done);
  assign release_slot = line - 6'(line_advanced);
  assign release_shared = shared || (batch_done && !draw_last && !line_done);

  // vertex flag, closed into the batch table with the last beat
  logic beat_last;
  logic beat_vertex;
  logic vertex_seen;

  assign beat_last = link_data[34] || link_data[69] || link_data[104] || link_data[139];
  assign beat_vertex = (link_data[33] && !link_data[32])
                    || (link_data[68] && !link_data[67])
                    || (link_data[103] && !link_data[102])
                    || (link_data[138] && !link_data[137]);
  assign close_valid = link_valid && beat_last;
  assign close_round = round;
  assign close_has_vertex = vertex_seen || beat_vertex;
  assign idle = !active || close_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vertex_seen <= 1'b0;
    end else if (close_valid) begin
      vertex_seen <= 1'b0;
    end else if (link_valid && beat_vertex) begin
      vertex_seen <= 1'b1;
    end
  end

endmodule
