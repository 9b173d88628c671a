#!/usr/bin/env bash
set -euo pipefail

usage() {
  echo "usage: tests/scan_shift.sh [--bad] DATABASE.odb [SCAN_CHAINS_REPORT]" >&2
  exit 2
}

mode=good
if [[ ${1:-} == --bad ]]; then
  mode=bad
  shift
fi
[[ $# -ge 1 && $# -le 2 ]] || usage
database=$(realpath -m -s "$1")
report=$(realpath -m -s "${2:-$(dirname "$1")/reports/scan_chains.txt}")
cd "$(dirname "$0")/.."
work=$PWD/build/scan_shift/$(basename "$(dirname "$database")")_$(basename "$database" .odb)
cell_models=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
time_limit=600

# TOOLS
for tool in openroad iverilog vvp python3 timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL tool $tool not found"
    exit 1
  fi
done
for model in "$cell_models/primitives.v" "$cell_models/sky130_fd_sc_hd.v" tb/models/*.v; do
  if [[ ! -f $model ]]; then
    echo "FAIL model $model not found"
    exit 1
  fi
done

# NETLIST
write_netlist() {
  local source=$1 netlist=$2
  if [[ ! -f $source ]]; then
    echo "FAIL database $source not found"
    return 1
  fi
  mkdir -p "$(dirname "$netlist")"
  rm -f "$netlist"
  if ! SCAN_DB=$source SCAN_NETLIST=$netlist timeout $time_limit \
      openroad -no_init -no_splash -exit -threads 2 tests/write_netlist.tcl > "${netlist%.v}.log" 2>&1 ||
      [[ ! -s $netlist ]]; then
    echo "FAIL netlist: openroad could not write $netlist from $source, see ${netlist%.v}.log"
    return 1
  fi
}

# CHAIN TRACE
# Every chain is followed from scan_in through buffers to the SCD pin of the next scan flop and on from
# its Q, to scan_out. The lengths and clocks found go to the bench as plusargs, next to the report's.
trace_chains() {
  python3 - "$@" <<'PYTHON'
import re
import sys

netlist_path, report_path, run_dir = sys.argv[1:4]
chain_count = 8
faults = []


def fault(text):
    faults.append(text)
    print(f"FAIL {text}")


# REPORT
report = {}
try:
    lines = open(report_path).read().splitlines()
except OSError as error:
    print(f"FAIL report: {error}")
    sys.exit(1)
for number, line in enumerate(lines, 1):
    match = re.fullmatch(r"chain (\d+) (\w+) (\d+)", line.strip())
    if not match or int(match[1]) >= chain_count or int(match[1]) in report:
        print(f"FAIL report: line {number} not understood: {line!r}")
        sys.exit(1)
    report[int(match[1])] = (match[2], int(match[3]))
missing = [str(chain) for chain in range(chain_count) if chain not in report]
if missing:
    print(f"FAIL report: no line for chain {', '.join(missing)}")
    sys.exit(1)


# NETLIST
def split_connections(text):
    # Escaped names run to the next white space and may hold brackets, so the list is scanned by hand.
    connections = {}
    position = 0
    while True:
        position = re.compile(r"[\s,]*").match(text, position).end()
        if position == len(text):
            return connections
        match = re.compile(r"\.(\w+)\s*\(").match(text, position)
        if not match:
            raise ValueError(f"connection list at {text[position:position + 40]!r}")
        position = start = match.end()
        depth = 0
        while text[position] != ")" or depth > 0:
            if text[position] == "\\":
                while not text[position].isspace():
                    position += 1
            elif text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
            position += 1
        connections[match[1]] = text[start:position].strip()
        position += 1


def net_name(expression):
    expression = (expression or "").strip()
    if expression.startswith("\\"):
        return expression[1:].strip()
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", expression):
        return expression
    return None


ports = {}
instances = {}
aliases = []
try:
    text = re.sub(r"//[^\n]*", "", open(netlist_path).read())
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule" or statement.startswith("module "):
            continue
        match = re.fullmatch(r"(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|[\w$]+)", statement)
        if match:
            if match[1] != "wire":
                name = match[5].lstrip("\\")
                if match[2]:
                    low, high = sorted((int(match[3]), int(match[4])))
                    for bit in range(low, high + 1):
                        ports[f"{name}[{bit}]"] = match[1]
                else:
                    ports[name] = match[1]
            continue
        match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
        if match:
            aliases.append((net_name(match[2]), net_name(match[1])))
            continue
        match = re.fullmatch(r"(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)", statement, re.S)
        if not match:
            raise ValueError(f"statement {statement[:80]!r}")
        instances[match[2].lstrip("\\")] = (match[1], split_connections(match[3]))
except (OSError, ValueError, IndexError) as error:
    print(f"FAIL netlist: {netlist_path} not understood: {error}")
    sys.exit(1)

output_pins = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
loads = {}
drivers = {}
kinds = {}
for name, (master, connections) in instances.items():
    for pin, expression in connections.items():
        net = net_name(expression)
        if net is None:
            continue
        if pin in output_pins:
            drivers[net] = (name, pin)
        else:
            loads.setdefault(net, []).append((name, pin))
    pins = set(connections)
    if pins == {"A", "X"}:
        kinds[name] = "buffer"
    elif pins == {"A", "Y"}:
        kinds[name] = "inverter"
    elif {"CLK", "GATE", "GCLK"} <= pins:
        kinds[name] = "clock_gate"
    elif "__sdf" in master:
        kinds[name] = "scan_flop"
    else:
        kinds[name] = "other"
for source, target in aliases:
    if source is not None and target is not None:
        loads.setdefault(source, []).append((None, target))
        drivers[target] = (None, source)


def pin_net(name, pin):
    return net_name(instances[name][1].get(pin))


# SCAN ENABLE
enable_nets = set()
pending = ["scan_en"]
while pending:
    net = pending.pop()
    if net in enable_nets:
        continue
    enable_nets.add(net)
    for name, pin in loads.get(net, []):
        if name is None:
            pending.append(pin)
        elif kinds[name] == "buffer":
            pending.append(pin_net(name, "X"))


# Input port that clocks a net, through buffers, inverters and clock gates
def clock_root(net):
    inversions = 0
    for _ in range(1000):
        if ports.get(net) == "input":
            return net if inversions % 2 == 0 else f"inverted {net}"
        name, pin = drivers.get(net, (None, None))
        if pin is None:
            return f"undriven {net}"
        if name is None:
            net = pin
        elif kinds[name] in ("buffer", "inverter"):
            inversions += kinds[name] == "inverter"
            net = pin_net(name, "A")
        elif kinds[name] == "clock_gate":
            net = pin_net(name, "CLK")
        else:
            return f"{instances[name][0]} {name}"
    return "a loop"


# Scan flops and scan_out ports that a net reaches through buffers and inverters
def scan_loads(net):
    found = []
    seen = set()
    pending = [(net, 0)]
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"scan_out\[\d+\]", net) and ports.get(net) == "output":
            found.append(("port", net, inversions % 2))
        for name, pin in loads.get(net, []):
            if name is None:
                pending.append((pin, inversions))
            elif kinds[name] == "buffer":
                pending.append((pin_net(name, "X"), inversions))
            elif kinds[name] == "inverter":
                pending.append((pin_net(name, "Y"), inversions + 1))
            elif kinds[name] == "scan_flop" and pin == "SCD":
                found.append(("flop", name, inversions % 2))
    return found


# CHAINS
owner = {}
plusargs = []
with open(f"{run_dir}/chain_order.txt", "w") as order:
    for chain in range(chain_count):
        net = f"scan_in[{chain}]"
        flops = []
        clocks = set()
        while True:
            found = scan_loads(net)
            if len(found) != 1:
                end = f"{len(found)} scan loads on {net}"
                end += "".join(f", {what} {name}" for what, name, _ in found[:3])
                break
            what, name, inverted = found[0]
            if inverted:
                fault(f"netlist chain {chain}: the scan path from {net} to {name} is inverted")
            if what == "port":
                end = "ok" if name == f"scan_out[{chain}]" else f"reaches {name}"
                break
            if name in owner:
                end = f"{name} already on chain {owner[name]}"
                break
            owner[name] = chain
            flops.append(name)
            print(chain, len(flops), name, file=order)
            if pin_net(name, "SCE") not in enable_nets:
                fault(f"netlist chain {chain}: {name} takes SCE from {pin_net(name, 'SCE')}, not scan_en")
            clocks.add(clock_root(pin_net(name, "CLK")))
            net = pin_net(name, "Q")
            if net is None:
                end = f"{name} has no Q net"
                break
        clock = "none"
        length = -1
        if end != "ok":
            fault(f"netlist chain {chain}: stops after {len(flops)} flops, {end}")
        elif len(clocks) != 1 or ports.get(next(iter(clocks))) != "input":
            fault(f"netlist chain {chain}: flops clocked from {', '.join(sorted(clocks)) or 'nothing'}")
        else:
            clock = next(iter(clocks))
            length = len(flops)
            print(f"netlist chain {chain} {clock} {length} flops, scan_in[{chain}] to scan_out[{chain}]")
        report_clock, report_length = report[chain]
        plusargs += [f"+report_clock{chain}={report_clock}", f"+report_length{chain}={report_length}",
                     f"+netlist_clock{chain}={clock}", f"+netlist_length{chain}={length}"]

# COVERAGE
scan_flops = [name for name in instances if kinds[name] == "scan_flop"]
off_chain = sorted(set(scan_flops) - set(owner))
print(f"netlist {len(scan_flops)} scan flops, {len(owner)} on the chains")
if off_chain:
    fault(f"netlist: {len(off_chain)} of {len(scan_flops)} scan flops on no chain, first {off_chain[0]}")
gates = [name for name in instances if kinds[name] == "clock_gate"]
closed = [name for name in gates if pin_net(name, "SCE") not in enable_nets]
print(f"netlist {len(gates)} clock gates, {len(gates) - len(closed)} with the test enable on scan_en")
if closed:
    fault(f"netlist: {len(closed)} clock gates take their test enable off scan_en, first {closed[0]}")

with open(f"{run_dir}/plusargs", "w") as output:
    output.write("\n".join(plusargs) + "\n")
sys.exit(3 if faults else 0)
PYTHON
}

# SHIFT SIMULATION
# The functional cell models put a unit delay on every flop and latch and none on gates, so the clock
# tree adds no skew and shift has no races in zero-delay simulation.
check_scan() {
  local netlist=$1 chains=$2 run=$3 status=0
  rm -rf "$run"
  mkdir -p "$run"

  trace_chains "$netlist" "$chains" "$run" || status=$?
  if (( status != 0 && status != 3 )); then
    return 1
  fi

  if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb -o "$run/scan_shift.vvp" \
      tests/scan_shift_tb.sv "$netlist" tb/models/*.v "$cell_models/primitives.v" \
      "$cell_models/sky130_fd_sc_hd.v" > "$run/compile.log" 2>&1; then
    echo "FAIL compile, see $run/compile.log"
    return 1
  fi

  local shift=0
  (cd "$run" && timeout $time_limit vvp -n scan_shift.vvp $(cat plusargs) > shift.log 2>&1) || shift=$?
  grep -E '^(PASS|FAIL|Shifted)' "$run/shift.log" || true
  if (( shift == 124 )); then
    echo "FAIL scan shift, no result within $time_limit s"
  fi
  if (( shift != 0 )) || ! grep -q '^PASS scan shift' "$run/shift.log"; then
    return 1
  fi
  return $status
}

# GOOD DATABASE
if [[ $mode == good ]]; then
  start=$SECONDS
  verdict=PASS
  { write_netlist "$database" "$work/netlist.v" && check_scan "$work/netlist.v" "$report" "$work/good"; } ||
    verdict=FAIL
  echo "$verdict scan shift of $database in $((SECONDS - start)) s"
  [[ $verdict == PASS ]]
  exit
fi

# BAD CASES
# Each case must fail and print the lines named here, so that it is seen to fail for its own reason.
caught=0
cases=0
expect_failure() {
  local name=$1 log=$2
  shift 2
  cases=$((cases + 1))
  local missing=""
  for pattern in "$@"; do
    grep -q -- "$pattern" "$log" || missing+=" '$pattern'"
  done
  if [[ -z $missing ]] && grep -q '^FAIL' "$log" && ! grep -q '^PASS scan shift' "$log"; then
    caught=$((caught + 1))
    echo "bad case $name failed as it must:"
    grep '^FAIL' "$log" | sed 's/^/  /'
  else
    echo "bad case $name NOT caught, missing$missing, see $log"
  fi
}

start=$SECONDS
bad=$work/bad
rm -rf "$bad"
mkdir -p "$bad"
if ! write_netlist "$database" "$bad/netlist.v" || ! check_scan "$bad/netlist.v" "$report" "$bad/reference" \
    > "$bad/reference.log"; then
  cat "$bad/reference.log" 2>/dev/null || true
  echo "FAIL bad cases, the good database does not pass, so no bad case can be made from it"
  exit 1
fi
chain_length() { awk -v chain="$1" '$1 == "chain" && $2 == chain { print $4 }' "$report"; }
length3=$(chain_length 3)
length5=$(chain_length 5)

# One flop of chain 3 leaves the chain
python3 tests/cases/skip_scan_flop.py "$bad/netlist.v" "$bad/reference/chain_order.txt" 3 $((length3 / 2)) \
  "$bad/skip_scan_flop.v"
check_scan "$bad/skip_scan_flop.v" "$report" "$bad/skip_scan_flop" > "$bad/skip_scan_flop.log" || true
expect_failure skip_scan_flop "$bad/skip_scan_flop.log" \
  "^FAIL chain 3 core_clk, length $length3 in the report, $((length3 - 1)) in the netlist, $((length3 - 1)) by shift" \
  "^FAIL netlist: 1 of [0-9]* scan flops on no chain" "^PASS chain 4 " "^FAIL scan shift, 1 of 8 chains"

# The report gives chain 5 one flop more than it has
awk -f tests/cases/wrong_chain_length.awk "$report" > "$bad/wrong_chain_length.txt"
check_scan "$bad/netlist.v" "$bad/wrong_chain_length.txt" "$bad/wrong_chain_length" \
  > "$bad/wrong_chain_length.log" || true
expect_failure wrong_chain_length "$bad/wrong_chain_length.log" \
  "^FAIL chain 5 core_clk, length $((length5 + 1)) in the report, $length5 in the netlist, $length5 by shift" \
  "^PASS chain 4 " "^FAIL scan shift, 1 of 8 chains"

# The report loses the length of chain 7
sed -f tests/cases/unparsed_chain_report.sed "$report" > "$bad/unparsed_chain_report.txt"
check_scan "$bad/netlist.v" "$bad/unparsed_chain_report.txt" "$bad/unparsed_chain_report" \
  > "$bad/unparsed_chain_report.log" || true
expect_failure unparsed_chain_report "$bad/unparsed_chain_report.log" "^FAIL report: line 8 not understood"

# No database
{ write_netlist "$bad/missing.odb" "$bad/missing.v" || true; } > "$bad/missing_database.log"
expect_failure missing_database "$bad/missing_database.log" "^FAIL database .*missing.odb not found"

if (( caught == cases )); then
  echo "PASS bad cases, $caught of $cases caught in $((SECONDS - start)) s"
else
  echo "FAIL bad cases, $caught of $cases caught"
  exit 1
fi
