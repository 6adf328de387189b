#!/usr/bin/env bash
# Stock ORFS run of one configuration, kept by the content of its inputs
#
# usage: flow/stock.sh DESIGN [CORES]
# The run folder is STOCK_CACHE/DESIGN/KEY (STOCK_CACHE defaults to build/stock). KEY hashes every
# input file and the tool versions, so a run is redone when an input's content changes and never
# because of its date. A stage counts as done only by its stamp, which is renamed into place when
# the stage ends, so a stopped run resumes at its first unfinished stage, and every stage's
# database is kept.
set -euo pipefail

design=${1:?usage: flow/stock.sh DESIGN [CORES]}
cores=${2:-$(nproc)}
root=$(git rev-parse --show-toplevel 2>/dev/null || pwd)
cd "$root"

config=flow/$design/config.mk
[ -f "$config" ] || { echo "stock: no configuration $config" >&2; exit 2; }
[ -n "${FLOW_HOME:-}" ] || { echo "stock: FLOW_HOME is not set" >&2; exit 2; }

# key over inputs and tools
# flow/DESIGN/inputs names the files that the configuration reads outside its own folder, so a
# change to another block's sources or settings leaves this run alone.
[ -f "flow/$design/inputs" ] || { echo "stock: no input list flow/$design/inputs" >&2; exit 2; }
inputs=$(ls $(grep -v '^#' "flow/$design/inputs") "flow/$design"/* flow/stock.sh | sort -u)
key=$( {
    for file in $inputs; do printf '%s ' "$file"; sha256sum < "$file"; done
    openroad -version 2>&1 | head -1
    yosys -V 2>&1 | head -1
    cat "$FLOW_HOME/Makefile" "$FLOW_HOME"/scripts/*.tcl "$FLOW_HOME"/scripts/*.mk | sha256sum
} | sha256sum | cut -c1-16)

cache=${STOCK_CACHE:-build/stock}
work=$cache/$design/$key
mkdir -p "$work"
work=$(cd "$work" && pwd)
ln -sfn "$work" "build/stock-$design"
echo "stock: $design key $key in build/stock-$design"

period=$(sed -nE 's/^set core_period ([0-9.]+).*/\1/p' "flow/$design/func.sdc")
orfs=(make -f "$FLOW_HOME/Makefile" "DESIGN_CONFIG=$config" "WORK_HOME=$work" FLOW_VARIANT=base
      "NUM_CORES=$cores" "ABC_CLOCK_PERIOD_IN_PS=$period")

stages=(synth database floorplan place cts route finish gds)

# A redone stage voids the stamps of every stage after it.
run_stage() {
    local stage=$1; shift
    if [ -f "$work/stamp.$stage" ]; then
        echo "stock: $stage already done"
        return
    fi
    local later=0 name
    for name in "${stages[@]}"; do
        [ "$later" = 1 ] && rm -f "$work/stamp.$name"
        [ "$name" = "$stage" ] && later=1
    done
    echo "stock: $stage started $(date -u +%H:%M:%S)"
    local start=$SECONDS
    /usr/bin/time -f %M -o "$work/memory.$stage" "${orfs[@]}" "$@" > "$work/make.$stage.log" 2>&1 || {
        echo "stock: $stage failed, see build/stock-$design/make.$stage.log" >&2
        tail -n 30 "$work/make.$stage.log" >&2
        exit 1
    }
    local peak
    peak=$(tail -n 1 "$work/memory.$stage")
    printf '%s %s\n' "$((SECONDS - start))" "$peak" > "$work/stamp.$stage.partial"
    mv "$work/stamp.$stage.partial" "$work/stamp.$stage"
    echo "stock: $stage done in $((SECONDS - start)) s, peak $((peak / 1024)) MB"
}

# Yosys alone maps to RVT. The database is made with every flavor's LEF, because later stages
# load it and repair may use LVT and SLVT.
run_stage synth ASAP7_USE_VT=RVT do-yosys-canonicalize do-yosys
run_stage database do-1_synth
run_stage floorplan do-floorplan
run_stage place do-place
run_stage cts do-cts
run_stage route do-route
run_stage finish do-finish
run_stage gds do-gds
echo "stock: $design complete"
