#!/usr/bin/env bash
# Turns on the machine's memory

set -uo pipefail

if [ $# -lt 2 ]; then
  echo "turn: usage: turn.sh route|share|signoff COMMAND..." >&2
  exit 2
fi
kind=$1
shift
turns=${TURN_DIR:-build/turns}
quiet_seconds=${TURN_QUIET_SECONDS:-60}
mkdir -p "$turns" || { echo "turn: cannot create $turns" >&2; exit 2; }

# Wait until no route has wanted the machine for a while
# A route session of an ECO can be followed by another one a moment later,
# so a short gap between them must not let a sign-off run in.
wait_for_routes() {
  while true; do
    local wanted=0
    for marker in "$turns"/route.*; do
      [ -e "$marker" ] || continue
      if kill -0 "${marker##*.}" 2>/dev/null; then
        wanted=1
      else
        rm -f "$marker"
      fi
    done
    local last=0
    [ -e "$turns/route_ended" ] && last=$(stat -c %Y "$turns/route_ended")
    if [ "$wanted" -eq 0 ] && [ $(( $(date +%s) - last )) -ge "$quiet_seconds" ]; then
      return
    fi
    sleep 5
  done
}

case $kind in
  route)
    # Take the machine alone, ahead of every waiting sign-off run or view
    touch "$turns/route.$$"
    echo "turn: route waits for the machine ($*)"
    flock "$turns/machine" "$@"
    status=$?
    touch "$turns/route_ended"
    rm -f "$turns/route.$$"
    exit $status
    ;;
  share)
    wait_for_routes
    flock -s "$turns/machine" "$@"
    ;;
  signoff)
    # Run one sign-off at a time, beside views but never beside a route
    exec 8>"$turns/signoff"
    flock 8
    wait_for_routes
    echo "turn: sign-off run starts ($*)"
    flock -s "$turns/machine" "$@"
    ;;
  *)
    echo "turn: unknown turn $kind" >&2
    exit 2
    ;;
esac
