// ASAP7 integrated clock gate for the proofs: enable latch open while CLK is low
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// The same gate with its clock pin inverted, to place a clock mutant
module icg_inverted_clock (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (!CLK),
    .ENA  (ENA),
    .SE   (SE),
    .GCLK (GCLK)
  );

endmodule

// The same gate with its enable stuck at 1
module icg_enable_stuck (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (CLK),
    .ENA  (1'b1),
    .SE   (SE),
    .GCLK (GCLK)
  );

endmodule
