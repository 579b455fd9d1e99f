// Version field of the ID register, one kept tie cell per bit for a metal-only change.
module id_version #(
  parameter logic [3:0] VALUE = 4'd0
) (
  output logic [3:0] version
);

  for (genvar b = 0; b < 4; b++) begin : g_bit
    if (VALUE[b]) begin : g_high
      TIEHIx1_ASAP7_75t_L u_tie (.H(version[b]));
    end else begin : g_low
      TIELOx1_ASAP7_75t_L u_tie (.L(version[b]));
    end
  end

endmodule
