#!/usr/bin/env bash
# =============================================================================
# multicast_latency.sh  Multicast copy latency against the 11 + k bound
# =============================================================================
# With a log argument only that log is read, so a saved case can be checked.
set -euo pipefail

log=${1:-}

if [[ -z $log ]]; then
    out=${OUT:-build/multicast_latency}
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
        || { echo "MULTICAST LATENCY FAIL: no clock-gate model in the kit"; exit 1; }

    # Sources and clock period from design.json
    read -r top period sources < <(python3 -c '
import json
d = json.load(open("design.json"))
b = d["bench"]
print(b["top"], d["clocks"][0]["period_ns"], " ".join(d["files"] + b["files"]))')

    verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -DFUNCTIONAL -DUNIT_DELAY= --top-module "$top" -Mdir "$out/obj" -o bench \
        "$out"/sky130_sram_*.v "$out/cells.v" $sources > "$out/build.log" 2>&1 \
        || { tail -20 "$out/build.log"; echo "MULTICAST LATENCY FAIL: the bench does not build"; exit 1; }
    log=$out/multicast.log
    "$out/obj/bench" +test=multicast +period_ns="$period" > "$log" 2>&1 || true
    grep -E '^BENCH (PASS|FAIL)' "$log" || echo "run ended without a verdict"
fi

[[ -r $log ]] || { echo "MULTICAST LATENCY FAIL: cannot read $log"; exit 1; }

# Copy k must leave within 11 + k edges behind every kind of predecessor,
# and when a later copy joins its queue.
awk '
BEGIN {
    split("dequeued ineligible dropped appended", kinds, " ")
    name["dequeued"] = "multicast_copy%d_latency_cycles"
    name["ineligible"] = "multicast_ineligible_copy%d_latency_cycles"
    name["dropped"] = "multicast_dropped_copy%d_latency_cycles"
    name["appended"] = "multicast_appended_copy%d_latency_cycles"
}
$1 == "FIGURE" { value[$2] = $3 }
END {
    status = 0
    printf "%-12s %2s %9s %6s %7s  %s\n", "Predecessors", "k", "Measured", "Bound", "Margin", "Result"
    for (i = 1; i <= 4; i++) {
        kind = kinds[i]
        for (k = 0; k < 8; k++) {
            figure = sprintf(name[kind], k)
            bound = 11 + k
            if (!(figure in value) || value[figure] !~ /^[0-9]+$/) {
                printf "%-12s %2d %9s %6d %7s  %s\n", kind, k, "missing", bound, "--", "MISSING"
                status = 1
                continue
            }
            margin = bound - value[figure]
            result = margin >= 0 ? "met" : "MISSED"
            printf "%-12s %2d %9d %6d %7d  %s\n", kind, k, value[figure], bound, margin, result
            if (margin < 0)
                status = 1
        }
    }
    exit status
}' "$log" && echo "MULTICAST LATENCY PASS" || { echo "MULTICAST LATENCY FAIL"; exit 1; }
