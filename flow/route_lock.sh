#!/bin/bash
set -euo pipefail

# the command runs holding the routers' lock file of flow/setup.tcl, which names the process that
# holds it; CHEST_ROUTE_LOCK=none runs it at once
lock=${CHEST_ROUTE_LOCK:-/tmp/chest-detail-route.lock}
[ $# -gt 0 ] || { echo "route lock: usage: route_lock.sh COMMAND [ARGUMENT ...]" >&2; exit 1; }
if [ "$lock" = none ]; then
  echo "router lock: none, routers may run side by side"
  exec "$@"
fi

# a lock whose holder has gone is stale
waited=
until (set -o noclobber; echo $$ > "$lock") 2> /dev/null; do
  holder=$(cat "$lock" 2> /dev/null || true)
  if [[ $holder =~ ^[0-9]+$ ]] && [ ! -e "/proc/$holder" ]; then
    rm -f "$lock"
    continue
  fi
  if [ -z "$waited" ]; then
    echo "waiting for the router lock $lock, held by process $holder"
    waited=$(date +%s)
  fi
  sleep 30
done
[ -z "$waited" ] || echo "router lock taken after $(( $(date +%s) - waited )) s"

trap 'rm -f "$lock"' EXIT
trap 'exit 130' INT
trap 'exit 143' TERM
"$@"
