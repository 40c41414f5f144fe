// ==========================================================================
// ste_entry_match.sv  ECC check and compare of one way
// ==========================================================================
module ste_entry_match (
  input  [63:0] codeword,
  input  [6:0]  expected_check,
  input         version,
  input  [5:0]  tag,
  input  [47:0] key,
  output        match,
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

  // Pairwise tree, returns {more than one bit set, any bit set}
  function automatic [1:0] population(input [63:0] bits);
    reg [63:0] any;
    reg [63:0] many;
    integer    level;
    integer    node;
    begin
      any = bits;
      many = 64'd0;
      for (level = 0; level < 6; level = level + 1) begin
        for (node = 0; node < (32 >> level); node = node + 1) begin
          many[node] = many[2*node] | many[2*node+1] | (any[2*node] & any[2*node+1]);
          any[node] = any[2*node] | any[2*node+1];
        end
      end
      population = {many[0], any[0]};
    end
  endfunction

  // ========================================================================
  // Match by distance
  // ========================================================================
  // The code is an extended Hamming code, so a word that decodes to the
  // request's entry lies within one bit of its codeword, and a double error
  // lies two or more bits from every codeword. The compare therefore counts
  // differing bits against the request's codeword and needs no syndrome.
  // The bit live[~version] is free, so the request has two codewords, which
  // differ in that bit and in the check bits of its column.
  localparam [63:0] FREE_LIVE0 = (64'd1 << 54) | ({58'd0, column(54)} << 57);
  localparam [63:0] FREE_LIVE1 = (64'd1 << 55) | ({58'd0, column(55)} << 57);

  wire [63:0] expected;
  wire [63:0] difference;
  wire [63:0] free;
  wire [1:0]  rest_count;
  wire [1:0]  near_count;
  wire [1:0]  far_count;

  assign expected   = {expected_check, 1'b1, version, ~version, tag, key};
  assign difference = codeword ^ expected;
  assign free       = version ? FREE_LIVE0 : FREE_LIVE1;
  assign rest_count = population(difference & ~free);
  assign near_count = population(difference & free);
  assign far_count  = population(~difference & free);

  wire rest_many;
  wire rest_one;
  wire close_with_one;
  wire close_with_none;

  assign rest_many       = rest_count[1];
  assign rest_one        = rest_count[0];
  assign close_with_one  = ~near_count[0] | ~far_count[0];
  assign close_with_none = ~near_count[1] | ~far_count[1];
  assign match           = ~rest_many & (rest_one ? close_with_one : close_with_none);

  // ========================================================================
  // ECC flags
  // ========================================================================
  wire [63:0] recoded;
  wire [5:0]  syndrome;
  wire        parity;

  ste_secded_enc u_encoder (
    .data    (codeword[56:0]),
    .codeword(recoded)
  );

  assign syndrome      = codeword[62:57] ^ recoded[62:57];
  assign parity        = ^codeword;
  assign corrected     = parity;
  assign uncorrectable = ~parity & (|syndrome);

endmodule
