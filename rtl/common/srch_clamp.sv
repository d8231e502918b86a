module srch_clamp #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] d,
  input  logic open,
  output logic [WIDTH-1:0] q
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    (* keep *) AND2x2_ASAP7_75t_R u_and (
      .A(d[i]),
      .B(open),
      .Y(q[i])
    );
  end

endmodule
