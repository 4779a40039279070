#!/usr/bin/env bash
# ECO detailed route: attempts of flow/eco_route.tcl, each in a new OpenROAD session, from
# the timing ECO round's database (ECO_NAME, 7_eco unless set: 7_eco_repair) until one
# ends with no router violation (exit 0).
# An attempt that exits 3 asks for another (a pin without access point, or a round of
# violation repair); any other end fails the stage, as does a tenth attempt.
# usage: scripts/eco_route.sh   (BUILD, FLOW_DIR and ROUTE_THREADS from the Makefile)
set -euo pipefail
eco=${ECO_NAME:-7_eco}
export ECO_NAME=$eco
state=$BUILD/${eco#7_}_route
rm -rf "$state"
mkdir -p "$state"
echo "${eco}_repair" > "$state/source"
: > "$state/free_nets"
echo 1 > "$state/round"
max_attempts=${ECO_ROUTE_ATTEMPTS:-10}
for (( attempt = 1; attempt <= max_attempts; attempt++ )); do
  echo "eco_route.sh: attempt $attempt from $(cat "$state/source"), $(wc -w < "$state/free_nets") nets freed first"
  rc=0
  ECO_ATTEMPT=$attempt openroad -no_init -exit "$FLOW_DIR/eco_route.tcl" || rc=$?
  case $rc in
    0) echo "eco_route.sh: routed in $attempt attempts"; exit 0 ;;
    3) ;;
    *) echo "eco_route.sh: attempt $attempt failed (exit $rc)"; exit 1 ;;
  esac
done
echo "eco_route.sh: no clean route after $max_attempts attempts"
exit 1
