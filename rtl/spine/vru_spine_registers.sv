module vru_spine_registers (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  input  logic        field_write,
  input  logic [3:0]  field_address,
  input  logic        field_data,
  output logic        acknowledge,
  output logic [31:0] read_data,

  output logic        enable_next,
  input  logic        draw_accepted,
  input  logic        draw_done,
  input  logic        batch_sent,
  input  logic [3:0]  vertices_sent,
  input  logic        error_beat,
  input  logic        rlast_error
);

  // request level from the register port. The synchroniser and the
  // acknowledge ride through a reset of this domain alone, so that an access
  // performed before the reset is acknowledged with its own read data and is
  // not taken again.
  logic request_sync;

  vru_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (request),
    .sync_out (request_sync)
  );

  // the fields change only at the cfg_clk edge that raises the request, so
  // they have settled by the time the synchronised request starts an access
  logic        access;
  logic        start;
  logic        write;
  logic [3:0]  address;
  logic        write_data;

  assign start = request_sync && !access && !acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access <= 1'b0;
    end else begin
      access <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (access && rst_n) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write <= 1'b0;
      address <= '0;
      write_data <= 1'b0;
    end else if (start) begin
      write <= field_write;
      address <= field_address;
      write_data <= field_data;
    end
  end

  // events are registered first, so that no port path reaches a counter's carry chain
  logic       accepted_event;
  logic       done_event;
  logic       batch_event;
  logic [3:0] vertex_event;
  logic       error_event;
  logic       rlast_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_event <= 1'b0;
      done_event <= 1'b0;
      batch_event <= 1'b0;
      vertex_event <= '0;
      error_event <= 1'b0;
      rlast_event <= 1'b0;
    end else begin
      accepted_event <= draw_accepted;
      done_event <= draw_done;
      batch_event <= batch_sent;
      vertex_event <= vertices_sent;
      error_event <= error_beat;
      rlast_event <= rlast_error;
    end
  end

  // register file
  logic        enable;
  logic        rlast_seen;
  logic [31:0] draw_count;
  logic [31:0] batch_count;
  logic [31:0] error_count;
  logic [31:0] vertex_count;
  logic [5:0]  draws_open;
  logic        write_control;
  logic        write_errors;

  assign write_control = access && write && address == 4'd1;
  assign write_errors = access && write && address == 4'd5;
  assign enable_next = write_control ? write_data : enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b1;
      rlast_seen <= 1'b0;
      draw_count <= '0;
      batch_count <= '0;
      error_count <= '0;
      vertex_count <= '0;
      draws_open <= '0;
    end else begin
      enable <= enable_next;

      // a clear and an event in one cycle leave the event counted
      if (rlast_event) begin
        rlast_seen <= 1'b1;
      end else if (write_errors) begin
        rlast_seen <= 1'b0;
      end
      if (write_errors) begin
        error_count <= 32'(error_event);
      end else if (error_event && error_count != '1) begin
        error_count <= error_count + 1'b1;
      end

      if (done_event) begin
        draw_count <= draw_count + 1'b1;
      end
      if (batch_event) begin
        batch_count <= batch_count + 1'b1;
      end
      vertex_count <= vertex_count + 32'(vertex_event);
      draws_open <= draws_open + 6'(accepted_event) - 6'(done_event);
    end
  end

  // read data is held while the acknowledge is high
  logic [31:0] selected;

  always_comb begin
    case (address)
      4'd0:    selected = 32'h5652_5501;
      4'd1:    selected = {31'b0, enable};
      4'd2:    selected = {29'b0, rlast_seen, error_count != '0, draws_open != '0};
      4'd3:    selected = draw_count;
      4'd4:    selected = batch_count;
      4'd5:    selected = error_count;
      4'd6:    selected = vertex_count;
      default: selected = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access && rst_n) begin
      read_data <= write ? 32'b0 : selected;
    end
  end

endmodule
