#!/bin/bash
# Flat timing of the slice at one corner

usage="usage: scripts/flat_timing.sh slow|fast OUTDIR [--dry-run BUILD]"
root=$(cd "$(dirname "$0")/.." && pwd)
corner=$1
output=$2

cannot_run() {
  echo "flat_timing.sh: cannot run, $1"
  exit 2
}

# Check the arguments
[ $# -eq 2 ] || [ $# -eq 4 ] || cannot_run "$usage"
[ "$corner" = slow ] || [ "$corner" = fast ] || cannot_run "$usage"
build=$root/build
if [ $# -eq 4 ]; then
  [ "$3" = --dry-run ] || cannot_run "$usage"
  build=$(cd "$4" 2>/dev/null && pwd) || cannot_run "dry-run folder $4 does not exist"
  export FLAT_BUILD=$build
  echo "flat_timing.sh: DRY RUN from $build, not the flow's results"
fi

# Find the tools
command -v sta >/dev/null || cannot_run "sta (OpenSTA) is not on the PATH"
command -v make >/dev/null || cannot_run "make is not on the PATH"
[ -n "$FLOW_HOME" ] && [ -d "$FLOW_HOME/platforms/asap7" ] || cannot_run "FLOW_HOME does not hold the ASAP7 platform"

# Check that every netlist and parasitics file exists
missing=0
for level in tag_subbank data_path llc_top; do
  for file in 6_final.v 6_final.spef; do
    path=$build/$level/results/asap7/$level/base/$file
    if [ -s "$path" ]; then
      echo "flat_timing.sh: found $path"
    else
      echo "flat_timing.sh: missing $path"
      missing=1
    fi
  done
done
[ $missing -eq 0 ] || cannot_run "a netlist or SPEF of the flow is missing"

# Time the corner in one session
mkdir -p "$output" || cannot_run "cannot make $output"
output=$(cd "$output" && pwd)
rm -f "$output/summary.txt" "$output/partition_budgets.txt"
cpus=${FLAT_CPUS:-0-3}
limit=${FLAT_TIMEOUT:-3h}
echo "flat_timing.sh: $corner corner, sta on CPUs $cpus, log in $output/flat_timing.log"
start=$(date +%s)
CORNER=$corner FLAT_OUTPUT=$output timeout "$limit" taskset -c "$cpus" \
  sta -threads 4 -no_init -no_splash -exit "$root/scripts/flat_timing.tcl" > "$output/flat_timing.log" 2>&1
status=$?
minutes=$(( ($(date +%s) - start + 30) / 60 ))
grep '^flat_timing: ' "$output/flat_timing.log"
echo "flat_timing.sh: sta ended with status $status after about $minutes minutes"
[ $status -ne 124 ] || cannot_run "sta ran out of its $limit"

# Judge the session by its summary
summary=$output/summary.txt
[ -s "$summary" ] || cannot_run "sta wrote no summary, see $output/flat_timing.log"
result=$(grep '^RESULT ' "$summary" | tail -n 1)
case "$result" in
  "RESULT PASS $corner exit=0 "*) code=0 ;;
  "RESULT MISS $corner exit=1 "*) code=1 ;;
  "RESULT CANNOT-RUN "*) cannot_run "${result#RESULT CANNOT-RUN $corner exit=2 }" ;;
  *) cannot_run "sta stopped before its result, see $output/flat_timing.log" ;;
esac
[ $status -eq $code ] || cannot_run "sta exited with $status but its summary says $code"

# Require every item and every report
for name in link parasitics constraints "setup core_clk" "hold core_clk" "setup ring_clk" "hold ring_clk" \
  "paths setup" "paths hold" "ports u_subbank0" "ports u_subbank1" "ports u_subbank2" "ports u_subbank3" \
  "ports u_data_path" "lookup u_subbank0" "lookup u_subbank1" "lookup u_subbank2" "lookup u_subbank3" \
  "south ports" "skew core_clk"; do
  grep -Eq "^$name +(pass|MISS) " "$summary" || cannot_run "the summary has no item '$name'"
done
for report in link.txt parasitics.txt clocks.txt worst_setup.txt worst_hold.txt partition_ports.txt \
  partition_paths.txt south_ports.txt south_paths.txt skew.txt partition_budgets.txt; do
  [ -s "$output/$report" ] || cannot_run "report $report is empty"
done

echo "flat_timing.sh: $result"
exit $code
