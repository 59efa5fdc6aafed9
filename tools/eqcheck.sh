#!/bin/bash
# usage: tools/eqcheck.sh [-r REFERENCE] [NETLIST [FOLDER]], from the repository root after tools/synth.tcl
# EQCHECK_TOP, EQCHECK_SYNTH (the synthesis folder) and EQCHECK_MACROS name the design, popa_rcr by default,
# and EQCHECK_THREADS is a job's thread count (6).
# With -r, NETLIST is proved against the netlist REFERENCE alone, and the rtl is not read.
set -euo pipefail

reference=
if [ "${1:-}" = -r ]; then
  reference=${2:?reference netlist}
  shift 2
fi

top=${EQCHECK_TOP:-popa_rcr}
synthesis=${EQCHECK_SYNTH:-build/synth}
macros=${EQCHECK_MACROS:-RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}
threads=${EQCHECK_THREADS:-6}
synthesized=$synthesis/$top.v
netlist=${1:-$synthesized}
folder=$(realpath -m "${2:-build/eqcheck}")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
libraries=("$cells")
for macro in $macros; do
  libraries+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done

# scan outputs become plain wires, as the rtl has none to compare
without_scan_out() {
  perl -0777 -pe 's/(\bmodule\s+'"$top"'\s*\((?:(?!\);).)*?),\s*scan_out\b/$1/s;
    s/\boutput\s+(\[16:0\]\s+)scan_out\s*;/wire $1scan_out;/' "$1" > "$2"
  if grep -qE '^[[:space:]]*output[[:space:]].*\bscan_out\b' "$2"; then
    echo "eqcheck.sh: scan_out is still an output of $2" >&2
    exit 1
  fi
}

job() {
  local list
  list=$(printf "'%s', " "${libraries[@]}")
  sed -e "s|@TOP@|$top|g" -e "s|@LIBRARIES@|${list%, }|" -e "s|@THREADS@|$threads|" "$1" > "$2/job.yaml"
}

# eqcheck refuses paths through links and inputs in its own folder
rm -rf "$folder"

# a netlist against another, such as a release's synthesized one
if [ -n "$reference" ]; then
  mkdir -p "$folder/netlist/in"
  without_scan_out "$reference" "$folder/netlist/in/synthesized.v"
  without_scan_out "$netlist" "$folder/netlist/in/netlist.v"
  job tools/eqcheck_layout.yaml "$folder/netlist"
  (cd "$folder/netlist" && eqcheck --config job.yaml)
  exit 0
fi

# synthesized netlist against the rtl
mkdir -p "$folder/rtl/in"
gatesyn ref --top "$top" --ignore-assertions --remove-port scan_out \
  $(printf -- '--lib %s ' "${libraries[@]}") \
  --findings "$folder/rtl/in/reference.found" -o "$folder/rtl/in/reference.v" $(cat "$synthesis/sources.f")
without_scan_out "$synthesized" "$folder/rtl/in/netlist.v"
cp -r "$synthesis/stages" "$folder/rtl/in/stages"
job tools/eqcheck.yaml "$folder/rtl"
(cd "$folder/rtl" && eqcheck --config job.yaml)

# A layout netlist is proved against the synthesized one, which is far quicker than
# against the rtl once scan and repair have changed it.
if [ "$(realpath "$netlist")" != "$(realpath "$synthesized")" ]; then
  mkdir -p "$folder/layout/in"
  without_scan_out "$synthesized" "$folder/layout/in/synthesized.v"
  without_scan_out "$netlist" "$folder/layout/in/netlist.v"
  job tools/eqcheck_layout.yaml "$folder/layout"
  (cd "$folder/layout" && eqcheck --config job.yaml)
fi
