#!/usr/bin/env bash
# Release run: every sign-off target on a fresh clone of one commit
#
#   scripts/release_run.sh <commit> <folder>
#
# The clone goes to <folder>/tree with an empty build folder and an empty
# HOME. Each step's log is in <folder>/logs, and <folder>/logs/steps.tsv
# lists every step with its exit status and wall time. The run fails when
# any step fails.
set -uo pipefail

[ $# -eq 2 ] || { echo "usage: $0 <commit> <folder>" >&2; exit 2; }
commit=$1
folder=$(realpath -m "$2")
repository=$(git -C "$(dirname "$0")/.." rev-parse --show-toplevel)

if [ -e "$folder/tree" ] || [ -n "$(ls -A "$folder/build" 2>/dev/null)" ]; then
    echo "release: $folder already holds a run" >&2
    exit 2
fi
mkdir -p "$folder/build" "$folder/home" "$folder/logs"
git clone -q "$repository" "$folder/tree" && git -C "$folder/tree" checkout -q "$commit" || exit 2
ln -s "$folder/build" "$folder/tree/build"
cd "$folder/tree"
logs=$folder/logs
printf 'step\tstatus\tseconds\n' > "$logs/steps.tsv"

# tool versions
{
    git rev-parse HEAD
    yosys -V
    nextpnr-ecp5 --version 2>&1 | head -1
    ecppack --version 2>&1 | head -1
    verilator --version
    iverilog -V 2>&1 | head -1
    python3 --version
    python3 -c 'import numpy; print("numpy", numpy.__version__)'
    rumur --version 2>&1 | head -1 || echo "rumur not installed before make model"
} > "$logs/versions.txt" 2>&1

# Every step runs with an empty HOME and only PATH from the caller.
step() {
    local name=$1 start status
    shift
    start=$(date +%s)
    env -i HOME="$folder/home" PATH="$PATH" TMPDIR=/tmp "$@" > "$logs/$name.log" 2>&1
    status=$?
    printf '%s\t%d\t%d\n' "$name" "$status" "$(( $(date +%s) - start ))" >> "$logs/steps.tsv"
    return $status
}

# CI first, alone, since it builds the synthesis and simulation that the
# later steps share.
step ci .ci/run

# place and route of the four seeds, then the committed seed's picture and the
# golden image. The update image's route runs beside them.
(
    step pnr-seeds make pnr-seeds
    step pnr make pnr
    wait_for=$folder/logs/update-route.done
    while [ ! -e "$wait_for" ]; do sleep 30; done
    step bitstream make bitstream
) &

(
    step update-route make build/update/pnr/$(cat flow/seed)/routed.json
    touch "$folder/logs/update-route.done"
) &

step full-length make -f tb/sim.mk sim-full-length &

(
    step coverage make -f tb/sim.mk sim-coverage SIM_JOBS=6
    step four-state make -f tb/sim.mk sim-four-state
    step self-test make -f tb/sim.mk tb-selftest
    step netlist make -f tb/netlist/netlist.mk sim-netlist CASE=two_ping_basic
    step collisions make -f tb/netlist/netlist.mk netlist-collisions CASE=two_ping_basic
) &

(
    step accuracy make accuracy
    step model make model
) &

(
    step unit-tests make unit-tests
    step ooc-units flow/ooc_units.sh 3
) &

wait
cp "$folder/tree/runs/placement.png" "$logs/placement.png" 2>/dev/null
column -t "$logs/steps.tsv"
! awk 'NR > 1 && $2 != 0 { failed = 1 } END { exit !failed }' "$logs/steps.tsv"
