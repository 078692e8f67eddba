#!/usr/bin/env bash
# Out-of-context timing of one unit: flow/ooc.sh TOP FREQ_MHZ OUTDIR CONSTRAINT_PY|- SOURCE...
set -euo pipefail
top=$1; freq=$2; out=$3; constraint=$4; shift 4
mkdir -p "$out"
export TMPDIR=/tmp

yosys -q -l "$out/synth.log" -p "read_verilog -sv -DSYNTHESIS $*; synth_ecp5 -nowidelut -top $top -json $out/$top.json; stat" >/dev/null
grep -A40 "=== design hierarchy ===" "$out/synth.log" | grep -E "LUT4|TRELLIS_FF|MULT18X18D|DP16KD|CCU2C" || true

place_args=()
if [ "$constraint" != "-" ]; then place_args=(--pre-place "$constraint"); fi
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq "$freq" \
    --placer "${PLACER:-static}" --seed "${SEED:-1}" --json "$out/$top.json" \
    --report "$out/report.json" "${place_args[@]}" -l "$out/pnr.log" --quiet || true
grep -E "Max frequency for clock|Max delay|ERROR" "$out/pnr.log" | tail -8
grep -q "Max frequency for clock" "$out/pnr.log"
