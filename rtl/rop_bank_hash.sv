// Scoreboard bank hash
module rop_bank_hash (
  input  logic [4:0] tile,
  input  logic [6:0] pixel,
  output logic [1:0] bank
);

  // Pixel is {y[4:1], x[4:2]}. Each bank bit folds in one x bit, one y bit and tile
  // bits, so a step in x, in y or in tile slot always changes the bank.
  assign bank[1] = pixel[0] ^ pixel[6] ^ tile[1];
  assign bank[0] = pixel[1] ^ pixel[3] ^ tile[0] ^ tile[2];

endmodule
