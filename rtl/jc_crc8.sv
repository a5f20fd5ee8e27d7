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

  assign crc = crc_of({chan, cm});

endmodule
