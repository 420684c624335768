#!/usr/bin/env bash
# ============================================================================
# mutant_equivalence.sh : proof of the surviving command beat mutant
# ============================================================================
set -uo pipefail

rtl=rtl/request_splitter.sv
package=rtl/request_decoder_pkg.sv
line=501
work=build/mutant_proof

# Paths given on the command line are taken from the caller's folder
while [ $# -gt 0 ]; do
  case $1 in
    --rtl)      rtl=$(realpath -m "$2"); shift 2 ;;
    --package)  package=$(realpath -m "$2"); shift 2 ;;
    --line)     line=$2; shift 2 ;;
    --work-dir) work=$(realpath -m "$2"); shift 2 ;;
    *)          echo "FAIL: unknown argument $1"; exit 2 ;;
  esac
done

cd "$(dirname "$0")/.." || exit 1

fail() {
  echo "FAIL: $*"
  exit 1
}

# Mutant 10 of the sign-off mutants check holds the compare of
# request_decoder_pkg.sv line 176 (the command beat's last bit) at 1 in one
# instance, the stage T arm of the port 1 beat select in request_splitter
# (the line below), which feeds u_media_queue1.command_beat. The variants
# patch that arm alone, at port 1.
port=1
package_line=176
package_expected="command_beat_of[BEAT_LAST_BIT] = piece.opcode == MEDIA_READ;"
expected="assign command_beat[port] = drain_busy[port] ? drain_command_beat[port] : command_beat_of(t_head[port]);"
drain_rtl=rtl/payload_buffer.sv
drain_line=158
drain_expected="assign command_valid[port] = choice[port] && !slot_started[port];"
queue_rtl=rtl/media_queue.sv
reset_rtl=rtl/clock_reset.sv
top_rtl=rtl/request_decoder.sv

# What is proved
#
# The mutant block differs from the block only in command_beat[1], and only
# while drain_busy[1] is low and stage T's head at port 1 is a write or an
# atomic. Both start from the same state and see the same inputs. The
# invariant is that every register is equal, except the head register of
# u_media_queue1 (media_data), which is equal while media_valid is high.
# Each step below holds for every state and input, with every flip-flop cut
# into an input (its state) and an output (its next state):
#
#   1. request_splitter: every output, every next state and every internal
#      signal of the same name is equal, except command_beat[1], which is
#      equal whenever command_valid[1] is high, given that
#      drain_command_valid[1] implies drain_busy[1].
#   2. payload_buffer gives that assumption (command_valid[1] implies
#      drain_busy[1]), and clock_reset gives core_reset -> core_port_reset.
#   3. media_queue, two copies whose command_beat may differ only while
#      command_valid is low, sharing every flip-flop but the head register:
#      every other output and next state is equal for any two head values,
#      and the next head is equal whenever the next media_valid is high,
#      given the invariant and core_reset -> core_port_reset.
#
# command_beat[1] feeds u_media_queue1 alone, and media1_data feeds the port
# alone (checked in the top below), so the invariant holds in every cycle.
# At the block's ports the mutant is therefore equivalent wherever
# media1_valid is high, and in every cycle on every other port.
#
# It is not equivalent when media1_data counts while media1_valid is low,
# as the sign-off mutants check counts it. A core reset loads the head from
# command_beat whatever command_valid is, and the stage T head left over
# from before the reset (all zeros from power-up, which is no read) sets the
# last bit differently, so media1_data differs after every such reset until
# the next beat. Step 3 without the media_valid condition must find that
# case, or the check fails.
#
# Planted faults: the same bit held at 0 must fail step 1, and a drain
# command without its slot must fail step 2.

# Per-run limits in seconds
sat_limit=40
run_limit=150

start=$(date +%s)

# ============================================================================
# Tools and inputs
# ============================================================================

command -v yosys > /dev/null || fail "yosys not found"
command -v timeout > /dev/null || fail "timeout not found"
yosys -q -p 'help read_slang' > /dev/null 2>&1 || fail "yosys has no built-in read_slang"
for file in "$rtl" "$package" "$drain_rtl" "$queue_rtl" "$reset_rtl" "$top_rtl"; do
  [ -f "$file" ] || fail "missing RTL file $file"
done
[[ $line =~ ^[0-9]+$ ]] || fail "line number '$line' is not a number"

mkdir -p "$work" || fail "cannot create $work"
rm -f "$work"/*.sv "$work"/*.v "$work"/*.il "$work"/*.ys "$work"/*.log
cp "$package" "$work/package.sv"
cp "$rtl" "$work/original.sv"
cp "$drain_rtl" "$work/payload_original.sv"
cp "$reset_rtl" "$work/clock_reset.sv"

# ============================================================================
# Source lines
# ============================================================================

text_at() {
  sed -n "${2}p" "$1" | sed 's/^ *//; s/  */ /g'
}

found=$(text_at "$package" $package_line)
[ "$found" = "$package_expected" ] || fail "line $package_line of $package is not the last-bit compare: '$found'"
found=$(text_at "$rtl" "$line")
[ "$found" = "$(echo "$expected" | sed 's/  */ /g')" ] || fail "line $line of $rtl is not the stage T beat select: '$found'"
found=$(text_at "$drain_rtl" $drain_line)
[ "$found" = "$drain_expected" ] || fail "line $drain_line of $drain_rtl is not the drain command valid: '$found'"

# connections in the top
[ "$(grep -c '\bcommand_beat\[' "$top_rtl")" = 4 ] || fail "command_beat ports in $top_rtl are not the four media queues"
grep -q "^ *\.command_beat *(command_beat\[$port\])" "$top_rtl" || fail "no media queue takes command_beat[$port] in $top_rtl"
[ "$(grep -c "\bmedia${port}_data\b" "$top_rtl")" = 2 ] || fail "media${port}_data in $top_rtl is more than a port and a queue output"
grep -q '^ *assign core_port_reset = .*|| core_reset;$' "$reset_rtl" || fail "core_port_reset in $reset_rtl does not include core_reset"

# ============================================================================
# Variants
# ============================================================================

# Splitter: the port 1 arm held at 1 (the mutant) or at 0 (planted fault).
# The original line stays in the else branch for the other ports.
for bit in 1 0; do
  awk -v target="$line" -v port="$port" -v bit="$bit" '
    NR == target {
      indent = $0
      sub(/[^ ].*$/, "", indent)
      print indent "if (port == " port ") begin : g_mutant"
      print indent "  logic [BEAT_BITS-1:0] t_beat;"
      print indent "  always_comb begin"
      print indent "    t_beat                = command_beat_of(t_head[port]);"
      print indent "    t_beat[BEAT_LAST_BIT] = 1'"'"'b" bit ";"
      print indent "  end"
      print indent "  assign command_beat[port] = drain_busy[port] ? drain_command_beat[port] : t_beat;"
      print indent "end else begin : g_plain"
      print "  " $0
      print indent "end"
      next
    }
    { print }
  ' "$rtl" > "$work/held_at_$bit.sv"

  hunks=$(diff "$rtl" "$work/held_at_$bit.sv" | grep -c '^[0-9]')
  header=$(diff "$rtl" "$work/held_at_$bit.sv" | head -1)
  [ "$hunks" = 1 ] && [ "$header" = "${line}c${line},$((line + 9))" ] \
    || fail "patch of held_at_$bit.sv touches more than line $line"
done

# Payload buffer: a drain command without a started slot (planted fault)
sed "${drain_line}s/choice\\[port\\] && !slot_started\\[port\\]/(choice[port] || drain_push[port]) \\&\\& !slot_started[port]/" \
  "$drain_rtl" > "$work/payload_planted.sv"
[ "$(diff "$drain_rtl" "$work/payload_planted.sv" | grep -c '^[<>]')" = 2 ] \
  || fail "patch of payload_planted.sv is not one line"

# Media queue: the port's beat enters as port_beat, and the gate copy takes
# idle_beat in its place while command_valid is low
for copy in gold gate; do
  awk -v copy="$copy" '
    /^  input  logic \[BEAT_BITS-1:0\]   command_beat,$/ {
      print "  input  logic [BEAT_BITS-1:0]   port_beat,"
      print "  input  logic [BEAT_BITS-1:0]   idle_beat,"
      ports++
      next
    }
    /^\);$/ && !body {
      print
      print ""
      print "  logic [BEAT_BITS-1:0] command_beat;"
      if (copy == "gate") {
        print "  assign command_beat = command_valid ? port_beat : idle_beat;"
      } else {
        print "  assign command_beat = port_beat;"
      }
      body++
      next
    }
    /^module media_queue$/ {
      print "module queue_" copy
      next
    }
    { print }
    END { if (ports != 1 || body != 1) exit 1 }
  ' "$queue_rtl" > "$work/queue_$copy.sv" || fail "patch of queue_$copy.sv did not find the command_beat port"
done

# SRAMs and the clock gate are cut out, and their outputs are free
cat > "$work/boxes.v" << EOF
module sram_1rw_256x128 (input clk, input enable, input write_enable, input [7:0] address,
                         input [127:0] write_data, output [127:0] read_data);
endmodule
module clock_gate (input clk, input enable, input test_enable, output gated_clk);
endmodule
EOF

# ============================================================================
# Runs and their results
# ============================================================================

# Runs a script and checks its SAT results, in order, against the expected
# list (proved or refuted). Every result line must be one of the two.
run_yosys() {
  local name=$1
  shift
  local expected_results=("$@")
  (cd "$work" && timeout $run_limit yosys -q -l "$name.log" -s "$name.ys" > /dev/null 2>&1)
  local status=$?
  [ $status -eq 124 ] && fail "$name timed out after $run_limit s"
  [ $status -eq 0 ] || fail "$name ended with exit $status (see $work/$name.log)"

  grep -q 'Interrupted SAT solver: TIMEOUT!' "$work/$name.log" && fail "$name: a SAT check timed out after $sat_limit s"
  local runs
  runs=$(grep -c '^[0-9.]* Executing SAT pass' "$work/$name.log")
  [ "$runs" = ${#expected_results[@]} ] \
    || fail "$name ran $runs SAT checks, not ${#expected_results[@]} (see $work/$name.log)"
  mapfile -t results < <(sed -n 's/^SAT proof finished - \(.*\)$/\1/p' "$work/$name.log")
  [ ${#results[@]} = ${#expected_results[@]} ] \
    || fail "$name gave ${#results[@]} SAT results, not ${#expected_results[@]} (see $work/$name.log)"
  local index
  for index in "${!results[@]}"; do
    case "${expected_results[$index]}:${results[$index]}" in
      "proved:no model found: SUCCESS!") ;;
      "refuted:model found: FAIL!") ;;
      *) fail "$name check $((index + 1)) expected ${expected_results[$index]}, got '${results[$index]}'" ;;
    esac
  done
}

# ============================================================================
# Elaboration
# ============================================================================

# Assertions are left out, as the sign-off mutants check reads the RTL
for variant in original held_at_1 held_at_0; do
  cat > "$work/read_$variant.ys" << EOF
read_slang -j 1 --top request_splitter --ignore-assertions package.sv $variant.sv
rename request_splitter $variant
select -assert-none t:\$check t:\$assert t:\$assume t:\$cover t:\$print
write_rtlil $variant.il
EOF
  (cd "$work" && timeout 60 yosys -q -l "read_$variant.log" -s "read_$variant.ys" > /dev/null 2>&1) \
    || fail "elaboration of $variant failed (see $work/read_$variant.log)"
done

for variant in held_at_1 held_at_0; do
  grep -q "g_command\\[$port\\]\\.g_mutant\\.t_beat" "$work/$variant.il" \
    || fail "$variant has no mutated instance at port $port"
done

# ============================================================================
# Step 1: splitter with every flip-flop cut
# ============================================================================

# Each flip-flop becomes a shared state input and a next-state output, and
# every internal signal that both designs name is compared too. The beat
# bits of port 1 span 287:144.
high=$(( (port + 1) * 144 - 1 ))
low=$(( port * 144 ))

for variant in held_at_1 held_at_0; do
  cat > "$work/splitter_$variant.ys" << EOF
read_rtlil original.il
read_rtlil $variant.il
memory_map
opt -keepdc
dffunmap
expose -shared -evert-dff original $variant
opt_clean
select -assert-none t:\$dff t:\$mem_v2
design -save cut

# outputs, next states and shared signals but the beats
delete -port original/w:command_beat $variant/w:command_beat
miter -equiv -flatten original $variant miter
hierarchy -top miter
opt -keepdc
sat -prove trigger 0 -timeout $sat_limit miter

# beats of the other ports
design -load cut
miter -equiv -flatten -make_outputs original $variant miter
hierarchy -top miter
opt -keepdc
sat -prove gold_command_beat[$((low - 1)):0] gate_command_beat[$((low - 1)):0] -prove gold_command_beat[575:$((high + 1))] gate_command_beat[575:$((high + 1))] -timeout $sat_limit miter

# beat of port 1 while its valid is high, drain busy or no drain command
sat -set in_drain_busy[$port] 1 -set gold_command_valid[$port] 1 -prove gold_command_beat[$high:$low] gate_command_beat[$high:$low] -timeout $sat_limit miter
sat -set in_drain_command_valid[$port] 0 -set gold_command_valid[$port] 1 -prove gold_command_beat[$high:$low] gate_command_beat[$high:$low] -timeout $sat_limit miter
EOF
done

run_yosys splitter_held_at_1 proved proved proved proved
run_yosys splitter_held_at_0 proved proved proved refuted

# ============================================================================
# Step 2: payload buffer and reset pipeline
# ============================================================================

# One step of sat -seq starts from a free state, which the first check shows
# by finding a busy slot.
cat > "$work/drain.ys" << EOF
read_verilog -sv -lib boxes.v
read_slang -j 1 --top payload_buffer --ignore-assertions package.sv payload_original.sv
rename payload_buffer payload_original
read_slang -j 1 --top payload_buffer --ignore-assertions package.sv payload_planted.sv
rename payload_buffer payload_planted
read_slang -j 1 --top clock_reset --ignore-assertions package.sv clock_reset.sv
delete payload_original/t:sram_1rw_256x128 payload_planted/t:sram_1rw_256x128 clock_reset/t:clock_gate
select -assert-none t:sram_1rw_256x128 t:clock_gate t:\$dlatch t:\$check t:\$assert t:\$assume
memory_map
opt -keepdc
sat -seq 1 -prove drain_busy[$port] 0 -timeout $sat_limit payload_original
sat -seq 1 -set command_valid[$port] 1 -prove drain_busy[$port] 1 -timeout $sat_limit payload_original
sat -seq 1 -set command_valid[$port] 1 -prove drain_busy[$port] 1 -timeout $sat_limit payload_planted
sat -seq 1 -set core_reset 1 -prove core_port_reset 1 -timeout $sat_limit clock_reset
EOF

run_yosys drain refuted proved refuted proved

# ============================================================================
# Step 3: media queue with the head register apart
# ============================================================================

# Only flip-flops are cut (-dff), since command_beat and the head's input
# differ by design. The gate copy's head state is its own input, and either
# copy carries the other's as an unused port, so that the ports match.
cat > "$work/queue.ys" << EOF
read_slang -j 1 --top queue_gold --ignore-assertions package.sv queue_gold.sv
read_slang -j 1 --top queue_gate --ignore-assertions package.sv queue_gate.sv
rename queue_gold gold
rename queue_gate gate
memory_map
opt -keepdc
dffunmap
expose -shared -dff -evert-dff gold gate
opt_clean
select -assert-none t:\$dff t:\$mem_v2
cd gate
rename media_data.q gate_media_data.q
cd ..
add -input gate_media_data.q 144 gold
add -input media_data.q 144 gate
design -save cut

# outputs and next states but the head, for any two head values
delete -port gold/w:media_data gold/w:media_data.d gate/w:media_data gate/w:media_data.d
miter -equiv -flatten gold gate miter
hierarchy -top miter
opt -keepdc
sat -prove trigger 0 -timeout $sat_limit miter

# next head while the next media_valid is high, from an invalid or equal head,
# with core_reset low or core_port_reset high
design -load cut
miter -equiv -flatten -make_outputs gold gate miter
hierarchy -top miter
opt -keepdc
sat -set in_core_reset 0 -set in_media_valid.q 0 -set gold_media_valid.d 1 -prove gold_media_data.d gate_media_data.d -timeout $sat_limit miter
sat -set in_core_reset 0 -set in_media_valid.q 1 -set in_media_data.q in_gate_media_data.q -set gold_media_valid.d 1 -prove gold_media_data.d gate_media_data.d -prove gold_media_data gate_media_data -timeout $sat_limit miter
sat -set in_core_port_reset 1 -set in_media_valid.q 0 -set gold_media_valid.d 1 -prove gold_media_data.d gate_media_data.d -timeout $sat_limit miter
sat -set in_core_port_reset 1 -set in_media_valid.q 1 -set in_media_data.q in_gate_media_data.q -set gold_media_valid.d 1 -prove gold_media_data.d gate_media_data.d -prove gold_media_data gate_media_data -timeout $sat_limit miter

# next head in every cycle, which a core reset breaks
sat -set in_core_port_reset 1 -set in_media_data.q in_gate_media_data.q -prove gold_media_data.d gate_media_data.d -show in_core_reset,in_command_valid,gold_media_valid.d -timeout $sat_limit miter
EOF

run_yosys queue proved proved proved proved proved refuted

# The counterexample must be a core reset with no command and no valid beat
show=$(awk '/^SAT proof finished - model found: FAIL!$/ { found = 1 }
            found && $1 ~ /^\\(in_core_reset|in_command_valid|gold_media_valid\.d)$/ { printf "%s=%s ", substr($1, 2), $2 }' \
       "$work/queue.log")
[ "$show" = "gold_media_valid.d=0 in_command_valid=0 in_core_reset=1 " ] \
  || fail "the every-cycle head check failed on another case: '$show'"

# ============================================================================
# Verdict
# ============================================================================

elapsed=$(( $(date +%s) - start ))
echo "PASS $package:$package_line held at 1 in $rtl:$line at port $port: equivalent at the block's ports" \
  "while media${port}_valid is high (splitter: outputs, next states and port $port's beat while command_valid[$port]" \
  "equal with every flip-flop cut; payload buffer: command_valid[$port] implies drain_busy[$port]; media queue: next" \
  "state equal and head equal while media_valid), $elapsed s"
echo "NOT EQUIVALENT in every cycle: a core reset loads the head from command_beat with command_valid low," \
  "so media${port}_data differs while media${port}_valid is low after a core reset"
echo "REFUTED planted faults: the same bit held at 0 (port $port's beat differs with no drain command)," \
  "and a drain command without its slot (command_valid[$port] without drain_busy[$port])"
