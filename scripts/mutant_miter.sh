#!/usr/bin/env bash
# Miter proof of one hand-built mutant against its module, from a start of zeros (abc pdr)
# usage: mutant_miter.sh NAME RTL PATCH WRAPPER TOP proved|refuted [PARAMETER=VALUE ...]
set -u
name=$1
rtl=$2
patch_file=$3
wrapper=$4
top=$5
expect=$6
shift 6
out=${PROOF_OUT:-build/proofs}/$name
limit=${PROOF_SECONDS:-600}
rm -rf "$out"
mkdir -p "$out"
# patch will not write through the link that build/ may be
out=$(cd "$out" && pwd -P)

verdict() {
  echo "$name: $1 ($2)"
  [ "$1" = PASS ]
  exit $?
}

# mutant copy under its own module name
module=${top%_miter}
patch -s --fuzz=0 -o "$out/patched.sv" "$rtl" "$patch_file" > "$out/patch.log" 2>&1 \
  || verdict FAIL "$patch_file does not apply to $rtl"
sed "s/^module $module\b/module ${module}_mutant/" "$out/patched.sv" > "$out/mutant.sv"
grep -q "^module ${module}_mutant\b" "$out/mutant.sv" || verdict FAIL "no module $module in $rtl"

# One AIGER model whose only output is the miter's fail. Every flop starts at zero before the
# first optimization, which would otherwise fold a flop that holds its own undefined value.
parameters=()
for setting in "$@"; do
  parameters+=(-G "$setting")
done
yosys -q -l "$out/yosys.log" -p "
  read_slang rtl/dsc_pkg.sv $rtl $out/mutant.sv $wrapper --top $top ${parameters[*]}
  hierarchy -check -top $top
  proc
  flatten
  setundef -zero -undriven
  setundef -zero -init
  opt -fast
  memory_map
  opt -fast
  techmap
  async2sync
  dffunmap
  aigmap
  opt_clean
  setundef -zero
  write_aiger -zinit $out/miter.aig
" > /dev/null 2>&1 || verdict FAIL "yosys could not build the miter, see $out/yosys.log"

# Property proved: no input sequence makes fail 1. An asserted output is a counterexample.
timeout $((limit + 60)) yosys-abc -c "read_aiger $out/miter.aig; print_stats; pdr -T $limit" > "$out/pdr.log" 2>&1
stats=$(grep -m1 "i/o" "$out/pdr.log" | sed 's/\x1b\[[0-9;]*m//g; s/.*: *//; s/  */ /g')
if grep -q "^Property proved" "$out/pdr.log"; then
  result=proved
elif grep -q "was asserted in frame" "$out/pdr.log"; then
  result=refuted
else
  verdict FAIL "pdr decided nothing within $limit s, see $out/pdr.log"
fi
seconds=$(grep -m1 -E "^Property proved|was asserted in frame" "$out/pdr.log" | grep -o "Time = *[0-9.]*" | grep -o "[0-9.]*$")
frame=$(grep -m1 -o "asserted in frame [0-9]*" "$out/pdr.log" | grep -o "[0-9]*$")
detail="pdr ${result}${frame:+ at frame $frame} in $seconds s, $stats"
if [ "$result" = "$expect" ]; then
  verdict PASS "$detail"
fi
verdict FAIL "$detail, expected $expect"
