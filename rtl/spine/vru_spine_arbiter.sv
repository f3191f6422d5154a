module vru_spine_arbiter (
  input  logic           clk,
  input  logic           rst_n,

  input  logic [3:0]     request,
  input  logic [4*8-1:0] request_columns,
  input  logic [4*6-1:0] request_slot,
  output logic [3:0]     grant,

  output logic [7:0]     read_enable,
  output logic [8*6-1:0] read_slot
);

  // the reader in the first place changes every cycle
  logic [1:0] first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= '0;
    end else begin
      first <= first + 1'b1;
    end
  end

  // a reader is granted all its columns when no reader ahead of it asks for any of them. A reader
  // ahead that is itself refused still blocks, so no grant waits for another grant.
  for (genvar r = 0; r < 4; r++) begin : g_reader
    logic [3:0] blocked;

    for (genvar o = 0; o < 4; o++) begin : g_other
      if (o == r) begin : g_self
        assign blocked[o] = 1'b0;
      end else begin : g_ahead
        logic ahead;

        assign ahead = 2'(o) - first < 2'(r) - first;
        assign blocked[o] = ahead && request[o] && (request_columns[8*o +: 8] & request_columns[8*r +: 8]) != '0;
      end
    end

    assign grant[r] = request[r] && blocked == '0;
  end

  // column read ports
  for (genvar c = 0; c < 8; c++) begin : g_column
    logic [3:0] reading;

    for (genvar r = 0; r < 4; r++) begin : g_reader
      assign reading[r] = grant[r] && request_columns[8*r+c];
    end

    assign read_enable[c] = reading != '0;
    assign read_slot[6*c +: 6] = ({6{reading[0]}} & request_slot[5:0])
                               | ({6{reading[1]}} & request_slot[11:6])
                               | ({6{reading[2]}} & request_slot[17:12])
                               | ({6{reading[3]}} & request_slot[23:18]);
  end

endmodule
