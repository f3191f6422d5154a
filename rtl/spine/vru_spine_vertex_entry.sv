module vru_spine_vertex_entry (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_enable,

  input  logic           vret_valid,
  output logic           vret_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [159:0]   vret_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic           grant,
  input  logic           expected,
  output logic           arrived,
  output logic [130:0]   arrived_beat,

  input  logic [4:0]     complete_round,
  input  logic [4*7-1:0] vertex_counts,
  output logic           batch_returned
);

  // credits leave from a register at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vret_ready <= 1'b0;
    end else begin
      vret_ready <= grant;
    end
  end

  // first entry at the pins. The slot fields are not kept, since vertices
  // leave in slot order and the launch counts them again.
  logic         entry_clk;
  logic [127:0] index;
  logic [3:0]   last;

  // vret_valid is taken straight from the pin and counts from the second cycle after reset
  logic captured;
  logic settled;

  always_ff @(posedge clk) begin
    captured <= vret_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settled <= 1'b0;
    end else begin
      settled <= 1'b1;
    end
  end

  assign arrived = captured && settled;

  vru_clock_gate u_gate (
    .clk         (clk),
    .enable      (expected || !rst_n),
    .test_enable (scan_enable),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    index <= {vret_data[151:120], vret_data[111:80], vret_data[71:40], vret_data[31:0]};
    last <= {vret_data[159], vret_data[119], vret_data[79], vret_data[39]};
  end

  // pool beat: indices, valid lanes less one, last flag
  logic [1:0] lanes_less;

  assign lanes_less = {!(last[0] || last[1]), !(last[0] || last[2])};
  assign arrived_beat = {last != '0, lanes_less, index};

  // the oldest batch of the slice is returned once its last row and its last
  // vertex beat are in
  logic [4:0] round;
  logic [1:0] ends;
  logic [6:0] vertices;
  logic       complete;
  logic       returned;
  logic       ending;

  assign vertices = vertex_counts[7*round[1:0] +: 7];
  assign complete = complete_round != round;
  assign returned = complete && (vertices == '0 || ends != '0);
  assign ending = arrived && last != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round <= '0;
      ends <= '0;
      batch_returned <= 1'b0;
    end else begin
      if (returned) begin
        round <= round + 5'd1;
      end
      ends <= ends + 2'(ending) - 2'(returned && vertices != '0);
      batch_returned <= returned;
    end
  end

endmodule
