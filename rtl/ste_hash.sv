// ==========================================================================
// ste_hash.sv  CRC-8 bucket of a table tag and key
// ==========================================================================
module ste_hash (
  input  [5:0]  tag,
  input  [47:0] key,
  output [7:0]  bucket
);

  // CRC-8 with polynomial x^8 + x^2 + x + 1 from a zero start, bit 53 first
  function automatic [7:0] crc(input [53:0] message);
    integer index;
    reg [7:0] value;
    reg feedback;
    begin
      value = 8'h00;
      for (index = 53; index >= 0; index = index - 1) begin
        feedback = value[7] ^ message[index];
        value = {value[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
      end
      crc = value;
    end
  endfunction

  // The CRC is linear from a zero start, so each bucket bit is the XOR of
  // the message bits whose own CRC sets that bit.
  function automatic [53:0] bucket_mask(input integer bucket_bit);
    integer index;
    reg [7:0] value;
    begin
      for (index = 0; index < 54; index = index + 1) begin
        value = crc(54'd1 << index);
        bucket_mask[index] = value[bucket_bit];
      end
    end
  endfunction

  wire [53:0] message;

  assign message = {tag, key};

  genvar b;
  generate
    for (b = 0; b < 8; b = b + 1) begin : g_bucket
      localparam [53:0] MASK = bucket_mask(b);
      assign bucket[b] = ^(message & MASK);
    end
  endgenerate

endmodule
