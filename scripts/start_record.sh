#!/usr/bin/env bash
# Start record of a stock routed block
#
# usage: scripts/start_record.sh DESIGN [ODB] [OUT]
# Runs signoff's timing and placement checks on the block, then one fresh openroad per scene on
# signoff's own parasitics, and writes OUT/record.tsv (item, scene, value) and OUT/stages.tsv.
set -euo pipefail

design=${1:?usage: scripts/start_record.sh DESIGN [ODB] [OUT]}
root=$(git rev-parse --show-toplevel 2>/dev/null || pwd)
cd "$root"
results=build/stock-$design/results/asap7/$design/base
odb=${2:-$results/6_final.odb}
out=${3:-build/start-$design}
[ -f "$odb" ] || { echo "start_record: no database $odb" >&2; exit 2; }
mkdir -p "$out"

# signoff's timing, placement and power checks extract the block and time every scene
echo "start_record: signoff timing and placement on $odb"
signoff run "signoff/$design.toml" --only timing,placement -j "${SIGNOFF_CORES:-6}" -D "odb=$odb" --out "$out/signoff" \
    > "$out/signoff.log" 2>&1 || true
tail -n 3 "$out/signoff.log"
[ -f "$out/signoff/report.json" ] || { echo "start_record: signoff wrote no report.json" >&2; exit 1; }

# one fresh session per scene on signoff's parasitics
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries() {
    local corner=$1 flavor
    for flavor in RVT LVT SLVT; do
        printf '%s ' "$lib_dir"/asap7sc7p5t_{AO,OA,SIMPLE}_${flavor}_${corner}_nldm_211120.lib.gz \
            "$lib_dir"/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz \
            "$lib_dir"/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
    done
    for macro in $macros; do printf '%s ' "$lib_dir/$macro.lib"; done
}

# the block's modes and macros, as its signoff configuration names them
modes=$(sed -nE 's/^sdc = \["flow\/[^/]+\/([a-z]+)\.sdc"\]/\1/p' "signoff/$design.toml")
macros=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1])).get('macros', [])))" \
    "designs/$design.json")
[ -n "$modes" ] || { echo "start_record: signoff/$design.toml names no mode" >&2; exit 2; }

pids=()
for mode in $modes; do
    for corner in SS TT FF; do
        spef=$(ls "$out"/signoff/parasitics/*"$corner"*.spef 2>/dev/null | head -1)
        [ -n "$spef" ] || { echo "start_record: signoff left no SPEF for $corner" >&2; exit 1; }
        scene=${mode}_$corner
        echo "start_record: scene $scene"
        SCENE=$scene SCENE_DB=$odb SCENE_SPEF=$spef SCENE_SDC=flow/$design/$mode.sdc \
            SCENE_LIBS="$(libraries "$corner")" SCENE_OUT=$out/$scene.tsv \
            SCENE_LEAKAGE=$([ "$corner" = TT ] && echo 1 || echo 0) \
            openroad -no_splash -exit scripts/scene_report.tcl > "$out/$scene.log" 2>&1 &
        pids+=($!)
    done
done
status=0
for pid in "${pids[@]}"; do wait "$pid" || status=1; done
[ $status -eq 0 ] || { echo "start_record: a scene session failed, see $out/*.log" >&2; exit 1; }

python3 scripts/start_record.py "$design" "$out" "build/stock-$design"
