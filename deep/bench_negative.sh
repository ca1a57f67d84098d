#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# bench_negative.sh : release 3.0 bench against 2.1 and faulty copies
# ----------------------------------------------------------------------------

set -uo pipefail

SIM=${SIM:?SIM must hold the simulator command line}
LIBERTY=${LIBERTY:?LIBERTY must list the Liberty files of the kit cells}
PYTHON=${PYTHON:-python3}
YOSYS=${YOSYS:-yosys}
SRC=${SRC:-build/deep/src}
OLD_SRC=${OLD_SRC:-build/lowpower/src}
WORK=${WORK:-build/deep/bench_negative}
NEGATIVE=${NEGATIVE:-build/deep/negative}
THREADS=${THREADS:-4}
RUN_LIMIT=${RUN_LIMIT:-300}
COPY_TEST=workload

# Copies of the 3.0 RTL: the buffer's latency one short, a set released at
# the first word of its CU's last candidate, and the channel's read register
# clocked in every cycle, so that it also takes the RAM's output in a cycle
# after no read, which the RAM model drives to X. Each entry holds the file,
# the original lines and their replacements, one line each and separated
# by |.
COPY_NAMES=(pbuf_latency early_release read_open)
COPY_FILES=(sgpm_pkg.sv sgpm_issue.sv sgpm_pbuf.sv)
COPY_FROM=(
  "  localparam int PBUF_LATENCY  = 4;"
  "      tail_valid <= job_pop;|    if (job_pop) begin"
  "      .enable  (read_valid),"
)
COPY_TO=(
  "  localparam int PBUF_LATENCY  = 3;"
  "      tail_valid <= fire && last_cand && word_index == 0;|    if (fire && last_cand && word_index == 0) begin"
  "      .enable  (1'b1),"
)
COPY_EXPECT=(
  "a result mismatch"
  "the ownership assertion"
  "a result mismatch"
)

mode=check
case "${1:-}" in
  "")         ;;
  --selftest) mode=selftest ;;
  --copies)   mode=copies ;;
  *)          echo "usage: deep/bench_negative.sh [--selftest | --copies]" >&2; exit 2 ;;
esac

for file in "$SRC/design.json" "$SRC/tb/sgpm_tb.sv" "$SRC/rtl/sgpm_regs.sv" "$SRC/tests/cases" \
  "$SRC/models/fakeram7_256x256.sv" "$OLD_SRC/design.json" "$OLD_SRC/rtl/sgpm_regs.sv"; do
  if [ ! -e "$file" ]; then
    echo "bench_negative: FAIL no $file, run from the project's root after make deep-src lowpower-src" >&2
    exit 2
  fi
done

# ============================================================================
# Designs
# ============================================================================

revision_of() {
  sed -n "s/^ *localparam logic \[3:0\] *REVISION *= *4'd\([0-9]*\);.*/\1/p" "$1"
}

if [ "$(revision_of "$SRC/rtl/sgpm_regs.sv")" != 6 ] || [ "$(revision_of "$SRC/tb/sgpm_tb.sv")" != 6 ]; then
  echo "bench_negative: FAIL $SRC does not hold REVISION 6 in both the RTL and the testbench" >&2
  exit 2
fi
if [ "$(revision_of "$OLD_SRC/rtl/sgpm_regs.sv")" != 5 ]; then
  echo "bench_negative: FAIL $OLD_SRC/rtl/sgpm_regs.sv does not hold REVISION 5" >&2
  exit 2
fi

# The RTL of design.json in its order, from the rtl folder of the copy given
file_list() {
  "$PYTHON" - "$1" "$2" <<'EOF'
import json
import sys
from pathlib import PurePosixPath

source, folder = sys.argv[1:]
files = json.load(open(f"{source}/design.json"))["files"]
if not files:
    sys.exit(f"bench_negative: FAIL no files in {source}/design.json")
for path in files:
    parts = PurePosixPath(path).parts
    if len(parts) < 2 or parts[-2] != "rtl":
        sys.exit(f"bench_negative: FAIL {path} of {source}/design.json is not in an rtl folder")
    print(f"{folder}/rtl/{parts[-1]}")
EOF
}

# Each copy must differ from the 3.0 RTL in exactly its listed lines. The
# early release also loads the released set at the first word, because the
# set register would otherwise still name the CU popped before.
make_copy() {
  local index=$1
  local copy=$NEGATIVE/${COPY_NAMES[$index]}
  local file=${COPY_FILES[$index]}
  local from to line
  IFS='|' read -r -a from <<< "${COPY_FROM[$index]}"
  IFS='|' read -r -a to <<< "${COPY_TO[$index]}"
  rm -rf "$copy/rtl" && mkdir -p "$copy" && cp -r "$SRC/rtl" "$copy/rtl" || return 1
  for line in "${!from[@]}"; do
    if [ "$(grep -cxF -- "${from[$line]}" "$SRC/rtl/$file")" -ne 1 ]; then
      echo "bench_negative: FAIL no single line '${from[$line]}' in $SRC/rtl/$file" >&2
      return 1
    fi
  done
  "$PYTHON" - "$copy/rtl/$file" "${COPY_FROM[$index]}" "${COPY_TO[$index]}" <<'EOF' || return 1
import sys

path, old, new = sys.argv[1:]
lines = open(path).read().split("\n")
for before, after in zip(old.split("|"), new.split("|")):
    lines[lines.index(before)] = after
open(path, "w").write("\n".join(lines))
EOF
  diff "$SRC/rtl" "$copy/rtl" | grep '^<' | sed 's/^< //' > "$copy/removed.txt"
  diff "$SRC/rtl" "$copy/rtl" | grep '^>' | sed 's/^> //' > "$copy/added.txt"
  if ! diff -q "$copy/removed.txt" <(printf '%s\n' "${from[@]}") > /dev/null \
     || ! diff -q "$copy/added.txt" <(printf '%s\n' "${to[@]}") > /dev/null \
     || [ "$(diff -rq "$SRC/rtl" "$copy/rtl" | wc -l)" -ne 1 ]; then
    echo "bench_negative: FAIL $copy/rtl differs from $SRC/rtl in more than the lines of ${COPY_NAMES[$index]}" >&2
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

"$PYTHON" -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
  "$SRC/design.json" > "$WORK/runs.txt"
grep "+test=$COPY_TEST\( \|$\)" "$WORK/runs.txt" > "$WORK/copy_runs.txt"
if [ "$(grep -c . "$WORK/runs.txt")" -lt 2 ] || [ "$(grep -c . "$WORK/copy_runs.txt")" -ne 1 ]; then
  echo "bench_negative: FAIL expected the bench runs, one of them $COPY_TEST, in $SRC/design.json" >&2
  exit 2
fi

# Absolute paths, because every run starts in the run folder
file_list "$SRC" "$(realpath "$SRC")" > "$WORK/deep.files" || exit 2
file_list "$OLD_SRC" "$(realpath "$OLD_SRC")" > "$WORK/lowpower.files" || exit 2
for index in "${!COPY_NAMES[@]}"; do
  cp "$NEGATIVE/${COPY_NAMES[$index]}/files.txt" "$WORK/${COPY_NAMES[$index]}.files"
done

# The REVISION ties and the spare cells are kit cells, modelled from Liberty.
# The RAMs have models of their own in the copy.
cat "$WORK/deep.files" "$WORK/lowpower.files" > "$WORK/all.files"
ls "$SRC"/models/*.sv > "$WORK/models.files"
if ! "$PYTHON" - "$WORK/cells" "$YOSYS" "$WORK/all.files" "$WORK/models.files" $LIBERTY > "$WORK/cells.txt" \
  2> "$WORK/cells.err" <<'EOF'
import re
import sys

sys.path.insert(0, "scripts")
from cell_models import build_cell_models  # noqa: E402
from reset_xcheck import rtl_cells  # noqa: E402

work, yosys, listing, models = sys.argv[1:5]
rtl = sorted(set(open(listing).read().split()))
modelled = set()
for path in open(models).read().split():
    modelled.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), flags=re.M))
cells = [cell for cell in rtl_cells(rtl) if cell not in modelled]
files, _ = build_cell_models(sys.argv[5:], work, yosys, cells)
print(files[0])
EOF
then
  cat "$WORK/cells.err" >&2
  echo "bench_negative: FAIL kit cell models not built" >&2
  exit 2
fi
CELLS=$(realpath "$(cat "$WORK/cells.txt")")

# The testbench reads its cases from build/r15/src/tests/cases below the
# folder it runs in, which leads to the cases of the 3.0 copy here. The
# models hold both RAMs, so the 2.1 design builds with the same list.
RUN_DIR=$WORK/run
mkdir -p "$RUN_DIR/build/r15/src/tests"
ln -sfn "$(realpath "$SRC/tests/cases")" "$RUN_DIR/build/r15/src/tests/cases"
BENCH_FILES="$(realpath "$SRC"/models/*.sv "$SRC/tb/scan/icg_cells.sv" "$SRC/tb/sgpm_tb.sv" | tr '\n' ' ')"

# ============================================================================
# Runs of the release 3.0 bench
# ============================================================================

# A failure is the message of a BENCH FAIL line or of an RTL assertion,
# which starts with its module's name. The closing count of mismatches is
# left out.
failures() {
  grep -E '^BENCH FAIL |(^|: )sgpm_[a-z0-9_]+: ' "$1" | grep -v '^BENCH FAIL [0-9]* mismatches in test ' \
    | sed -E -e 's/^BENCH FAIL //' -e 's/^.*: (sgpm_[a-z0-9_]+: )/\1/'
}

# Sets runs, passed, failed and silent, and writes each run's verdict and
# first failure to NAME/verdicts.txt
run_design() {
  local name=$1
  local run_list=$2
  mkdir -p "$WORK/$name"
  : > "$WORK/$name/verdicts.txt"
  passed=0
  failed=0
  silent=0
  local run=0
  local args log verdict
  while read -r args; do
    run=$((run + 1))
    log=$WORK/$name/run$run.log
    (cd "$RUN_DIR" && timeout "$RUN_LIMIT" $SIM $(cat "$WORK/$name.files") "$CELLS" $BENCH_FILES --top sgpm_tb \
      --seed 1 --threads "$THREADS" $args +period_ns=1 > "$log" 2>&1)
    failures "$log" > "$log.fails"
    if [ "$(grep -v '^ *$' "$log" | tail -1)" = "BENCH PASS" ] && [ ! -s "$log.fails" ]; then
      passed=$((passed + 1))
      verdict=PASS
    elif [ -s "$log.fails" ]; then
      failed=$((failed + 1))
      verdict=FAIL
    else
      silent=$((silent + 1))
      verdict=NONE
    fi
    echo "$verdict|$args|$(head -1 "$log.fails")" >> "$WORK/$name/verdicts.txt"
  done < "$run_list"
  runs=$run
}

show() {
  printf '%-14s %-36s %s\n' "$1" "$2" "$3"
  shift 3
  local line
  for line in "$@"; do
    [ -z "$line" ] || printf '%52s %s\n' "" "$line"
  done
}

# The self-test puts the 2.1 design in the positive slot and the unchanged
# 3.0 design in every negative slot, so every line must then be a miss.
if [ "$mode" = selftest ]; then
  cp "$WORK/lowpower.files" "$WORK/positive.files"
  cp "$WORK/deep.files" "$WORK/release_2.1.files"
  for name in "${COPY_NAMES[@]}"; do
    cp "$WORK/deep.files" "$WORK/$name.files"
  done
  positive_src=$OLD_SRC
  negative_src=$SRC
else
  cp "$WORK/deep.files" "$WORK/positive.files"
  cp "$WORK/lowpower.files" "$WORK/release_2.1.files"
  positive_src=$SRC
  negative_src=$OLD_SRC
fi

misses=0
checked=0
start=$(date +%s)

# Every run of the bench passes on the 3.0 design
run_design positive "$WORK/runs.txt"
checked=$((checked + 1))
if [ "$passed" -eq "$runs" ]; then
  verdict="PASS (expected) in $runs of $runs runs"
else
  verdict="MISS  $((runs - passed)) of $runs runs do not pass"
  misses=$((misses + 1))
fi
show positive "$positive_src" "$verdict" \
  "$(grep -v -m 1 '^PASS' "$WORK/positive/verdicts.txt" | awk -F'|' '{print "first: " $2 ": " $3}')"

# The 2.1 design runs 16 lanes, so LATENCY reads 16 where the bench expects
# 17. Every run must fail first on CONFIG, and nothing but CONFIG and that
# LATENCY reading may fail after it.
run_design release_2.1 "$WORK/runs.txt"
checked=$((checked + 1))
first_config=$(grep -c '^FAIL|[^|]*|CONFIG ' "$WORK/release_2.1/verdicts.txt")
cat "$WORK"/release_2.1/run*.log.fails > "$WORK/release_2.1/fails.txt"
config_lines=$(grep -c 'CONFIG' "$WORK/release_2.1/fails.txt")
LATENCY_16="^LATENCY[ ,].*: register 014 reads 00000010, expected 00000011 "
latency_lines=$(grep -v 'CONFIG' "$WORK/release_2.1/fails.txt" | grep -c "$LATENCY_16")
other_lines=$(grep -v 'CONFIG' "$WORK/release_2.1/fails.txt" | grep -vc "$LATENCY_16")
also="also failed: $latency_lines LATENCY reads of 16 for 17, $other_lines others"
if [ "$first_config" -eq "$runs" ] && [ "$other_lines" -eq 0 ]; then
  verdict="FAIL (expected) first on CONFIG in $runs of $runs runs, $config_lines CONFIG lines"
  show release_2.1 "$negative_src" "$verdict" "$also" \
    "first: $(cut -d'|' -f3 "$WORK/release_2.1/verdicts.txt" | head -1)"
else
  verdict="MISS  $first_config of $runs runs fail first on CONFIG ($passed pass, $silent give no verdict)"
  misses=$((misses + 1))
  show release_2.1 "$negative_src" "$verdict" "$also" \
    "$(grep -v 'CONFIG' "$WORK/release_2.1/fails.txt" | grep -v -m 1 "$LATENCY_16")"
fi

# Each copy must fail the workload run first on its own kind of failure,
# which the 3.0 design must pass for the failure to count
base_pass=$(grep -c "^PASS|+test=$COPY_TEST\( [^|]*\)\?|" "$WORK/positive/verdicts.txt")
for index in "${!COPY_NAMES[@]}"; do
  name=${COPY_NAMES[$index]}
  expect=${COPY_EXPECT[$index]}
  if [ "$mode" = selftest ]; then
    source_dir=$SRC
  else
    source_dir=$NEGATIVE/$name
  fi
  run_design "$name" "$WORK/copy_runs.txt"
  checked=$((checked + 1))
  first=$(cut -d'|' -f3 "$WORK/$name/verdicts.txt")
  case "$expect" in
    "a result mismatch")       pattern='^CU [0-9]+ result ' ;;
    "the ownership assertion") pattern='^sgpm_pbuf: write to set [01], which the read issue still holds$' ;;
  esac
  if [ "$mode" = check ] && [ "$base_pass" -eq 0 ]; then
    verdict="MISS  not judged, the 3.0 design fails its own $COPY_TEST run"
    misses=$((misses + 1))
  elif [ "$failed" -eq "$runs" ] && echo "$first" | grep -qE "$pattern"; then
    verdict="FAIL (expected) on $expect in $runs of $runs $COPY_TEST runs"
  elif [ "$failed" -eq "$runs" ]; then
    verdict="MISS  the $COPY_TEST run fails, but not first on $expect"
    misses=$((misses + 1))
  else
    verdict="MISS  $passed of $runs $COPY_TEST runs pass, $silent give no verdict"
    misses=$((misses + 1))
  fi
  show "$name" "$source_dir" "$verdict" "${first:+first: $first}" \
    "$(sed -n 2p "$WORK/$name/run1.log.fails" | sed 's/^/then: /')"
done

elapsed=$(( $(date +%s) - start ))
if [ "$mode" = selftest ]; then
  # A missing design must stop the script before any run
  SRC=$WORK/missing "$0" > "$WORK/missing.log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] && grep -q "^bench_negative: FAIL no $WORK/missing/design.json" "$WORK/missing.log"; then
    show missing "$WORK/missing" "FAIL (expected), exit code $status" "$(head -1 "$WORK/missing.log")"
  else
    show missing "$WORK/missing" "MISS  exit code $status" "$(head -1 "$WORK/missing.log")"
    echo "bench_negative: self-test FAIL, a missing design was not reported"
    exit 1
  fi
  if [ "$misses" -eq "$checked" ]; then
    echo "bench_negative: self-test PASS, all $checked swapped designs reported as misses, in $elapsed s"
  else
    echo "bench_negative: self-test FAIL, $misses of $checked swapped designs reported as misses"
    exit 1
  fi
elif [ "$misses" -eq 0 ]; then
  echo "bench_negative: PASS, REVISION 5 caught on CONFIG, PBUF_LATENCY 3, the early release and the open read register caught, in $elapsed s"
else
  echo "bench_negative: FAIL, $misses misses in $elapsed s"
  exit 1
fi
