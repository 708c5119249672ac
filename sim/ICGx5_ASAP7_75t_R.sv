// Behavioural clock gate cell for the project's own simulations

module ICGx5_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_q;

  // Capture the enable at the falling edge, as the cell's latch closes at the
  // rising edge; enables change only after rising edges in these simulations.
  always_ff @(negedge CLK) begin
    enable_q <= ENA | SE;
  end

  assign GCLK = CLK & enable_q;

endmodule
