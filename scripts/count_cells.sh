#!/bin/bash
# Synthesized cell count of the vector unit
#
# Usage: scripts/count_cells.sh [top ...]   (default: vecunit vecunit_reduced)
# Maps to the RVT cells at SS with the SRAMs as black boxes. Writes only
# under build/rtl/.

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
for group in AO INVBUF OA SIMPLE SEQ; do
  source=$(ls "$nldm"/asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib* | head -n 1)
  [ -f "$source" ] || { echo "count_cells: no $group RVT SS Liberty in $nldm" >&2; exit 1; }
  case $source in
    *.gz) gunzip -c "$source" > "$lib/${group}_RVT_SS.lib" ;;
    *)    cp "$source" "$lib/${group}_RVT_SS.lib" ;;
  esac
done

sources=(rtl/vecunit/vecunit_pkg.sv rtl/vecunit/vecunit_sync.sv rtl/vecunit/vecunit_reset_sync.sv
         rtl/vecunit/vecunit_afifo.sv rtl/vecunit/vecunit_lane.sv rtl/vecunit/vecunit_sequencer.sv
         rtl/vecunit/vecunit.sv rtl/vecunit/vecunit_reduced.sv)

liberty_cells=""
abc_liberty=""
for group in AO INVBUF OA SIMPLE SEQ; do
  liberty_cells+="read_liberty -lib -overwrite $lib/${group}_RVT_SS.lib; "
  [ $group = SEQ ] || abc_liberty+=" -liberty $lib/${group}_RVT_SS.lib"
done
sram_cells="read_liberty -lib $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib; read_liberty -lib $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib"
dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*"

for top in "${tops[@]}"; do
  echo "count_cells: synthesizing $top"
  log=$out/count_$top.log
  yosys -q -l "$log" -p "
    $liberty_cells
    $sram_cells
    read_slang ${sources[*]} --top $top
    hierarchy -check -top $top
    synth -top $top -flatten
    dfflibmap -liberty $lib/SEQ_RVT_SS.lib $dont_use
    abc $abc_liberty $dont_use
    opt_clean -purge
    tee -o $out/count_$top.stat stat
    write_verilog -noattr $out/count_$top.v
  " > /dev/null
  cells=$(awk '/^ +[0-9]+ +cells$/ {print $1; exit}' "$out/count_$top.stat")
  [ -n "$cells" ] || { echo "count_cells: no cell count in build/rtl/count_$top.stat" >&2; exit 1; }
  srams=$(grep -cE '^ *fakeram7_' "$out/count_$top.v" || true)
  echo "count_cells: $top $cells cells (SRAM instances: $(grep -oE 'fakeram7_[0-9x]+ +[^ (]+' "$out/count_$top.v" | wc -l))"
  echo "$top $cells" >> "$out/counts.txt.new"
done
mv "$out/counts.txt.new" "$out/counts.txt"
