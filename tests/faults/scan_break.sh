#!/usr/bin/env bash
# Deliberate test bug: one scan chain cut
#
# Fault for the own scan shift check. The scan input of the 1000th scan flop
# on a chain in the netlist (the timing ECO's, or FAULT_NETLIST) is tied low,
# and the netlist keeps its old date, so that make does not rebuild it. Spare
# flops, whose scan inputs are tied already, are not counted.

set -euo pipefail
netlist=${FAULT_NETLIST:-build/eco/bta_eco.v}
date=$(stat -c %Y "$netlist")

awk '/\.SI\(/ && !/\.SI\([^)]*spare_/ && ++count == 1000 { sub(/\.SI\([^;]*\)\);/, ".SI(1'"'"'b0));"); print "scan_break: " $0 > "/dev/stderr" } { print }' \
  "$netlist" > "$netlist.cut"
mv "$netlist.cut" "$netlist"
touch -d "@$date" "$netlist"
