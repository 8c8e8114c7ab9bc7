#!/usr/bin/env bash
# Elaborate the RTL at every legal lane count
set -euo pipefail
cd "$(dirname "$0")/.."

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
models="tb/models/fakeram7_256x32.sv tb/models/fakeram_256x64.sv"
out=build/elaborate
mkdir -p "$out"

# Stand in for the kit's clock gate so that the elaboration is self-contained
cat > "$out/icg_stub.sv" <<'SV'
module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  assign GCLK = CLK;
endmodule
SV

failed=0
for lanes in ${LANE_COUNTS:-7 8 9 10}; do
  echo "elaborating LANES=$lanes"
  if verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
       --top-module track_extrapolator -GLANES=$lanes \
       $models "$out/icg_stub.sv" $files >"$out/lanes_$lanes.log" 2>&1; then
    echo "  LANES=$lanes elaborates"
  else
    echo "  LANES=$lanes FAILS, see $out/lanes_$lanes.log"
    tail -n 20 "$out/lanes_$lanes.log"
    failed=$((failed + 1))
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "elaboration: $failed lane counts failed"
  exit 1
fi
echo "elaboration: every lane count passed"
