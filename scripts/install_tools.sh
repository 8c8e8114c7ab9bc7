#!/usr/bin/env bash
# Install the tools that the build and checks use
set -euo pipefail

# Debian packages that the scripts call directly
packages=()
command -v make >/dev/null || packages+=(make)
command -v python3 >/dev/null || packages+=(python3)
command -v xvfb-run >/dev/null || packages+=(xvfb)
command -v rsync >/dev/null || packages+=(rsync)
if [ ${#packages[@]} -gt 0 ]; then
  echo "installing ${packages[*]}"
  apt-get update -qq
  DEBIAN_FRONTEND=noninteractive apt-get install -y -qq "${packages[@]}"
fi

# Tools that come with this kind of machine; a missing one is a failure
missing=0
for tool in signoff yosys openroad verilator iverilog klayout; do
  if command -v "$tool" >/dev/null; then
    echo "found $tool"
  else
    echo "missing $tool"
    missing=1
  fi
done
[ -d "${FLOW_HOME:-/opt/orfs/flow}" ] || { echo "missing OpenROAD-flow-scripts"; missing=1; }
exit $missing
