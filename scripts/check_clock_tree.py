"""Clock insertion delays of core_clk and cfg_clk at one corner, and the two balances that the
specification asks of the built trees.

Run under OpenROAD's Python from the project's root, with FLOW_HOME set:
    openroad -threads 4 -no_init -no_splash -exit -python scripts/check_clock_tree.py \
        --db build/flow/6_cts.odb [--spef build/flow/10_final.spef] [--corner fast]

Without --spef the parasitics are estimated from placement. A routed database is read with its
extracted parasitics, and a routed database without them fails the check.
"""

import argparse
import os
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from openroad import Design, Tech
from checks import Checker

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CLOCKS = ("core_clk", "cfg_clk")
CORNERS = {"slow": "SS", "fast": "FF"}
MAX_BALANCE_PS = 10.0

TREE_CELLS = ("BUF", "HB", "INV", "CKINV")
GATE_CELLS = ("ICG",)


def tcl(design, command):
    # evalTclString returns a Tcl error as if it were a result, so it is caught here.
    if design.evalTclString(f"catch {{{command}}} ::check_result") != "0":
        raise RuntimeError(f"{command}: {design.evalTclString('set ::check_result')}")
    return design.evalTclString("set ::check_result")


def load(path, spef, corner):
    if not os.path.isfile(path):
        raise RuntimeError(f"{path} does not exist")
    if spef and not os.path.isfile(spef):
        raise RuntimeError(f"{spef} does not exist")
    os.environ["FLOW_SCRIPTS"] = os.path.join(ROOT, "flow/scripts")
    os.environ["FLOW_CORNERS"] = corner
    os.environ["STAGE_IN"] = os.path.abspath(path)
    tech = Tech()
    design = Design(tech)
    tcl(design, f"source {ROOT}/flow/scripts/load.tcl")

    # The SDC's port delays count from the built tree's mean arrival once this is set.
    tcl(design, "set ::clock_tree_built 1")
    tcl(design, f"read_constraints {ROOT}/flow/constraints/func.sdc")
    tcl(design, "set_propagated_clock [all_clocks]")
    routed = any(net.getWire() is not None for net in design.getBlock().getNets())
    if spef:
        tcl(design, f"read_spef {os.path.abspath(spef)}")
    elif routed:
        raise RuntimeError(f"{path} is routed: give its extracted parasitics with --spef")
    else:
        tcl(design, "estimate_parasitics -placement")
    return tech, design


def clock_root(net, cache):
    """(clock port, tree cells passed) for a clock net, through buffers, inverters and clock gates."""
    if net is None:
        return None, 0
    name = net.getName()
    if name in cache:
        return cache[name]
    cache[name] = (None, 0)
    found = (None, 0)
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            found = (bterm.getName(), 0)
    for iterm in net.getITerms():
        if found[0] is not None or not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith(GATE_CELLS):
            port, depth = clock_root(inst.findITerm("CLK").getNet(), cache)
            found = (port, depth)
        elif master.startswith(TREE_CELLS):
            port, depth = clock_root(inst.findITerm("A").getNet(), cache)
            found = (port, depth + 1)
    cache[name] = found
    return found


def clock_sinks(design):
    """{port: {"register": [iterm], "sram": [iterm]}} for every register and SRAM clock pin.

    The measurements mean nothing on a database without both trees, so a clock pin that reaches
    no clock port, or that no tree cell drives, stops the check."""
    sinks = {}
    cache = {}
    for inst in design.getBlock().getInsts():
        master = inst.getMaster()
        if master.isBlock():
            kind = "sram"
            pin = inst.findITerm("clk")
        elif design.isSequential(master) and not master.getName().startswith(GATE_CELLS):
            kind = "register"
            pin = inst.findITerm("CLK")
        else:
            continue
        if pin is None:
            raise RuntimeError(f"{inst.getName()} has no clock pin")
        port, depth = clock_root(pin.getNet(), cache)
        if port is None:
            raise RuntimeError(f"{inst.getName()} reaches no clock port")
        if depth == 0:
            raise RuntimeError(f"no clock tree: {design_name(pin)} has no buffer between it and {port}")
        sinks.setdefault(port, {"register": [], "sram": []})[kind].append(pin)
    if sorted(sinks) != sorted(CLOCKS):
        raise RuntimeError(f"clock pins reach {', '.join(sorted(sinks))}, not {', '.join(CLOCKS)}")
    return sinks


def insertion(design, iterm):
    """Rising-edge insertion delay in ps at a clock pin, midway between the early and the late
    arrival, as the port budgets count it."""
    name = "{" + design_name(iterm) + "}"
    values = []
    for field in ("arrival_min_rise", "arrival_max_rise"):
        text = tcl(design, f"get_property [get_pins {name}] {field}")
        try:
            values.append(float(text))
        except ValueError:
            raise RuntimeError(f"no {field} at {design_name(iterm)} ('{text}')") from None
    return statistics.mean(values)


def design_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True, help="database after clock tree synthesis")
    parser.add_argument("--spef", help="extracted parasitics of a routed database")
    parser.add_argument("--corner", choices=sorted(CORNERS), default="slow",
                        help="library corner, slow (SS) or fast (FF)")
    arguments = parser.parse_args()
    corner = CORNERS[arguments.corner]

    checker = Checker()
    try:
        # Tech is kept for the whole run, since the design's block goes with it.
        tech, design = load(arguments.db, arguments.spef, arguments.corner)
        sinks = clock_sinks(design)

        # Insertion delays
        means = {}
        registers = {}
        srams = {}
        for clock in CLOCKS:
            means[clock] = float(tcl(design, f"mean_clock_arrival {clock}"))
            registers[clock] = [insertion(design, pin) for pin in sinks[clock]["register"]]
            srams[clock] = {pin.getInst().getName(): insertion(design, pin) for pin in sinks[clock]["sram"]}
            print(f"{clock} at {corner}: {len(registers[clock])} registers, insertion "
                  f"{min(registers[clock]):.1f} to {max(registers[clock]):.1f} ps, mean {means[clock]:.1f} ps")
            for name, time in sorted(srams[clock].items()):
                print(f"{clock} at {corner}: SRAM {name} {time:.1f} ps")

        # cfg_clk against core_clk
        gap = means["cfg_clk"] - means["core_clk"]
        checker.result(
            f"cfg_clk balance at {corner}",
            abs(gap) <= MAX_BALANCE_PS,
            f"mean arrival {means['cfg_clk']:.1f} ps against core_clk's {means['core_clk']:.1f} ps, "
            f"{gap:+.1f} ps (limit {MAX_BALANCE_PS:g} ps)",
        )

        # SRAMs within the register arrivals of their tree
        # The specification asks only that the SRAMs see the registers' arrival and gives no
        # figure, so each SRAM must lie between its tree's earliest and latest register.
        for clock in CLOCKS:
            if not srams[clock]:
                continue
            low, high = min(registers[clock]), max(registers[clock])
            outside = sorted(name for name, time in srams[clock].items() if not low <= time <= high)
            worst_name, worst = max(srams[clock].items(), key=lambda item: abs(item[1] - means[clock]))
            checker.result(
                f"{clock} SRAMs at {corner}",
                not outside,
                f"worst {worst_name} at {worst:.1f} ps, {worst - means[clock]:+.1f} ps from the register mean, "
                f"registers at {low:.1f} to {high:.1f} ps" + (f", outside: {', '.join(outside)}" if outside else ""),
            )
    except Exception as error:  # a check that can't run fails
        checker.result("check", False, f"could not run: {error}")

    checker.finish("check_clock_tree")


if __name__ == "__main__":
    main()
