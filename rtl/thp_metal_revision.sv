// Metal revision field

module thp_metal_revision #(
  parameter int WIDTH = 4,
  parameter logic [WIDTH-1:0] VALUE = '0
) (
  output logic [WIDTH-1:0] revision
);

  // Give every bit a tie-high and a tie-low cell
  // Both cells of a bit are placed side by side, so that a metal stepping
  // moves the bit from one to the other without a base-layer change.
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : field_bit
    logic high;
    logic low;

    (* keep *) TIEHIx1_ASAP7_75t_L tie_high (.H(high));
    (* keep *) TIELOx1_ASAP7_75t_L tie_low (.L(low));

    assign revision[bit_index] = VALUE[bit_index] ? high : low;
  end

endmodule
