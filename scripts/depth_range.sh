#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:?usage: depth_range.sh OUT_DIR}
design=$root/designs/rps_slice.json
message="rps_slice: PULL_QUEUE_DEPTH must lie within 16 to 40"
refused="8 48"
accepted="16 40"
tools="yosys-verilog yosys-slang iverilog verilator"
cd "$root"

for command in jq yosys iverilog verilator timeout; do
    if ! command -v "$command" > /dev/null; then
        echo "depth_range: $command is not installed" >&2
        exit 2
    fi
done

# the slice's sources, the macro models and a stub of the one kit cell it instantiates
mapfile -t sources < <(jq -r '.files[]' "$design")
top=$(jq -r '.top' "$design")
if [ ${#sources[@]} -eq 0 ] || [ "$top" != rps_slice ]; then
    echo "depth_range: cannot read the slice's sources from $design" >&2
    exit 2
fi
rm -rf "$out"
mkdir -p "$out"
cat > "$out/cells.v" <<'EOF'
module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
endmodule
EOF
files=("${sources[@]}" models/fakeregfile_128x64.v models/fakeregfile_64x64.v "$out/cells.v")
for file in "${files[@]}"; do
    if [ ! -r "$file" ]; then
        echo "depth_range: cannot read $file" >&2
        exit 2
    fi
done

# elaboration as each tool is called by the flow, the bench and the four-state simulation, with the
# depth set on the slice as the top
elaborate() {
    local tool=$1 depth=$2 work=$3
    case $tool in
        yosys-verilog)
            timeout 300 yosys -p "read_verilog -defer -sv ${files[*]}" \
                -p "chparam -set PULL_QUEUE_DEPTH $depth $top" -p "hierarchy -check -top $top" ;;
        yosys-slang)
            timeout 300 yosys -p "read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions \
                --top $top -G PULL_QUEUE_DEPTH=$depth ${files[*]}" ;;
        iverilog)
            timeout 300 iverilog -g2012 -s "$top" -P "$top.PULL_QUEUE_DEPTH=$depth" -o "$work/iverilog.vvp" \
                "${files[@]}" ;;
        verilator)
            timeout 300 verilator --cc --timing -Wno-fatal --top-module "$top" -GPULL_QUEUE_DEPTH="$depth" \
                -Mdir "$work/verilator" "${files[@]}" ;;
    esac
}

table=$out/depth_range.txt
row='%-14s %-6s %-9s %-7s %-8s %s\n'
printf "$row" tool depth expected status message result > "$table"
faults=0

for depth in $refused $accepted; do
    expected=accepted
    if [[ " $refused " == *" $depth "* ]]; then
        expected=refused
    fi
    for tool in $tools; do
        work=$out/${tool}_$depth
        mkdir -p "$work"
        log=$work/elaborate.log
        elaborate "$tool" "$depth" "$work" > "$log" 2>&1
        status=$?
        shown=no
        if grep -qF "$message" "$log"; then
            shown=yes
        fi

        # a refused depth must stop the tool with the message, and an accepted one must pass without it.
        # Status 124 and above is a time-out, a signal or a tool that could not start
        result=met
        if [ "$expected" = refused ]; then
            if [ "$status" -eq 0 ] || [ "$status" -ge 124 ] || [ "$shown" = no ]; then
                result=miss
            fi
        elif [ "$status" -ne 0 ] || [ "$shown" = yes ]; then
            result=miss
        fi
        if [ "$result" = miss ]; then
            faults=$((faults + 1))
            echo "depth_range: $tool at depth $depth was not $expected as required (status $status, see $log)" >&2
        fi
        printf "$row" "$tool" "$depth" "$expected" "$status" "$shown" "$result" >> "$table"
    done
done

cat "$table"
if [ "$faults" -ne 0 ]; then
    echo "depth_range: FAIL, $faults $([ "$faults" -eq 1 ] && echo finding || echo findings) (table in $table)"
    exit 1
fi
echo "depth_range: PASS (table in $table)"
