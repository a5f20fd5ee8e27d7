// CRC-8 of one JC entry, x^8 + x^3 + x^2 + 1, MSB first from zero
module jc_crc8 (
  input  logic [4:0]  chan,
  input  logic [17:0] cm,
  output logic [7:0]  crc
);

  function automatic logic [7:0] crc_of(input logic [22:0] entry);
    logic [7:0] remainder;
    remainder = 8'h00;
    for (int i = 22; i >= 0; i--) begin
      if (remainder[7] ^ entry[i]) begin
        remainder = {remainder[6:0], 1'b0} ^ 8'h0D;
      end else begin
        remainder = {remainder[6:0], 1'b0};
      end
    end
    return remainder;
  endfunction

  // One XOR tree per CRC bit over a constant mask. The bit-serial form maps
  // to a long chain of XORs.
  logic [22:0] entry;

  assign entry = {chan, cm};

  for (genvar b = 0; b < 8; b++) begin : g_bit
    logic [22:0] taps;

    for (genvar i = 0; i < 23; i++) begin : g_tap
      localparam logic [7:0] COLUMN = crc_of(23'(1) << i);

      assign taps[i] = COLUMN[b];
    end

    assign crc[b] = ^(entry & taps);
  end

endmodule
