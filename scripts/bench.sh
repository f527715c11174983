#!/usr/bin/env bash
# Builds the top-level testbench with Verilator outside signoff and runs one
# or more runs: scripts/bench.sh [-o DIR] [-top eos_tb] [-f FILE]... PLUSARGS...
# -f adds a source beyond design.json's, for a top that stands outside the bench.
# The kit's SRAM models OR each write into the old word, so the build uses
# copies with a plain overwrite, as signoff does.
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/sim/bench
top=eos_tb
extra=""
while [ $# -gt 0 ]; do
  case $1 in
    -o) out=$2; shift 2 ;;
    -top) top=$2; shift 2 ;;
    -f) extra="$extra $2"; shift 2 ;;
    *) break ;;
  esac
done
[ $# -gt 0 ] || { echo "usage: scripts/bench.sh [-o DIR] PLUSARGS..." >&2; exit 2; }

kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
models=$out/models
mkdir -p "$models"
for ram in fakeram_256x128 fakeram_256x64 fakeram7_256x32; do
  src=$kit/$ram.v
  [ -f "$src" ] || { echo "missing kit model $src" >&2; exit 1; }
  # written aside and moved, so that runs started together share the folder
  sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$src" > "$models/$ram.v.$$"
  grep -q 'mem\[addr_in\] <= wd_in;' "$models/$ram.v.$$" || { echo "model $ram not corrected" >&2; exit 1; }
  mv "$models/$ram.v.$$" "$models/$ram.v"
done

# behavioural model of the kit's clock gate cell
cat > "$models/ICGx2_ASAP7_75t_R.v.$$" <<'V'
module ICGx2_ASAP7_75t_R (output GCLK, input CLK, input ENA, input SE);
  reg enable_latched;
  always_latch
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
V
mv "$models/ICGx2_ASAP7_75t_R.v.$$" "$models/ICGx2_ASAP7_75t_R.v"

files=$(python3 - <<'PY'
import glob, json
d = json.load(open("design.json"))
out = []
for pattern in d["files"] + d["bench"]["files"]:
    for name in sorted(glob.glob(pattern)):
        if name not in out:
            out.append(name)
print(" ".join(out))
PY
)$extra

stamp=$(cat $files $models/*.v rtl/models/*.sv "$0" | sha1sum | cut -c1-16)
if [ ! -x "$out/obj/V$top" ] || [ "$(cat "$out/stamp" 2>/dev/null)" != "$stamp" ]; then
  rm -rf "$out/obj"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    -j "${BENCH_JOBS:-8}" --top-module "$top" -Mdir "$out/obj" \
    $models/*.v rtl/models/*.sv $files > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
  echo "$stamp" > "$out/stamp"
fi

period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
status=0
for run in "$@"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log=$out/$name.log
  start=$SECONDS
  # shellcheck disable=SC2086
  timeout 1200 "$out/obj/V$top" $run +period_ns=$period > "$log" 2>&1 || true
  # verilator's own report follows the bench's last line
  last=$(grep -v '^- ' "$log" | tail -1)
  echo "$name: $last ($((SECONDS - start)) s)"
  if [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    status=1
  fi
done
exit $status
