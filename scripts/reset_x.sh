#!/usr/bin/env bash
# Four-state reset simulation

set -uo pipefail

design=${1:-design.json}
build=${RESET_X_BUILD:-build/checks/reset_x}

fail() {
  echo "reset_x: $*"
  echo "CHECK reset_x FAIL $*"
  exit 1
}

# Read the RTL file list
[ -f "$design" ] || fail "no $design"
sources=$(python3 - "$design" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
for path in design["files"]:
    print("file " + path)
for path in design.get("inc") or []:
    print("inc " + path)
for define in design.get("defines") or []:
    print("define " + define)
EOF
) || fail "cannot read $design"

arguments=()
while read -r kind value; do
  case $kind in
    file)
      [ -f "$value" ] || fail "missing source $value"
      arguments+=("$value")
      ;;
    inc) arguments+=("-I$value") ;;
    define) arguments+=("-D$value") ;;
    *) fail "unexpected entry $kind in $design" ;;
  esac
done <<< "$sources"
[ ${#arguments[@]} -gt 0 ] || fail "no sources in $design"

# Add the macro models and the testbench
for model in tb/macros/*.sv; do
  printf '%s\n' "${arguments[@]}" | grep -qxF "$model" || arguments+=("$model")
done
arguments+=(tests/reset_x_tb.sv)

# Compile
mkdir -p "$build"
echo "reset_x: compiling ${#arguments[@]} files with Icarus"
if ! iverilog -g2012 -o "$build/reset_x.vvp" -s reset_x_tb "${arguments[@]}" > "$build/compile.log" 2>&1; then
  grep -v 'sorry: constant selects' "$build/compile.log" | head -20
  fail "Icarus cannot compile the RTL, see $build/compile.log"
fi

# Simulate
echo "reset_x: simulating"
vvp -n "$build/reset_x.vvp" > "$build/sim.log" 2>&1
status=$?
cat "$build/sim.log"
[ $status -eq 0 ] || fail "vvp exited with $status"

summary=$(grep -o 'reset_x: done, [0-9]* unknown samples' "$build/sim.log" | tail -1)
[ -n "$summary" ] || fail "simulation ended without a summary"
count=$(echo "$summary" | grep -o '[0-9]*' | head -1)
if [ "$count" -ne 0 ]; then
  echo "CHECK reset_x FAIL $count unknown samples"
  exit 1
fi
echo "CHECK reset_x PASS 0 unknown samples"
