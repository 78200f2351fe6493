#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# scan_shift_sim.sh: scan chain flush of a level's netlist in Icarus
# ---------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:-}
netlist=${2:-}
chains=${3:-}
port_netlist=${4:-}
port_chains=${5:-}
out=${SCAN_OUT_DIR:-build/checks/scan_$level}
time_limit=${SCAN_TIME_LIMIT:-3600}
kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
    echo "scan shift: $*"
    echo "scan shift: 0 passed, 1 failed"
    exit 1
}

# Partition chain k of u_portN is scan_in[16N+k] at the tile.
case $level in
    tsu_port) clocks="rx_clk tx_clk core_clk core_gclk"; scan_ports=16 ;;
    tsu_tile) clocks="core_clk rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3 tx_clk hclk"; scan_ports=80
              inputs+=("$port_netlist" "$port_chains") ;;
    *) fail "usage: $0 tsu_port NETLIST CHAINS | tsu_tile NETLIST CHAINS PORT_NETLIST PORT_CHAINS" ;;
esac
for input in "$netlist" "$chains" ${inputs[@]+"${inputs[@]}"}; do
    [ -n "$input" ] && [ -s "$input" ] || fail "cannot read '$input'"
done
mkdir -p "$out"

# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------
# The kit has RVT models only, so each cell is copied under its LVT and SLVT
# names too. Flop and latch outputs get 10 ps, because the netlist's clock
# buffers and gates add delta cycles that would otherwise race the shift.
python3 - "$kit_models" "$out/cells.v" <<'EOF' || fail "cannot write the cell models"
import re
import sys
from pathlib import Path

models = Path(sys.argv[1])
sources = sorted(models.glob("asap7sc7p5t_*_RVT_TT_*.v")) + [models / "empty.v"]
primitives = {}
modules = {}
for source in sources:
    text = source.read_text()
    for found in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
        primitives.setdefault(found.group(1), found.group(0))
    for found in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.M | re.S):
        body = re.sub(r"^(\s*)buf\s*\((QN?),", r"\1buf #(0.01) (\2,", found.group(0), flags=re.M)
        modules.setdefault(found.group(1), body)

with open(sys.argv[2], "w") as cells:
    cells.write("`timescale 1ns / 1ps\n")
    for body in primitives.values():
        cells.write(body + "\n")
    for name, body in modules.items():
        for vt in ("R", "L", "SL"):
            cells.write(re.sub(r"^module\s+(\w+)_ASAP7_75t_R\b", rf"module \1_ASAP7_75t_{vt}", body) + "\n")
EOF

# ---------------------------------------------------------------------------
# Chain table, instance and probes
# ---------------------------------------------------------------------------
python3 - "$level" "$out" "$scan_ports" "$clocks" "$netlist" "$chains" \
          "$port_netlist" "$port_chains" <<'EOF' || fail "cannot read the chain listings"
import re
import sys
from pathlib import Path

level, out, scan_ports, clocks, netlist, chain_file, port_netlist, port_chain_file = sys.argv[1:9]
out = Path(out)
scan_ports = int(scan_ports)


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0] == "#":
            continue
        if fields[0] == "chain":
            domain, scan_in, _, length, sense = fields[2:7]
            port = int(re.fullmatch(r"\w+\[(\d+)\]", scan_in).group(1))
            chains.append({"port": port, "domain": domain, "length": int(length),
                           "inverted": sense == "inverted", "flops": []})
        else:
            position, name, sense = fields
            chains[-1]["flops"].append((int(position), name.replace("\\", ""), sense == "inverted"))
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            sys.exit(f"chain {chain['port']} lists {len(chain['flops'])} flops for length {chain['length']}")
    return chains


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def scan_flops(path, module):
    text = Path(path).read_text()
    body = re.search(rf"^module\s+{module}\b.*?^endmodule", text, re.M | re.S)
    if not body:
        sys.exit(f"module {module} is not in {path}")
    return len(re.findall(r"^\s*SDFH\w+\s", body.group(0), re.M))


# Scan flops that no chain lists
chains = read_chains(chain_file)
listed = sum(chain["length"] for chain in chains)
counts = [(level, scan_flops(netlist, level), listed)]
instances = [("", chains)]
if level == "tsu_tile":
    port_chains = read_chains(port_chain_file)
    counts.append(("tsu_port", scan_flops(port_netlist, "tsu_port"),
                   sum(chain["length"] for chain in port_chains)))
    for partition in range(4):
        moved = [dict(chain, port=16 * partition + chain["port"]) for chain in port_chains]
        instances.append((f"u_port{partition}.", moved))
with open(out / "flop_counts.txt", "w") as listing:
    for module, found, listed in counts:
        listing.write(f"{module} {found} {listed}\n")

every = [(prefix, chain) for prefix, group in instances for chain in group]
every.sort(key=lambda entry: entry[1]["port"])
if len({chain["port"] for _, chain in every}) != len(every):
    sys.exit("two chains share a scan port")

with open(out / "scan_shift_level.svh", "w") as header:
    header.write(f"localparam int SCAN_PORTS = {scan_ports};\n")
    header.write(f"localparam int CHAINS = {len(every)};\n")
    header.write("int    CHAIN_PORT     [CHAINS];\nint    CHAIN_LENGTH   [CHAINS];\n")
    header.write("logic  CHAIN_INVERTED [CHAINS];\nstring CHAIN_DOMAIN   [CHAINS];\n")
    header.write("task automatic setup_chains();\n")
    for number, (_, chain) in enumerate(every):
        header.write(f"  CHAIN_PORT[{number}] = {chain['port']}; CHAIN_LENGTH[{number}] = {chain['length']};"
                     f" CHAIN_INVERTED[{number}] = 1'b{int(chain['inverted'])};"
                     f" CHAIN_DOMAIN[{number}] = \"{chain['domain']}\";\n")
    header.write("endtask\n")

with open(out / "scan_shift_dut.svh", "w") as instance:
    connections = [f".{clock}(clock)" for clock in clocks.split()]
    connections += [".scan_en(scan_en)", ".scan_in(scan_in)", ".scan_out(scan_out)"]
    instance.write(f"{level} dut (\n  " + ",\n  ".join(connections) + ");\n")

with open(out / "scan_shift_probes.svh", "w") as probes:
    probes.write("task automatic check_flops();\n")
    for number, (prefix, chain) in enumerate(every):
        for position, name, inverted in chain["flops"]:
            path = "dut." + prefix + verilog_name(name)
            probes.write(f"  check_flop({number}, {position}, 1'b{int(inverted)}, {path}.QN);\n")
    probes.write("endtask\n")
EOF

# ---------------------------------------------------------------------------
# Compile and run
# ---------------------------------------------------------------------------
sources=("$out/cells.v" "$netlist")
[ "$level" = tsu_tile ] && sources+=("$port_netlist" tb/models/fakeram_256x128.sv)

start=$SECONDS
# The kit's cell models give harmless 'sorry' notes in Icarus.
iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb -I "$out" \
    "${sources[@]}" tb/scan_shift_tb.sv 2> >(grep -v "sorry:" > "$out/compile.log") \
    || { tail -n 20 "$out/compile.log"; fail "compile failed"; }
echo "scan shift: compiled $level in $((SECONDS - start)) s"

start=$SECONDS
timeout --foreground "$time_limit" vvp -n "$out/scan_shift.vvp" > "$out/run.log" 2>&1
status=$?
grep -E "^(PASS|FAIL)  chain|^  chain" "$out/run.log"
echo "scan shift: ran $level in $((SECONDS - start)) s"
[ $status -eq 124 ] && fail "time-out after $time_limit s"

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
summary=$(grep -E "^chains: [0-9]+ passed, [0-9]+ failed$" "$out/run.log")
[ -n "$summary" ] || { tail -n 20 "$out/run.log"; fail "the bench gave no verdict (exit $status)"; }
read -r passed failed < <(sed -E 's/chains: ([0-9]+) passed, ([0-9]+) failed/\1 \2/' <<< "$summary")

# Every scan flop of the netlist must sit in a listed chain.
while read -r module found listed; do
    if [ "$found" -eq "$listed" ]; then
        echo "PASS  $module: $found scan flops in the netlist, $listed in the chains"
        passed=$((passed + 1))
    else
        echo "FAIL  $module: $found scan flops in the netlist, $listed in the chains"
        failed=$((failed + 1))
    fi
done < "$out/flop_counts.txt"

echo "scan shift: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
