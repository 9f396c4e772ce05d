package lane_arith_pkg;

  typedef logic signed [15:0] coef_row_t [16];

  // bits of a signed word that holds every value from -bound to bound
  function automatic int signed_width(longint bound);
    int width;
    width = 1;
    while ((longint'(1) <<< (width - 1)) <= bound) begin
      width++;
    end
    return width;
  endfunction

  // largest magnitude of sum_{k=first}^{taps-1} coef[k] * x(n-k) for inputs of in_width bits
  function automatic longint fir_bound(coef_row_t coef, int taps, int first, int in_width);
    longint total;
    total = 0;
    for (int k = first; k < taps; k++) begin
      total += (coef[k] < 0) ? -longint'(coef[k]) : longint'(coef[k]);
    end
    return total <<< (in_width - 1);
  endfunction

  // trailing zero bits of a coefficient, 16 for zero
  function automatic int trailing_zeros(logic signed [15:0] value);
    int count;
    count = 0;
    while (count < 16 && value[count] == 1'b0) begin
      count++;
    end
    return count;
  endfunction

  // trailing zero bits that every coefficient from tap first on shares
  function automatic int common_zeros(coef_row_t coef, int taps, int first);
    int count;
    count = 16;
    for (int k = first; k < taps; k++) begin
      if (trailing_zeros(coef[k]) < count) begin
        count = trailing_zeros(coef[k]);
      end
    end
    return count;
  endfunction

  // the last tap whose coefficient has the same magnitude as tap k, which forms the product for both
  function automatic int product_owner(coef_row_t coef, int taps, int k);
    int owner;
    owner = k;
    for (int j = k + 1; j < taps; j++) begin
      if (coef[j] == coef[k] || coef[j] == -coef[k]) begin
        owner = j;
      end
    end
    return owner;
  endfunction

  function automatic coef_row_t farrow_row(int taps, int order);
    coef_row_t row;
    row = '{default: '0};
    for (int length = 4; length <= 8; length++) begin
      for (int l = 0; l < 4; l++) begin
        if (length == taps && l == order) begin
          for (int k = 0; k < 8; k++) begin
            row[k] = ttd_coef_pkg::FARROW_H[length][l][k];
          end
        end
      end
    end
    return row;
  endfunction

  function automatic coef_row_t halfband_row();
    coef_row_t row;
    for (int k = 0; k < 16; k++) begin
      row[k] = ttd_coef_pkg::HALFBAND_B[k];
    end
    return row;
  endfunction

endpackage
