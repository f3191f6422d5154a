module vru_spine_vertex_queue (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_enable,

  input  logic           vret_valid,
  output logic           vret_ready,
  input  logic [159:0]   vret_data,

  input  logic [1:0]     pop,
  output logic [2:0]     count,
  output logic [3:0]     first_select,
  output logic [3:0]     second_select,
  output logic [4*160-1:0] entries,
  output logic [3:0]     ends
);

  // four beats in a ring, read two at a time through one-hot selects
  logic       push;
  logic [1:0] write_pointer;

  assign vret_ready = count != 3'd4;
  assign push = vret_valid && vret_ready;
  assign second_select = {first_select[2:0], first_select[3]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_pointer <= '0;
      first_select <= 4'b0001;
    end else begin
      count <= count + 3'(push) - 3'(pop);
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop == 2'd1) begin
        first_select <= {first_select[2:0], first_select[3]};
      end else if (pop == 2'd2) begin
        first_select <= {first_select[1:0], first_select[3:2]};
      end
    end
  end

  // a beat that carries the batch's last vertex is marked as it arrives
  logic arriving_end;

  assign arriving_end = vret_data[39] || vret_data[79] || vret_data[119] || vret_data[159];

  // slot bits that are 0 on every lane
  // lane k's slot ends in k, or is 0 on an empty lane, so these four bits never change and are not stored.
  // stored, they would be registers without a timed path once the slice is hardened
  localparam logic [159:0] ZERO_SLOT_BITS = (160'b1 << 32) | (160'b1 << 33) | (160'b1 << 73) | (160'b1 << 112);

  logic [159:0] arriving_beat;

  assign arriving_beat = vret_data & ~ZERO_SLOT_BITS;

  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic         gated_clk;
    logic [159:0] beat;
    logic         beat_end;

    vru_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push && write_pointer == 2'(i)) || !rst_n),
      .test_enable (scan_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      beat <= arriving_beat;
      beat_end <= arriving_end;
    end

    assign entries[160*i +: 160] = beat;
    assign ends[i] = beat_end;
  end

endmodule
