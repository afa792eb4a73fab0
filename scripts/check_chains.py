"""Scan chains of a stitched database, traced from each scan_out port back to its scan_in.

Run under OpenROAD's Python:
    openroad -no_init -no_splash -exit -python scripts/check_chains.py \
        --db build/flow/5_place.odb
"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb
from checks import Checker, load

CHAINS = 12
BALANCE = 1.10

SCAN_FLOPS = ("SDFH",)
LOCKUPS = ("DLL",)
PATH_CELLS = ("BUF", "HB", "INV", "CKINV")
GATE_CELLS = ("ICG",)


class ChainBreak(Exception):
    pass


def clock_port(net, cache):
    if net is None:
        return None
    name = net.getName()
    if name in cache:
        return cache[name]
    cache[name] = None
    found = None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            found = bterm.getName()
    for iterm in net.getITerms():
        if found is not None or not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith(GATE_CELLS):
            found = clock_port(inst.findITerm("CLK").getNet(), cache)
        elif master.startswith(PATH_CELLS):
            found = clock_port(inst.findITerm("A").getNet(), cache)
    cache[name] = found
    return found


def driver(net):
    """The input port or the instance output that drives a net."""
    drivers = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    drivers += [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1:
        raise ChainBreak(f"net {net.getName()} has {len(drivers)} drivers")
    return drivers[0]


def input_net(inst, pin):
    iterm = inst.findITerm(pin)
    if iterm is None or iterm.getNet() is None:
        raise ChainBreak(f"{inst.getName()}/{pin} is unconnected")
    return iterm.getNet()


def trace(block, chain):
    """Scan elements of one chain in shift order, as (kind, instance)."""
    port = block.findBTerm(f"scan_out[{chain}]")
    if port is None or port.getNet() is None:
        raise ChainBreak(f"scan_out[{chain}] missing or unconnected")
    net = port.getNet()
    elements = []
    seen = set()
    while True:
        if net.getName() in seen:
            raise ChainBreak(f"loop at net {net.getName()}")
        seen.add(net.getName())
        source = driver(net)
        if isinstance(source, odb.dbBTerm):
            if source.getName() != f"scan_in[{chain}]":
                raise ChainBreak(f"starts at {source.getName()}")
            break
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith(SCAN_FLOPS):
            elements.append(("flop", inst))
            net = input_net(inst, "SI")
        elif master.startswith(LOCKUPS):
            elements.append(("lockup", inst))
            net = input_net(inst, "D")
        elif master.startswith(PATH_CELLS):
            net = input_net(inst, "A")
        else:
            raise ChainBreak(f"net {net.getName()} is driven by {inst.getName()} ({master}), not a scan path cell")
    elements.reverse()
    return elements


def clock_changes(elements, clocks):
    """Clock stretches along the chain, and the changes of clock without a lockup latch on the
    launching clock."""
    stretches = []
    problems = []
    previous = None
    lockup = None
    for kind, inst in elements:
        clock = clock_port(inst.findITerm("CLK").getNet(), clocks)
        if clock is None:
            problems.append(f"{inst.getName()} has no clock port behind it")
        if kind == "lockup":
            lockup = (inst, clock)
            continue
        if previous is not None and clock != previous:
            if lockup is None:
                problems.append(f"{previous} to {clock} at {inst.getName()} without a lockup latch")
            elif lockup[1] != previous:
                problems.append(f"lockup {lockup[0].getName()} on {lockup[1]}, launching clock {previous}")
        if not stretches or stretches[-1][0] != clock:
            stretches.append([clock, 0])
        stretches[-1][1] += 1
        previous = clock
        lockup = None
    return stretches, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True, help="database after scan stitching")
    parser.add_argument("--balance", type=float, default=BALANCE,
                        help="largest ratio of the longest chain to the shortest")
    arguments = parser.parse_args()

    checker = Checker()
    try:
        _, block = load(arguments.db)

        # Ports
        ports = collections.Counter()
        for bterm in block.getBTerms():
            match = re.fullmatch(r"(scan_in|scan_out)\[(\d+)\]", bterm.getName())
            if match:
                ports[match.group(1)] += 1
        checker.result(
            "scan ports",
            ports["scan_in"] == CHAINS and ports["scan_out"] == CHAINS,
            f"{ports['scan_in']} scan_in and {ports['scan_out']} scan_out (expected {CHAINS} each)",
        )

        # Chains
        scan_flops = {
            inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith(SCAN_FLOPS)
        }
        clocks = {}
        chained = collections.Counter()
        lengths = []
        for chain in range(CHAINS):
            try:
                elements = trace(block, chain)
            except ChainBreak as error:
                checker.result(f"chain {chain}", False, str(error))
                lengths.append(0)
                continue
            flops = [inst.getName() for kind, inst in elements if kind == "flop"]
            chained.update(flops)
            lengths.append(len(flops))
            stretches, problems = clock_changes(elements, clocks)
            lockups = sum(1 for kind, _ in elements if kind == "lockup")
            checker.result(
                f"chain {chain}",
                not problems and len(flops) > 0,
                f"{len(flops)} flops ({', '.join(f'{clock} {count}' for clock, count in stretches)}), "
                f"{lockups} lockup latch{'' if lockups == 1 else 'es'}" if not problems else "; ".join(problems[:5]),
            )

        # Coverage
        twice = [name for name, count in chained.items() if count > 1]
        missing = sorted(scan_flops - set(chained))
        problems = []
        if twice:
            problems.append(f"{len(twice)} flops on more than one chain, first {twice[0]}")
        if missing:
            problems.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
        checker.result(
            "scan flop coverage",
            not problems and len(scan_flops) > 0,
            f"each of {len(scan_flops)} scan flops on exactly one chain" if not problems else "; ".join(problems),
        )

        # Balance
        ratio = max(lengths) / min(lengths) if min(lengths) > 0 else float("inf")
        checker.result(
            "chain balance",
            ratio <= arguments.balance,
            f"{min(lengths)} to {max(lengths)} flops, ratio {ratio:.3f} (limit {arguments.balance:.2f})",
        )
    except Exception as error:  # a check that can't run fails
        checker.result("check", False, f"could not run: {error}")

    checker.finish("check_chains")


if __name__ == "__main__":
    main()
