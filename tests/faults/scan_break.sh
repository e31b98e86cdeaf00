#!/usr/bin/env bash
# Deliberate test bug: one scan chain cut
#
# Fault for the own scan shift check. The scan input of the 1000th scan flop
# in the hand-off netlist (the ECO's) is tied low, and the netlist keeps its old date, so
# that make does not rebuild it.

set -euo pipefail
netlist=build/eco/bta_eco.v
date=$(stat -c %Y "$netlist")

awk '/\.SI\(/ && ++count == 1000 { sub(/\.SI\([^;]*\)\);/, ".SI(1'"'"'b0));"); print "scan_break: " $0 > "/dev/stderr" } { print }' \
  "$netlist" > "$netlist.cut"
mv "$netlist.cut" "$netlist"
touch -d "@$date" "$netlist"
