#!/usr/bin/env bash
# Copy yosys's ECP5 cell models into a build folder, less the cells that tb/netlist models
set -euo pipefail

output=$1
source_dir=$(yosys-config --datdir)/ecp5
replaced="DP16KD TRELLIS_FF TRELLIS_IO"

mkdir -p "$output"
for file in cells_sim.v common_sim.vh ccu2c_sim.vh cells_ff.vh cells_io.vh; do
    [ -f "$source_dir/$file" ] || { echo "cell_library: $source_dir/$file is missing"; exit 1; }
    cp "$source_dir/$file" "$output/$file"
done

# Drop each replaced module with the attribute line just above it. Every one
# must be found exactly once, so a new yosys release that moves or models it
# stops the build here.
for name in $replaced; do
    found=0
    for file in "$output"/cells_sim.v "$output"/common_sim.vh; do
        count=$(grep -c "^module $name\b" "$file" || true)
        [ "$count" -eq 0 ] && continue
        found=$((found + count))
        awk -v name="$name" '
            function flush() { if (held != "") print held; held = "" }
            skipping { if ($0 ~ /^endmodule/) skipping = 0; next }
            $0 ~ "^module " name "[ (]*$" || $0 ~ "^module " name "[ (]" { held = ""; skipping = 1; next }
            /^\(\*.*\*\)[ \t]*$/ { flush(); held = $0; next }
            { flush(); print }
            END { flush() }' "$file" > "$file.tmp"
        mv "$file.tmp" "$file"
    done
    if [ "$found" -ne 1 ]; then
        echo "cell_library: expected one module $name in yosys's ECP5 models, found $found"
        exit 1
    fi
done

echo "cell_library: models of $(yosys -V), $replaced replaced"
