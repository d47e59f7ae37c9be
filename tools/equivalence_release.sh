#!/usr/bin/env bash
# Equivalence of a netlist with other RTL, from a reset, with clock gates as enables
set -euo pipefail

usage="usage: equivalence_release.sh TOP NETLIST WORK STAGES 'REFERENCE...' 'CLOCKS' 'RESETS' 'HELD' 'REMOVED'"
[ $# -eq 9 ] || { echo "$usage" >&2; exit 1; }
top=$1 netlist=$2 work=$3 stages=$4 reference=$5 clocks=$6 resets=$7 held=$8 removed=$9
tools_dir=$(cd "$(dirname "$0")" && pwd)
[ -n "$clocks" ] || { echo "equivalence: no clocks given for $top" >&2; exit 1; }

# Hold the named inputs at 0
constants=""
for name in $held; do
  constants="${constants:+$constants, }$name: 0"
done

# Run the common recipe; every clock gate of the candidate may stand for the
# load enable of its flip-flops
TOP=$top RTL_FILES=$reference SYNTH_STAGES=$stages EQUIV_CLOCKS=$clocks EQUIV_CONSTANTS=$constants \
  EQUIV_REMOVED_PORTS=$removed EQUIV_RESETS=$resets EQUIV_CLOCK_GATES=as_enables \
  "$tools_dir/equivalence.sh" "$netlist" "$work"
