// ==========================================================================
// ste_secded_dec.sv  (64,57) SEC-DED decoder of table entries
// ==========================================================================
module ste_secded_dec (
  input  [63:0] codeword,
  output [56:0] data,
  output        corrected,
  output        uncorrectable
);

  function automatic [5:0] column(input integer index);
    integer value;
    integer count;
    begin
      column = 6'd0;
      count = 0;
      for (value = 3; value < 64; value = value + 1) begin
        if ((value & (value - 1)) != 0) begin
          if (count == index) begin
            column = value[5:0];
          end
          count = count + 1;
        end
      end
    end
  endfunction

  // Syndrome and overall parity
  wire [63:0] recoded;
  wire [5:0]  syndrome;
  wire        parity;

  ste_secded_enc u_encoder (
    .data    (codeword[56:0]),
    .codeword(recoded)
  );

  assign syndrome = codeword[62:57] ^ recoded[62:57];
  assign parity   = ^codeword;

  // Data bit correction
  wire [56:0] flip;

  genvar i;
  generate
    for (i = 0; i < 57; i = i + 1) begin : g_flip
      localparam [5:0] COLUMN = column(i);
      assign flip[i] = parity & (syndrome == COLUMN);
    end
  endgenerate

  assign data          = codeword[56:0] ^ flip;
  assign corrected     = parity;
  assign uncorrectable = ~parity & (|syndrome);

endmodule
