// ==========================================================================
// ste_secded_enc.sv  (64,57) SEC-DED encoder of table entries
// ==========================================================================
module ste_secded_enc (
  input  [56:0] data,
  output [63:0] codeword
);

  // Column of data bit index: the index-th 6-bit value with two or more
  // bits set, in increasing order.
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

  function automatic [56:0] check_mask(input integer check_bit);
    integer index;
    reg [5:0] bits;
    begin
      for (index = 0; index < 57; index = index + 1) begin
        bits = column(index);
        check_mask[index] = bits[check_bit];
      end
    end
  endfunction

  wire [5:0] check;

  genvar k;
  generate
    for (k = 0; k < 6; k = k + 1) begin : g_check
      localparam [56:0] MASK = check_mask(k);
      assign check[k] = ^(data & MASK);
    end
  endgenerate

  assign codeword[56:0]  = data;
  assign codeword[62:57] = check;
  assign codeword[63]    = ^{check, data};

endmodule
