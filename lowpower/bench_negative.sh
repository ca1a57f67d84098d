#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# bench_negative.sh : release 2.1 bench against 2.0 and reset faults
# ----------------------------------------------------------------------------

set -uo pipefail

SIM=${SIM:?SIM must hold the simulator command line}
LIBERTY=${LIBERTY:?LIBERTY must list the Liberty files of the kit cells}
PYTHON=${PYTHON:-python3}
YOSYS=${YOSYS:-yosys}
SRC=${SRC:-build/lowpower/src}
OLD_SRC=${OLD_SRC:-build/compact/src}
WORK=${WORK:-build/lowpower/bench_negative}
NEGATIVE=${NEGATIVE:-build/lowpower/negative}
THREADS=${THREADS:-4}
TESTS="registers fabric_reset core_reset"
RESET_TEST=core_reset

# Copies of the 2.1 RTL, each with core_rst taken out of one gate's enable
COPY_NAMES=(count_gate total_gate max_gate)
COPY_GATES=(u_status_xfer.u_count_gate u_satd.u_total_gate u_latency_check.u_max_gate)
COPY_FILES=(sgpm_status_xfer.sv sgpm_satd.sv sgpm_latency_check.sv)
COPY_FROM=("count_step | core_rst" "pair_valid | core_rst" "measured_valid | core_rst")
COPY_TO=("count_step" "pair_valid" "measured_valid")

mode=check
case "${1:-}" in
  "")         ;;
  --selftest) mode=selftest ;;
  --copies)   mode=copies ;;
  *)          echo "usage: lowpower/bench_negative.sh [--selftest | --copies]" >&2; exit 2 ;;
esac

for file in "$SRC/design.json" "$SRC/tb/sgpm_tb.sv" "$SRC/rtl/sgpm_regs.sv" "$SRC/tests/cases" \
  "$OLD_SRC/design.json" "$OLD_SRC/tb/sgpm_tb.sv" "$OLD_SRC/rtl/sgpm_regs.sv"; do
  if [ ! -e "$file" ]; then
    echo "bench_negative: FAIL no $file, run from the project's root after make lowpower-src compact-src" >&2
    exit 2
  fi
done

# ============================================================================
# Designs
# ============================================================================

revision_of() {
  sed -n "s/^ *localparam logic \[3:0\] *REVISION *= *4'd\([0-9]*\);.*/\1/p" "$1"
}

if [ "$(revision_of "$SRC/rtl/sgpm_regs.sv")" != 5 ] || [ "$(revision_of "$SRC/tb/sgpm_tb.sv")" != 5 ]; then
  echo "bench_negative: FAIL $SRC does not hold REVISION 5 in both the RTL and the testbench" >&2
  exit 2
fi
if [ "$(revision_of "$OLD_SRC/rtl/sgpm_regs.sv")" != 4 ]; then
  echo "bench_negative: FAIL $OLD_SRC/rtl/sgpm_regs.sv does not hold REVISION 4" >&2
  exit 2
fi
if ! diff -q <(grep -v REVISION "$SRC/tb/sgpm_tb.sv") <(grep -v REVISION "$OLD_SRC/tb/sgpm_tb.sv") > /dev/null; then
  echo "bench_negative: FAIL the testbenches of $SRC and $OLD_SRC differ beyond REVISION" >&2
  exit 2
fi

# The RTL of design.json in its order, from the rtl folder of the copy given
file_list() {
  "$PYTHON" - "$1" "$2" <<'EOF'
import json
import sys
from pathlib import PurePosixPath

source, folder = sys.argv[1:]
for path in json.load(open(f"{source}/design.json"))["files"]:
    parts = PurePosixPath(path).parts
    if len(parts) < 2 or parts[-2] != "rtl":
        sys.exit(f"bench_negative: FAIL {path} of {source}/design.json is not in an rtl folder")
    print(f"{folder}/rtl/{parts[-1]}")
EOF
}

# Each copy must differ from the 2.1 RTL in its one enable line
make_copy() {
  local index=$1
  local copy=$NEGATIVE/${COPY_NAMES[$index]}
  local file=${COPY_FILES[$index]}
  rm -rf "$copy/rtl" && mkdir -p "$copy" && cp -r "$SRC/rtl" "$copy/rtl" || return 1
  if [ "$(grep -c "\.enable *(${COPY_FROM[$index]})" "$SRC/rtl/$file")" -ne 1 ]; then
    echo "bench_negative: FAIL no single enable (${COPY_FROM[$index]}) in $SRC/rtl/$file" >&2
    return 1
  fi
  sed -i "s#\(\.enable *\)(${COPY_FROM[$index]})#\1(${COPY_TO[$index]})#" "$copy/rtl/$file"
  if [ "$(diff "$SRC/rtl" "$copy/rtl" | grep -c '^[<>]')" -ne 2 ]; then
    echo "bench_negative: FAIL $copy/rtl differs from $SRC/rtl in more than the enable of ${COPY_GATES[$index]}" >&2
    return 1
  fi
  file_list "$SRC" "$(realpath "$copy")" > "$copy/files.txt" || return 1
}

for index in "${!COPY_NAMES[@]}"; do
  make_copy "$index" || exit 2
done
if [ "$mode" = copies ]; then
  echo "bench_negative: copies written to $NEGATIVE (${COPY_NAMES[*]})"
  exit 0
fi

rm -rf "$WORK"
mkdir -p "$WORK"
WORK=$(realpath "$WORK")

# ============================================================================
# Runs and cell models
# ============================================================================

"$PYTHON" - "$SRC/design.json" $TESTS > "$WORK/runs.txt" <<'EOF'
import json
import sys

runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]
for test in sys.argv[2:]:
    for args in runs:
        if f"+test={test}" in args.split():
            print(args)
EOF
if [ "$(grep -c . "$WORK/runs.txt")" -ne 3 ]; then
  echo "bench_negative: FAIL expected one run each of $TESTS in $SRC/design.json" >&2
  exit 2
fi
grep "+test=$RESET_TEST\( \|$\)" "$WORK/runs.txt" > "$WORK/reset_runs.txt"

# Absolute paths, because every run starts in the run folder
file_list "$SRC" "$(realpath "$SRC")" > "$WORK/lowpower.files" || exit 2
file_list "$OLD_SRC" "$(realpath "$OLD_SRC")" > "$WORK/compact.files" || exit 2
for index in "${!COPY_NAMES[@]}"; do
  cp "$NEGATIVE/${COPY_NAMES[$index]}/files.txt" "$WORK/${COPY_NAMES[$index]}.files"
done

# The REVISION ties and the spare cells are kit cells, modelled from Liberty
cat "$WORK/lowpower.files" "$WORK/compact.files" > "$WORK/all.files"
if ! "$PYTHON" - "$WORK/cells" "$YOSYS" "$WORK/all.files" $LIBERTY > "$WORK/cells.txt" 2> "$WORK/cells.err" <<'EOF'
import sys

sys.path.insert(0, "scripts")
from cell_models import build_cell_models  # noqa: E402
from reset_xcheck import rtl_cells  # noqa: E402

work, yosys, listing = sys.argv[1:4]
rtl = sorted(set(open(listing).read().split()))
files, _ = build_cell_models(sys.argv[4:], work, yosys, rtl_cells(rtl))
print(files[0])
EOF
then
  cat "$WORK/cells.err" >&2
  echo "bench_negative: FAIL kit cell models not built" >&2
  exit 2
fi
CELLS=$(realpath "$(cat "$WORK/cells.txt")")

# The testbench reads its cases from build/r15/src/tests/cases below the
# folder it runs in. That path leads to the cases of the 2.1 copy in the run
# folder, so that no other release's copy is needed.
RUN_DIR=$WORK/run
mkdir -p "$RUN_DIR/build/r15/src/tests"
ln -sfn "$(realpath "$SRC/tests/cases")" "$RUN_DIR/build/r15/src/tests/cases"
BENCH_FILES="$(realpath "$SRC"/models/*.sv "$SRC/tb/scan/icg_cells.sv" "$SRC/tb/sgpm_tb.sv" | tr '\n' ' ')"

# ============================================================================
# Runs of the release 2.1 bench
# ============================================================================

# Sets runs, passed, config_only, other and silent, and the first line of
# each kind
run_design() {
  local name=$1
  local run_list=$2
  mkdir -p "$WORK/$name"
  : > "$WORK/$name/verdicts.txt"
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
    (cd "$RUN_DIR" && $SIM $(cat "$WORK/$name.files") "$CELLS" $BENCH_FILES --top sgpm_tb --seed 1 \
      --threads "$THREADS" $args +period_ns=1 > "$log" 2>&1)
    grep '^BENCH FAIL' "$log" | grep -v ' mismatches in test ' > "$log.fails"
    if grep -q '^BENCH PASS' "$log" && ! grep -q '^BENCH FAIL' "$log"; then
      passed=$((passed + 1))
      echo "$args|PASS" >> "$WORK/$name/verdicts.txt"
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
  done < "$run_list"
  runs=$run
}

show() {
  printf '%-11s %-22s %s\n' "$1" "$2" "$3"
  [ -z "${4:-}" ] || printf '%35s %s\n' "" "$4"
  [ -z "${5:-}" ] || printf '%35s %s\n' "" "$5"
}

# The self-test swaps the designs, so every line must then be a miss
if [ "$mode" = selftest ]; then
  POSITIVE=compact
  NEGATIVE_DESIGN=lowpower
  POSITIVE_SRC=$OLD_SRC
  NEGATIVE_SRC=$SRC
else
  POSITIVE=lowpower
  NEGATIVE_DESIGN=compact
  POSITIVE_SRC=$SRC
  NEGATIVE_SRC=$OLD_SRC
fi

misses=0
listed=""
checked=0
start=$(date +%s)

run_design "$POSITIVE" "$WORK/runs.txt"
checked=$((checked + 1))
if [ "$passed" -eq "$runs" ]; then
  verdict="PASS (expected) in $runs of $runs runs"
else
  verdict="MISS  $((runs - passed)) of $runs runs do not pass"
  misses=$((misses + 1))
fi
show positive "$POSITIVE_SRC" "$verdict" "$first_other" "$first_config"

run_design "$NEGATIVE_DESIGN" "$WORK/runs.txt"
checked=$((checked + 1))
if [ "$config_only" -eq "$runs" ]; then
  verdict="FAIL (expected) on CONFIG alone in $runs of $runs runs"
else
  verdict="MISS  $config_only of $runs runs fail on CONFIG alone ($passed pass, $other fail elsewhere, $silent give no verdict)"
  misses=$((misses + 1))
fi
show negative "$NEGATIVE_SRC" "$verdict" "$first_config" "$first_other"

# Each copy must fail the core reset run, which the 2.1 design must pass for
# the failure to count. The self-test gives each slot the 2.1 design instead.
base_reset=$(grep -c "+test=$RESET_TEST\( .*\)\?|PASS$" "$WORK/lowpower/verdicts.txt")
not_caught=""
for index in "${!COPY_NAMES[@]}"; do
  name=${COPY_NAMES[$index]}
  if [ "$mode" = selftest ]; then
    cp "$WORK/lowpower.files" "$WORK/$name.files"
    source_dir=$SRC
  else
    source_dir=$NEGATIVE/$name
  fi
  run_design "$name" "$WORK/reset_runs.txt"
  checked=$((checked + 1))
  if [ "$mode" = check ] && [ "$base_reset" -eq 0 ]; then
    verdict="MISS  not judged, the 2.1 design fails its own $RESET_TEST run"
    misses=$((misses + 1))
  elif [ $((config_only + other)) -eq "$runs" ]; then
    verdict="FAIL (expected) in $runs of $runs $RESET_TEST runs"
  elif [ "$silent" -gt 0 ]; then
    verdict="MISS  no verdict in $silent of $runs $RESET_TEST runs"
    misses=$((misses + 1))
  elif [ "$mode" = selftest ]; then
    verdict="MISS  $passed of $runs $RESET_TEST runs pass"
    misses=$((misses + 1))
  elif [ "$name" = count_gate ]; then
    verdict="MISS  NOT CAUGHT, $passed of $runs $RESET_TEST runs pass without core_rst in ${COPY_GATES[$index]}'s enable"
    misses=$((misses + 1))
    not_caught="$not_caught ${COPY_GATES[$index]}"
  else
    # No core reset of the bench lands while this register holds a stale
    # value that a later read shows, so the bench cannot see the fault. It
    # stays listed, and the random start at gate level must catch it.
    verdict="LISTED MISS  $passed of $runs $RESET_TEST runs pass without core_rst in ${COPY_GATES[$index]}'s enable"
    listed="$listed ${COPY_GATES[$index]}"
  fi
  show "$name" "$source_dir" "$verdict" "$first_other" "$first_config"
done

elapsed=$(( $(date +%s) - start ))
if [ "$mode" = selftest ]; then
  if [ "$misses" -eq "$checked" ]; then
    echo "bench_negative: self-test PASS, all $checked swapped designs reported as misses, in $elapsed s"
  else
    echo "bench_negative: self-test FAIL, $misses of $checked swapped designs reported as misses"
    exit 1
  fi
elif [ "$misses" -eq 0 ]; then
  [ -z "$listed" ] || echo "bench_negative: listed misses of the bench, core_rst missing from the enable of$listed" \
    "(caught from a random start by make lowpower-reset-random-faults)"
  echo "bench_negative: PASS, REVISION 4 caught on CONFIG and the reset fault of u_status_xfer.u_count_gate caught, in $elapsed s"
else
  [ -z "$not_caught" ] || echo "bench_negative: the bench does not catch core_rst missing from the enable of$not_caught"
  echo "bench_negative: FAIL, $misses misses in $elapsed s"
  exit 1
fi
