#!/usr/bin/env bash
# usage: checks/cut_through.sh [-o DIR] [-j JOBS]
# Every run of the top's testbench, with the cut-through monitor tied in.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/checks/cut_through
jobs=4
while [ $# -gt 0 ]; do
  case $1 in
    -o) out=$2; shift 2 ;;
    -j) jobs=$2; shift 2 ;;
    *) echo "usage: checks/cut_through.sh [-o DIR] [-j JOBS]" >&2; exit 2 ;;
  esac
done
mkdir -p "$out"
bench=(scripts/bench.sh -o "$out" -top eos_cut_through_tb
       -f tb/eos_cut_through_monitor.sv -f tb/eos_cut_through_tb.sv)

mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
[ ${#runs[@]} -gt 0 ] || { echo "CHECK cut_through FAIL no runs in design.json"; exit 1; }

# one build, then the runs side by side
"${bench[@]}" "${runs[0]}" > "$out/first.txt" 2>&1
cat "$out/first.txt"
grep -q ': ' "$out/first.txt" || { echo "CHECK cut_through FAIL the build did not finish"; exit 1; }
printf '%s\n' "${runs[@]:1}" | xargs -d '\n' -P "$jobs" -I{} "${bench[@]}" {}

worst=-1
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log=$out/$name.log
  if [ ! -f "$log" ]; then
    echo "$name: no log"
    failed=1
    continue
  fi
  figure=$(grep '^FIGURE cut_through_cycles ' "$log" | tail -1 | awk '{print $3}')
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ -z "$figure" ]; then
    echo "$name: no cut_through_cycles figure"
    failed=1
    continue
  fi
  echo "$name: worst $figure cycles, $last"
  [ "$figure" -gt "$worst" ] && worst=$figure
  if [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    failed=1
  fi
done

if [ $failed -ne 0 ] || [ "$worst" -gt 9 ]; then
  echo "CHECK cut_through FAIL worst $worst cycles from bank read to packet FIFO write (limit 9)"
  exit 1
fi
echo "CHECK cut_through PASS worst $worst cycles from bank read to packet FIFO write (limit 9)"
