module rae_revision (
  output logic [7:0] revision
);

  // revision 0x02
  sg13g2_tielo u_bit0 (
    .L_LO (revision[0])
  );

  sg13g2_tiehi u_bit1 (
    .L_HI (revision[1])
  );

  sg13g2_tielo u_bit2 (
    .L_LO (revision[2])
  );

  sg13g2_tielo u_bit3 (
    .L_LO (revision[3])
  );

  sg13g2_tielo u_bit4 (
    .L_LO (revision[4])
  );

  sg13g2_tielo u_bit5 (
    .L_LO (revision[5])
  );

  sg13g2_tielo u_bit6 (
    .L_LO (revision[6])
  );

  sg13g2_tielo u_bit7 (
    .L_LO (revision[7])
  );

endmodule
