#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

mode=good
case "${1:-}" in
  "") ;;
  --bad) mode=bad ;;
  *) echo "usage: tests/four_state.sh [--bad]"; exit 2 ;;
esac

build=build/four_state
bench=tests/four_state_tb.sv
netlist=build/flow/synth.v
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
run_limit=120
mkdir -p "$build"

fail() {
  echo "FAIL $*"
  echo "VERDICT FAIL four_state"
  exit 1
}

# TOOLS AND FILES
for tool in iverilog vvp timeout python3 sha256sum; do
  command -v "$tool" >/dev/null || fail "missing tool: $tool"
done
echo "INFO $(iverilog -V 2>&1 | head -n 1)"

for file in "$bench" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/models/*.v \
            tests/cases/four_state_no_ready_reset.rtl.sed tests/cases/four_state_no_ready_reset.netlist.sed \
            tests/cases/four_state_no_event_reset.rtl.sed tests/cases/four_state_no_event_reset.netlist.sed; do
  [ -f "$file" ] || fail "missing file: $file"
done

rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the file list of design.json"
for file in $rtl_files; do
  [ -f "$file" ] || fail "missing file: $file"
done

# The kit's functional cell models give the clock gate, and every flop gets a 1 ns clock-to-output
# delay so that flops behind a gated clock never race their zero-delay data in the netlist.
compile_flags=(-g2012 -DFUNCTIONAL "-DUNIT_DELAY=#1")
cell_models=("$cells/primitives.v" -l "$cells/sky130_fd_sc_hd.v")

# DESIGN SOURCE
# The RTL is simulated when Icarus accepts it as it stands, otherwise the synthesized netlist.
if iverilog "${compile_flags[@]}" -o "$build/rtl_probe.vvp" -s bintulu_hae \
     tb/models/*.v "${cell_models[@]}" $rtl_files > "$build/rtl_compile.log" 2>&1; then
  design=rtl
  echo "INFO design: RTL"
else
  design=netlist
  echo "INFO design: netlist $netlist, because Icarus rejects the RTL ($build/rtl_compile.log):"
  grep -E ': (error|sorry): ' "$build/rtl_compile.log" | grep -v 'constant selects in always_' \
    | sed 's/^/INFO   /'
  [ -f "$netlist" ] || fail "missing file: $netlist (make synth)"

  # The netlist must come from the RTL in the tree.
  grep -E '  (rtl/[^ ]+\.sv|design\.json)$' build/flow/synth.inputs > "$build/netlist_sources.sha256" 2>/dev/null \
    || fail "missing or empty build/flow/synth.inputs"
  sha256sum --quiet -c "$build/netlist_sources.sha256" > "$build/netlist_sources.log" 2>&1 \
    || fail "netlist older than the RTL: $(grep -c FAILED "$build/netlist_sources.log") files changed (make synth)"
  [ "$(wc -l < "$build/netlist_sources.sha256")" -eq "$(($(wc -w <<< "$rtl_files") + 1))" ] \
    || fail "build/flow/synth.inputs does not list every RTL file"
fi

# A variant other than good is the design with tests/cases/four_state_VARIANT.rtl.sed (or .netlist.sed)
# applied to hae_quarantine.sv (or the netlist); a script that changes nothing is an error.
design_sources() {
  local variant=$1
  if [ "$variant" = good ] && [ "$design" = rtl ]; then
    echo "$rtl_files"
  elif [ "$variant" = good ]; then
    echo "$netlist"
  elif [ "$design" = rtl ]; then
    mkdir -p "$build/$variant"
    sed -f "tests/cases/four_state_$variant.rtl.sed" rtl/hae_quarantine.sv > "$build/$variant/hae_quarantine.sv" || return 1
    cmp -s rtl/hae_quarantine.sv "$build/$variant/hae_quarantine.sv" && return 1
    echo "${rtl_files/rtl\/hae_quarantine.sv/$build/$variant/hae_quarantine.sv}"
  else
    sed -f "tests/cases/four_state_$variant.netlist.sed" "$netlist" > "$build/synth_$variant.v" || return 1
    cmp -s "$netlist" "$build/synth_$variant.v" && return 1
    echo "$build/synth_$variant.v"
  fi
}

# RUN ONE CASE
# Prints the bench log and leaves the verdict in $verdict (pass, fail or broken).
simulate() {
  local name=$1 variant=$2
  shift 2
  local sources log=$build/$name.log start=$SECONDS
  verdict=broken
  sources=$(design_sources "$variant") || { echo "FAIL $name: sed script failed or changed nothing"; return; }
  if ! iverilog "${compile_flags[@]}" "$@" -o "$build/$name.vvp" -s four_state_tb \
         "$bench" tb/models/*.v $sources "${cell_models[@]}" > "$build/$name.compile.log" 2>&1; then
    echo "FAIL $name: compile error ($build/$name.compile.log)"
    grep -v 'constant selects in always_' "$build/$name.compile.log" | head -n 20
    return
  fi
  timeout "$run_limit" vvp -n "$build/$name.vvp" $plusargs > "$log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL|INFO|RESULT) ' "$log"
  echo "INFO $name: $design compile and simulation took $((SECONDS - start)) s"
  if [ $status -eq 124 ]; then
    echo "FAIL $name: time-out after $run_limit s"
  elif [ $status -ne 0 ]; then
    echo "FAIL $name: vvp exit status $status ($log)"
  elif grep -q '^RESULT PASS$' "$log"; then
    verdict=pass
  elif grep -q '^RESULT FAIL' "$log"; then
    verdict=fail
  else
    echo "FAIL $name: no verdict in $log"
  fi
}

# GOOD CASE
if [ "$mode" = good ]; then
  plusargs=""
  simulate four_state good
  if [ "$verdict" = pass ]; then
    echo "VERDICT PASS four_state ($design)"
    exit 0
  fi
  echo "VERDICT FAIL four_state ($design)"
  exit 1
fi

# BAD CASES
# Each must fail, and on the control output that its fault drives unknown.
plusargs="+init_limit=2000"
failed=0
expect_failure() {
  local name=$1 signal=$2
  if [ "$verdict" != fail ]; then
    echo "FAIL $name: expected a failing run, got $verdict"
    failed=1
  elif ! grep -q "^FAIL $signal " "$build/$name.log"; then
    echo "FAIL $name: run failed, but not on $signal"
    failed=1
  else
    echo "PASS $name: fails on $signal as expected"
  fi
}

simulate undriven_psel good -DUNDRIVEN_PSEL
expect_failure undriven_psel apb_pready

simulate no_ready_reset no_ready_reset
expect_failure no_ready_reset alloc_req_ready

simulate no_event_reset no_event_reset
expect_failure no_event_reset apb_prdata

if [ $failed -eq 0 ]; then
  echo "VERDICT PASS four_state bad cases ($design)"
  exit 0
fi
echo "VERDICT FAIL four_state bad cases ($design)"
exit 1
