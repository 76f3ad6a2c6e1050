#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_units.sh : build and run the unit tests in Verilator
# ----------------------------------------------------------------------------

set -euo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)"
cd "$root"

build="${UNIT_BUILD:-build/units}"
decoder="${UFT_ECC_DECODE:-rtl/uft_ecc_decode.sv}"
rtl="${UNIT_RTL:-rtl}"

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

# clock gate cell, modelled from the kit's Liberty
liberty="$(ls "${FLOW_HOME:-/opt/orfs/flow}"/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_2*.lib* 2>/dev/null | head -n 1 || true)"
if [[ -z "$liberty" ]]; then
  echo "UNIT FAIL no sequential Liberty of the kit for the clock gate model"
  exit 1
fi
python3 scripts/cell_models.py --liberty "$liberty" --cell ICGx1_ASAP7_75t_R \
  --output "$build/clock_gate.v" > /dev/null

# handshake ends and maintenance dispatch
units=(
  "uft_ahb_handshake:uft_sync.sv uft_clock_gate.sv uft_ahb.sv"
  "uft_command_handshake:uft_sync.sv uft_clock_gate.sv uft_command.sv"
  "uft_dispatch:uft_dispatch.sv"
  "uft_ahb_status:uft_sync.sv uft_clock_gate.sv uft_ahb.sv"
  "uft_status_reset:uft_sync.sv uft_clock_gate.sv uft_ahb.sv uft_command.sv"
  "uft_learn_reset:uft_reset_sync.sv uft_clock_gate.sv uft_hash.sv uft_learn.sv"
  "uft_group_sweep:uft_clock_gate.sv uft_sram_256x128.sv uft_ecc_encode.sv uft_ecc_decode.sv uft_bank_pair.sv uft_hit_select.sv uft_issue.sv uft_maint.sv uft_group.sv tb/macros/fakeram_256x128.sv"
)
for unit in "${units[@]}"; do
  name="${unit%%:*}"
  if [[ -n "${UNIT_ONLY:-}" && " $UNIT_ONLY " != *" $name "* ]]; then
    continue
  fi
  sources=("$rtl/uft_pkg.sv")
  for file in ${unit#*:}; do
    if [[ "$file" == */* ]]; then
      sources+=("$file")
    else
      sources+=("$rtl/$file")
    fi
  done
  verilator --binary --timing --assert -j 4 -Wno-fatal -Itests --top-module "${name}_tb" \
    --Mdir "$build/$name" -o "${name}_tb" \
    "${sources[@]}" "$build/clock_gate.v" "tests/${name}_tb.sv" > "$build/$name.build.log" 2>&1 \
    || { tail -20 "$build/$name.build.log"; echo "UNIT FAIL $name does not build"; exit 1; }
  "$build/$name/${name}_tb" > "$build/$name.log" 2>&1 || true
  grep -E "^(MISMATCH|UNIT|[a-z ]+:)" "$build/$name.log" | head -n 30
  grep -q "^UNIT PASS $name\$" "$build/$name.log" || { echo "UNIT FAIL $name"; exit 1; }
done
