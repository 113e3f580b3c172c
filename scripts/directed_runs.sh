#!/usr/bin/env bash
# =============================================================================
# directed_runs.sh  Directed bench runs beyond the sign-off list
# =============================================================================
# The sign-off bench takes twelve runs. Each further run named here is built
# and run the same way, and each must end with BENCH PASS.
set -euo pipefail

[[ $# -gt 0 ]] || { echo "DIRECTED FAIL: no run named"; exit 1; }
out=${OUT:-build/directed_runs}
mkdir -p "$out"

# Kit models: SRAMs quiet, the clock-gate cell and its latch primitive
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
    sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$sram/$macro.v" > "$out/$macro.v"
done
awk '/^primitive sky130_fd_sc_hd__udp_dlatch\$P /,/^endprimitive/' "$cells/primitives.v" > "$out/cells.v"
awk '/ifndef SKY130_FD_SC_HD__SDLCLKP_2_FUNCTIONAL_V/,/endif  \/\/ SKY130_FD_SC_HD__SDLCLKP_2_FUNCTIONAL_V/' \
    "$cells/sky130_fd_sc_hd.v" >> "$out/cells.v"
grep -q '^module sky130_fd_sc_hd__sdlclkp_2' "$out/cells.v" \
    || { echo "DIRECTED FAIL: no clock-gate model in the kit"; exit 1; }

# Sources and clock period from design.json
read -r top period sources < <(python3 -c '
import json
d = json.load(open("design.json"))
b = d["bench"]
print(b["top"], d["clocks"][0]["period_ns"], " ".join(d["files"] + b["files"]))')

verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DUNIT_DELAY= --top-module "$top" -Mdir "$out/obj" -o bench \
    "$out"/sky130_sram_*.v "$out/cells.v" $sources > "$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; echo "DIRECTED FAIL: the bench does not build"; exit 1; }

failed=0
for run in "$@"; do
    log=$out/$run.log
    "$out/obj/bench" +test="$run" +period_ns="$period" > "$log" 2>&1 || true
    if grep -q "^BENCH PASS" "$log"; then
        echo "DIRECTED PASS $run"
    else
        echo "DIRECTED FAIL $run: $(grep -m1 -E 'ERROR|Error|BENCH FAIL' "$log" || echo 'no verdict')"
        failed=1
    fi
done
exit $failed
