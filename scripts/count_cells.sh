#!/bin/bash
# Block cell count
#
# Usage: scripts/count_cells.sh [top ...]   (default: vecunit vecunit_reduced)
#
# Synthesizes each top, from the sources and SRAMs that designs/TOP.json names, to the RVT
# cells at SS with the SRAMs as black boxes and prints its cell count, then the count of each
# module with the hierarchy kept. Writes only under build/rtl/.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/rtl
lib=$out/lib
nldm=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
tops=("$@")
[ ${#tops[@]} -eq 0 ] && tops=(vecunit vecunit_reduced)

mkdir -p "$lib"
cd "$root"

# Unpack the RVT SS Liberty
echo "count_cells: unpacking RVT SS Liberty into build/rtl/lib"
groups=(AO INVBUF OA SIMPLE SEQ)
for group in "${groups[@]}"; do
  source=$(ls "$nldm"/asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib* 2> /dev/null | head -n 1 || true)
  [ -n "$source" ] || { echo "count_cells: no $group RVT SS Liberty in $nldm" >&2; exit 1; }
  case $source in
    *.gz) gunzip -c "$source" > "$lib/${group}_RVT_SS.lib" ;;
    *)    cp "$source" "$lib/${group}_RVT_SS.lib" ;;
  esac
done

read_cells=""
abc_liberty=""
for group in "${groups[@]}"; do
  read_cells+="read_liberty -lib -overwrite $lib/${group}_RVT_SS.lib; "
  [ $group = SEQ ] || abc_liberty+=" -liberty $lib/${group}_RVT_SS.lib"
done
dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*"

# Map one top, flat or with its hierarchy kept
synthesize() {
  local top=$1 kind=$2 slang_flags="" synth_flags="-flatten"
  if [ "$kind" = modules ]; then
    slang_flags="--keep-hierarchy"
    synth_flags=""
  fi
  local sources macros sram macro_cells=""
  sources=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "designs/$top.json")
  macros=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1])).get('macros', [])))" \
    "designs/$top.json")
  for sram in $macros; do
    macro_cells+="read_liberty -lib $nldm/$sram.lib; "
  done
  yosys -q -l "$out/count_${top}_$kind.log" -p "
    $read_cells
    $macro_cells
    read_slang $sources --top $top $slang_flags
    hierarchy -check -top $top
    synth -top $top $synth_flags
    dfflibmap -liberty $lib/SEQ_RVT_SS.lib $dont_use
    abc $abc_liberty $dont_use
    opt_clean -purge
    tee -q -o $out/count_${top}_$kind.stat stat
    write_verilog -noattr $out/count_${top}_$kind.v
  " > /dev/null
}

: > "$out/counts.txt"
for top in "${tops[@]}"; do
  echo "count_cells: synthesizing $top flat"
  synthesize "$top" flat
  cells=$(awk '/^ +[0-9]+ +cells$/ {print $1; exit}' "$out/count_${top}_flat.stat")
  [ -n "$cells" ] || { echo "count_cells: no cell count in build/rtl/count_${top}_flat.stat" >&2; exit 1; }
  srams=$(grep -cE '^ *fakeram7_[0-9x]+ ' "$out/count_${top}_flat.v" || true)
  echo "count_cells: $top $cells cells, $srams SRAMs"
  echo "$top $cells" >> "$out/counts.txt"

  echo "count_cells: synthesizing $top with its hierarchy"
  synthesize "$top" modules
  awk '/^=== .* ===$/ {name = $2} /^ +[0-9]+ +cells$/ && name != "" && name != "design" {print "count_cells:   " name, $1; name = ""}' \
    "$out/count_${top}_modules.stat"
done
echo "count_cells: counts in build/rtl/counts.txt"
