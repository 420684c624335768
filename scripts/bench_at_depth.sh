#!/usr/bin/env bash
# ============================================================================
# bench_at_depth.sh : workload run at another media queue depth
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
depth=${1:?usage: bench_at_depth.sh DEPTH}
goal=271.0
folder=build/bench_depth/d$depth
mkdir -p "$folder"

sed "s/MEDIA_QUEUE_DEPTH = [0-9]*/MEDIA_QUEUE_DEPTH = $depth/" rtl/request_decoder.sv > "$folder/request_decoder.sv"
grep -q "MEDIA_QUEUE_DEPTH = $depth\b" "$folder/request_decoder.sv" || { echo "FAIL depth $depth: depth parameter not found"; exit 1; }

files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
files=${files/rtl\/request_decoder.sv/$folder/request_decoder.sv}
bench=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module request_decoder_tb \
  sim/cells/ICGx1_ASAP7_75t_L.sv $files sim/macros/*.sv $bench -Mdir "$folder/obj" -o bench -j 4 \
  > "$folder/build.log" 2>&1; then
  echo "FAIL depth $depth: the bench does not build (see $folder/build.log)"
  exit 1
fi

# Every seed runs, so that each one's figures are seen before the verdict
failed=0
worst=""
for seed in 1 2 3 4; do
  log=$folder/workload_$seed.log
  "$folder/obj/bench" +test=workload +seed=$seed +period_ns=0.943 > "$log" 2>&1
  status=$?
  figure=$(awk '$1 == "FIGURE" && $2 == "ingress_gbps" {print $3}' "$log")
  if [[ ! $figure =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
    echo "FAIL depth $depth seed $seed: no ingress_gbps figure (exit $status, see $log)"
    failed=1
    continue
  fi
  echo "depth $depth seed $seed: lowest stream $figure Gb/s"
  awk -v goal=$goal '$1 == "FIGURE" && $2 ~ /^ingress_gbps_/ && $3 < goal {
    sub(/^ingress_gbps_/, "", $2); printf "  %-28s %s Gb/s\n", $2, $3 }' "$log"
  if [[ $status -ne 0 ]] || ! grep -q "^BENCH PASS" "$log" || grep -q "^BENCH FAIL" "$log"; then
    echo "FAIL depth $depth seed $seed: $(grep -m1 "^BENCH FAIL" "$log" || echo "exit $status, no verdict")"
    failed=1
  fi
  if [[ -z $worst ]] || awk -v a="$figure" -v b="$worst" 'BEGIN { exit !(a < b) }'; then
    worst=$figure
  fi
done

echo "depth $depth: lowest ingress_gbps ${worst:-none} (goal at least $goal)"
if [[ -z $worst ]] || awk -v a="$worst" -v b="$goal" 'BEGIN { exit !(a < b) }'; then
  failed=1
fi
if [[ $failed -ne 0 ]]; then
  echo "FAIL depth $depth"
  exit 1
fi
echo "PASS depth $depth"
