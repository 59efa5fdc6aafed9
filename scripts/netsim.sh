#!/usr/bin/env bash
# usage: scripts/netsim.sh scan|xcheck|mbist RUN NETLIST [PLUSARG ...]
# NETSIM_TOP and NETSIM_MACROS name the design and its macros, popa_rcr's by default.
set -u -o pipefail

check=${1:?check}
run=${2:?run name}
netlist=${3:?netlist}
shift 3

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath -m "$netlist")
out=$(realpath -m "${NETSIM_OUT:-$root/build/netsim}/$check/$run")
time_limit=${NETSIM_TIME_LIMIT:-900}
vcd=${NETSIM_VCD:+$(realpath -m "$NETSIM_VCD")}
top=${NETSIM_TOP:-popa_rcr}
macros=${NETSIM_MACROS:-RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}
mkdir -p "$out"
log=$out/sim.log
: >"$log"

finish() {
  local verdict=$1 reason=$2
  local seconds=$((SECONDS - started))
  if [[ $verdict != PASS && -n $vcd ]]; then
    rm -f "$vcd"
  fi
  echo "$check $run $verdict ${seconds}s $reason" | tee "$out/result"
  [[ $verdict == PASS ]]
  exit $?
}

started=$SECONDS

case $check in
  scan) bench=scan_shift_tb ;;
  xcheck|mbist) bench=${check}_tb ;;
  *) finish FAIL "no check named $check" ;;
esac

if [[ -z ${NETSIM_SIM:-} ]]; then
  finish FAIL "no simulator command (NETSIM_SIM)"
fi
if [[ ! -r $netlist ]] || ! grep -q "^module $top\\b" "$netlist" || ! grep -q '^endmodule' "$netlist"; then
  finish FAIL "cannot read a $top netlist in $netlist"
fi

kit=${PDK_ROOT:?PDK_ROOT}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
srams=$kit/sg13g2_sram/verilog
benches=$root/tests/netlist
names=$benches/$top.svh
if [[ ! -r $names ]]; then
  finish FAIL "no names of $top for the benches in $names"
fi

# models, with the supply pins that the netlist connects, so that a netlist written with them runs as it stands
models=()
for macro in $macros; do
  case $check in
    scan|xcheck) models+=("$srams/$macro.v") ;;
    mbist) models+=("$root/tb/models/$macro.sv") ;;
  esac
done
if [[ $check != mbist ]]; then
  models+=("$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
fi
models+=("$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v")
python3 "$root/scripts/supply_ports.py" "$netlist" "$out/models" "${models[@]}" --top "$top" --list "$out/models.f" 2>&1 | tee -a "$log"
if [[ ${PIPESTATUS[0]} -ne 0 ]]; then
  finish FAIL "models: $(tail -n1 "$log")"
fi

# sources
{
  echo "+incdir+$benches"
  echo "$names"
  case $check in
    scan|xcheck)
      echo "+define+FUNCTIONAL"
      echo "$benches/$bench.sv"
      ;;
    mbist)
      echo "$root/tb/tb_fault_pkg.sv"
      echo "$benches/$bench.sv"
      ;;
  esac
  cat "$out/models.f"
  echo "$netlist"
} >"$out/files.f"

# chains from the netlist itself
plusargs=("$@")
if [[ $check == scan ]]; then
  libraries=(--lib "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
  for macro in $macros; do
    libraries+=(--lib "$kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib")
  done
  python3 "$root/scripts/scan_chains.py" "$netlist" --top "$top" "${libraries[@]}" \
    --table "$out/chains.tsv" --plusargs "$out/chains.f" --order "$out/order.tsv" 2>&1 | tee -a "$log"
  if [[ $? -ne 0 ]]; then
    finish FAIL "chain trace: $(grep -m1 '^MISS' "$log" || tail -n1 "$log")"
  fi
  read -r -a chain_plusargs <<<"$(tr '\n' ' ' <"$out/chains.f")"
  plusargs+=("${chain_plusargs[@]}")
fi

if [[ -n $vcd ]]; then
  rm -f "$vcd"
  mkdir -p "$(dirname "$vcd")"
fi

cd "$out"
# shellcheck disable=SC2086
timeout "$time_limit" $NETSIM_SIM "$bench" -f "$out/files.f" "${plusargs[@]}" >>"$log" 2>&1
status=$?

pass_word=$(tr '[:lower:]' '[:upper:]' <<<"$check")
if [[ $status -eq 124 ]]; then
  finish FAIL "time-out after ${time_limit}s"
fi
if [[ $status -ne 0 ]]; then
  finish FAIL "exit $status: $(grep -m1 -E 'FAIL|MISS|ERROR|[Ee]rror' "$log" || tail -n1 "$log")"
fi
if grep -q -E 'FAIL|MISS|FATAL|ERROR|[Ee]rror:' "$log"; then
  finish FAIL "$(grep -m1 -E 'FAIL|MISS|FATAL|ERROR|[Ee]rror:' "$log")"
fi
if ! grep -q "^$pass_word PASS" "$log"; then
  finish FAIL "no $pass_word PASS line"
fi

# the dump ends where the bench stopped it, because a reader would count the rest of the run as idle time
if [[ -n $vcd ]]; then
  if [[ ! -s $vcd ]]; then
    finish FAIL "no VCD in $vcd"
  fi
  offset=$(grep -a -b -m1 '^\$dumpoff' "$vcd" | cut -d: -f1)
  if [[ -z $offset ]]; then
    finish FAIL "the dump in $vcd was never stopped"
  fi
  truncate -s "$offset" "$vcd"
fi
finish PASS "$(grep -m1 "^$pass_word PASS" "$log")"
