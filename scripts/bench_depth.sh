#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:?usage: bench_depth.sh OUT_DIR [DEPTHS] [RUNS]}
depths=${2:-16 40}
runs=${3:-workload latency drain}
jobs=${BENCH_DEPTH_JOBS:-2}
design=$root/designs/rps_top.json
cd "$root"

for depth in $depths; do
    if ! [[ $depth =~ ^[0-9]+$ ]] || (( depth < 16 || depth > 40 )); then
        echo "bench_depth: PULL_QUEUE_DEPTH $depth is outside the specification's range of 16 to 40" >&2
        exit 2
    fi
done
if [ -z "$runs" ]; then
    echo "bench_depth: no runs given" >&2
    exit 2
fi

# sources and clock of the sign-off bench
mapfile -t sources < <(jq -r '.files[], .bench.files[]' "$design")
bench_top=$(jq -r '.bench.top' "$design")
timescale=$(jq -r '.bench.timescale // "1ns/1ps"' "$design")
period=$(jq -r '.clocks[0].period_ns' "$design")
if [ ${#sources[@]} -eq 0 ] || [ -z "$bench_top" ] || [ -z "$period" ]; then
    echo "bench_depth: cannot read the bench from $design" >&2
    exit 2
fi

# Verilator rejects the kit's UDP models of these two cells, so they are simulated from behavioural
# models written into the output folder
mkdir -p "$out"
cat > "$out/cells.v" <<'EOF'
`timescale 1ns/1ps
module DFFASRHQNx1_ASAP7_75t_R (output wire QN, input wire CLK, input wire D, input wire RESETN, input wire SETN);
    reg state;
    always @(posedge CLK or negedge RESETN or negedge SETN)
        if (!SETN) state <= 1'b1;
        else if (!RESETN) state <= 1'b0;
        else state <= D;
    assign QN = ~state;
endmodule

module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
    reg open;
    always_latch if (!CLK) open = ENA | SE;
    assign GCLK = CLK & open;
endmodule
EOF

# rps_top has no parameter to pass down, and Verilator's -G reaches only the bench's top module, so each
# depth builds from a copy of rps_slice.v whose default is changed and from every other source as it is
parameter_line='^([[:space:]]*parameter[[:space:]]+PULL_QUEUE_DEPTH[[:space:]]*=[[:space:]]*)[0-9]+'
if [ "$(grep -cE "$parameter_line" rtl/rps_slice.v)" -ne 1 ]; then
    echo "bench_depth: rtl/rps_slice.v does not declare PULL_QUEUE_DEPTH exactly once" >&2
    exit 2
fi

table=$out/bench_depth.txt
row='%-6s %-13s %-11s %-22s %-6s %-7s %s\n'
{
    echo "commit $(git rev-parse --short HEAD)$(git diff --quiet HEAD -- rtl models tb tests designs || echo ' with local changes')"
    echo
    printf "$row" depth run verdict figure value target result
} > "$table"
faults=0
declare -A throughput

for depth in $depths; do
    work=$out/depth_$depth
    rm -rf "$work"
    mkdir -p "$work"

    sed -E "s/$parameter_line/\\1$depth/" rtl/rps_slice.v > "$work/rps_slice.v"
    files=()
    for file in "${sources[@]}"; do
        if [ "$file" = rtl/rps_slice.v ]; then
            files+=("$work/rps_slice.v")
        else
            files+=("$file")
        fi
    done

    # build
    echo "bench_depth: building at PULL_QUEUE_DEPTH $depth"
    if ! verilator --binary --timing -Wno-fatal --timescale "$timescale" --top-module "$bench_top" \
            --x-assign unique --x-initial unique -j "$jobs" -Mdir "$work/obj" -o bench \
            "${files[@]}" models/*.v "$out/cells.v" > "$work/build.log" 2>&1; then
        echo "bench_depth: Verilator could not build the bench at depth $depth (see $work/build.log)" >&2
        exit 2
    fi

    # the built model must hold exactly this many queue entries, which shows that the copy was used
    last=$(grep -ho 'u_pull_queue__DOT__entry__BRA__[0-9]*__KET__' "$work/obj"/*.h | sed 's/[^0-9]//g' | sort -n | tail -1)
    entries=$(( ${last:--1} + 1 ))
    if [ "$entries" -ne "$depth" ]; then
        echo "bench_depth: the model built for depth $depth holds $entries queue entries" >&2
        exit 2
    fi

    # runs
    for run in $runs; do
        log=$work/$run.log
        timeout 120 "$work/obj/bench" +verilator+seed+1 "+test=$run" "+period_ns=$period" \
            "+pull_queue_depth=$depth" > "$log" 2>&1
        status=$?
        if grep -q '^BENCH FAIL' "$log"; then
            verdict="BENCH FAIL"
        elif grep -qx 'BENCH PASS' "$log" && [ "$status" -eq 0 ]; then
            verdict="BENCH PASS"
        else
            verdict="no verdict"
        fi
        echo "bench_depth: depth $depth $run: $verdict"
        if [ "$verdict" != "BENCH PASS" ]; then
            faults=$((faults + 1))
            grep -m 1 '^BENCH FAIL' "$log"
        fi

        # figures against the specification
        mapfile -t figures < <(awk '$1 == "FIGURE" { print $2, $3 }' "$log")
        if [ ${#figures[@]} -eq 0 ]; then
            faults=$((faults + 1))
            printf "$row" "$depth" "$run" "$verdict" none - - "no figure" >> "$table"
            echo "bench_depth: depth $depth $run printed no figure" >&2
            continue
        fi
        for line in "${figures[@]}"; do
            read -r name value <<< "$line"
            # with pull_ready low a slice takes its queue's worth of arrivals and two more for each of the
            # eight skids between arr_ and pull_ before arr_ready falls
            case $name in
                arrivals_per_kcycle|pulls_per_kcycle|drain_pulls_per_kcycle) target=">=1000" ;;
                latency_cycles) target="12" ;;
                arrivals_before_stall) target=$((depth + 16)) ;;
                *) target="-" ;;
            esac
            result=met
            case $target in
                -) result=- ;;
                ">="*) [[ $value =~ ^[0-9]+$ ]] && [ "$value" -ge "${target#>=}" ] || result=miss ;;
                *) [[ $value =~ ^[0-9]+$ ]] && [ "$value" -eq "$target" ] || result=miss ;;
            esac
            if [ "$result" = miss ]; then
                faults=$((faults + 1))
            fi
            printf "$row" "$depth" "$run" "$verdict" "$name" "$value" "$target" "$result" >> "$table"
            if [ "$target" = ">=1000" ]; then
                throughput["$run $name"]+=" $value"
            fi
        done
    done
done

# throughput must not depend on the depth
echo >> "$table"
mapfile -t keys < <(printf '%s\n' "${!throughput[@]}" | grep . | sort)
for key in "${keys[@]+"${keys[@]}"}"; do
    values=$(tr ' ' '\n' <<< "${throughput[$key]}" | grep . | sort -u | tr '\n' ' ')
    if [ "$(wc -w <<< "$values")" -eq 1 ]; then
        echo "$key: ${values% } at every depth" >> "$table"
    else
        faults=$((faults + 1))
        echo "$key: differs between depths (${values% })" >> "$table"
    fi
done

cat "$table"
if [ "$faults" -ne 0 ]; then
    echo "bench_depth: FAIL, $faults $([ "$faults" -eq 1 ] && echo finding || echo findings) (table in $table)"
    exit 1
fi
echo "bench_depth: PASS (table in $table)"
