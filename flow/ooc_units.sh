#!/usr/bin/env bash
# Every unit out of context on seeds 1 and 2, a third above its clock:
# flow/ooc_units.sh [JOBS]
#
# Prints one table row per unit, clock and seed and fails when a unit misses
# its target or its run gives no figure.
set -uo pipefail
cd "$(dirname "$0")/.."
jobs=${1:-4}
out=build/ooc
mkdir -p "$out"
# top, constraint script (- for none), placer, clock targets
units=(
    "link_receive_path tb/unit/link_receiver/ooc_clocks.py static link_clock=167,core_clock=160"
    "block_quantizer - static core_clock=160"
    "bank_streams tb/unit/bank_controller/ooc_clocks.py static core_clock=160,sram_clock=133"
    "readback_engine - static core_clock=160"
    "ping_store - heap core_clock=160"
    "ping_sequencer - static core_clock=160"
    "lag_binning - static core_clock=160"
    "velocity_solver - static core_clock=160"
    "register_file - static core_clock=160"
    "packet_engine - static core_clock=160"
    "rgmii_receive - static rx_clock=167"
    "rgmii_transmit - static tx_clock=167"
    "flash_agent - static core_clock=160"
)

# The static placer never converged on ping_store alone, so it takes the
# heap placer. A unit with one clock is run at that clock's target.
run_one() {
    local top=$1 constraint=$2 placer=$3 targets=$4 seed=$5 frequency
    frequency=$(echo "$targets" | tr ',' '\n' | cut -d= -f2 | sort -n | tail -1)
    SEED=$seed PLACER=$placer flow/ooc.sh "$top" "$frequency" "$out/${top}_seed$seed" "$constraint" \
        $(find rtl -name '*.v' | sort) > "$out/${top}_seed$seed.out" 2>&1
    echo "$top $seed $?"
}
export -f run_one
export out

{
    for unit in "${units[@]}"; do
        for seed in 1 2; do echo "$unit $seed"; done
    done
} | xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' _ > "$out/runs.txt"

# MAC array in its floorplan
for seed in 1 2; do
    flow/ooc_mac_array.sh "$seed" > "$out/mac_array_seed$seed.out" 2>&1
    echo "mac_array $seed $?" >> "$out/runs.txt"
done

status=0
echo "| Unit | Clock | Target | Seed 1 | Seed 2 |"
echo "|---|---|---|---|---|"
for unit in "mac_array - static core_clock=160" "${units[@]}"; do
    read -r top constraint placer targets <<< "$unit"
    for target in $(echo "$targets" | tr ',' ' '); do
        clock=${target%=*}
        goal=${target#*=}
        row="| $top | $clock | $goal MHz"
        for seed in 1 2; do
            if [ "$top" = mac_array ]; then
                log=build/mac/ooc_mac_array_seed$seed/pnr.log
            else
                log=$out/${top}_seed$seed/pnr.log
            fi
            figure=$(grep -h "Max frequency for clock '$clock'" "$log" 2>/dev/null | tail -1 \
                     | sed -E 's/.*: ([0-9.]+) MHz.*/\1/')
            if [ -z "$figure" ]; then
                row="$row | no figure"
                status=1
            else
                row="$row | $figure MHz"
                awk -v f="$figure" -v g="$goal" 'BEGIN { exit !(f < g) }' && { row="$row (miss)"; status=1; }
            fi
        done
        echo "$row |"
    done
done
exit $status
