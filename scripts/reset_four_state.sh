#!/usr/bin/env bash
# Four-state reset simulation of a gate netlist
set -uo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
netlist="${1:-}"
work="${2:-}"
timeout_s="${RESET_SIM_TIMEOUT_S:-900}"
models="$root/tb/models/fakeram7_256x32.sv $root/tb/models/fakeram_256x64.sv"
start=$(date +%s)

say() {
  echo "reset_four_state: [$(( $(date +%s) - start )) s] $*"
}

fail() {
  echo "reset_four_state: FAIL: $*"
  exit 1
}

if [ -z "$netlist" ] || [ -z "$work" ]; then
  echo "usage: reset_four_state.sh NETLIST WORK_DIR"
  exit 2
fi
[ -f "$netlist" ] || fail "netlist $netlist does not exist"
for tool in iverilog vvp python3; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
mkdir -p "$work"

# Model the kit cells from Liberty
say "reading $netlist"
python3 "$root/scripts/gate_netlist.py" models "$netlist" "$work/cells.v" $models \
  || fail "the cell models could not be written"

# Build the bench on the netlist
say "building the four-state simulation with Icarus"
iverilog -g2012 -o "$work/reset.vvp" -s reset_four_state_tb \
  "$root/tb/gate/reset_four_state_tb.sv" "$netlist" "$work/cells.v" $models > "$work/build.log" 2>&1 \
  || fail "the simulation did not build (see $work/build.log)"

# Run from an unknown start; the bench prints each output's state
say "simulating reset and release from an unknown start"
timeout "$timeout_s" vvp -n "$work/reset.vvp" > "$work/simulation.log" 2>&1
status=$?
grep '^reset_four_state_tb:' "$work/simulation.log" | sed 's/^reset_four_state_tb: /reset_four_state: /'
[ "$status" -ne 124 ] || fail "the simulation timed out after $timeout_s s"
[ "$status" -eq 0 ] || fail "the simulation exited with status $status (see $work/simulation.log)"
grep -qx 'reset_four_state_tb: PASS' "$work/simulation.log" || fail "outputs are unknown after reset"
say "done"
echo "reset_four_state: PASS"
