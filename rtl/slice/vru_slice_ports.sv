module vru_slice_ports #(
  parameter int LANES = 32,
  localparam int COUNT_BITS = $clog2(LANES + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  link_valid,
  input  logic [139:0]          link_data,
  input  logic                  sret_ready,
  input  logic                  vret_ready,
  input  logic [COUNT_BITS-1:0] buffer_count_next,
  input  logic                  sret_valid,
  input  logic                  vret_valid,
  output logic                  link_ready,
  output logic                  beat_captured,
  output logic                  beat,
  output logic [139:0]          beat_data,
  output logic                  sret_open,
  output logic                  vret_open
);

  // counts up to 63 credits, more than any connectivity ring or vertex pool
  // that fits the spine's flop budget
  localparam int CREDIT_BITS = 6;

  // pin registers, nothing but wire in front of them
  logic sret_captured;
  logic vret_captured;

  always_ff @(posedge clk) begin
    beat_captured <= link_valid;
    beat_data <= link_data;
    sret_captured <= sret_ready;
    vret_captured <= vret_ready;
  end

  // a beat or credit that reached the pins while the slice was in reset is dropped
  logic running;
  logic sret_credit;
  logic vret_credit;

  always_ff @(posedge clk) begin
    running <= rst_n;
  end

  assign beat = beat_captured && running;
  assign sret_credit = sret_captured && running;
  assign vret_credit = vret_captured && running;

  // link credits, one a cycle while the free lanes cover four lanes for every
  // credit still out and four more
  logic [3:0]            outstanding;
  logic [3:0]            outstanding_next;
  logic [COUNT_BITS:0]   committed;

  assign outstanding_next = outstanding + 4'(link_ready) - 4'(beat);
  assign committed = (COUNT_BITS+1)'(buffer_count_next) + (COUNT_BITS+1)'({outstanding_next, 2'b00});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      link_ready <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      link_ready <= committed <= (COUNT_BITS+1)'(LANES - 4);
    end
  end

  // return credits, a beat may leave in the next cycle while the count as it
  // stands at the end of this cycle is above zero
  logic [CREDIT_BITS-1:0] sret_credits;
  logic [CREDIT_BITS-1:0] sret_credits_next;
  logic [CREDIT_BITS-1:0] vret_credits;
  logic [CREDIT_BITS-1:0] vret_credits_next;

  assign sret_credits_next = sret_credits + CREDIT_BITS'(sret_credit) - CREDIT_BITS'(sret_valid);
  assign vret_credits_next = vret_credits + CREDIT_BITS'(vret_credit) - CREDIT_BITS'(vret_valid);
  assign sret_open = sret_credits_next != '0;
  assign vret_open = vret_credits_next != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sret_credits <= '0;
      vret_credits <= '0;
    end else begin
      sret_credits <= sret_credits_next;
      vret_credits <= vret_credits_next;
    end
  end

endmodule
