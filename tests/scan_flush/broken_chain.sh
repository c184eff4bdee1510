#!/bin/bash
set -uo pipefail
netlist=${1:-build/chiayi_de/final.v}
chain_list=${2:-build/chiayi_de/reports/scan_chains.txt}
out=${3:-build/scan_flush_broken}
chain=3
[ -s "$netlist" ] || { echo "broken_chain: no netlist at $netlist"; exit 1; }
mkdir -p $out

# BROKEN COPY
# The scan inputs of the 10th and 12th flops of the chain are swapped. The
# 9th flop then feeds the 12th, and the 10th and 11th close a loop of their
# own, so the chain is two flops shorter.
python3 - "$netlist" "$chain_list" $chain $out/broken.v <<'EOF' || { echo "broken_chain: could not break chain $chain"; exit 1; }
import re
import sys

netlist, chain_list, chain, broken = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
text = open(netlist).read()

first = None
for line in open(chain_list):
    fields = line.split()
    if len(fields) == 6 and fields[1] == str(chain):
        first = fields[4].replace("\\", "")
if first is None:
    sys.exit(f"chain {chain} is not listed")

identifier = r"\\\S+ |[A-Za-z_][\w$]*"
net_name = rf"{identifier}|\w+\[\d+\]"
instance = re.compile(rf"^\s*(sky130_fd_sc_hd__\w+)\s+({identifier})\s*\((.*?)\);", re.M | re.S)
pin = re.compile(rf"\.(\w+)\(\s*({net_name})\s*\)")

cells = {}
loads = {}
for match in instance.finditer(text):
    cell, name = match.group(1), match.group(2).strip().lstrip("\\")
    pins = {p: net.strip() for p, net in pin.findall(match.group(3))}
    cells[name] = (cell, pins, match.start(3), match.end(3))
    for p, net in pins.items():
        loads.setdefault(net, []).append((name, p))

def next_flop(net):
    found = []
    for name, p in loads.get(net, []):
        cell, pins = cells[name][:2]
        if cell.startswith("sky130_fd_sc_hd__sdf") and p == "SCD":
            found.append(name)
        elif re.match(r"sky130_fd_sc_hd__(buf_|clkbuf_|dlygate|dlymetal)", cell) and p == "A":
            found += next_flop(pins["X"])
    return found

order = [first]
while len(order) < 12:
    following = next_flop(cells[order[-1]][1]["Q"])
    if len(following) != 1:
        sys.exit(f"chain {chain} forks or ends after {order[-1]}")
    order.append(following[0])

# Swap the two SCD connections, the later instance first
swapped = {order[9]: cells[order[11]][1]["SCD"], order[11]: cells[order[9]][1]["SCD"]}
for name in sorted(swapped, key=lambda name: cells[name][2], reverse=True):
    start, end = cells[name][2:]
    body, count = re.subn(rf"\.SCD\(\s*(?:{net_name})\s*\)", lambda _: f".SCD({swapped[name]} )",
                          text[start:end])
    if count != 1:
        sys.exit(f"no single SCD pin on {name}")
    text = text[:start] + body + text[end:]
    print(f"broken_chain: {name} SCD now on {swapped[name]}")
open(broken, "w").write(text)
EOF

# BOTH NETLISTS
scripts/scan_flush.sh "$netlist" "$chain_list" $out/clean > $out/clean.log 2>&1 &
clean_job=$!
scripts/scan_flush.sh $out/broken.v "$chain_list" $out/broken > $out/broken.log 2>&1
broken_code=$?
wait $clean_job
clean_code=$?
sed 's/^/clean: /' $out/clean.log
sed 's/^/broken: /' $out/broken.log

status=0
if [ $clean_code -ne 0 ]; then
  echo "broken_chain: the scan flush failed on the untouched netlist"
  status=1
fi
if [ $broken_code -eq 0 ] || ! grep -q "^chain $chain .* FAIL$" $out/broken.log; then
  echo "broken_chain: the scan flush did not fail on chain $chain"
  status=1
fi
if [ $(grep -c "^chain .* FAIL$" $out/broken.log) -ne 1 ]; then
  echo "broken_chain: chains other than $chain failed on the broken netlist"
  status=1
fi
[ $status -eq 0 ] && echo "broken_chain: the scan flush failed on chain $chain only, as it must"
exit $status
