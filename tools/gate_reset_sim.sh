#!/usr/bin/env bash
# Four-state reset run of a level's bench on its final netlist(s), with the kit's cell models and no timing:
# tools/gate_reset_sim.sh slice|top OUT NETLIST...
# The bench's resets run checks the PHY pins and fail_valid at their idle levels (never X) from the first instant
# of reset until the first vector, and again across a reset in mid-run. SIM4_RUN is the simulator command
# (tools/sim4.sh). It passes when the simulator exits 0, the bench's last line is BENCH PASS and no line
# reports a failure. RESET_SIM_SRC is the folder that holds the package, the bench, its models and vectors: the
# repository by default, the patched copy (build/eco/src) for the ECO's netlists.
set -u
cd "$(dirname "$0")/.."
level=$1
out=$2
shift 2
netlists=("$@")
src=${RESET_SIM_SRC:+$RESET_SIM_SRC/}
rams=("${src}tb/models/fakeram_256x128.sv" "${src}tb/models/fakeram_256x64.sv" "${src}tb/models/fakeregfile_32x46.sv")
case $level in
  slice) bench=apg_slice_tb; period=0.833333; models=("${rams[@]}") ;;
  top) bench=evora_apg_tb; period=1.666667; models=("${rams[@]}" "${src}tb/models/apg_pll.sv") ;;
  *) echo "FAIL reset-sim: level $level is neither slice nor top"; exit 1 ;;
esac
for netlist in "${netlists[@]}"; do
  [ -f "$netlist" ] || { echo "FAIL reset-sim $level: no netlist $netlist"; exit 1; }
done
for source in "${src}rtl/apg_pkg.sv" "${src}tb/$bench.sv" "${models[@]}"; do
  [ -f "$source" ] || { echo "FAIL reset-sim $level: no source $source"; exit 1; }
done
sim4=${SIM4_RUN:-tools/sim4.sh}
if [ ! -x "${sim4%% *}" ] && ! command -v "${sim4%% *}" > /dev/null; then
  echo "FAIL reset-sim $level: four-state simulator command $sim4 not found"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out"
python3 scripts/gate_sim_files.py --out "$out" $(printf -- '--netlist %s ' "${netlists[@]}") \
  $(printf -- '--model %s ' "${models[@]}") --source "${src}rtl/apg_pkg.sv" --source "${src}tb/$bench.sv" || exit 1
log=$out/resets.log
start=$(date +%s)
timeout "${RESET_SIM_TIMEOUT:-1800}" $sim4 "$out/files.f" "$bench" -nospecify +test=resets \
  "+vectors=${TB_VECTORS:-${src}tb/vectors}" "+period_ns=$period" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -E 'not idle|fail_valid|BENCH' "$log" | head -12
if [ $status -eq 0 ] && [ "$(grep -v '^- ' "$log" | grep -v '^poppy: warning' | tail -n 1)" = "BENCH PASS" ] \
   && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed|^poppy: error' "$log"; then
  echo "PASS reset-sim $level: four-state resets run on ${netlists[*]} (${seconds} s, log $log)"
  exit 0
fi
echo "FAIL reset-sim $level: simulator exit $status, see $log"
exit 1
