#!/usr/bin/env bash
# Build and run the testbenches: tb/run.sh [slice|top|sim4|all ...] [RUN ...]; logs in build/tb/<level>/
set -u
cd "$(dirname "$0")/.."

levels=()
while [ $# -gt 0 ] && [[ " slice top sim4 all " =~ " $1 " ]]; do
  levels+=("$1")
  shift
done
[ ${#levels[@]} -gt 0 ] || levels=(all)
only=("$@")

# true when level $1 was asked for
wanted() {
  [[ " ${levels[*]} " =~ " $1 " ]] || [[ " ${levels[*]} " =~ " all " ]]
}
build=build/tb
vectors=${TB_VECTORS:-tb/vectors}
jobs=${TB_JOBS:-4}

slice_runs=(march program_verify flow fail_branch dut_disable flog_stress flog_backpressure workload scramble_dgen
            regs resets)
top_runs=(workload fail_branch flow dut_disable program_verify scramble_dgen bus pll relock resets test_mode)

slice_rtl=(rtl/apg_pkg.sv rtl/apg_ram_256x128.sv rtl/apg_ram_256x64.sv rtl/apg_rf_32x46.sv rtl/apg_seq.sv
           rtl/apg_vmem.sv rtl/apg_agen.sv rtl/apg_dgen.sv rtl/apg_fmt.sv rtl/apg_cmp.sv rtl/apg_flog.sv
           rtl/apg_sreg.sv rtl/apg_clkbuf.sv rtl/apg_slice.sv)
models=(tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/fakeregfile_32x46.sv)

passed=0
failed=0

# one file list entry a line
file_list() {
  local name=$1
  mkdir -p "$build/$name"
  cat > "$build/$name/files.f"
}

compile() {
  local name=$1 top=$2
  echo "build $name ($top)"
  if ! verilator --binary --timing --assert -Wno-fatal --timescale 1ns/1ps -j "$jobs" --top-module "$top" \
       -f "$build/$name/files.f" -Mdir "$build/$name/obj" -o "V$top" > "$build/$name/build.log" 2>&1; then
    echo "FAIL build $name: see $build/$name/build.log"
    return 1
  fi
}

# A run passes when its last line is BENCH PASS and no line reports a failure; the simulator's own closing
# report (lines that begin with "- ") comes after the bench's last line.
judge() {
  local log=$1
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    return 0
  fi
  return 1
}

run_level() {
  local name=$1 top=$2 period=$3
  shift 3
  local runs=("$@")
  local start end seconds total=0
  for run in "${runs[@]}"; do
    if [ ${#only[@]} -gt 0 ] && [[ ! " ${only[*]} " =~ " $run " ]]; then
      continue
    fi
    local log="$build/$name/$run.log"
    start=$(date +%s.%N)
    timeout 300 "$build/$name/obj/V$top" "+test=$run" "+vectors=$vectors" "+period_ns=$period" > "$log" 2>&1
    end=$(date +%s.%N)
    seconds=$(echo "$end - $start" | bc)
    total=$(echo "$total + $seconds" | bc)
    if judge "$log"; then
      passed=$((passed + 1))
      printf 'PASS %-6s %-18s %6.1f s  %s\n' "$name" "$run" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
    else
      failed=$((failed + 1))
      printf 'FAIL %-6s %-18s %6.1f s  %s\n' "$name" "$run" "$seconds" "$log"
    fi
  done
  printf '%s runs took %.1f s\n' "$name" "$total"
}

# kit cells that the clock wrappers instantiate, as the kit's own models (read in place, never copied)
kit_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

if wanted slice; then
  { printf '%s\n' "${slice_rtl[@]}" "${models[@]}" tb/apg_slice_tb.sv; echo "-v $kit_cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"; } |
    file_list slice
  if [ -n "${TB_NO_BUILD:-}" ] || compile slice apg_slice_tb; then
    run_level slice apg_slice_tb 0.833333 "${slice_runs[@]}"
  else
    failed=$((failed + 1))
  fi
fi

top_files() {
  echo rtl/apg_pkg.sv
  for f in rtl/*.sv; do
    [ "$f" = rtl/apg_pkg.sv ] || echo "$f"
  done
  printf '%s\n' "${models[@]}" tb/models/apg_pll.sv tb/evora_apg_tb.sv
  echo "-v $kit_cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  echo "-v $kit_cells/asap7sc7p5t_AO_RVT_TT_201020.v"
}

if wanted top; then
  top_files | file_list top
  if [ -n "${TB_NO_BUILD:-}" ] || compile top evora_apg_tb; then
    run_level top evora_apg_tb 1.666667 "${top_runs[@]}"
  else
    failed=$((failed + 1))
  fi
fi

# The top's reset run once in a four-state simulator, where no PHY pin or fail_valid may be X from the first
# instant of reset. SIM4_RUN is a command that takes a file list, a top and plusargs.
if wanted sim4; then
  top_files | file_list sim4
  log="$build/sim4/resets.log"
  sim4=${SIM4_RUN:-tools/sim4.sh}
  if [ ! -x "${sim4%% *}" ] && ! command -v "${sim4%% *}" > /dev/null; then
    echo "four-state simulator command $sim4 not found" > "$log"
  else
    timeout 1200 $sim4 "$build/sim4/files.f" evora_apg_tb "+test=resets" "+vectors=$vectors" \
      "+period_ns=1.666667" > "$log" 2>&1
  fi
  if judge "$log"; then
    passed=$((passed + 1))
    echo "PASS sim4   resets"
  else
    failed=$((failed + 1))
    echo "FAIL sim4   resets  $log"
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
