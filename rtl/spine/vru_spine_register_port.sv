module vru_spine_register_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [3:0]  reg_addr,
  input  logic        reg_wdata,
  output logic [31:0] reg_rdata,

  output logic        request,
  output logic        field_write,
  output logic [3:0]  field_address,
  output logic        field_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  // no request is passed on while this side is in reset
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  // the fields are taken at the edge that raises the request and are not
  // reset, because the clk domain can still be taking them while cfg_rst_n
  // clears the request. Nothing that the pins do later reaches that domain.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst_n && reg_req && !request) begin
      field_write <= reg_write;
      field_address <= reg_addr;
      field_data <= reg_wdata;
    end
  end

  logic acknowledge_sync;

  vru_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (cfg_clk),
    .rst_n    (cfg_rst_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // read data is stable in the clk domain while the acknowledge is high
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= acknowledge_sync;
      if (acknowledge_sync && !reg_ack) begin
        reg_rdata <= read_data;
      end
    end
  end

endmodule
