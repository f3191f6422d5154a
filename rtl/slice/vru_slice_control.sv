module vru_slice_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   lane_valid,
  input  logic [3:0]   lane_last,
  input  logic [1:0]   codes_sent,
  input  logic [1:0]   verts_sent,
  input  logic         beat,
  output logic         start,
  output logic         start_half,
  output logic [1:0]   held,
  output logic         oldest_half
);

  logic       link_half;
  logic       expect_first;
  logic       batch_end;
  logic [1:0] release_half;

  // every beat carries one to four lanes of one batch
  assign batch_end = |(lane_valid & lane_last);
  assign start = beat && expect_first;
  assign start_half = link_half;

  // a batch is held from its first beat until both returns have sent it
  // only the oldest half is released, since a younger batch without vertices would otherwise release first and
  // leave oldest_half naming the wrong batch
  for (genvar h = 0; h < 2; h++) begin : g_half
    assign release_half[h] = held[h] && codes_sent[h] && verts_sent[h] && oldest_half == 1'(h);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held[h] <= 1'b0;
      end else begin
        held[h] <= (held[h] && !release_half[h]) || (start && start_half == 1'(h));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_half <= 1'b0;
      expect_first <= 1'b1;
      oldest_half <= 1'b0;
    end else begin
      if (beat) begin
        expect_first <= batch_end;
      end
      if (beat && batch_end) begin
        link_half <= !link_half;
      end
      if (release_half[oldest_half]) begin
        oldest_half <= !oldest_half;
      end
    end
  end

endmodule
