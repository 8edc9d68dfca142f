#!/usr/bin/env bash
# Four-state reset simulation
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl="$root/rtl"
out="$root/build/four_state"
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "four_state: unknown option $1"; exit 2 ;;
  esac
done
mkdir -p "$out"
rtl=$(cd "$rtl" && pwd) || { echo "four_state: FAIL, no RTL folder $rtl"; exit 1; }
cd "$root"

# list the design in the order of designs/highland.json, taking its rtl/ files from the chosen folder
sources=()
while read -r file; do
  path="$rtl/${file#rtl/}"
  [ -f "$path" ] || { echo "four_state: FAIL, $path does not exist"; exit 1; }
  sources+=("$path")
done < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/highland.json)
[ ${#sources[@]} -gt 0 ] || { echo "four_state: FAIL, designs/highland.json lists no files"; exit 1; }
sources+=("$rtl"/macros/*.sv tests/models/ICGx1_ASAP7_75t_R.sv)

# The testbench goes first, since Icarus takes the time unit of the files without one from it.
echo "four_state: building highland from the RTL in $rtl with Icarus, read as written (no conversion)"
start=$(date +%s)
if ! iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb tests/four_state/four_state_tb.sv "${sources[@]}" \
     > "$out/build.log" 2>&1; then
  grep -v 'sorry: constant selects' "$out/build.log" | tail -20
  echo "four_state: FAIL, Icarus build, see $out/build.log"
  exit 1
fi

# Icarus makes such a process sensitive to the whole vector, which changes no result.
notes=$(grep -c 'sorry: constant selects' "$out/build.log")
others=$(grep -v 'sorry: constant selects' "$out/build.log" | grep -c .)
echo "four_state: built in $(( $(date +%s) - start )) s ($notes notes on constant selects in always blocks," \
  "$others other messages)"

# run from unknown registers through the minimum resets
echo "four_state: running clk at 1 GHz and ring_clk at 200 MHz, idle inputs, scan_en 0"
start=$(date +%s)
timeout 600 vvp -n "$out/four_state.vvp" > "$out/run.log" 2>&1
code=$?
grep '^four_state:' "$out/run.log"
echo "four_state: simulated in $(( $(date +%s) - start )) s"
if [ $code -ne 0 ] || ! grep -q '^four_state: PASS' "$out/run.log"; then
  [ $code -ne 0 ] && echo "four_state: vvp exited with $code, see $out/run.log"
  echo "four_state: FAIL"
  exit 1
fi
