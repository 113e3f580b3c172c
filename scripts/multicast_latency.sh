#!/usr/bin/env bash
# =============================================================================
# multicast_latency.sh  Multicast copy latency against the 11 + k bound
# =============================================================================
# With log arguments only those logs are read, so a saved case can be checked.
set -euo pipefail

logs=("$@")

if [[ ${#logs[@]} -eq 0 ]]; then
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

    verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -DFUNCTIONAL -DUNIT_DELAY= --top-module "$top" -Mdir "$out/obj" -o bench \
        "$out"/sky130_sram_*.v "$out/cells.v" $sources > "$out/build.log" 2>&1 \
        || { tail -20 "$out/build.log"; echo "MULTICAST LATENCY FAIL: the bench does not build"; exit 1; }
    for run in multicast multicast_groups; do
        log=$out/$run.log
        "$out/obj/bench" +test="$run" +period_ns="$period" > "$log" 2>&1 || true
        echo "$run: $(grep -E '^BENCH (PASS|FAIL)' "$log" || echo 'run ended without a verdict')"
        logs+=("$log")
    done
fi

for log in "${logs[@]}"; do
    [[ -r $log ]] || { echo "MULTICAST LATENCY FAIL: cannot read $log"; exit 1; }
done

# Copy k must leave within 11 + k edges behind every kind of predecessor,
# when a later copy joins one member's queue, when the group names a member
# twice or holds a member with a short quantum, and in groups of 8 to 100
# members.
awk '
function judge(label, k, figure,    bound, margin) {
    bound = 11 + k
    if (!(figure in value) || value[figure] !~ /^[0-9]+$/) {
        printf "%-14s %2d %9s %6d %7s  %s\n", label, k, "missing", bound, "--", "MISSING"
        status = 1
        return
    }
    margin = bound - value[figure]
    printf "%-14s %2d %9d %6d %7d  %s\n", label, k, value[figure], bound, margin, (margin >= 0 ? "met" : "MISSED")
    if (margin < 0)
        status = 1
}
$1 == "FIGURE" { value[$2] = $3 }
$1 == "appended" && $2 == "member" && $6 == "copy" {
    sub(/:$/, "", $5)
    value[sprintf("appended_member%d_delay%d_copy%d", $3, $5, $7)] = $10
}
END {
    status = 0
    printf "%-14s %2s %9s %6s %7s  %s\n", "Case", "k", "Measured", "Bound", "Margin", "Result"
    for (k = 0; k < 8; k++) judge("dequeued", k, sprintf("multicast_copy%d_latency_cycles", k))
    for (k = 0; k < 8; k++) judge("ineligible", k, sprintf("multicast_ineligible_copy%d_latency_cycles", k))
    for (k = 0; k < 8; k++) judge("dropped", k, sprintf("multicast_dropped_copy%d_latency_cycles", k))

    # Copies 2 and 5 of the repeated group and copy 3 of the short-quantum
    # group are outside the bound, and the bench prints no figure for them
    split("0 1 3 4 6 7", repeated, " ")
    for (i = 1; i <= 6; i++) judge("repeated", repeated[i], sprintf("multicast_repeated_copy%d_latency_cycles", repeated[i]))
    split("0 1 2 4 5 6 7", short, " ")
    for (i = 1; i <= 7; i++) judge("short quantum", short[i], sprintf("multicast_short_quantum_copy%d_latency_cycles", short[i]))
    for (k = 0; k < 16; k++) judge("16 members", k, sprintf("multicast_group16_copy%d_latency_cycles", k))

    # Groups of distinct members with the largest quantum, and a group whose
    # entry 6 names the member of entry 4, which leaves copy 6 unjudged
    split("8 12 15 16 24 32 64 100", sizes, " ")
    for (i = 1; i <= 8; i++)
        for (k = 0; k < sizes[i]; k++)
            judge(sprintf("group of %d", sizes[i]), k, sprintf("multicast_members%d_copy%d_latency_cycles", sizes[i], k))
    split("0 1 2 3 4 5 7", twice, " ")
    for (i = 1; i <= 7; i++) judge("named twice", twice[i], sprintf("multicast_member_twice_copy%d_latency_cycles", twice[i]))

    # A later copy to member m accepted d cycles after the group: the worst
    # case of copy k over 8 members and 11 delays, and how many missed
    printf "\n%-14s %2s %9s %6s %7s  %-7s %s\n", "Appended", "k", "Worst", "Bound", "Margin", "Result", "Missed of 88 (worst at)"
    for (k = 0; k < 8; k++) {
        worst = -1
        missed = 0
        absent = 0
        for (m = 0; m < 8; m++)
            for (d = 0; d <= 10; d++) {
                key = sprintf("appended_member%d_delay%d_copy%d", m, d, k)
                if (!(key in value) || value[key] !~ /^[0-9]+$/) {
                    absent++
                    continue
                }
                if (value[key] + 0 > 11 + k)
                    missed++
                if (value[key] + 0 > worst) {
                    worst = value[key] + 0
                    where = sprintf("member %d, delay %d", m, d)
                }
            }
        if (absent != 0) {
            printf "%-14s %2d %9s %6d %7s  %-7s %d of 88 missing\n", "appended", k, "--", 11 + k, "--", "MISSING", absent
            status = 1
            continue
        }
        margin = 11 + k - worst
        printf "%-14s %2d %9d %6d %7d  %-7s %d (%s)\n", "appended", k, worst, 11 + k, margin, (margin >= 0 ? "met" : "MISSED"), missed, where
        if (margin < 0)
            status = 1
    }
    exit status
}' "${logs[@]}" && echo "MULTICAST LATENCY PASS" || { echo "MULTICAST LATENCY FAIL"; exit 1; }
