#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# reset_random.sh : core reset run of a netlist from random state
# ----------------------------------------------------------------------------

set -uo pipefail

SIM_VERILATE=${SIM_VERILATE:?SIM_VERILATE must hold the simulator command line for Verilator builds}
LIBERTY=${LIBERTY:?LIBERTY must list the Liberty files of the kit cells}
PYTHON=${PYTHON:-python3}
YOSYS=${YOSYS:-yosys}
SRC=${SRC:-build/lowpower/src}
NETLIST=${NETLIST:-build/lowpower/layout/6_final.v}
REFERENCE=${REFERENCE:-}
WORK=${WORK:-build/lowpower/checks/own/reset_random}
SEEDS=${SEEDS:-1 2 3}
THREADS=${THREADS:-4}
RESET_TEST=core_reset

selftest=0
case "${1:-}" in
  "")         ;;
  --selftest) selftest=1 ;;
  *)          echo "usage: lowpower/reset_random.sh [--selftest]" >&2; exit 2 ;;
esac

# The self-test needs the netlist of the 2.1 RTL, synthesized like the broken
# copy, to pass first, or the copy's failure shows nothing
if [ "$selftest" -eq 1 ] && [ -z "$REFERENCE" ]; then
  echo "reset_random: FAIL the self-test needs REFERENCE, the netlist that must pass" >&2
  exit 2
fi
for file in "$NETLIST" ${REFERENCE:+"$REFERENCE"} "$SRC/design.json" "$SRC/tb/sgpm_tb.sv" "$SRC/tests/cases"; do
  if [ ! -e "$file" ]; then
    echo "reset_random: FAIL no $file" >&2
    exit 2
  fi
done
if [ -z "$SEEDS" ]; then
  echo "reset_random: FAIL no seeds given" >&2
  exit 2
fi

rm -rf "$WORK"
mkdir -p "$WORK"
WORK=$(realpath "$WORK")
REPORT=$WORK/reset_random.rpt
BENCH_FILE=$(realpath "$SRC/tb/sgpm_tb.sv")
start=$(date +%s)

"$PYTHON" - "$SRC/design.json" "$RESET_TEST" > "$WORK/runs.txt" <<'EOF'
import json
import sys

runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]
for args in runs:
    if f"+test={sys.argv[2]}" in args.split():
        print(args)
EOF
if [ "$(grep -c . "$WORK/runs.txt")" -ne 1 ]; then
  echo "reset_random: FAIL expected one $RESET_TEST run in $SRC/design.json" >&2
  exit 2
fi
ARGS=$(cat "$WORK/runs.txt")

# The testbench reads its cases from build/r15/src/tests/cases below the
# folder it runs in, which leads to the cases of the 2.1 copy here
RUN_DIR=$WORK/run
mkdir -p "$RUN_DIR/build/r15/src/tests"
ln -sfn "$(realpath "$SRC/tests/cases")" "$RUN_DIR/build/r15/src/tests/cases"

# ============================================================================
# One netlist, once a seed
# ============================================================================

# Sets passed, failed and silent, and adds the netlist's rows to the report
check_netlist() {
  local label=$1
  local netlist=$2
  local folder=$WORK/$label
  local began
  began=$(date +%s)
  mkdir -p "$folder"
  passed=0
  failed=0
  silent=0

  if ! "$PYTHON" - "$folder/cells" "$YOSYS" "$netlist" $LIBERTY > "$folder/cells.txt" 2> "$folder/cells.err" <<'EOF'
import sys

sys.path.insert(0, "scripts")
from cell_models import Netlist, build_cell_models  # noqa: E402

work, yosys, netlist = sys.argv[1:4]
files, _ = build_cell_models(sys.argv[4:], work, yosys, Netlist(netlist).masters())
print("\n".join(str(path) for path in files))
EOF
  then
    cat "$folder/cells.err" >&2
    echo "reset_random: FAIL kit cell models not built for $netlist" >&2
    return 2
  fi

  # Every variable without an initial value starts from the seed of the run,
  # the flops, the clock gate latches and the memories among them
  local netlist_file
  netlist_file=$(realpath "$netlist")
  (cd "$folder" && $SIM_VERILATE --binary --timing --x-initial unique --x-assign unique -Wno-fatal \
    --top-module sgpm_tb -j "$THREADS" --Mdir "$folder/obj" $(cat "$folder/cells.txt") "$netlist_file" \
    "$BENCH_FILE" > "$folder/build.log" 2>&1)
  local status=$?
  if [ "$status" -ne 0 ] || [ ! -x "$folder/obj/Vsgpm_tb" ]; then
    tail -20 "$folder/build.log" >&2
    echo "reset_random: FAIL $netlist did not build (status $status, see $folder/build.log)" >&2
    return 2
  fi

  {
    echo "$label  $netlist, built in $(( $(date +%s) - began )) s"
    printf '  %-6s %-7s %-34s %s\n' seed verdict "run length" "first failure"
  } >> "$REPORT"
  local seed
  for seed in $SEEDS; do
    local log=$folder/seed$seed.log
    (cd "$RUN_DIR" && "$folder/obj/Vsgpm_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" \
      +verilator+error+limit+100 $ARGS > "$log" 2>&1)
    status=$?
    local length
    local first
    local verdict
    length=$(sed -n 's/^run length: //p' "$log" | head -1)
    first=$(grep -m 1 '^BENCH FAIL' "$log")
    if [ "$status" -eq 0 ] && grep -q '^BENCH PASS' "$log" && [ -z "$first" ]; then
      verdict=PASS
      passed=$((passed + 1))
    elif [ -n "$first" ]; then
      verdict=FAIL
      failed=$((failed + 1))
    else
      verdict=NONE
      silent=$((silent + 1))
      first="no verdict (status $status, $(tail -1 "$log"))"
    fi
    printf '  %-6s %-7s %-34s %s\n' "$seed" "$verdict" "${length:--}" "$first" >> "$REPORT"
  done
  echo >> "$REPORT"
}

# ============================================================================
# Verdict
# ============================================================================

echo "run  $ARGS, every variable started at random" > "$REPORT"
echo >> "$REPORT"

status=1
if [ "$selftest" -eq 1 ]; then
  check_netlist reference "$REFERENCE" || exit 2
  if [ "$passed" -eq 0 ] || [ $((failed + silent)) -ne 0 ]; then
    echo "reset_random: self-test FAIL, the reference netlist does not pass in every seed" >> "$REPORT"
  else
    check_netlist broken "$NETLIST" || exit 2
    runs=$((passed + failed + silent))
    if [ "$failed" -ge "${MIN_FAILED:-$runs}" ] && [ "$failed" -gt 0 ]; then
      echo "reset_random: self-test PASS, the broken netlist fails in $failed of $runs seeds," \
        "in $(( $(date +%s) - start )) s" >> "$REPORT"
      status=0
    else
      echo "reset_random: self-test FAIL, the broken netlist fails in only $failed of $runs seeds" \
        "($silent without verdict)" >> "$REPORT"
    fi
  fi
else
  check_netlist netlist "$NETLIST" || exit 2
  runs=$((passed + failed + silent))
  if [ "$passed" -eq "$runs" ]; then
    echo "reset_random: PASS in $passed of $runs seeds, in $(( $(date +%s) - start )) s" >> "$REPORT"
    status=0
  else
    echo "reset_random: FAIL, $failed of $runs seeds fail and $silent give no verdict," \
      "in $(( $(date +%s) - start )) s" >> "$REPORT"
  fi
fi
cat "$REPORT"
exit $status
