#!/usr/bin/env bash
# The scan chain item of checks/floorplan_check.py must pass on a placed database and fail on
# copies of it with a flop moved to the end of another chain and with a flop on no chain. Given
# the list of cells that an ECO added, the database is the ECO'd one, whose chains may lie five
# flops apart: the item must pass on it and fail on a copy with one chain six flops over.
#
#   tests/test_floorplan_check.sh DB [CONFIG [ADDED]]
set -uo pipefail
cd "$(dirname "$0")/.."

db=${1:?usage: tests/test_floorplan_check.sh DB [CONFIG [ADDED]]}
config=${2:-flow/izola_acl.mk}
added=${3:-}
eco_options=()
if [ -n "$added" ]; then
    eco_options=(--added "$added" --chain-spread 5)
fi
if [ ! -f "$db" ]; then
    echo "test_floorplan_check: no database $db"
    exit 1
fi

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

cat > "$work/damage.py" <<'EOF'
import os
import sys

from openroad import Design, Tech


def reached(net):
    """(pin on the net, SI pin or scan_out port behind it) through buffers and inverters"""
    found = [(bterm, bterm) for bterm in net.getBTerms() if bterm.getName().startswith("scan_out[")]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
            found.append((iterm, iterm))
        elif master.startswith(("BUF", "INV", "HB")):
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    found += [(iterm, end) for _, end in reached(output.getNet())]
    return found


def chain_links(block, chain):
    """Each net of the chain with the pin on it that leads on, from scan_in to scan_out"""
    links = []
    net = block.findBTerm(f"scan_in[{chain}]").getNet()
    while True:
        found = reached(net)
        if len(found) != 1:
            raise RuntimeError(f"chain {chain} forks or stops after {len(links)} flops")
        pin, end = found[0]
        links.append((net, pin, end))
        if not hasattr(end, "getInst"):
            if end.getName() != f"scan_out[{chain}]":
                raise RuntimeError(f"chain {chain} ends at {end.getName()}")
            return links
        net = end.getInst().findITerm("QN").getNet()


def move(pin, net):
    pin.disconnect()
    pin.connect(net)


def unbalance(chains):
    # Only a flop taken from a shortest chain is sure to leave the band.
    source = min(chains, key=lambda chain: len(chains[chain]))
    target = next(chain for chain in chains if chain != source)
    net, pin, end = chains[source][-2]
    end_net, end_pin, _ = chains[source][-1]
    target_net, target_pin, _ = chains[target][-1]
    flop = end.getInst()
    move(end_pin, net)
    move(pin, target_net)
    move(target_pin, end_net)
    return f"moved {flop.getName()} from the end of chain {source} " \
           f"({len(chains[source]) - 1} flops) to the end of chain {target} ({len(chains[target]) - 1})"


def spread(chains, block):
    # Flops moved from the end of a chain that stays longer than the shortest to the end of a
    # longest one, until that one is six flops over the shortest.
    lengths = {chain: len(links) - 1 for chain, links in chains.items()}
    shortest = min(lengths.values())
    target = max(chains, key=lambda chain: lengths[chain])
    needed = shortest + 6 - lengths[target]
    source = next(chain for chain in chains
                  if chain != target and lengths[chain] - needed > shortest)
    moved = []
    for _ in range(needed):
        net, pin, end = chains[source][-2]
        end_net, end_pin, _ = chains[source][-1]
        target_net, target_pin, _ = chains[target][-1]
        moved.append(end.getInst().getName())
        move(end_pin, net)
        move(pin, target_net)
        move(target_pin, end_net)
        chains[source] = chain_links(block, source)
        chains[target] = chain_links(block, target)
    return f"moved {', '.join(moved)} from the end of chain {source} ({lengths[source]} flops) to the end " \
           f"of chain {target} ({lengths[target]}), {lengths[target] + needed - shortest} flops over the shortest"


def drop(chains):
    links = chains[0]
    index = len(links) // 2
    net, _, end = links[index]
    flop = end.getInst()
    move(links[index + 1][1], net)
    end.disconnect()
    return f"took {flop.getName()}, flop {index + 1} of chain 0, off the chain with its SI open"


def main():
    mode, source, target = sys.argv[1:4]
    # Design keeps no reference to its Tech, which must outlive it.
    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    block = design.getBlock()
    chains = {}
    chain = 0
    while block.findBTerm(f"scan_in[{chain}]") is not None:
        chains[chain] = chain_links(block, chain)
        chain += 1
    if mode == "spread":
        print(spread(chains, block))
    else:
        print({"unbalanced": unbalance, "missing": drop}[mode](chains))
    design.writeDb(target)


try:
    main()
except Exception as error:
    print(f"damage failed: {type(error).__name__}: {error}")
    sys.stdout.flush()
    os._exit(1)
sys.stdout.flush()
os._exit(0)
EOF

passed=0
failed=0
fail() {
    failed=$((failed + 1))
    echo "FAIL $1"
}

# The item's line and the verdict must both be there, whatever the other items say: the outline
# items fail on any database placed before the current outline.
expect() {
    local name=$1 status=$2 pattern=$3 database=$4
    output=$(openroad -python -no_splash -exit -threads 4 checks/floorplan_check.py "$database" \
        --config "$config" "${eco_options[@]}" 2>&1)
    actual=$?
    line=$(grep -E '^(pass|FAIL)  scan chains ' <<< "$output")
    if ! grep -q '^FLOORPLAN CHECK \(PASS\|FAIL\)$' <<< "$output" || [ -z "$line" ]; then
        fail "$name (exit $actual, no scan chains item or verdict)"
        tail -n 4 <<< "$output" | sed 's/^/    /'
        return
    fi
    if [ "${line:0:4}" = "$status" ] && grep -q -- "$pattern" <<< "$line" \
            && { [ "$status" = pass ] || [ "$actual" -eq 1 ]; }; then
        passed=$((passed + 1))
        echo "pass $name"
    else
        fail "$name (exit $actual, expected $status and '$pattern')"
    fi
    grep -E '^(pass|FAIL)  (aspect ratio|scan flops|scan chains) |^FLOORPLAN CHECK' <<< "$output" \
        | sed 's/^/    /'
}

damage() {
    local mode=$1
    if openroad -python -no_splash -exit "$work/damage.py" "$mode" "$db" "$work/$mode.odb" \
            > "$work/$mode.log" 2>&1 && [ -f "$work/$mode.odb" ]; then
        grep -E '^(moved|took) ' "$work/$mode.log" | sed 's/^/    /'
        return 0
    fi
    fail "$mode copy could not be made"
    tail -n 4 "$work/$mode.log" | sed 's/^/    /'
    return 1
}

if [ -n "$added" ]; then
    expect "ECO'd design" pass "^pass  scan chains  *16 chains of" "$db"
    if damage spread; then
        expect "chain six flops over" FAIL "not within [0-9]* to [0-9]* flops: chain" "$work/spread.odb"
    fi
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ] && [ "$passed" -eq 2 ]
    exit
fi

expect "placed design" pass "^pass  scan chains  *16 chains of" "$db"
if damage unbalanced; then
    expect "flop moved to another chain" FAIL "not within [0-9]* to [0-9]* flops: chain" \
        "$work/unbalanced.odb"
fi
if damage missing; then
    expect "flop off its chain" FAIL "FAIL  scan chains  *1 flops in no chain" "$work/missing.odb"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 3 ]
