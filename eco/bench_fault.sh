#!/bin/sh
# ============================================================================
# bench_fault.sh          conflict run on the ECO RTL and on faulted RTL
# ============================================================================

if [ $# -ne 2 ]; then
  echo "usage: bench_fault.sh TREE OUTPUT_FOLDER" >&2
  exit 2
fi
tree=$(cd "$1" && pwd) || exit 1
output=$2
root=$(cd "$(dirname "$0")/.." && pwd)
files=$(cd "$tree" && python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || exit 1
macros="$(ls "$tree"/macros/*.sv) $root/eco/icg_cell.sv" || exit 1

rm -rf "$output"
mkdir -p "$output"
output=$(cd "$output" && pwd)

# Copy of the RTL from $2, with the patch $3 applied when given
rtl_copy() {
  mkdir -p "$output/$1"
  cp -r "$2/rtl" "$output/$1/rtl" || return 1
  if [ -n "$3" ]; then
    patch -p1 -F0 --batch --no-backup-if-mismatch -d "$output/$1" -i "$3" > "$output/$1/patch.log" 2>&1 || return 1
  fi
}

# Patched bench on one RTL copy, +test=conflict only
conflict_run() {
  folder=$output/$1
  sources=""
  for file in $files; do
    sources="$sources $folder/$file"
  done
  timeout 900 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --build-jobs 3 --verilate-jobs 1 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0 OPT_SLOW=-O0" \
    --Mdir "$folder/obj" --top-module qdec_tb -o bench -I"$folder/rtl" \
    $macros $sources "$tree/tb/qdec_tb.sv" > "$folder/build.log" 2>&1 || return 1
  timeout 300 "$folder/obj/bench" +test=conflict +cases="$tree/tests/cases" > "$folder/run.log" 2>&1
  return 0
}

status=0

# ECO RTL: must pass
rtl_copy patched "$tree" && conflict_run patched || { echo "FAIL  patched RTL: no result, see $output/patched" >&2; exit 1; }
if tail -n 20 "$output/patched/run.log" | grep -q '^BENCH PASS$' && ! grep -q 'BENCH FAIL' "$output/patched/run.log"; then
  echo "PASS  patched RTL passes the conflict run"
else
  echo "FAIL  patched RTL fails the conflict run, see $output/patched/run.log"
  status=1
fi

# Release 1.1 RTL and the patch without its iterations line: each must fail on a conflict answer
for fault in release_1_1: forgets_iterations:$root/eco/faults/forgets_iterations.patch; do
  name=${fault%%:*}
  patch_file=${fault#*:}
  rtl_copy "$name" "$root" "$patch_file" && conflict_run "$name" || {
    echo "FAIL  $name: no result, see $output/$name" >&2
    status=1
    continue
  }
  line=$(grep -m1 'MISMATCH packet differs from x_conflict/short' "$output/$name/run.log")
  if grep -q '^BENCH FAIL' "$output/$name/run.log" && [ -n "$line" ]; then
    echo "PASS  $name fails the conflict run:"
    echo "      $line"
    grep -m1 '^    word 0 received' "$output/$name/run.log" | sed 's/^ */      /'
  else
    echo "FAIL  $name was not caught by the conflict run, see $output/$name/run.log"
    status=1
  fi
done

exit $status
