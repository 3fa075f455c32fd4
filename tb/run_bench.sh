#!/usr/bin/env bash
# Ruff-BTB bench runs

set -u -o pipefail

# Options from the environment
BENCH_DIR=${BENCH_DIR:-build/bench}
PERIOD_NS=${PERIOD_NS:-1.111}
ONLY=${ONLY:-}
VERILATOR=${VERILATOR:-verilator}
if [ -z "${SIM:-}" ] && [ -f tools/tools.mk ]; then
  SIM=$(sed -n 's/^SIM[[:space:]]*[:?]\{0,1\}=[[:space:]]*//p' tools/tools.mk | tail -n 1)
fi
SIM=${SIM:-}

CASES=(
  "+test=workload"
  "+test=regions32"
  "+test=installs"
  "+test=fetchloop"
  "+test=core_reset"
  "+test=cfg_reset"
  "+test=collisions"
  "+test=limits"
  "+test=model_cases"
  "+test=credits"
  "+test=random +seed=1"
  "+test=random +seed=2"
)

if [ ! -f rtl/files.f ]; then
  echo "run from the repository root: rtl/files.f not found"
  exit 2
fi
mkdir -p "$BENCH_DIR"
passed=0
failed=0

# List the sources once for both simulators
list="$BENCH_DIR/bench.f"
{
  grep -v '^[[:space:]]*\(#\|//\|$\)' rtl/files.f
  ls tb/cells/*.sv tb/sram/*.sv
  echo tb/btb_ref_pkg.sv
  echo tb/ruff_btb_tb.sv
} > "$list"

# Judge one run from its output; the simulator's own closing report starts with "- "
judge() {
  local name=$1 log=$2 status=$3 milliseconds=$4
  local last
  last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|ERROR' "$log" "$log.err"; then
    passed=$((passed + 1))
    printf '  pass  %-30s %6d ms  %s\n' "$name" "$milliseconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf '  FAIL  %-30s %6d ms  see %s\n' "$name" "$milliseconds" "$log"
    grep -h 'ERROR' "$log" "$log.err" | head -n 5 | sed 's/^/        /'
  fi
}

run_case() {
  local tag=$1 args=$2
  shift 2
  local name log start end status
  name="$tag $(echo "$args" | tr -d '+' | tr ' =' ',=')"
  log="$BENCH_DIR/$(echo "$name" | tr ' ,=' '__-').log"
  start=$(date +%s%N)
  "$@" $args +period_ns=$PERIOD_NS > "$log" 2> "$log.err"
  status=$?
  end=$(date +%s%N)
  judge "$name" "$log" "$status" "$(( (end - start) / 1000000 ))"
}

# Build and run in Verilator with sign-off's settings. The bench's tests are inlined into one
# process, so the split into small functions keeps the C++ build within minutes.
echo "building the bench in Verilator"
if "$VERILATOR" --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module ruff_btb_tb \
     --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
     -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
     -Mdir "$BENCH_DIR/verilator" -f "$list" > "$BENCH_DIR/verilator_build.log" 2>&1; then
  for args in "${CASES[@]}"; do
    if [ -n "$ONLY" ] && [[ "$args" != *"$ONLY"* ]]; then continue; fi
    run_case verilator "$args" "$BENCH_DIR/verilator/Vruff_btb_tb"
  done
else
  echo "  FAIL  Verilator build, see $BENCH_DIR/verilator_build.log"
  failed=$((failed + 1))
fi

# Run each case in the four-state simulator
if [ -z "$SIM" ]; then
  echo "  FAIL  no four-state simulator: set SIM in tools/tools.mk or the environment"
  failed=$((failed + 1))
else
  echo "running the bench in the four-state simulator"
  for args in "${CASES[@]}"; do
    if [ -n "$ONLY" ] && [[ "$args" != *"$ONLY"* ]]; then continue; fi
    run_case four-state "$args" $SIM -f "$list" --top ruff_btb_tb
  done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
