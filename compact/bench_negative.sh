#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# bench_negative.sh : release 2.0 bench against the REVISION 3 design
# ----------------------------------------------------------------------------

set -uo pipefail

SIM=${SIM:?SIM must hold the simulator command line}
LIBERTY=${LIBERTY:?LIBERTY must list the Liberty files of the kit cells}
PYTHON=${PYTHON:-python3}
YOSYS=${YOSYS:-yosys}
SRC=build/compact/src
OLD_SRC=build/r15/src
WORK=${WORK:-build/compact/bench_negative}
TESTS="registers fabric_reset"

selftest=0
case "${1:-}" in
  "")         ;;
  --selftest) selftest=1 ;;
  *)          echo "usage: compact/bench_negative.sh [--selftest]" >&2; exit 2 ;;
esac

for file in "$SRC/design.json" "$SRC/tb/sgpm_tb.sv" "$SRC/rtl/sgpm_regs.sv" "$OLD_SRC/design.json" "$OLD_SRC/rtl/sgpm_regs.sv"; do
  if [ ! -f "$file" ]; then
    echo "bench_negative: FAIL no $file, run from the project's root after make compact-src r15-src" >&2
    exit 2
  fi
done

# ============================================================================
# The two designs
# ============================================================================

# The negative design must be release 1.5's, which differs from 2.0 in the
# REVISION constant alone
revision_of() {
  sed -n "s/^ *localparam logic \[3:0\] *REVISION *= *4'd\([0-9]*\);.*/\1/p" "$1"
}

if [ "$(revision_of "$SRC/rtl/sgpm_regs.sv")" != 4 ] || [ "$(revision_of "$SRC/tb/sgpm_tb.sv")" != 4 ]; then
  echo "bench_negative: FAIL $SRC does not hold REVISION 4 in both the RTL and the testbench" >&2
  exit 2
fi
if [ "$(revision_of "$OLD_SRC/rtl/sgpm_regs.sv")" != 3 ]; then
  echo "bench_negative: FAIL $OLD_SRC/rtl/sgpm_regs.sv does not hold REVISION 3" >&2
  exit 2
fi
differing=$(diff -rq "$SRC/rtl" "$OLD_SRC/rtl" | sed 's/^Files \([^ ]*\) and .*/\1/')
if [ "$differing" != "$SRC/rtl/sgpm_regs.sv" ]; then
  echo "bench_negative: FAIL the RTL of $OLD_SRC and $SRC must differ in sgpm_regs.sv alone:" >&2
  echo "$differing" >&2
  exit 2
fi

# The self-test swaps the designs, so both must then be reported as misses
if [ "$selftest" -eq 1 ]; then
  POSITIVE_SRC=$OLD_SRC
  NEGATIVE_SRC=$SRC
else
  POSITIVE_SRC=$SRC
  NEGATIVE_SRC=$OLD_SRC
fi

rm -rf "$WORK"
mkdir -p "$WORK"

# ============================================================================
# Runs and cell models
# ============================================================================

# Every run reads CONFIG at its start and end, these two also in their own
# register checks
"$PYTHON" - "$SRC/design.json" $TESTS > "$WORK/runs.txt" <<'EOF'
import json
import sys

runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]
for test in sys.argv[2:]:
    for args in runs:
        if f"+test={test}" in args.split():
            print(args)
EOF
if [ "$(grep -c . "$WORK/runs.txt")" -ne 2 ]; then
  echo "bench_negative: FAIL expected one run each of $TESTS in $SRC/design.json" >&2
  exit 2
fi

for source in "$POSITIVE_SRC" "$NEGATIVE_SRC"; do
  "$PYTHON" -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$source/design.json" \
    > "$WORK/$(basename "$(dirname "$source")").files"
done

# The REVISION ties and the spare cells are kit cells, modelled from Liberty
if ! "$PYTHON" - "$WORK/cells" "$YOSYS" "$WORK/compact.files" $LIBERTY > "$WORK/cells.txt" 2> "$WORK/cells.err" <<'EOF'
import sys

sys.path.insert(0, "scripts")
from cell_models import build_cell_models  # noqa: E402
from reset_xcheck import rtl_cells  # noqa: E402

work, yosys, listing = sys.argv[1:4]
rtl = open(listing).read().split()
files, _ = build_cell_models(sys.argv[4:], work, yosys, rtl_cells(rtl))
print(files[0])
EOF
then
  cat "$WORK/cells.err" >&2
  echo "bench_negative: FAIL kit cell models not built" >&2
  exit 2
fi
CELLS=$(cat "$WORK/cells.txt")

# ============================================================================
# Runs of the release 2.0 bench on each design
# ============================================================================

# Sets passed, config_only, other and silent, and the first line of each kind
run_design() {
  local source=$1
  local name
  name=$(basename "$(dirname "$source")")
  mkdir -p "$WORK/$name"
  passed=0
  config_only=0
  other=0
  silent=0
  first_config=""
  first_other=""
  local run=0
  while read -r args; do
    run=$((run + 1))
    local log=$WORK/$name/run$run.log
    $SIM $(cat "$WORK/$name.files") "$CELLS" $SRC/models/*.sv $SRC/tb/scan/icg_cells.sv \
      $SRC/tb/sgpm_tb.sv --top sgpm_tb --seed 1 $args +period_ns=1 > "$log" 2>&1
    grep '^BENCH FAIL' "$log" | grep -v ' mismatches in test ' > "$log.fails"
    if grep -q '^BENCH PASS' "$log" && ! grep -q '^BENCH FAIL' "$log"; then
      passed=$((passed + 1))
    elif ! grep -q '^BENCH FAIL' "$log"; then
      silent=$((silent + 1))
      [ -n "$first_other" ] || first_other="$args: no verdict, see $log"
    elif [ -s "$log.fails" ] && ! grep -qv 'CONFIG' "$log.fails"; then
      config_only=$((config_only + 1))
      [ -n "$first_config" ] || first_config="$args: $(head -1 "$log.fails")"
    else
      other=$((other + 1))
      [ -n "$first_other" ] || first_other="$args: $(grep -v -m 1 'CONFIG' "$log.fails" || grep -m 1 '^BENCH FAIL' "$log")"
    fi
  done < "$WORK/runs.txt"
  runs=$run
}

misses=0
start=$(date +%s)

run_design "$POSITIVE_SRC"
if [ "$passed" -eq "$runs" ]; then
  verdict="PASS (expected) in $runs of $runs runs"
else
  verdict="MISS  $((runs - passed)) of $runs runs do not pass"
  misses=$((misses + 1))
fi
printf '%-9s %-18s %s\n' "positive" "$POSITIVE_SRC" "$verdict"
[ -z "$first_other" ] || printf '%28s %s\n' "" "$first_other"
[ -z "$first_config" ] || printf '%28s %s\n' "" "$first_config"

run_design "$NEGATIVE_SRC"
if [ "$config_only" -eq "$runs" ]; then
  verdict="FAIL (expected) on CONFIG alone in $runs of $runs runs"
else
  verdict="MISS  $config_only of $runs runs fail on CONFIG alone ($passed pass, $other fail elsewhere, $silent give no verdict)"
  misses=$((misses + 1))
fi
printf '%-9s %-18s %s\n' "negative" "$NEGATIVE_SRC" "$verdict"
[ -z "$first_config" ] || printf '%28s %s\n' "" "$first_config"
[ -z "$first_other" ] || printf '%28s %s\n' "" "$first_other"

elapsed=$(( $(date +%s) - start ))
if [ "$selftest" -eq 1 ]; then
  if [ "$misses" -eq 2 ]; then
    echo "bench_negative: self-test PASS, both swapped designs reported as misses, in $elapsed s"
  else
    echo "bench_negative: self-test FAIL, $misses of 2 swapped designs reported as misses"
    exit 1
  fi
elif [ "$misses" -eq 0 ]; then
  echo "bench_negative: PASS, REVISION 3 caught on CONFIG, in $elapsed s"
else
  echo "bench_negative: FAIL, $misses misses"
  exit 1
fi
