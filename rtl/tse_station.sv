// Link pipeline station

module tse_station #(
  parameter int VALID_BITS = 1,
  parameter int DATA_BITS = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [VALID_BITS-1:0] valid_in,
  input  logic [DATA_BITS-1:0]  data_in,
  output logic [VALID_BITS-1:0] valid_out,
  output logic [DATA_BITS-1:0]  data_out
);

  logic [VALID_BITS-1:0] valid_q;
  logic [DATA_BITS-1:0]  data_q;

  // valid and pulse bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= valid_in;
    end
  end

  // Leave the payload without reset, so it needs no reset fan-out and the
  // far side reads it only with a valid bit.
  always_ff @(posedge clk) begin
    data_q <= data_in;
  end

  assign valid_out = valid_q;
  assign data_out = data_q;

endmodule
