#!/bin/sh
# Every copy of the M31 adders in the RTL against the sum modulo p, for all pairs of 31-bit inputs;
# then the same proof on a copy of the RTL with no_pair_case.patch applied, which must fail at (p, p)
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/formal/reduction
work=${FORMAL_WORK:-$root/build/formal/reduction}

fail() {
  echo "reduction: FAIL ($1)"
  exit 1
}

for tool in python3 yosys patch; do
  command -v $tool >/dev/null 2>&1 || fail "$tool not found"
done
rm -rf "$work"
mkdir -p "$work/bad" || fail "cannot make $work"

# prove RTL_DIR NAME: 0 if no input pair makes any copy wrong, 1 if yosys found one, else stops
prove() {
  python3 "$here/extract.py" "$1" "$work/$2.sv" > "$work/$2.extract.log" 2>&1 || fail "extract.py on $1, see $work/$2.extract.log"
  yosys -p "read_slang $work/$2.sv --top reduction_check; hierarchy -top reduction_check; proc; flatten; opt -fast;
            sat -prove wrong 0 -show-inputs -show-outputs" > "$work/$2.log" 2>&1 || true
  if grep -q 'SAT proof finished - no model found: SUCCESS!' "$work/$2.log"; then
    return 0
  fi
  grep -q 'SAT proof finished - model found: FAIL!' "$work/$2.log" && return 1
  fail "no proof result for $2, see $work/$2.log"
}

# the pair (p, p): canonical_add leaves p, reduce_pair gives 0, which shows that the check reads the copies
prove "$root/rtl" rtl || fail "a copy of canonical_add or reduce_pair in rtl/ is wrong, see $work/rtl.log"
yosys -p "read_slang $work/rtl.sv --top reduction_check; hierarchy -top reduction_check; proc; flatten; opt -fast;
          sat -set left 31'h7fffffff -set right 31'h7fffffff -prove result_0 31'h7fffffff -prove result_1 0" \
  > "$work/pair.log" 2>&1 || true
grep -q 'SAT proof finished - no model found: SUCCESS!' "$work/pair.log" || fail "canonical_add(p, p) is not p or reduce_pair(p, p) is not 0, see $work/pair.log"
echo "reduction: 6 copies of canonical_add and reduce_pair in rtl/ equal the sum modulo p for all 2^62 input pairs (canonical_add except at (p, p), where it gives p and reduce_pair 0)"

# the same check on a copy of the RTL whose lane reduce_pair has no case for (p, p)
mkdir -p "$work/bad/rtl"
cp "$root"/rtl/*.sv "$work/bad/rtl/"
patch -s -d "$work/bad" -p1 < "$here/no_pair_case.patch" || fail "no_pair_case.patch does not apply"
if prove "$work/bad/rtl" bad; then
  fail "the check passed on the RTL with no_pair_case.patch"
fi
grep -Eq '^ +\\wrong +2 +2 +000010$' "$work/bad.log" || fail "the patched RTL failed, but not only in the lane's reduce_pair, see $work/bad.log"
echo "reduction: the lane's reduce_pair without its (p, p) case fails the check, as it must"
echo "reduction: PASS"
