#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# bench_negative.sh : release 1.5 bench against faulty ERROR_ANY logic
# ----------------------------------------------------------------------------

set -uo pipefail

SIM=${SIM:?SIM must hold the simulator command line}
LIBERTY=${LIBERTY:?LIBERTY must list the Liberty files of the kit cells}
PYTHON=${PYTHON:-python3}
YOSYS=${YOSYS:-yosys}
SRC=build/r15/src
WORK=${WORK:-build/r15/bench_negative}
TESTS="registers edge"

if [ ! -f "$SRC/design.json" ] || [ ! -f "$SRC/tb/sgpm_tb.sv" ] || [ ! -f eco/r15/rtl.patch ]; then
  echo "bench_negative: FAIL run from the project's root after make r15-src" >&2
  exit 2
fi
rm -rf "$WORK"
mkdir -p "$WORK"

# ============================================================================
# Runs, files and cell models
# ============================================================================

# The runs of design.json that carry the ERROR_ANY checks
"$PYTHON" - "$SRC/design.json" $TESTS > "$WORK/runs.txt" <<'EOF'
import json
import sys

runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]
for test in sys.argv[2:]:
    for args in runs:
        if f"+test={test}" in args.split():
            print(args)
EOF
if [ "$(wc -l < "$WORK/runs.txt")" -eq 0 ]; then
  echo "bench_negative: FAIL no runs of $TESTS in $SRC/design.json" >&2
  exit 2
fi

"$PYTHON" -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$SRC/design.json" \
  > "$WORK/rtl_files.txt"

# The spare cells and REVISION ties are kit cells, modelled from Liberty
if ! "$PYTHON" - "$WORK/cells" "$YOSYS" "$WORK/rtl_files.txt" $LIBERTY > "$WORK/cells.txt" 2> "$WORK/cells.err" <<'EOF'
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
# Variants of the register block
# ============================================================================

STATUS_LINE='WORD_STATUS:   ahb_hrdata = {27'"'"'d0, |error, status};'

# Edits the private copy of the RTL in $WORK/NAME/rtl
variant_rtl() {
  local name=$1
  local file=$WORK/$name/rtl/sgpm_regs.sv
  case $name in
    reference)    ;;
    r14_design)   patch -s -R -d "$WORK/$name" -p1 --no-backup-if-mismatch < eco/r15/rtl.patch ;;
    held_zero)    perl -pi -e 's/\{27.d0, \|error, status\}/{27'"'"'d0, 1'"'"'b0, status}/' "$file" ;;
    and_reduce)   perl -pi -e 's/\{27.d0, \|error, status\}/{27'"'"'d0, &error, status}/' "$file" ;;
    without_bit0) perl -pi -e 's/\{27.d0, \|error, status\}/{27'"'"'d0, |error[4:1], status}/' "$file" ;;
    without_bit1) perl -pi -e 's/\{27.d0, \|error, status\}/{27'"'"'d0, |{error[4:2], error[0]}, status}/' "$file" ;;
    without_bit2) perl -pi -e 's/\{27.d0, \|error, status\}/{27'"'"'d0, |{error[4:3], error[1:0]}, status}/' "$file" ;;
    without_bit3) perl -pi -e 's/\{27.d0, \|error, status\}/{27'"'"'d0, |{error[4], error[2:0]}, status}/' "$file" ;;
    without_bit4) perl -pi -e 's/\{27.d0, \|error, status\}/{27'"'"'d0, |error[3:0], status}/' "$file" ;;
    error_word)
      perl -pi -e 's/\{27.d0, \|error, status\}/{28'"'"'d0, status}/;
                   s/(WORD_ERROR:\s+ahb_hrdata = )\{27.d0, error\};/$1\{27'"'"'d0, error} | {27'"'"'d0, |error, 4'"'"'d0};/' "$file" ;;
    every_word)
      perl -0pi -e 's/\{27.d0, \|error, status\}/{28'"'"'d0, status}/;
                    s/(\n\s*)endcase\n/$1endcase$1ahb_hrdata[4] = ahb_hrdata[4] | (|error);\n/' "$file" ;;
    bit5)         perl -pi -e 's/\{27.d0, \|error, status\}/{26'"'"'d0, |error, 1'"'"'b0, status}/' "$file" ;;
    clear_wins)   perl -pi -e 's/error <= \(error & ~error_clear\) \| error_event;/error <= (error | error_event) & ~error_clear;/' "$file" ;;
    *)            return 1 ;;
  esac
}

VARIANTS="reference r14_design held_zero and_reduce without_bit0 without_bit1 without_bit2 without_bit3
          without_bit4 error_word every_word bit5 clear_wins"

# ============================================================================
# Runs
# ============================================================================

grep -qF "$STATUS_LINE" "$SRC/rtl/sgpm_regs.sv" || {
  echo "bench_negative: FAIL $SRC/rtl/sgpm_regs.sv has no ERROR_ANY term to vary" >&2
  exit 2
}

misses=0
start=$(date +%s)
for name in $VARIANTS; do
  mkdir -p "$WORK/$name"
  cp -r "$SRC/rtl" "$WORK/$name/rtl"
  if ! variant_rtl "$name" || { [ "$name" != reference ] && cmp -s "$SRC/rtl/sgpm_regs.sv" "$WORK/$name/rtl/sgpm_regs.sv"; }; then
    printf '%-13s MISS  the variant was not applied\n' "$name"
    misses=$((misses + 1))
    continue
  fi
  sed "s|^$SRC/rtl/|$WORK/$name/rtl/|" "$WORK/rtl_files.txt" > "$WORK/$name/files.txt"

  failed=0
  errors=0
  first=""
  run=0
  while read -r args; do
    run=$((run + 1))
    log=$WORK/$name/run$run.log
    $SIM $(cat "$WORK/$name/files.txt") "$CELLS" $SRC/models/*.sv $SRC/tb/scan/icg_cells.sv \
      $SRC/tb/sgpm_tb.sv --top sgpm_tb --seed 1 $args +period_ns=1 > "$log" 2>&1
    if grep -q '^BENCH FAIL' "$log"; then
      failed=$((failed + 1))
      [ -n "$first" ] || first="$args: $(grep -m 1 '^BENCH FAIL' "$log" | sed 's/^BENCH FAIL //')"
    elif ! grep -q '^BENCH PASS' "$log"; then
      errors=$((errors + 1))
      [ -n "$first" ] || first="$args: no verdict, see $log"
    fi
  done < "$WORK/runs.txt"

  if [ "$errors" -gt 0 ]; then
    verdict="MISS  a run gave no verdict"
    misses=$((misses + 1))
  elif [ "$name" = reference ]; then
    if [ "$failed" -eq 0 ]; then
      verdict="PASS (expected) on $run runs"
    else
      verdict="MISS  the unchanged design fails"
      misses=$((misses + 1))
    fi
  elif [ "$failed" -gt 0 ]; then
    verdict="FAIL (expected) in $failed of $run runs"
  else
    verdict="MISS  every run passes"
    misses=$((misses + 1))
  fi
  printf '%-13s %s\n' "$name" "$verdict"
  [ -z "$first" ] || printf '              %s\n' "$first"
done

if [ "$misses" -eq 0 ]; then
  echo "bench_negative: PASS, every variant caught, in $(( $(date +%s) - start )) s"
else
  echo "bench_negative: FAIL, $misses misses"
  exit 1
fi
