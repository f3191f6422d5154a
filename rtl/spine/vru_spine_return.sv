module vru_spine_return (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,

  input  logic         l2_rvalid,
  output logic         l2_rready,
  input  logic [511:0] l2_rdata,
  // bit 1 marks SLVERR and DECERR
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   l2_rresp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         l2_rlast,

  input  logic         burst_push,
  input  logic [2:0]   burst_length,
  output logic         burst_full,

  output logic [6:0]   release_pointer,
  output logic [63:0]  line_filled,
  input  logic [3:0]   release_valid,
  input  logic [23:0]  release_slot,
  input  logic [3:0]   release_shared,

  input  logic [7:0]   read_enable,
  input  logic [47:0]  read_slot,
  output logic [511:0] read_data,

  output logic         error_beat,
  output logic         rlast_error
);

  // beat registers at the pins
  logic         beat_clk;
  logic         beat_valid;
  logic [511:0] beat_data;
  logic         beat_error;
  logic         beat_last;

  vru_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (l2_rvalid || !rst_n),
    .test_enable (scan_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= l2_rdata;
    beat_error <= l2_rresp[1];
    beat_last <= l2_rlast;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_rready <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      l2_rready <= 1'b1;
      beat_valid <= l2_rvalid && l2_rready;
    end
  end

  // burst lengths in issue order
  logic [2:0] burst_entry [16];
  logic [4:0] burst_write;
  logic [4:0] burst_read;
  logic [2:0] beat_index;
  logic       burst_empty;
  logic       expected_last;

  assign burst_full = (burst_write ^ burst_read) == 5'b10000;
  assign burst_empty = burst_write == burst_read;
  assign expected_last = beat_index == burst_entry[burst_read[3:0]];

  always_ff @(posedge clk) begin
    if (burst_push) begin
      burst_entry[burst_write[3:0]] <= burst_length;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_write <= '0;
      burst_read <= '0;
      beat_index <= '0;
    end else begin
      if (burst_push) begin
        burst_write <= burst_write + 1'b1;
      end
      if (beat_valid) begin
        if (expected_last) begin
          beat_index <= '0;
        end else begin
          beat_index <= beat_index + 1'b1;
        end
      end
      if (beat_valid && expected_last && !burst_empty) begin
        burst_read <= burst_read + 1'b1;
      end
    end
  end

  assign error_beat = beat_valid && beat_error;
  assign rlast_error = beat_valid && (beat_last != expected_last);

  // line state: filled by beats in order, released out of order by the four readers. A line holds
  // parts of at most two batches, so two shared parts in one cycle release it.
  logic [6:0]  fill_pointer;
  logic [63:0] half_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pointer <= '0;
    end else if (beat_valid) begin
      fill_pointer <= fill_pointer + 1'b1;
    end
  end

  for (genvar i = 0; i < 64; i++) begin : g_line
    logic [3:0] hit;
    logic [3:0] shared_hit;
    logic       released;

    for (genvar r = 0; r < 4; r++) begin : g_reader
      assign hit[r] = release_valid[r] && release_slot[6*r +: 6] == 6'(i);
    end

    assign shared_hit = hit & release_shared;
    assign released = (hit & ~release_shared) != '0
                   || (shared_hit & (shared_hit - 4'd1)) != '0
                   || (shared_hit != '0 && half_done[i]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        line_filled[i] <= 1'b0;
        half_done[i] <= 1'b0;
      end else if (released) begin
        line_filled[i] <= 1'b0;
        half_done[i] <= 1'b0;
      end else begin
        if (beat_valid && fill_pointer[5:0] == 6'(i)) begin
          line_filled[i] <= 1'b1;
        end
        if (shared_hit != '0) begin
          half_done[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_pointer <= '0;
    end else if (release_pointer != fill_pointer && !line_filled[release_pointer[5:0]]) begin
      release_pointer <= release_pointer + 1'b1;
    end
  end

  // return buffer, one 64-bit column per macro
  for (genvar c = 0; c < 8; c++) begin : g_column
    vru_sram #(
      .DEPTH (64),
      .WIDTH (64)
    ) u_sram (
      .clk           (clk),
      .read_enable   (read_enable[c]),
      .read_address  (read_slot[6*c +: 6]),
      .read_data     (read_data[64*c +: 64]),
      .write_enable  (beat_valid),
      .write_address (fill_pointer[5:0]),
      .write_data    (beat_error ? 64'b0 : beat_data[64*c +: 64]),
      .write_mask    ({64{1'b1}})
    );
  end

endmodule
