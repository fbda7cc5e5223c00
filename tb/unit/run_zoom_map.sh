#!/usr/bin/env bash
# Unit bench of the zoom and map: writes the cases, builds both FFT lengths and runs every case
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${OUT:-build/zoom}
rom=${PHASOR_ROM:-rtl/ddm_phasor_rom.sv}
gate_model=${CLOCK_GATE_MODEL:?set CLOCK_GATE_MODEL to a simulation model of sg13g2_slgcp_1}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

python3 tb/unit/zoom_map_ref.py --out "$out/cases" "$@"

for points in 256 128; do
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL --top-module ddm_zoom_map_tb -GFFT_POINTS=$points \
    --Mdir "$out/obj_$points" -o ddm_zoom_map_tb \
    "$gate_model" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    rtl/ddm_fft_pkg.sv rtl/ddm_clock_gate.sv rtl/ddm_sram_1p_512x64.sv "$rom" \
    rtl/ddm_zoom_mac.sv rtl/ddm_zoom.sv rtl/ddm_map.sv tb/unit/ddm_zoom_map_tb.sv \
    > "$out/build_$points.log" 2>&1 || { tail -30 "$out/build_$points.log"; exit 1; }
done

status=0
for folder in "$out"/cases/*/; do
  name=$(basename "$folder")
  points=$(sed -n 8p "$folder/params.hex")
  points=$((16#$points))
  log="$out/run_$name.log"
  "$out/obj_$points/ddm_zoom_map_tb" +case="$folder" > "$log" 2>&1 || true
  result=$(grep -E "^BENCH" "$log" | tail -1 || true)
  printf '%-10s %s\n' "$name" "$result"
  [[ $result == "BENCH PASS" ]] || status=1
done
exit $status
