#!/usr/bin/env bash
# ============================================================================
# mutant_equivalence.sh : proof of the surviving stage T mutant
# ============================================================================
set -uo pipefail

rtl=rtl/request_splitter.sv
package=rtl/request_decoder_pkg.sv
line=437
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

# Mutant 27 of the sign-off mutants check: bit 0 of the $sub cell
# 2'(port) - write_pointer, in the instance of line 437 at port 3 and other 2
# (the one that feeds write_ahead[3][2]). Both values of the bit are tried.
port=3
other=2
expected="assign write_ahead[port][other] = (2'(other) - write_pointer) < (2'(port) - write_pointer);"

# Per-step limits in seconds
equiv_limit=120
cut_limit=40
bmc_limit=90
bmc_depth=6

start=$(date +%s)

# ============================================================================
# Tools and inputs
# ============================================================================

command -v yosys > /dev/null || fail "yosys not found"
command -v timeout > /dev/null || fail "timeout not found"
yosys -q -p 'help read_slang' > /dev/null 2>&1 || fail "yosys has no built-in read_slang"
[ -f "$rtl" ] || fail "missing RTL file $rtl"
[ -f "$package" ] || fail "missing package file $package"
[[ $line =~ ^[0-9]+$ ]] || fail "line number '$line' is not a number"

mkdir -p "$work" || fail "cannot create $work"
rm -f "$work"/*.sv "$work"/*.il "$work"/*.ys "$work"/*.log
cp "$package" "$work/package.sv"
cp "$rtl" "$work/original.sv"

# ============================================================================
# Variants by a patch of one line
# ============================================================================

found=$(sed -n "${line}p" "$rtl" | sed 's/^ *//')
[ "$found" = "$expected" ] || fail "line $line of $rtl is not the write_ahead compare: '$found'"

# The original line stays in the else branch, so every other instance is
# elaborated from the same text as in the original.
for bit in 1 0; do
  awk -v target="$line" -v port="$port" -v other="$other" -v bit="$bit" '
    NR == target {
      indent = $0
      sub(/[^ ].*$/, "", indent)
      print indent "if (port == " port " && other == " other ") begin : g_mutant"
      print indent "  logic [1:0] port_distance;"
      print indent "  assign port_distance = 2'"'"'(port) - write_pointer;"
      print indent "  assign write_ahead[port][other] = (2'"'"'(other) - write_pointer) < {port_distance[1], 1'"'"'b" bit "};"
      print indent "end else begin : g_plain"
      print "  " $0
      print indent "end"
      next
    }
    { print }
  ' "$rtl" > "$work/held_at_$bit.sv"

  hunks=$(diff "$rtl" "$work/held_at_$bit.sv" | grep -c '^[0-9]')
  header=$(diff "$rtl" "$work/held_at_$bit.sv" | head -1)
  [ "$hunks" = 1 ] && [ "$header" = "${line}c${line},$((line + 6))" ] \
    || fail "patch of held_at_$bit.sv touches more than line $line"
done

# ============================================================================
# Elaboration
# ============================================================================

# Assertions are left out, as the sign-off mutants check reads the RTL. With
# them, read_slang adds their $check cells, and a proof that lowers them
# checks the design's own assertions under free inputs.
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
  grep -q "g_push\\[$port\\]\\.g_ahead\\[$other\\]\\.g_mutant\\.port_distance" "$work/$variant.il" \
    || fail "$variant has no mutated instance at port $port, other $other"
done

# ============================================================================
# Equivalence by induction
# ============================================================================

write_equiv_script() {
  cat > "$work/equiv_$1.ys" << EOF
read_rtlil original.il
read_rtlil $1.il
rename $1 gate
memory_map
opt -keepdc
equiv_make original gate equiv
hierarchy -top equiv
equiv_struct
equiv_simple
equiv_induct -seq 1
equiv_status
EOF
}

write_equiv_script held_at_1
(cd "$work" && timeout $equiv_limit yosys -q -l equiv_held_at_1.log -s equiv_held_at_1.ys > /dev/null 2>&1)
status=$?
[ $status -eq 124 ] && fail "induction of held_at_1 timed out after $equiv_limit s"
[ $status -eq 0 ] || fail "induction of held_at_1 ended with exit $status (see $work/equiv_held_at_1.log)"

log=$work/equiv_held_at_1.log
cells=$(sed -n 's/^Found \([0-9]*\) \$equiv cells in equiv:$/\1/p' "$log" | tail -1)
unproven=$(sed -n 's/^  Of those cells [0-9]* are proven and \([0-9]*\) are unproven\.$/\1/p' "$log" | tail -1)
[ -n "$cells" ] && [ -n "$unproven" ] || fail "no equiv_status summary in $log"
[ "$unproven" = 0 ] && grep -q '^  Equivalence successfully proven!$' "$log" \
  || fail "held_at_1 leaves $unproven of $cells \$equiv cells unproven"

induct_cells=$(sed -n 's/^Found \([0-9]*\) unproven \$equiv cells in module equiv:$/\1/p' "$log" | tail -1)
[ -n "$induct_cells" ] || fail "no equiv_induct summary in $log"
if [ "$induct_cells" = 0 ]; then
  depth=0
else
  grep -q "^  Proof for induction step holds\. Entire workset of $induct_cells cells proven!$" "$log" \
    || fail "equiv_induct did not prove its workset of $induct_cells cells"
  depth=$(sed -n 's/^  Proving induction step \([0-9]*\)\..*/\1/p' "$log" | tail -1)
  [ -n "$depth" ] || fail "no induction step in $log"
fi

# ============================================================================
# Equivalence with every flip-flop cut
# ============================================================================

# Each flip-flop becomes an input (its state) and an output (its next state),
# with the state shared by both designs. Equal outputs and next states for
# every state and input, from the same start, give sequential equivalence.
# The planted fault must fail the same check, so that it is seen to fail.
run_cut() {
  cat > "$work/cut_$1.ys" << EOF
read_rtlil original.il
read_rtlil $1.il
memory_map
opt -keepdc
dffunmap
expose -shared -evert-dff original $1
opt_clean
select -assert-none t:\$dff t:\$mem_v2
miter -equiv -flatten original $1 miter
hierarchy -top miter
opt -keepdc
sat -prove trigger 0 -timeout 30 miter
EOF
  (cd "$work" && timeout $cut_limit yosys -q -l "cut_$1.log" -s "cut_$1.ys" > /dev/null 2>&1)
  status=$?
  [ $status -eq 124 ] && fail "cut proof of $1 timed out after $cut_limit s"
  [ $status -eq 0 ] || fail "cut proof of $1 ended with exit $status (see $work/cut_$1.log)"
  cut_result=$(sed -n 's/^SAT proof finished - \(.*\)$/\1/p' "$work/cut_$1.log")
}

run_cut held_at_1
[ "$cut_result" = "no model found: SUCCESS!" ] || fail "cut proof of held_at_1 not proved: '$cut_result'"
run_cut held_at_0
[ "$cut_result" = "model found: FAIL!" ] || fail "cut proof of the planted fault held_at_0 not refuted: '$cut_result'"

# ============================================================================
# Planted fault, bit held at 0
# ============================================================================

write_equiv_script held_at_0
(cd "$work" && timeout $equiv_limit yosys -q -l equiv_held_at_0.log -s equiv_held_at_0.ys > /dev/null 2>&1)
status=$?
[ $status -eq 124 ] && fail "induction of held_at_0 timed out after $equiv_limit s"
[ $status -eq 0 ] || fail "induction of held_at_0 ended with exit $status (see $work/equiv_held_at_0.log)"
log=$work/equiv_held_at_0.log
fault_unproven=$(sed -n 's/^  Of those cells [0-9]* are proven and \([0-9]*\) are unproven\.$/\1/p' "$log" | tail -1)
[ -n "$fault_unproven" ] || fail "no equiv_status summary in $log"
[ "$fault_unproven" -gt 0 ] || fail "the planted fault held_at_0 was proved equivalent"
grep -Eq '^  Proof for (induction step|base case) failed' "$log" || fail "no failed induction step in $log"
fault_signal=$(sed -n 's/^  Unproven \$equiv [^ ]*: \\\([^ ]*\)_gold \(\[[0-9]*\]\).*/\1\2/p' "$log" | head -1)
[ -n "$fault_signal" ] || fail "no unproven signal named in $log"

# A trace from the zero state in which an output differs
cat > "$work/bmc_held_at_0.ys" << EOF
read_rtlil original.il
read_rtlil held_at_0.il
memory_map
opt -keepdc
miter -equiv -flatten original held_at_0 miter
hierarchy -top miter
opt -keepdc
sat -prove trigger 0 -set-init-zero -seq $bmc_depth -show trigger -timeout 80 miter
EOF
(cd "$work" && timeout $bmc_limit yosys -q -l bmc_held_at_0.log -s bmc_held_at_0.ys > /dev/null 2>&1)
status=$?
[ $status -eq 124 ] && fail "search for a trace of held_at_0 timed out after $bmc_limit s"
[ $status -eq 0 ] || fail "search for a trace of held_at_0 ended with exit $status (see $work/bmc_held_at_0.log)"
log=$work/bmc_held_at_0.log
grep -q '^SAT proof finished - model found: FAIL!$' "$log" \
  || fail "no trace of the planted fault held_at_0 within $bmc_depth cycles"
cycle=$(awk '$2 == "\\trigger" && $3 == "1" { print $1; exit }' "$log")
[ -n "$cycle" ] || fail "the trace of held_at_0 shows no differing output in $log"

# ============================================================================
# Verdict
# ============================================================================

elapsed=$(( $(date +%s) - start ))
echo "PASS $rtl:$line bit 0 of 2'(port) - write_pointer at port $port, other $other:" \
  "held at 1 equivalent ($cells of $cells \$equiv cells, induction depth $depth over $induct_cells cells;" \
  "next state and outputs equal with every flip-flop cut), held at 0 refuted ($fault_unproven \$equiv cells" \
  "unproven, first $fault_signal; the cut check fails; outputs differ in cycle $cycle of $bmc_depth from the zero state), $elapsed s"
