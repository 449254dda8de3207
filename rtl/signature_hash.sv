// ============================================================================
// signature_hash.sv  Generated H3 hashes of a line, one per bank
// ============================================================================
// Written by model/signature_hash.py from seed 0x41544355. Regenerate rather than edit.

module signature_hash (
  input  logic [42:0] line,
  output logic [7:0]  hash0,
  output logic [7:0]  hash1
);

  // Bank 0 matrix columns
  assign hash0[0] = ^(line & 43'h46499ea1436);
  assign hash0[1] = ^(line & 43'h3c39373ff25);
  assign hash0[2] = ^(line & 43'h5c8499708a7);
  assign hash0[3] = ^(line & 43'h755471489b5);
  assign hash0[4] = ^(line & 43'h5252d2f04f1);
  assign hash0[5] = ^(line & 43'h3f37d0d0e73);
  assign hash0[6] = ^(line & 43'h1aecb5460d2);
  assign hash0[7] = ^(line & 43'h0bc4acdb8ab);

  // Bank 1 matrix columns
  assign hash1[0] = ^(line & 43'h2110176f0f3);
  assign hash1[1] = ^(line & 43'h7208249d364);
  assign hash1[2] = ^(line & 43'h218e4744c77);
  assign hash1[3] = ^(line & 43'h7c9e16ff68c);
  assign hash1[4] = ^(line & 43'h059b0996589);
  assign hash1[5] = ^(line & 43'h57a4dcec0b7);
  assign hash1[6] = ^(line & 43'h1df977906f7);
  assign hash1[7] = ^(line & 43'h4b240eaf72e);

endmodule
