#!/usr/bin/env bash
# Scan shift simulation on the final netlist

set -uo pipefail

netlist=${1:-build/flow/results/asap7/bta/base/6_final.v}
chain_list=${2:-build/flow/scan_chains.tsv}
expected_chains=${SCAN_CHAIN_COUNT:-16}
build=${SCAN_SHIFT_BUILD:-build/checks/scan_shift}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
time_limit=${SCAN_SHIFT_TIME_LIMIT:-1800}
started=$SECONDS

fail() {
  echo "scan_shift: $*"
  echo "CHECK scan_shift FAIL $*"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$chain_list" ] || fail "no chain list $chain_list"
mkdir -p "$build" || fail "cannot create $build"

# Read the chain list (chain, length, first, last)
echo "scan_shift: reading $chain_list"
plusargs=$(awk -F'\t' -v expected="$expected_chains" '
  /^[[:space:]]*$/ || /^#/ { next }
  $1 == "chain" && !header_seen { header_seen = 1; next }
  {
    if (NF != 4 || $1 !~ /^[0-9]+$/ || $2 !~ /^[0-9]+$/ || $2 == 0 || $1 >= 16) {
      printf "line %d is not a chain, length, first, last row: %s\n", NR, $0 > "/dev/stderr"
      bad = 1
      exit 1
    }
    if ($1 in seen) {
      printf "chain %d is listed twice\n", $1 > "/dev/stderr"
      bad = 1
      exit 1
    }
    seen[$1] = 1
    count++
    total += $2
    printf "+length%d=%d ", $1, $2
  }
  END {
    if (bad) exit 1
    if (count != expected) {
      printf "%d chains listed, %d expected\n", count, expected > "/dev/stderr"
      exit 1
    }
    printf "\n%d %d\n", count, total
  }' "$chain_list" 2> "$build/chain_errors.txt")
[ $? -eq 0 ] || fail "cannot read $chain_list: $(cat "$build/chain_errors.txt")"
read -r chains stages <<< "$(echo "$plusargs" | tail -1)"
plusargs=$(echo "$plusargs" | head -1)
echo "scan_shift: $chains chains, $stages stages"

# Map LVT and SLVT cells onto the RVT models, the only flavour that the kit ships as Verilog
echo "scan_shift: preparing $netlist"
sed -E 's/\b([A-Za-z0-9_]+_ASAP7_75t)_(L|SL)\b/\1_R/g' "$netlist" > "$build/netlist.v" ||
  fail "cannot copy $netlist"

# Find the spare flops, which must stay off the chains
# A spare flop (spare_*) counts apart while its CLK is on a tie cell, and it
# is on a chain when its SI is not tied or its QN reaches an SI pin or a
# scan_out port. A spare that a fix clocks is a stage like any other.
spare_flops=0
candidates=$(grep -cE '^\s*SDFH\w+\s+spare_' "$build/netlist.v")
if [ "$candidates" -gt 0 ]; then
  echo "scan_shift: tracing $candidates flops named spare_*"
  awk -v RS=';' '
    {
      statement = $0
      gsub(/[\n\t]+/, " ", statement)
      sub(/^ +/, "", statement)
      if (statement ~ /^assign /) {
        split(statement, parts, / *= */)
        target = parts[1]
        sub(/^assign +/, "", target)
        source = parts[2]
        gsub(/ +$/, "", source)
        next_nets[source] = next_nets[source] " " target
        next
      }
      if (!match(statement, /^[A-Za-z][A-Za-z0-9_]* +[^ (]+ *\(/)) {
        next
      }
      split(statement, words, / +/)
      master = words[1]
      instance = words[2]
      if (master ~ /^(module|input|output|inout|wire)$/) {
        next
      }
      delete pins
      rest = statement
      while (match(rest, /\.[A-Za-z0-9_]+\([^)]*\)/)) {
        pin = substr(rest, RSTART + 1, RLENGTH - 2)
        rest = substr(rest, RSTART + RLENGTH)
        name = pin
        sub(/\(.*/, "", name)
        net = pin
        sub(/^[^(]*\(/, "", net)
        gsub(/^ +| +$/, "", net)
        pins[name] = net
      }
      if (master ~ /^TIE/) {
        for (name in pins) {
          tied[pins[name]] = 1
        }
      } else if (master ~ /^(BUF|INV|HB)/ && ("A" in pins) && ("Y" in pins)) {
        next_nets[pins["A"]] = next_nets[pins["A"]] " " pins["Y"]
      } else if (master ~ /^SDFH/) {
        if ("SI" in pins) {
          scan_loads[pins["SI"]] = 1
        }
        if (instance ~ /^spare_/) {
          spare_clock[instance] = ("CLK" in pins) ? pins["CLK"] : ""
          spare_si[instance] = ("SI" in pins) ? pins["SI"] : ""
          spare_qn[instance] = ("QN" in pins) ? pins["QN"] : ""
        }
      }
    }

    # Follow a net to the SI pins and scan_out ports that it reaches
    function reaches(net, depth,    count, list, k) {
      if (net in scan_loads || net ~ /^scan_out\[/) {
        return 1
      }
      if (depth == 0 || !(net in next_nets)) {
        return 0
      }
      count = split(next_nets[net], list, / +/)
      for (k = 1; k <= count; k++) {
        if (list[k] != "" && reaches(list[k], depth - 1)) {
          return 1
        }
      }
      return 0
    }

    END {
      for (instance in spare_si) {
        if (!(spare_clock[instance] in tied)) {
          continue
        }
        if (!(spare_si[instance] in tied)) {
          printf "on %s SI on %s, not on a tie cell\n", instance, (spare_si[instance] == "" ? "no net" : spare_si[instance])
        } else if (spare_qn[instance] != "" && reaches(spare_qn[instance], 8)) {
          printf "on %s QN reaches a scan input through %s\n", instance, spare_qn[instance]
        } else {
          printf "off %s\n", instance
        }
      }
    }' "$build/netlist.v" > "$build/spare_flops.txt" || fail "cannot trace the spare flops in $netlist"
  spare_flops=$(wc -l < "$build/spare_flops.txt")
  chained=$(grep -c '^on ' "$build/spare_flops.txt")
  if [ "$chained" -gt 0 ]; then
    grep '^on ' "$build/spare_flops.txt" | head -5 | sed 's/^on /scan_shift: spare flop on a chain: /'
    fail "$chained of $spare_flops spare flops (spare_*) on a chain"
  fi
  echo "scan_shift: $spare_flops spare flops (spare_*) off the chains, $((candidates - spare_flops)) clocked spares counted as stages"
fi

# Compare the scan flops in the netlist with the stages in the list
scan_flops=$(grep -cE '^\s*SDFH\w+\s' "$build/netlist.v")
scan_flops=$((scan_flops - spare_flops))
echo "scan_shift: $scan_flops scan flops in the netlist"
[ "$scan_flops" -eq "$stages" ] ||
  fail "$scan_flops scan flops in the netlist, $stages stages in the chain list"

# Collect the models
models=()
for group in AO INVBUF OA SIMPLE; do
  model=$(ls "$cells"/asap7sc7p5t_${group}_RVT_TT_*.v 2>/dev/null | head -1)
  [ -n "$model" ] || fail "no $group models in $cells"
  models+=("$model")
done
[ -f "$cells/empty.v" ] || fail "no empty.v in $cells"
models+=("$cells/empty.v" tests/asap7_sequential.v)
for model in tb/macros/fake*.sv; do
  models+=("$model")
done

# Compile
echo "scan_shift: compiling with Icarus ($((SECONDS - started)) s)"
if ! iverilog -g2012 -o "$build/scan_shift.vvp" -s scan_shift_tb \
    tests/scan_shift_tb.sv "${models[@]}" "$build/netlist.v" > "$build/compile.log" 2>&1; then
  head -20 "$build/compile.log"
  fail "Icarus cannot compile the netlist, see $build/compile.log"
fi

# Shift
echo "scan_shift: shifting ($((SECONDS - started)) s)"
# shellcheck disable=SC2086
timeout "$time_limit" vvp -n "$build/scan_shift.vvp" $plusargs 2>&1 | tee "$build/sim.log"
status=${PIPESTATUS[0]}
[ "$status" -ne 124 ] || fail "simulation stopped after $time_limit s"
[ "$status" -eq 0 ] || fail "vvp exited with $status"
echo "scan_shift: simulation finished ($((SECONDS - started)) s)"

summary=$(grep -o 'scan_shift: done, [0-9]* errors' "$build/sim.log" | tail -1)
[ -n "$summary" ] || fail "simulation ended without a summary"
errors=$(echo "$summary" | grep -o '[0-9]*' | head -1)
if [ "$errors" -ne 0 ]; then
  echo "CHECK scan_shift FAIL $errors wrong bits over $chains chains"
  exit 1
fi
spares=""
[ "$spare_flops" -eq 0 ] || spares=", $spare_flops spare flops (spare_*) off the chains"
echo "CHECK scan_shift PASS $chains chains, $stages stages$spares"
