module vru_spine_fetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_pin,

  input  logic        command_valid,
  output logic        command_pop,
  input  logic [82:0] command_fields,

  output logic        l2_arvalid,
  input  logic        l2_arready,
  output logic [47:0] l2_araddr,
  output logic [7:0]  l2_arlen,

  input  logic [6:0]  release_pointer,
  input  logic        burst_full,
  output logic        burst_push,
  output logic [2:0]  burst_length,

  output logic        draw_valid,
  input  logic        draw_pop,
  output logic [5:0]  draw_offset,
  output logic [31:0] draw_count,
  output logic [1:0]  draw_size,
  output logic        draw_restart
);

  // command fields
  logic [47:0] base;
  logic [31:0] count;
  logic [1:0]  size;
  logic [5:0]  offset;

  assign base = command_fields[47:0];
  assign count = command_fields[79:48];
  assign size = command_fields[81] ? 2'd2 : {1'b0, command_fields[80]};

  // the low address bits below the index size are ignored
  always_comb begin
    case (size)
      2'd0:    offset = base[5:0];
      2'd1:    offset = {base[5:1], 1'b0};
      default: offset = {base[5:2], 2'b00};
    endcase
  end

  // take a command, then count its lines in the next three cycles
  logic        busy;
  logic        setup;
  logic        count_lines;
  logic        count_high;
  logic [14:0] low_lines;
  logic        take;
  logic [34:0] bytes;
  logic [1:0]  carry_lines;
  logic [28:0] whole_lines;
  logic [1:0]  extra_lines;
  logic [41:0] line;
  logic [28:0] lines_left;

  assign take = command_valid && !busy && !setup && !count_lines && !count_high && !draw_valid;
  assign command_pop = take;

  // lines touched, ceil((offset + count * size) / 64), split at bit 6 with the
  // carry into the upper half added a cycle later
  assign bytes = {3'b0, draw_count} << draw_size;
  assign carry_lines = 2'(({2'b00, bytes[5:0]} + {2'b00, draw_offset} + 8'd63) >> 6);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      whole_lines <= '0;
      extra_lines <= '0;
    end else if (setup) begin
      whole_lines <= bytes[34:6];
      extra_lines <= carry_lines;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_lines <= '0;
    end else if (count_lines) begin
      low_lines <= {1'b0, whole_lines[13:0]} + 15'(extra_lines);
    end
  end

  // the burst length within the aligned 512-byte block and the free lines are
  // registered, so a burst is followed by one cycle without issue. A burst is
  // issued only into an empty address register, which keeps l2_arready off
  // every path but the one to l2_arvalid.
  logic [3:0] block_left;
  logic [3:0] length;
  logic       final_burst;
  logic [6:0] write_pointer;
  logic [6:0] free_lines;
  logic       settle;
  logic       issue;
  logic       address_valid;

  assign block_left = 4'd8 - {1'b0, line[2:0]};
  assign issue = busy && !settle && !address_valid && !burst_full && 7'(length) <= free_lines;

  assign burst_push = issue;
  assign burst_length = 3'(length - 4'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      setup <= 1'b0;
      count_lines <= 1'b0;
      count_high <= 1'b0;
      settle <= 1'b0;
      length <= '0;
      final_burst <= 1'b0;
      free_lines <= '0;
      write_pointer <= '0;
      address_valid <= 1'b0;
      draw_valid <= 1'b0;
    end else begin
      setup <= take && count != '0;
      count_lines <= setup;
      count_high <= count_lines;
      settle <= count_high || issue;
      if (count_high) begin
        busy <= 1'b1;
      end else if (issue && final_burst) begin
        busy <= 1'b0;
      end
      length <= lines_left < 29'(block_left) ? lines_left[3:0] : block_left;
      final_burst <= lines_left <= 29'(block_left);
      free_lines <= 7'd64 - (write_pointer - release_pointer);
      if (issue) begin
        write_pointer <= write_pointer + 7'(length);
      end
      if (issue) begin
        address_valid <= 1'b1;
      end else if (l2_arready) begin
        address_valid <= 1'b0;
      end
      if (take) begin
        draw_valid <= 1'b1;
      end else if (draw_pop) begin
        draw_valid <= 1'b0;
      end
    end
  end

  // burst state; the next block number is registered, as the line has not
  // changed for at least two cycles when a burst is issued
  logic [3:0]  line_low;
  logic [38:0] next_block;

  assign line_low = {1'b0, line[2:0]} + length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line <= '0;
      lines_left <= '0;
      next_block <= '0;
    end else begin
      next_block <= line[41:3] + 39'd1;
      if (take) begin
        line <= base[47:6];
      end else if (count_high) begin
        lines_left <= {whole_lines[28:14] + 15'(low_lines[14]), low_lines[13:0]};
      end else if (issue) begin
        line <= {line_low[3] ? next_block : line[41:3], line_low[2:0]};
        lines_left <= lines_left - 29'(length);
      end
    end
  end

  // address channel
  logic [41:0] address_line;
  logic [2:0]  address_length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_line <= '0;
      address_length <= '0;
    end else if (issue) begin
      address_line <= line;
      address_length <= burst_length;
    end
  end

  // the reset pin masks the valid at once, because AXI4 wants ARVALID low
  // throughout ARESETn and the synchronised reset clears the register only two
  // cycles later. The register is 0 whenever the pin rises, so the gate never
  // raises the output.
  assign l2_arvalid = address_valid && rst_n_pin;
  assign l2_araddr = {address_line, 6'b0};
  assign l2_arlen = {5'b0, address_length};

  // draw handed to the batcher
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draw_offset <= '0;
      draw_count <= '0;
      draw_size <= '0;
      draw_restart <= 1'b0;
    end else if (take) begin
      draw_offset <= offset;
      draw_count <= count;
      draw_size <= size;
      draw_restart <= command_fields[82];
    end
  end

endmodule
