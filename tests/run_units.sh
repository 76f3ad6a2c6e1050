#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_units.sh : build and run the unit tests in Verilator
# ----------------------------------------------------------------------------

set -euo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)"
cd "$root"

build="${UNIT_BUILD:-build/units}"
decoder="${UFT_ECC_DECODE:-rtl/uft_ecc_decode.sv}"

# vectors must match the model
fresh="$(mktemp -d)"
trap 'rm -rf "$fresh"' EXIT
python3 model/gen_vectors.py --out "$fresh" > /dev/null
for file in hash_vectors.hex ecc_vectors.hex; do
  if ! cmp -s "$fresh/$file" "tests/cases/$file"; then
    echo "UNIT FAIL tests/cases/$file is stale, rerun model/gen_vectors.py"
    exit 1
  fi
done

# decoder
if [[ ! -f "$decoder" ]]; then
  echo "UNIT FAIL $decoder does not exist"
  exit 1
fi

mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal --top-module uft_ecc_decode_tb \
  --Mdir "$build/ecc_decode" -o uft_ecc_decode_tb \
  rtl/uft_pkg.sv "$decoder" tests/uft_ecc_decode_tb.sv > "$build/ecc_decode.build.log" 2>&1 \
  || { tail -20 "$build/ecc_decode.build.log"; echo "UNIT FAIL uft_ecc_decode does not build"; exit 1; }

"$build/ecc_decode/uft_ecc_decode_tb" | tee "$build/ecc_decode.log"
grep -q "^UNIT PASS uft_ecc_decode" "$build/ecc_decode.log"
