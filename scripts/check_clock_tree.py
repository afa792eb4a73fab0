"""Clock insertion delay, skew and clock-pin slew of core_clk and cfg_clk after the tree is built.

Run under OpenROAD's Python from the project's root, with FLOW_HOME set:
    openroad -threads 4 -no_init -no_splash -exit -python scripts/check_clock_tree.py \
        --db build/flow/6_cts.odb [--spef build/flow/10_final.spef]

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
BAND_PERCENT = 5.0
BAND_PS = 30.0
MAX_SLEW_PS = 60.0

TREE_CELLS = ("BUF", "HB", "INV", "CKINV")
GATE_CELLS = ("ICG",)


def tcl(design, command):
    # evalTclString returns a Tcl error as if it were a result, so it is caught here.
    if design.evalTclString(f"catch {{{command}}} ::check_result") != "0":
        raise RuntimeError(f"{command}: {design.evalTclString('set ::check_result')}")
    return design.evalTclString("set ::check_result")


def load(path, spef):
    if not os.path.isfile(path):
        raise RuntimeError(f"{path} does not exist")
    if spef and not os.path.isfile(spef):
        raise RuntimeError(f"{spef} does not exist")
    os.environ["FLOW_SCRIPTS"] = os.path.join(ROOT, "flow/scripts")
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
    """{port: [(kind, iterm, tree depth)]} for every register and SRAM clock pin, and the pins
    that reach no clock port."""
    sinks = {}
    stray = []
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
            stray.append(inst.getName())
            continue
        port, depth = clock_root(pin.getNet(), cache)
        if port is None:
            stray.append(inst.getName())
            continue
        sinks.setdefault(port, []).append((kind, pin, depth))
    return sinks, stray


def pin_timing(design, iterm):
    """(insertion delay, slew) in ps at a clock pin. The insertion delay is midway between the
    early and the late arrival of the rising edge, as the port budgets count it."""
    name = "{" + design_name(iterm) + "}"
    values = []
    for field in ("arrival_min_rise", "arrival_max_rise", "slew_max"):
        text = tcl(design, f"get_property [get_pins {name}] {field}")
        try:
            values.append(float(text))
        except ValueError:
            raise RuntimeError(f"no {field} at {design_name(iterm)} ('{text}')") from None
    early, late, slew = values
    return (early + late) / 2, slew


def design_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def summary(values):
    return f"min {min(values):.1f}, mean {statistics.mean(values):.1f}, max {max(values):.1f} ps"


def check_clock(checker, design, clock, period, pins, arguments):
    registers = [(pin, depth) for kind, pin, depth in pins if kind == "register"]
    srams = [(pin, depth) for kind, pin, depth in pins if kind == "sram"]
    if not registers:
        checker.result(f"{clock} registers", False, "no register clock pin reaches the port")
        return

    # Tree built
    # Before the tree the port drives the clock gates and registers straight, so any pin
    # with no tree cell above it means the database is not a post-tree one.
    bare = [pin for pin, depth in registers + srams if depth == 0]
    checker.result(
        f"{clock} tree",
        not bare,
        f"every clock pin behind {min(d for _, d in registers)} to {max(d for _, d in registers)} tree cells"
        if not bare else f"no clock tree: {len(bare)} of {len(registers) + len(srams)} clock pins "
        f"have no buffer between them and the port, first {design_name(bare[0])}",
    )
    if bare:
        return

    # Insertion delay and skew
    # Every register is held to the band. The rule names registers on port paths, but scan_en
    # is timed to the SE pin of every scan flop in this mode, so that is all of them.
    measured = {design_name(pin): pin_timing(design, pin) for pin, _ in registers}
    latencies = {name: latency for name, (latency, _) in measured.items()}
    mean = statistics.mean(latencies.values())
    skew = max(latencies.values()) - min(latencies.values())
    band = max(arguments.band_percent / 100 * period, arguments.band_ps)
    print(f"{clock}: {len(registers)} register clock pins, insertion {summary(list(latencies.values()))}, "
          f"skew {skew:.1f} ps")
    worst_name, worst = max(latencies.items(), key=lambda item: abs(item[1] - mean))
    checker.result(
        f"{clock} register band",
        abs(worst - mean) <= band,
        f"worst {worst_name} at {worst:.1f} ps, {worst - mean:+.1f} ps from the mean "
        f"(limit {band:.1f} ps, the larger of {arguments.band_percent:g}% of {period:g} ps and {arguments.band_ps:g} ps)",
    )

    if srams:
        sram_measured = {design_name(pin): pin_timing(design, pin) for pin, _ in srams}
        measured.update(sram_measured)
        sram_latencies = {name: latency for name, (latency, _) in sram_measured.items()}
        print(f"{clock}: {len(srams)} SRAM clock pins, insertion {summary(list(sram_latencies.values()))}")
        worst_name, worst = max(sram_latencies.items(), key=lambda item: abs(item[1] - mean))
        checker.result(
            f"{clock} SRAM band",
            abs(worst - mean) <= band,
            f"worst {worst_name} at {worst:.1f} ps, {worst - mean:+.1f} ps from the register mean (limit {band:.1f} ps)",
        )

    # Clock-pin slew
    # This is the slow corner, whose slews exceed the typical ones, so the limit is held with margin.
    worst_name, (_, worst) = max(measured.items(), key=lambda item: item[1][1])
    checker.result(
        f"{clock} clock-pin slew",
        worst <= arguments.max_slew_ps,
        f"worst {worst_name} {worst:.1f} ps at the slow corner (limit {arguments.max_slew_ps:g} ps)",
    )


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True, help="database after clock tree synthesis")
    parser.add_argument("--spef", help="extracted parasitics of a routed database")
    parser.add_argument("--band-percent", type=float, default=BAND_PERCENT,
                        help="registers within this share of the period from the mean")
    parser.add_argument("--band-ps", type=float, default=BAND_PS,
                        help="or within this many ps of the mean, whichever is larger")
    parser.add_argument("--max-slew-ps", type=float, default=MAX_SLEW_PS,
                        help="largest clock-pin slew")
    arguments = parser.parse_args()

    checker = Checker()
    try:
        # Tech is kept for the whole run, since the design's block goes with it.
        tech, design = load(arguments.db, arguments.spef)
        sinks, stray = clock_sinks(design)
        checker.result(
            "clocked registers",
            not stray and set(sinks) == set(CLOCKS),
            f"{sum(len(pins) for pins in sinks.values())} clock pins on {', '.join(sorted(sinks))}"
            if not stray else f"{len(stray)} registers reach no clock port, first {stray[0]}",
        )
        for clock in CLOCKS:
            period = float(tcl(design, f"get_property [get_clocks {clock}] period"))
            check_clock(checker, design, clock, period, sinks.get(clock, []), arguments)
    except Exception as error:  # a check that can't run fails
        checker.result("check", False, f"could not run: {error}")

    checker.finish("check_clock_tree")


if __name__ == "__main__":
    main()
