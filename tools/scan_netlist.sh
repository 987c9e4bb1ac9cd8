#!/usr/bin/env bash
# ==============================================================
# scan_netlist.sh
# Netlist of a level's layout database, written by laypnr
# ==============================================================
#
# Usage: tools/scan_netlist.sh LEVEL OUT.v
#
# SCAN_STAGE picks the database (6_final by default, 3_place once the
# chains are stitched). A missing database is an error, never a skip.

set -euo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
LEVEL=$1
OUT=$2
STAGE=${SCAN_STAGE:-6_final}
ODB=$ROOT/build/$LEVEL/orfs/results/asap7/$LEVEL/base/$STAGE.odb

if [ ! -f "$ODB" ]; then
  echo "scan_netlist: no $ODB" >&2
  exit 1
fi
mkdir -p "$(dirname "$OUT")"
ODB=$ODB NETLIST=$OUT laypnr -exit -no_init "$ROOT/flow/common/write_netlist.tcl" > "${OUT%.v}.log" 2>&1 \
  || { tail -20 "${OUT%.v}.log"; exit 1; }
echo "scan_netlist: $LEVEL $STAGE -> $OUT"
