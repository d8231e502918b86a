module srch_secded_dec (
  input  logic [38:0] word,
  output logic [31:0] data,
  output logic single_error,
  output logic double_error
);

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

  logic [5:0] recomputed;
  logic [5:0] syndrome;
  logic parity;
  logic [31:0] flip;
  logic check_bit_error;

  always_comb begin
    recomputed = '0;
    for (int i = 0; i < 32; i++) begin
      if (word[i]) begin
        recomputed = recomputed ^ column_code(i);
      end
    end
  end

  assign syndrome = word[37:32] ^ recomputed;
  assign parity = ^word;

  // syndrome matches one data column
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      flip[i] = parity && (syndrome == column_code(i));
    end
  end

  assign check_bit_error = parity && ((syndrome & (syndrome - 6'd1)) == 6'd0);
  assign data = word[31:0] ^ flip;
  assign single_error = check_bit_error || (|flip);
  assign double_error = (parity && !check_bit_error && !(|flip)) || (!parity && (syndrome != 6'd0));

endmodule
