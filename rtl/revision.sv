module revision (
  output logic [7:0] value
);

  localparam logic [7:0] REVISION = 8'h03;

  // one tie cell of each pair is connected, so a metal change can flip any bit
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    logic high;
    logic low;

    (* keep *) sg13g2_tiehi u_high (.L_HI(high));
    (* keep *) sg13g2_tielo u_low (.L_LO(low));

    assign value[bit_index] = REVISION[bit_index] ? high : low;
  end

endmodule
