#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# rate_run.sh : predictor rate testbench on one copy of the sources
# ----------------------------------------------------------------------------

set -uo pipefail

SIM=${SIM:?SIM must hold the simulator command line}
LIBERTY=${LIBERTY:?LIBERTY must list the Liberty files of the kit cells}
PYTHON=${PYTHON:-python3}
YOSYS=${YOSYS:-yosys}
THREADS=${THREADS:-4}
RUN_LIMIT=${RUN_LIMIT:-300}
TB=tb/rate/sgpm_rate_tb.sv

usage() {
  echo "usage: tb/rate/rate_run.sh --src DIR --work DIR --expect PASS|FAIL [--rtl DIR]"
  echo "  runs the rate testbench on the RTL of DIR/design.json, or on the same files"
  echo "  taken from --rtl; FAIL expects the stream B and one-angle intervals alone to fail"
}

src=
work=
expect=
rtl=
while [ $# -gt 0 ]; do
  case "$1" in
    --src)    src=${2:?--src needs a folder}; shift ;;
    --work)   work=${2:?--work needs a folder}; shift ;;
    --expect) expect=${2:?--expect needs PASS or FAIL}; shift ;;
    --rtl)    rtl=${2:?--rtl needs a folder}; shift ;;
    -h|--help) usage; exit 0 ;;
    *)        usage >&2; exit 2 ;;
  esac
  shift
done
if [ -z "$src" ] || [ -z "$work" ] || { [ "$expect" != PASS ] && [ "$expect" != FAIL ]; }; then
  usage >&2
  exit 2
fi
for file in "$src/design.json" "$TB" tb/scan/icg_cells.sv tests/cases/pred_rate_single.cu.hex; do
  if [ ! -e "$file" ]; then
    echo "rate: FAIL no $file, run from the project's root" >&2
    exit 2
  fi
done

rm -rf "$work"
mkdir -p "$work"

# ============================================================================
# Files and cell models
# ============================================================================

# The RTL of design.json in its order, from --rtl where given
if ! "$PYTHON" - "$src/design.json" "$rtl" > "$work/rtl.files" <<'EOF'
import json
import os
import sys

design, folder = sys.argv[1:]
files = json.load(open(design))["files"]
if not files:
    sys.exit(f"rate: FAIL no files in {design}")
for path in files:
    if folder:
        path = os.path.join(folder, os.path.basename(path))
    if not os.path.isfile(path):
        sys.exit(f"rate: FAIL {path} is missing")
    print(path)
EOF
then
  exit 2
fi

# Macro models of the copy, and kit cells that its RTL instantiates (tie and
# spare cells from release 1.4 on) modelled from Liberty
ls "$src"/models/*.sv > "$work/models.files" 2> /dev/null
if ! "$PYTHON" - "$work/cells" "$YOSYS" "$work/rtl.files" "$work/models.files" $LIBERTY > "$work/cells.txt" \
  2> "$work/cells.err" <<'EOF'
import re
import sys

sys.path.insert(0, "scripts")
from cell_models import build_cell_models  # noqa: E402
from reset_xcheck import rtl_cells  # noqa: E402

work, yosys, listing, models = sys.argv[1:5]
rtl = open(listing).read().split()
modelled = set()
for path in open(models).read().split():
    modelled.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), flags=re.M))
cells = [cell for cell in rtl_cells(rtl) if cell not in modelled]
files, _ = build_cell_models(sys.argv[5:], work, yosys, cells)
print(files[0])
EOF
then
  cat "$work/cells.err" >&2
  echo "rate: FAIL kit cell models not built" >&2
  exit 2
fi

# ============================================================================
# Run and verdict
# ============================================================================

log=$work/rate.log
start=$(date +%s)
timeout "$RUN_LIMIT" $SIM $(cat "$work/rtl.files") $(cat "$work/models.files") "$(cat "$work/cells.txt")" \
  tb/scan/icg_cells.sv "$TB" --top sgpm_rate_tb --seed 1 --threads "$THREADS" > "$log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
grep -E '^(interval|run length)' "$log"

# Failures without the closing count; the expected ones of a slow predictor
grep '^BENCH FAIL ' "$log" | grep -v '^BENCH FAIL [0-9]* mismatches' | sed 's/^BENCH FAIL //' > "$work/fails.txt"
SLOW_PATTERN='^(8x8|16x16|32x32) stream B: interval [0-9]+, stream A [0-9]+ |^32x32 one angle: interval [0-9]+ with negative angles, [0-9]+ without '
slow=$(grep -cE "$SLOW_PATTERN" "$work/fails.txt")
other=$(grep -vcE "$SLOW_PATTERN" "$work/fails.txt")
last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)

if [ "$expect" = PASS ]; then
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ ! -s "$work/fails.txt" ]; then
    echo "rate: PASS on $src${rtl:+ (RTL from $rtl)} in $elapsed s"
    exit 0
  fi
  head -5 "$work/fails.txt"
  echo "rate: FAIL on $src${rtl:+ (RTL from $rtl)}, exit code $status, see $log"
  exit 1
fi

# The slow predictor must fail on the three stream B intervals and the
# one-angle stream, and on nothing else
if [ "$status" -ne 0 ] && [ "$slow" -eq 4 ] && [ "$other" -eq 0 ]; then
  sed 's/^/  /' "$work/fails.txt"
  echo "rate: FAIL (expected) on $src${rtl:+ (RTL from $rtl)}, $slow interval failures, in $elapsed s"
  exit 0
fi
head -5 "$work/fails.txt"
echo "rate: MISS on $src${rtl:+ (RTL from $rtl)}, $slow interval failures and $other others, exit code $status, see $log"
exit 1
