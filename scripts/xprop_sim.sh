#!/bin/sh
# Four-state simulation: no control output of culcairn_scu is unknown after both resets
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=${XPROP_WORK:-$root/build/own/xprop}

fail() {
  echo "xprop: FAIL ($1)"
  exit 1
}

command -v iverilog >/dev/null 2>&1 || fail "iverilog not found"
command -v vvp >/dev/null 2>&1 || fail "vvp not found"

# RTL, or a copy changed by the patch given as the only argument
rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"
rtl=$root/rtl
if [ $# -gt 0 ]; then
  [ -f "$1" ] || fail "missing patch $1"
  cp -r "$root/rtl" "$work/rtl"
  patch -s -d "$work" -p1 < "$1" || fail "patch $1 does not apply"
  rtl=$work/rtl
fi
[ -f "$rtl/scu_pkg.sv" ] || fail "missing $rtl/scu_pkg.sv"

# Icarus reports each always_comb that it makes sensitive to a whole vector; those notes are dropped
sources="$rtl/scu_pkg.sv $(ls "$rtl"/*.sv | grep -v '/scu_pkg\.sv$') $(ls "$root"/sim/*.sv) $root/tests/own/xprop/xprop_tb.sv"
iverilog -g2012 -o "$work/xprop.vvp" -s xprop_tb $sources > "$work/compile.log" 2>&1 \
  || { grep -v 'sorry: constant selects' "$work/compile.log" | head -20; fail "compile"; }

vvp -n "$work/xprop.vvp" > "$work/sim.log" 2>&1 || { tail -20 "$work/sim.log"; fail "simulation"; }
grep '^XPROP' "$work/sim.log"
grep -q '^XPROP PASS' "$work/sim.log" || fail "see $work/sim.log"
echo "xprop: PASS"
