#!/bin/bash
# ==============================================================================
# scan_shift.sh : shift simulation through every scan chain
# ==============================================================================
# The argument is a database (.odb) or a netlist (.v), the routed database by
# default. The chains are traced in the netlist, and a copy with the chains of
# tests/cases/scan_chain_broken.txt broken is simulated beside it. The check
# passes only if the clean netlist passes and the broken one fails on exactly
# those chains.

set -u

# Fillers, decaps and taps have no function and no simulation model, so the
# written netlist leaves them out
physical_only='foreach inst [[ord::get_db_block] getInsts] { if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst } }'
root=$(cd "$(dirname "$0")/.." && pwd)
design=$(realpath -ms "${1:-$root/build/flow/results/asap7/txnc/base/6_final.odb}")
build=$(realpath -ms "${SCAN_BUILD:-$root/build/scan}")
spoil=$(realpath -ms "${SCAN_SPOIL:-$root/tests/cases/scan_chain_broken.txt}")
limit=${SCAN_TIMEOUT:-1800}
bits=${SCAN_BITS:-400}
kit_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cd "$root"

fail() {
  echo "scan_shift: $*"
  echo "SCAN_SHIFT FAIL"
  exit 1
}

# ------------------------------------------------------------------------------
# Tools and inputs
# ------------------------------------------------------------------------------

for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$design" ] || fail "$design not found"
[ -f "$spoil" ] || fail "$spoil not found"
[ -f tb/txnc_scan_tb.sv ] || fail "tb/txnc_scan_tb.sv not found"
for group in AO INVBUF OA SIMPLE SEQ; do
  ls "$kit_dir"/asap7sc7p5t_${group}_RVT_*.v > /dev/null 2>&1 || fail "kit $group cell models not found in $kit_dir"
done
mkdir -p "$build"
rm -f "$build"/*.status
start=$(date +%s)

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

case $design in
  *.odb)
    command -v openroad > /dev/null || fail "openroad not found"
    printf 'read_db %s\n%s\nwrite_verilog %s\n' "$design" "$physical_only" "$build/txnc.v" > "$build/write_netlist.tcl"
    timeout 600 openroad -no_splash -no_init -threads 1 -exit "$build/write_netlist.tcl" \
      > "$build/write_netlist.log" 2>&1 || fail "netlist not written from $design, see $build/write_netlist.log"
    ;;
  *.v)
    cp "$design" "$build/txnc.v"
    ;;
  *)
    fail "$design is neither a database nor a netlist"
    ;;
esac
echo "scan_shift: netlist of $design"

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# The kit has RVT models only. The LVT and SLVT cells have the same
# function, so the models are renamed for each flavour. Every flop output
# gets 10 ps, because in a zero-delay simulation a flop behind a deeper
# clock tree would otherwise sample its neighbour's new value. The timing
# sections go, since Icarus runs no timing checks and their condition gates
# nearly double the run time, and the delayed inputs become the pins.
(
  for flavour in R L SL; do
    for group in AO INVBUF OA SIMPLE SEQ; do
      sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
          -e 's/^\(\s*\)buf (\(QN\?\),/\1buf #0.01 (\2,/' "$kit_dir"/asap7sc7p5t_${group}_RVT_*.v |
        awk '/^[ \t]*\/\/ Timing/ { timing = 1 }
             timing && /endmodule/ { exit 1 }
             timing { if (/endspecify/) timing = 0; next }
             { gsub(/delayed_/, ""); print }' || exit 1
    done
  done
  cat "$kit_dir/empty.v"
) > "$build/cells.v" || fail "kit cell models not prepared"

# ------------------------------------------------------------------------------
# Chains traced from scan_in to scan_out
# ------------------------------------------------------------------------------

python3 - "$build/txnc.v" constraints/txnc.sdc "$spoil" "$build" << 'EOF'
import re
import sys

netlist_path, sdc_path, spoil_path, build = sys.argv[1:5]
text = open(netlist_path).read()


def fail(message):
    print("scan_shift:", message)
    sys.exit(1)


# Instances, with the nets on the pins that matter here
statement = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)
connection = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
sinks = {}
drivers = {}
flops = {}
si_span = {}
others = 0
for match in statement.finditer(text):
    cell, name, body = match.groups()
    if cell == "module":
        continue
    pins = {}
    for pin in connection.finditer(body):
        pins[pin.group(1)] = pin.group(2)
        if pin.group(1) == "SI":
            si_span[name] = (match.start(3) + pin.start(2), match.start(3) + pin.end(2))
    if cell.startswith("SDFH"):
        flops[name] = (pins.get("CLK"), pins.get("QN"))
        sinks.setdefault(pins.get("SI"), []).append((name, None, 0))
        drivers[pins.get("QN")] = ("flop", name)
    elif cell.startswith(("BUF", "HB", "INV")):
        inverting = 1 if cell.startswith("INV") else 0
        sinks.setdefault(pins.get("A"), []).append((name, pins.get("Y"), inverting))
        drivers[pins.get("Y")] = ("inv" if inverting else "buf", pins.get("A"))
    elif cell.startswith("ICG"):
        drivers[pins.get("GCLK")] = ("buf", pins.get("CLK"))
    elif cell.startswith(("DFF", "SDF", "DHL", "DLL")):
        others += 1
sinks.pop(None, None)

width = re.search(r"^\s*input\s*\[(\d+):0\]\s*scan_in\s*;", text, re.M)
if not width:
    fail("no scan_in port in the netlist")
count = int(width.group(1)) + 1
clock_ports = ("clk_core", "clk_smp", "clk_fh", "clk_apb")


# Scan inputs and scan outputs reached from a net through buffers and inverters
def reach(net):
    ends = []
    stack = [(net, 0)]
    while stack:
        net, inverted = stack.pop()
        port = re.fullmatch(r"scan_out\[(\d+)\]", net)
        if port:
            ends.append(("port", int(port.group(1)), inverted))
        for name, output, inverting in sinks.get(net, []):
            if output is None:
                ends.append(("flop", name, inverted))
            else:
                stack.append((output, inverted ^ inverting))
    return ends


# Clock port of a net, through buffers, inverters and clock gates
clock_of_net = {}


def clock_of(net):
    path = []
    while net not in clock_ports and net not in clock_of_net:
        kind, source = drivers.get(net, (None, None))
        if kind not in ("buf", "inv"):
            return ("none", 0)
        path.append((net, kind == "inv"))
        net = source
    clock, inverted = clock_of_net.get(net, (net, 0))
    for step, inverting in reversed(path):
        inverted ^= inverting
        clock_of_net[step] = (clock, inverted)
    return (clock, inverted)


# Chains in port order
chains = []
placed = {}
for chain in range(count):
    net = f"scan_in[{chain}]"
    stages = []
    inverted = 0
    while True:
        ends = reach(net)
        if len(ends) != 1:
            fail(f"chain {chain}: stage {len(stages)} reaches {len(ends)} scan inputs or outputs")
        kind, end, inversion = ends[0]
        inverted ^= inversion
        if kind == "port":
            if end != chain:
                fail(f"chain {chain} ends at scan_out[{end}]")
            break
        if end in placed:
            fail(f"chain {chain}: {end} is already stage {placed[end][1]} of chain {placed[end][0]}")
        stages.append(end)
        placed[end] = (chain, len(stages))
        inverted ^= 1
        net = flops[end][1]
    clocks = set()
    for flop in stages:
        clock, clock_inverted = clock_of(flops[flop][0])
        if clock == "none" or clock_inverted:
            fail(f"chain {chain}: clock of {flop} is not traced to a clock port without inversion")
        clocks.add(clock)
    if len(clocks) != 1:
        fail(f"chain {chain} has flops on {', '.join(sorted(clocks)) or 'no clock'}")
    chains.append((clocks.pop(), stages, inverted))

missing = [flop for flop in flops if flop not in placed]
if missing:
    fail(f"{len(missing)} scan flops in no chain, {missing[0]} first")

# Chain clocks of the constraints
planned = re.search(r"set\s+chain_clocks\s*\{([^}]*)\}", open(sdc_path).read())
if not planned:
    fail(f"no chain_clocks in {sdc_path}")
planned = planned.group(1).split()
traced = [clock for clock, stages, inverted in chains]
if planned != traced:
    fail(f"chain clocks {' '.join(traced)} differ from the constraints: {' '.join(planned)}")

with open(f"{build}/chains.txt", "w") as table, open(f"{build}/plusargs", "w") as plusargs:
    for chain, (clock, stages, inverted) in enumerate(chains):
        plusargs.write(f"+clock{chain}={clock} +length{chain}={len(stages)} +invert{chain}={inverted}\n")
        for stage, flop in enumerate(stages, 1):
            table.write(f"{chain} {stage} {flop}\n")

# Broken copy of the netlist
broken = set()
edits = []
for number, line in enumerate(open(spoil_path), 1):
    words = line.split("#")[0].split()
    if not words:
        continue
    try:
        if words[0] == "swap":
            chain, first, second = (int(word) for word in words[1:])
            first, second = (chains[chain][1][stage - 1] for stage in (first, second))
            first_net, second_net = (text[slice(*si_span[flop])] for flop in (first, second))
            edits += [(si_span[first], second_net), (si_span[second], first_net)]
        elif words[0] == "tie":
            chain, stage, value = (int(word) for word in words[1:])
            if value not in (0, 1):
                raise ValueError
            edits.append((si_span[chains[chain][1][stage - 1]], f"1'b{value}"))
        else:
            raise ValueError
    except (ValueError, IndexError):
        fail(f"{spoil_path}:{number}: {line.strip()} cannot be applied")
    broken.add(chain)
# An escaped name needs the space that ends it
for (begin, end), net in sorted(edits, reverse=True):
    ending = " " if net.startswith("\\") and not text[end].isspace() else ""
    text = text[:begin] + net + ending + text[end:]
open(f"{build}/txnc_broken.v", "w").write(text)
open(f"{build}/broken", "w").write(" ".join(str(chain) for chain in sorted(broken)) + "\n")
print(f"scan_shift: {len(flops)} scan flops traced in {count} chains, {others} other flops and latches")
EOF
[ $? -eq 0 ] || fail "chains not traced"
plusargs=$(cat "$build/plusargs")
broken=$(cat "$build/broken")

# ------------------------------------------------------------------------------
# Clean and broken netlists, side by side
# ------------------------------------------------------------------------------

simulate() {
  local run=$1
  local netlist=$2
  iverilog -g2012 -o "$build/$run.vvp" -s txnc_scan_tb tb/txnc_scan_tb.sv "$build/cells.v" \
    "$netlist" rtl/mem/model/*.sv > "$build/$run.compile.log" 2>&1 || return 1
  timeout "$limit" vvp -n "$build/$run.vvp" $plusargs +bits=$bits > "$build/$run.log" 2>&1
  echo $? > "$build/$run.status"
}

simulate clean "$build/txnc.v" &
simulate broken "$build/txnc_broken.v" &
wait

for run in clean broken; do
  if [ ! -f "$build/$run.status" ]; then
    head -20 "$build/$run.compile.log"
    fail "the $run netlist did not compile"
  fi
  status=$(cat "$build/$run.status")
  [ "$status" -ne 124 ] || fail "the $run run timed out after $limit s"
  [ "$status" -eq 0 ] || fail "the $run run stopped with status $status, see $build/$run.log"
  [ "$(grep -c "^chain " "$build/$run.log")" -eq "$(wc -l < "$build/plusargs")" ] \
    || fail "the $run run did not report every chain, see $build/$run.log"
done
seconds=$(($(date +%s) - start))

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

grep "^chain " "$build/clean.log"
clean=$(grep -c "^SCAN_SHIFT PASS$" "$build/clean.log")

# The broken run must fail on the broken chains and on no other
failed=$(awk '/^chain / && $7 != "pass" {print $2}' "$build/broken.log" | sort -n | xargs)
caught=0
[ "$failed" = "$broken" ] && [ "$(grep -c "^SCAN_SHIFT FAIL$" "$build/broken.log")" -eq 1 ] && caught=1
echo "scan_shift: the run with chains $broken broken failed on chains ${failed:-none}$([ $caught -eq 1 ] && echo ", as it must")"
grep "^chain " "$build/broken.log" | awk '$7 != "pass"' | sed 's/^/scan_shift:   /'

echo "scan_shift: $seconds s"
if [ "$clean" -eq 1 ] && [ "$caught" -eq 1 ]; then
  echo "SCAN_SHIFT PASS"
  exit 0
fi
echo "SCAN_SHIFT FAIL"
exit 1
