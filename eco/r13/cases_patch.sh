#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# cases_patch.sh : release 1.3 case files as a patch on tests/cases
# ----------------------------------------------------------------------------

set -euo pipefail

PYTHON=${PYTHON:-python3}
WORK=build/eco_r13/cases_work

usage() {
  echo "usage: eco/r13/cases_patch.sh [--check] [--patch FILE] [--model-patch FILE]"
  echo "  writes FILE (default eco/r13/cases.patch) from cases regenerated with the"
  echo "  release 1.3 model; --check compares FILE with the regeneration instead"
}

mode=write
patch_file=eco/r13/cases.patch
model_patch=eco/r13/model.patch
while [ $# -gt 0 ]; do
  case "$1" in
    --check)       mode=check ;;
    --patch)       patch_file=${2:?--patch needs a file}; shift ;;
    --model-patch) model_patch=${2:?--model-patch needs a file}; shift ;;
    -h|--help)     usage; exit 0 ;;
    *)             usage >&2; exit 2 ;;
  esac
  shift
done

if [ ! -f tests/gen_cases.py ] || [ ! -d tests/cases ] || [ ! -f "$model_patch" ]; then
  echo "cases_patch: FAIL run from the project's root, with $model_patch present" >&2
  exit 2
fi

# Scratch copy of the model and the generator
rm -rf "$WORK"
mkdir -p "$WORK/src/model" "$WORK/src/tests/cases" "$WORK/applied/tests/cases"
cp model/*.py "$WORK/src/model/"
cp tests/gen_cases.py "$WORK/src/tests/"
cp tests/cases/*.hex "$WORK/src/tests/cases/"
cp tests/cases/*.hex "$WORK/applied/tests/cases/"

if ! patch -d "$WORK/src" -p1 --no-backup-if-mismatch --quiet < "$model_patch"; then
  echo "cases_patch: FAIL $model_patch does not apply to model/" >&2
  exit 1
fi

# Regenerate
if ! (cd "$WORK/src" && "$PYTHON" tests/gen_cases.py --out tests/cases) > "$WORK/gen_cases.log" 2>&1; then
  tail -20 "$WORK/gen_cases.log" >&2
  echo "cases_patch: FAIL the generator stopped" >&2
  exit 1
fi

# Only bits 63:61 of a result word may change, and they must hold ncand - 1
"$PYTHON" - tests/cases "$WORK/src/tests/cases" <<'EOF'
import os
import sys

locked, fresh = sys.argv[1:3]
COUNT_MASK = 7 << 61


def hex_files(folder):
    return sorted(name for name in os.listdir(folder) if name.endswith(".hex"))


faults = []
changed_words = 0
changed_files = 0
if hex_files(locked) != hex_files(fresh):
    faults.append(f"file sets differ: {sorted(set(hex_files(locked)) ^ set(hex_files(fresh)))}")

for name in hex_files(locked):
    path = os.path.join(fresh, name)
    if not os.path.exists(path):
        continue
    old = open(os.path.join(locked, name)).read().splitlines()
    new = open(path).read().splitlines()
    if len(old) != len(new):
        faults.append(f"{name}: {len(new)} lines, {len(old)} before")
        continue
    if old[0] != new[0]:
        faults.append(f"{name}: title line changed")
    if not name.endswith(".cu.hex"):
        if old != new:
            faults.append(f"{name}: changed, only .cu.hex files may change")
        continue
    words = 0
    for row, (before, after) in enumerate(zip(old[1:], new[1:]), start=2):
        before, after = int(before, 16), int(after, 16)
        if (before ^ after) & ~COUNT_MASK:
            faults.append(f"{name} line {row}: bits outside 63:61 changed ({before ^ after:032x})")
        ncand = after >> 120 & 0xF
        if (after & COUNT_MASK) >> 61 != ncand - 1:
            faults.append(f"{name} line {row}: bits 63:61 hold {(after & COUNT_MASK) >> 61}, ncand is {ncand}")
        words += before != after
    changed_words += words
    changed_files += words > 0

for fault in faults[:20]:
    print(f"cases_patch: {fault}")
if faults:
    print(f"cases_patch: FAIL {len(faults)} faults in the regenerated cases")
    sys.exit(1)
print(f"cases_patch: {changed_words} result words in {changed_files} files differ in bits 63:61 only")
EOF

# Patch with clean headers, file by file in name order
new_patch="$WORK/cases.patch"
: > "$new_patch"
for path in $(LC_ALL=C ls tests/cases/*.hex); do
  name=$(basename "$path")
  status=0
  diff -u --label "a/tests/cases/$name" --label "b/tests/cases/$name" \
    "$path" "$WORK/src/tests/cases/$name" >> "$new_patch" || status=$?
  if [ "$status" -gt 1 ]; then
    echo "cases_patch: FAIL diff of $name" >&2
    exit 1
  fi
done

# The patch must rebuild the regenerated files from the locked ones
if ! patch -d "$WORK/applied" -p1 --no-backup-if-mismatch --quiet < "$new_patch" \
   || ! diff -r -q "$WORK/applied/tests/cases" "$WORK/src/tests/cases" > /dev/null; then
  echo "cases_patch: FAIL the written patch does not reproduce the regenerated cases" >&2
  exit 1
fi

if [ "$mode" = write ]; then
  cp "$new_patch" "$patch_file"
  echo "cases_patch: wrote $patch_file ($(grep -c '^+++ ' "$patch_file") files)"
  exit 0
fi

if [ ! -f "$patch_file" ]; then
  echo "cases_patch: FAIL $patch_file is missing"
  exit 1
fi
if ! cmp -s "$new_patch" "$patch_file"; then
  diff -u "$patch_file" "$new_patch" | head -20 || true
  echo "cases_patch: FAIL $patch_file differs from a fresh regeneration ($new_patch)"
  exit 1
fi
echo "cases_patch: PASS $patch_file matches a fresh regeneration"
