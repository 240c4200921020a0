// Footprint of one lane's source coordinate, split into bank words.
module hutia_cache_lane (
  input  logic            chroma,
  input  logic [10:0]     quotient,          // column / 6, or pair column / 3
  input  logic [1:0]      remainder,
  input  logic            column_odd,        // luma column bit 0
  input  logic            column_clamped,
  input  logic [11:0]     row,
  input  logic            row_clamped,
  input  logic [11:0]     row_limit,         // last row of the plane
  input  logic [10:0]     word_limit,        // word holding the last column

  output logic [1:0][7:0] group,             // index 0 left column, 1 right
  output logic [1:0][1:0] block,
  output logic [1:0]      parity,
  output logic [1:0][2:0] position,
  output logic [11:0]     row_top,
  output logic [11:0]     row_bottom
);

  logic [2:0]  left_position;
  logic        right_carry;
  logic [10:0] left_word;
  logic [10:0] right_word;
  logic [2:0]  right_position;

  // WORD AND POSITION
  // A clamped column takes the last word of the plane, position 5 for luma
  // and pair position 4 for chroma.
  assign left_position = {remainder, chroma ? 1'b0 : column_odd};
  assign right_carry = chroma ? remainder == 2'd2 : left_position == 3'd5;

  always_comb begin
    if (column_clamped) begin
      left_word = word_limit;
      right_word = word_limit;
      right_position = chroma ? 3'd4 : 3'd5;
    end else begin
      left_word = quotient;
      right_word = right_carry ? quotient + 1'b1 : quotient;
      right_position = right_carry ? 3'd0 : left_position + (chroma ? 3'd2 : 3'd1);
    end
  end

  assign position[0] = column_clamped ? right_position : left_position;
  assign position[1] = right_position;
  assign group[0] = left_word[10:3];
  assign group[1] = right_word[10:3];
  assign block[0] = left_word[2:1];
  assign block[1] = right_word[2:1];
  assign parity[0] = left_word[0];
  assign parity[1] = right_word[0];

  // ROWS
  assign row_top = row_clamped ? row_limit : row;
  assign row_bottom = row_clamped ? row_limit : row + 1'b1;

endmodule
