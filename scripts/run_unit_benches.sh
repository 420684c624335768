#!/usr/bin/env bash
# ============================================================================
# run_unit_benches.sh : build and run the unit benches
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
out=build/unit
mkdir -p "$out"

# --planted runs the planted faults of tests/cases/unit_planted_misses.txt,
# each of which the judgment below must reject
planted=0
if [[ ${1:-} == --planted ]]; then
  planted=1
elif [[ $# -gt 0 ]]; then
  echo "usage: run_unit_benches.sh [--planted]"
  exit 2
fi

package=rtl/request_decoder_pkg.sv
icg=sim/cells/ICGx1_ASAP7_75t_L.sv
drain="$package sim/macros/fakeram_256x128.sv rtl/sram_1rw_256x128.sv rtl/payload_buffer.sv rtl/media_queue.sv tests/unit/payload_buffer_tb.sv"

# build | top | parameters | sources
builds=(
  "crc_checker|crc_checker_tb||rtl/crc_checker.sv tests/unit/crc_checker_tb.sv"
  "packet_parser|packet_parser_tb||$package rtl/crc_checker.sv rtl/packet_parser.sv tests/unit/packet_parser_tb.sv"
  "sequence_unit|sequence_unit_tb||$package sim/macros/fakeregfile_128x64.sv rtl/sram_1r1w_128x64.sv rtl/sequence_unit.sv tests/unit/sequence_unit_tb.sv"
  "media_queue_d4|media_queue_tb|-GDEPTH=4|$package rtl/media_queue.sv tests/unit/media_queue_tb.sv"
  "media_queue_d12|media_queue_tb|-GDEPTH=12|$package rtl/media_queue.sv tests/unit/media_queue_tb.sv"
  "drain_two_ports_d12|payload_buffer_tb|-GDEPTH=12 -GTEST=0|$drain"
  "drain_64b_d12|payload_buffer_tb|-GDEPTH=12 -GTEST=1|$drain"
  "drain_random_d12|payload_buffer_tb|-GDEPTH=12 -GTEST=2|$drain"
  "drain_rotate_d12|payload_buffer_tb|-GDEPTH=12 -GTEST=3|$drain"
  "drain_two_ports_d4|payload_buffer_tb|-GDEPTH=4 -GTEST=0|$drain"
  "drain_whole_request_64b|payload_buffer_tb|-GDEPTH=12 -GTEST=1 -GWHOLE=1|$drain"
  "axil_registers|axil_registers_tb||$package $icg rtl/clock_gate.sv rtl/clock_reset.sv rtl/axil_registers.sv tests/unit/axil_registers_tb.sv"
)

# A listed miss names the figure of its one SHORTFALL line and the bounds
# that the figure must lie within: "miss FIGURE LOWER UPPER".
# run | build | expect | plusargs
runs=(
  "crc_checker_seed1|crc_checker|pass|+seed=1"
  "crc_checker_seed2|crc_checker|pass|+seed=2"
  "parser_random|packet_parser|pass|+test=random +seed=1"
  "parser_throughput|packet_parser|pass|+test=throughput +seed=1"
  "parser_latency|packet_parser|pass|+test=latency +seed=1"
  "parser_backpressure|packet_parser|pass|+test=backpressure +seed=1"
  "parser_queue|packet_parser|pass|+test=queue +seed=1"
  "parser_reset|packet_parser|pass|+test=reset +seed=1"
  "sequence_unit|sequence_unit|pass|"
  "media_queue_d4|media_queue_d4|pass|"
  "media_queue_d12|media_queue_d12|pass|"
  "drain_two_ports_d12|drain_two_ports_d12|pass|"
  "drain_64b_d12|drain_64b_d12|pass|"
  "drain_random_d12|drain_random_d12|pass|"
  "drain_rotate_d12|drain_rotate_d12|pass|"
  "drain_two_ports_d4|drain_two_ports_d4|pass|"
  "drain_whole_request_64b|drain_whole_request_64b|miss flit_rate 0.709 0.719|"
  "axil_registers|axil_registers|pass|"
)

if [[ $planted -eq 1 ]]; then
  cases=tests/cases/unit_planted_misses.txt
  [[ -f $cases ]] || { echo "FAIL  $cases not found"; exit 1; }
  runs=()
  while IFS= read -r line; do
    [[ -z $line || $line == \#* ]] || runs+=("$line")
  done < "$cases"
  [[ ${#runs[@]} -gt 0 ]] || { echo "FAIL  no planted faults in $cases"; exit 1; }
fi

# Builds that the runs use run four at a time with two compiler jobs each
build_one() {
  local name=$1 top=$2 parameters=$3 sources=$4
  rm -rf "$out/$name"
  verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" $parameters -Mdir "$out/$name" -o bench -j 2 $sources > "$out/$name.build.log" 2>&1
}

needed=" "
for entry in "${runs[@]}"; do
  IFS='|' read -r name build expect plusargs <<< "$entry"
  needed+="$build "
done

for entry in "${builds[@]}"; do
  IFS='|' read -r name top parameters sources <<< "$entry"
  [[ $needed == *" $name "* ]] || continue
  while [[ $(jobs -rp | wc -l) -ge 4 ]]; do
    wait -n
  done
  build_one "$name" "$top" "$parameters" "$sources" &
done
wait

# judge STATUS LOG EXPECT prints "pass", "miss DETAIL" or "fail REASON"
judge() {
  local status=$1 log=$2 expect=$3
  local kind figure lower upper last shortfalls reported value
  read -r kind figure lower upper <<< "$expect"
  last=$(grep -E "^(BENCH )?(PASS|FAIL)" "$log" | tail -1)

  if [[ $kind == pass ]]; then
    if [[ $status -eq 0 && ( "$last" == "PASS" || "$last" == "BENCH PASS" ) ]] \
       && ! grep -qE "BENCH FAIL|^FAIL|^SHORTFALL|Assertion failed|%Error" "$log"; then
      echo "pass"
    else
      echo "fail ${last:-no verdict} (exit $status)"
    fi
    return
  fi

  if [[ $kind != miss || -z $figure || ! $lower =~ ^[0-9.]+$ || ! $upper =~ ^[0-9.]+$ ]]; then
    echo "fail expectation '$expect' not understood"
    return
  fi
  if [[ $status -eq 0 && "$last" == "PASS" ]] && ! grep -qE "^SHORTFALL|^ERROR|%Error|Assertion failed" "$log"; then
    echo "fail listed as a miss but passed; update the list"
    return
  fi
  if [[ $status -ne 0 ]]; then
    echo "fail exit status $status beside the listed shortfall"
    return
  fi
  if grep -qE "^ERROR|ERROR:|%Error|%Warning|Assertion failed" "$log"; then
    echo "fail another failure beside the listed shortfall: $(grep -m1 -E "ERROR|%Error|%Warning|Assertion failed" "$log")"
    return
  fi
  shortfalls=$(grep -c "^SHORTFALL " "$log")
  if [[ $shortfalls -ne 1 ]]; then
    echo "fail $shortfalls SHORTFALL lines, expected exactly one"
    return
  fi
  read -r _ reported value _ <<< "$(grep "^SHORTFALL " "$log")"
  if [[ $reported != "$figure" ]]; then
    echo "fail shortfall of $reported, listed is $figure"
    return
  fi
  if [[ ! $value =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
    echo "fail shortfall figure '$value' not a number"
    return
  fi
  if [[ "$last" != "FAIL shortfall" || $(grep -cE "^(BENCH )?(PASS|FAIL)" "$log") -ne 1 ]]; then
    echo "fail verdict '${last:-none}', expected 'FAIL shortfall' alone"
    return
  fi
  if ! awk -v x="$value" -v a="$lower" -v b="$upper" 'BEGIN { exit !(x >= a && x <= b) }'; then
    echo "fail $figure $value outside the listed $lower to $upper"
    return
  fi
  echo "miss $figure $value, within $lower to $upper"
}

passed=0
failed=0
misses=0
for entry in "${runs[@]}"; do
  IFS='|' read -r name build expect plusargs <<< "$entry"
  if [[ ! -x $out/$build/bench ]]; then
    echo "FAIL  $name: $build does not build (see $out/$build.build.log)"
    failed=$((failed + 1))
    continue
  fi
  timeout 300 "$out/$build/bench" $plusargs > "$out/$name.log" 2>&1
  status=$?
  result=$(judge $status "$out/$name.log" "$expect")
  case $result in
    pass)
      echo "PASS  $name"
      passed=$((passed + 1))
      ;;
    miss*)
      echo "MISS  $name: fails as listed (${result#miss })"
      misses=$((misses + 1))
      ;;
    *)
      echo "FAIL  $name: ${result#fail } (see $out/$name.log)"
      failed=$((failed + 1))
      ;;
  esac
done

if [[ $planted -eq 1 ]]; then
  echo "planted: $failed of ${#runs[@]} runs rejected"
  [[ $failed -eq ${#runs[@]} ]]
  exit
fi
echo "unit: $misses listed misses"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
