module srch_secded_enc (
  input  logic [31:0] data,
  output logic [6:0] check
);

  // column code of data bit i: the i-th number from 3 up with at least two bits set
  function automatic logic [5:0] column_code(int bit_index);
    int found;
    logic [5:0] code;
    found = 0;
    code = '0;
    for (int value = 3; value < 64; value++) begin
      if ((value & (value - 1)) != 0) begin
        if (found == bit_index) begin
          code = 6'(value);
        end
        found++;
      end
    end
    return code;
  endfunction

  logic [5:0] code;

  always_comb begin
    code = '0;
    for (int i = 0; i < 32; i++) begin
      if (data[i]) begin
        code = code ^ column_code(i);
      end
    end
  end

  assign check = {^{data, code}, code};

endmodule
