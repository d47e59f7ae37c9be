#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
set -euo pipefail

netlist=$1
run_dir=$2
: "${TOP:?}" "${RTL_FILES:?}" "${LIBERTY_FILES:?}" "${SYNTH_STAGES:?}"
wall=${EQUIV_WALL_S:-3600}
threads=${EQUIV_THREADS:-4}
clocks=${EQUIV_CLOCKS:?}
constants=${EQUIV_CONSTANTS-}
removed_ports=${EQUIV_REMOVED_PORTS-}
inert_cells=${EQUIV_INERT_CELLS-}
spare_cells=${EQUIV_SPARE_CELLS-}
used_spares=${EQUIV_USED_SPARES-}
tools_dir=$(cd "$(dirname "$0")" && pwd)

# Refuse inputs that are missing, since a check that can't run fails
for input in "$netlist" "$SYNTH_STAGES"; do
  if [ ! -e "$input" ]; then
    echo "equivalence: missing $input" >&2
    exit 1
  fi
done

# Lay out the run folder on a real path, with the inputs one folder below
mkdir -p "$run_dir"
run_dir=$(realpath "$run_dir")
rm -rf "$run_dir/in" "$run_dir/job.yaml" "$run_dir/report.json" "$run_dir/eqcheck.log" "$run_dir/run.log"
mkdir -p "$run_dir/in"
echo "equivalence: $netlist against the RTL in $run_dir"

# Write the reference without the scan outputs
library_flags=()
for library in $LIBERTY_FILES; do
  library_flags+=(--lib "$library")
done
port_flags=()
for port in $removed_ports; do
  port_flags+=(--remove-port "$port")
done
# shellcheck disable=SC2086
if ! gatesyn ref --top "$TOP" "${library_flags[@]}" "${port_flags[@]}" \
    -o "$run_dir/in/ref.v" --findings "$run_dir/in/ref.findings" $RTL_FILES >"$run_dir/ref.log" 2>&1; then
  tail -20 "$run_dir/ref.log" >&2
  echo "equivalence: the reference could not be written" >&2
  exit 1
fi
# Let an unknown value of the RTL stand for any value, as simulation of the
# netlist would show one, but only where the reference holds one
golden_x=free
if grep -E '^(x|undriven|full_case|parallel_case) ' "$run_dir/in/ref.findings"; then
  golden_x=dont_care
  echo "equivalence: the RTL leaves the values above unknown, so the proof takes golden_x: dont_care"
fi

# Copy the netlist without the scan outputs, and the synthesis stages as hints
if [ -n "$removed_ports" ]; then
  # shellcheck disable=SC2086
  python3 "$tools_dir/strip_ports.py" "$TOP" "$netlist" "$run_dir/in/net.v" $removed_ports
else
  cp "$netlist" "$run_dir/in/net.v"
fi
# Let off the spare cells by name, once their outputs are seen to drive
# nothing but spare inputs and the scan path. Spares that an ECO has used
# are listed in EQUIV_USED_SPARES and stay in the netlist as function cells.
if [ -n "$spare_cells" ]; then
  mv "$run_dir/in/net.v" "$run_dir/net_with_spares.v"
  used_flags=()
  if [ -n "$used_spares" ]; then
    if [ ! -f "$used_spares" ]; then
      echo "equivalence: missing $used_spares" >&2
      exit 1
    fi
    used_flags=(--used "$used_spares")
  fi
  # shellcheck disable=SC2086
  if ! python3 "$tools_dir/strip_spares.py" "${used_flags[@]}" "$TOP" "$run_dir/net_with_spares.v" "$run_dir/in/net.v" \
      "$spare_cells" $LIBERTY_FILES; then
    echo "equivalence: FAILED, the spare cells were not let off"
    exit 1
  fi
fi
cp -r "$SYNTH_STAGES" "$run_dir/in/stages"

# Fill in the job
# shellcheck disable=SC2086
liberty_list=$(printf "'%s', " $LIBERTY_FILES)
# shellcheck disable=SC2086
clock_list=$(printf "%s, " $clocks)
sed -e "s|@TOP@|$TOP|g" -e "s|@LIBERTY@|${liberty_list%, }|" -e "s|@CLOCKS@|${clock_list%, }|" \
  -e "s|@CONSTANTS@|$constants|" -e "s|@GOLDEN_X@|$golden_x|" -e "s|@WALL@|$wall|" -e "s|@THREADS@|$threads|" \
  "$tools_dir/equivalence.yaml" >"$run_dir/job.yaml"

# Start from a reset and take clock gates as load enables, where asked
resets=${EQUIV_RESETS-}
if [ -n "$resets" ]; then
  # shellcheck disable=SC2086
  reset_list=$(printf "%s: 0, " $resets)
  printf 'reset: {%s}\nreset_cycles: %s\n' "${reset_list%, }" "${EQUIV_RESET_CYCLES:-2}" >>"$run_dir/job.yaml"
fi
if [ -n "${EQUIV_CLOCK_GATES-}" ]; then
  echo "clock_gates: $EQUIV_CLOCK_GATES" >>"$run_dir/job.yaml"
fi

# Run the proof; only exit 0 passes
echo "equivalence: proving with $threads threads, at most $wall s"
status=0
(cd "$run_dir" && eqcheck --config job.yaml >run.log 2>&1) || status=$?
grep -h 'Verdict' "$run_dir/run.log" || tail -20 "$run_dir/run.log"

# Print the figures, and hold a pass to every point compared and the let-off cells
summary=0
# shellcheck disable=SC2086
if [ -f "$run_dir/report.json" ]; then
  python3 "$tools_dir/equivalence_summary.py" "$run_dir/report.json" "$run_dir/in/net.v" $inert_cells || summary=$?
else
  echo "equivalence: no report in $run_dir"
  summary=1
fi
case $status in
  0) ;;
  1) echo "equivalence: FAILED, the netlist differs from the RTL (exit 1); see $run_dir/run.log" ;;
  2) echo "equivalence: FAILED, no answer within $wall s or points left undecided (exit 2); see $run_dir/run.log" ;;
  *) echo "equivalence: FAILED, an input was refused or the checker did not run (exit $status); see $run_dir/run.log" ;;
esac
if [ "$status" -ne 0 ] || [ "$summary" -ne 0 ]; then
  exit 1
fi
