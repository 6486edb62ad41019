// Constant functions shared by the lane's filters.
package lane_pkg;

  // Digit of value at the given bit position in canonical signed-digit form, -1, 0 or 1.
  function automatic int csd_digit(input int value, input int position);
    int rest;
    int digit;
    rest = value;
    digit = 0;
    for (int p = 0; p <= position; p++) begin
      if ((rest & 1) != 0) begin
        digit = 2 - (rest & 3);
        rest = rest - digit;
      end else begin
        digit = 0;
      end
      rest = rest >>> 1;
    end
    return digit;
  endfunction

endpackage
