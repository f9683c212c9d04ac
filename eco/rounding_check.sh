#!/usr/bin/env bash
# Exhaustive check of the lane's rounding point against sat16((zr >>> 1) + zr[0])
# eco/rounding_check.sh [--bad-input]
set -euo pipefail
cd "$(dirname "$0")/.."

work=$PWD/build/eco_rtl/rounding_check
source_file=$work/rtl/lane/lane_datapath.sv
mkdir -p "$work"

# The function under test comes out of the patched RTL. The bad input is the base truncation.
case "${1:-}" in
    "")
        eco/apply.sh rounding "$work" > /dev/null
        [ -f "$source_file" ] || { echo "rounding_check: $source_file is missing" >&2; exit 1; }
        sed -n '/^ *function automatic logic \[15:0\] round_saturate/,/^ *endfunction/p' "$source_file" \
            > "$work/function.sv"
        ;;
    --bad-input)
        printf '%s\n' 'function automatic logic [15:0] round_saturate(input logic [18:0] product);' \
            '  return product[16:1];' 'endfunction' > "$work/function.sv"
        ;;
    *) echo "usage: eco/rounding_check.sh [--bad-input]" >&2; exit 2 ;;
esac
grep -q endfunction "$work/function.sv" || { echo "rounding_check: no round_saturate function found" >&2; exit 1; }

cat > "$work/rounding_tb.sv" <<EOF
module rounding_tb;
\`include "function.sv"

  int errors = 0;

  initial begin
    for (int value = 0; value < (1 << 19); value++) begin
      logic [18:0] product;
      int signed   wide;
      int signed   expected;
      product  = value[18:0];
      wide     = (int'(signed'(product)) >>> 1) + int'(product[0]);
      expected = wide > 32767 ? 32767 : (wide < -32768 ? -32768 : wide);
      if (round_saturate(product) !== expected[15:0]) begin
        if (errors < 5) begin
          \$display("zr %h: got %h, expected %h", product, round_saturate(product), expected[15:0]);
        end
        errors++;
      end
    end
    if (errors == 0) \$display("ROUNDING PASS, 524288 values");
    else \$display("ROUNDING FAIL, %0d of 524288 values", errors);
    \$finish;
  end

endmodule
EOF

iverilog -g2012 -I "$work" -o "$work/rounding_tb.vvp" "$work/rounding_tb.sv"
vvp -n "$work/rounding_tb.vvp" | tee "$work/rounding.log"
grep -q '^ROUNDING PASS' "$work/rounding.log"
