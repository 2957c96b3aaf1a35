#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_case.sh   Delayed-net case under Icarus 12 and 13
# ----------------------------------------------------------------------
set -uo pipefail

# ICARUS13 and ICARUS12 name the folders that hold iverilog and vvp
here="$(cd "$(dirname "$0")" && pwd)"
case_file="${1:-$here/setuphold_delayed.sv}"
icarus13="${ICARUS13:-$(dirname "$(command -v iverilog || echo /missing/iverilog)")}"
icarus12="${ICARUS12:-/usr/bin}"
work="$(mktemp -d)"
trap 'rm -rf "$work"' EXIT

run() {
    if ! "$1/iverilog" -g2012 -o "$work/case.vvp" "$case_file" 2>"$work/build.log"; then
        tail -n 5 "$work/build.log"
        return 1
    fi
    "$1/vvp" -n "$work/case.vvp"
}

# Icarus 13, judged
version="$("$icarus13/iverilog" -V 2>/dev/null | head -n 1)"
major="$(sed -n 's/^Icarus Verilog version \([0-9]*\).*/\1/p' <<<"$version")"
if [ -z "$major" ] || [ "$major" -lt 13 ]; then
    echo "FAIL: $icarus13/iverilog is '${version:-missing}', Icarus Verilog 13 or newer is needed"
    exit 1
fi
output13="$(run "$icarus13")"
echo "$version: $(grep -E '^GCLK' <<<"$output13" || tail -n 3 <<<"$output13")"

# Icarus 12, shown only
if [ -x "$icarus12/iverilog" ] && "$icarus12/iverilog" -V 2>/dev/null | grep -q "version 12\."; then
    output12="$(run "$icarus12")"
    echo "Icarus Verilog 12 (known fault, not judged): $(grep -E '^GCLK' <<<"$output12" || tail -n 3 <<<"$output12")"
else
    echo "Icarus Verilog 12 not found in $icarus12, not run"
fi

if grep -qx "CASE PASS" <<<"$output13"; then
    echo "PASS"
else
    echo "FAIL: Icarus 13 gives the wrong result"
    exit 1
fi
