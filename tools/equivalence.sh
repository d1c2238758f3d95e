#!/bin/bash
# usage: equivalence.sh TOP NETLIST STAGES WORK_DIR SOURCES..
set -euo pipefail

top=$1
netlist=$(realpath "$2")
stages=$(realpath "$3")
mkdir -p "$4"
work=$(realpath "$4")
shift 4
sources=("$@")
project=$PWD

# the checker refuses paths through links and inputs in its own folder
rm -rf "$work/in"
mkdir -p "$work/in"

cell_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for flavour in LVT RVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    libs+=($(ls $cell_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*))
  done
done

macro_libs=()
for macro in $MACROS; do
  macro_libs+=($cell_dir/$macro.lib)
done

# reference without the scan outputs, which only the stitched netlist drives
gatesyn ref --top "$top" $(printf -- "--lib %s " "${libs[@]}" "${macro_libs[@]}") --ignore-assertions --remove-port scan_out \
  --findings "$work/in/ref.found" -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1

# the netlist's scan outputs become plain wires
python3 "$project/tools/strip_netlist.py" scan_out < "$netlist" > "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

# an x in the reference may take any value only where the findings show one
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.found"; then
  golden_x=dont_care
fi

lib_list=$(printf "'%s', " "${libs[@]}" "${macro_libs[@]}")
sed -e "s|@TOP@|$top|" -e "s|@LIBS@|${lib_list%, }|" -e "s|@GOLDEN_X@|$golden_x|" \
  -e "s|@CLOCKS@|${EQUIV_CLOCKS:-'clk'}|" -e "s|@THREADS@|$THREADS|" \
  "$project/tools/eqcheck.yaml" > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
exit ${status:-0}
