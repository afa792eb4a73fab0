#!/usr/bin/env python3
"""Check the working-buffer layout and butterfly issue for every stage and butterfly count."""

import argparse
import sys
from collections import Counter

import peq_model as model

WORDS = 512
DRAIN = 10
LOAD_CYCLES_PER_WORD = 8

LAYOUTS = {
    "parity": lambda word: bin(word).count("1") & 1,
    "bit0": lambda word: word & 1,
}


def stage_span(stage):
    if stage <= model.STAGES:
        return model.N // 2 >> (stage - 1)
    return 1 << (stage - model.STAGES - 1)


def stage_halves(stage):
    """Half read and half written; stage 1 reads the bank."""
    written = "A" if stage % 2 else "B"
    read = "bank" if stage == 1 else ("B" if written == "A" else "A")
    return read, written


class Group:
    """Butterflies that touch the same buffer words, read and written together."""

    def __init__(self, words, butterflies):
        self.words = sorted(words)
        self.butterflies = butterflies
        self.entries = {model.twiddle_entry(k) for _, _, k in butterflies} - {None}


def stage_groups(span):
    butterflies = []
    for top in range(model.N):
        if top % (2 * span) < span:
            butterflies.append((top, top + span, (top % span) * (model.N // 2) // span))
    by_word = {}
    for butterfly in butterflies:
        words = frozenset(position & (WORDS - 1) for position in butterfly[:2])
        by_word.setdefault(words, []).append(butterfly)
    return [Group(words, members) for words, members in by_word.items()]


def address_order(groups):
    return sorted(groups, key=lambda group: group.words)


def twiddle_order(groups, macro_of):
    """Groups of one stored twiddle word next to each other, alternating macros where possible."""
    classes = {}
    for group in address_order(groups):
        key = min(group.entries) if group.entries else -1
        classes.setdefault(key, []).append(group)
    ordered = []
    for key in sorted(classes):
        pending = classes[key]
        while pending:
            last = {macro_of(word) for word in ordered[-1].words} if ordered else set()
            choice = next((g for g in pending if not {macro_of(w) for w in g.words} & last),
                          pending[0])
            pending.remove(choice)
            ordered.append(choice)
    return ordered


def issue(groups, butterflies_per_cycle, macro_of):
    """Greedy issue in the given order; returns one list of (group, count, first, last) per cycle.

    A further group joins a cycle only when it shares the stored twiddle word
    and touches other macros. Conflicts inside one group are the layout's and
    are left for the check to find.
    """
    cycles = []
    queue = [[group, len(group.butterflies)] for group in groups]
    while queue:
        capacity = butterflies_per_cycle
        issued = []
        macros = set()
        entries = set()
        while queue and capacity:
            group, left = queue[0]
            first = left == len(group.butterflies)
            group_macros = {macro_of(word) for word in group.words}
            if issued:
                if group.entries and entries and group.entries != entries:
                    break
                if first and group_macros & macros:
                    break
            count = min(capacity, left)
            last = count == left
            issued.append((group, count, first, last))
            macros |= group_macros
            entries |= group.entries
            capacity -= count
            if last:
                queue.pop(0)
            else:
                queue[0][1] -= count
        cycles.append(issued)
    return cycles


def check_cycles(cycles, macro_of, bank_stage):
    """Count accesses cycle by cycle; returns a list of conflict descriptions."""
    conflicts = []
    for cycle, issued in enumerate(cycles):
        reads = Counter()
        writes = Counter()
        twiddle_reads = set()
        entries = set()
        for group, _, first, last in issued:
            entries |= group.entries
            if first:
                twiddle_reads |= group.entries
                if not bank_stage:
                    reads.update(macro_of(word) for word in group.words)
            if last:
                writes.update(macro_of(word) for word in group.words)
            if len(group.entries) > 1:
                conflicts.append(f"cycle {cycle}: words {group.words} need twiddle entries "
                                 f"{sorted(group.entries)}")
        for kind, counter in (("read", reads), ("written", writes)):
            for macro, count in counter.items():
                if count > 1:
                    conflicts.append(f"cycle {cycle}: macro {macro} {kind} {count} times")
        if len(twiddle_reads) > 1 or len(entries) > 1:
            conflicts.append(f"cycle {cycle}: twiddle entries {sorted(entries)} in one cycle")
    return conflicts


def layout_conflicts(macro_of, address_of):
    places = Counter((macro_of(word), address_of(word)) for word in range(WORDS))
    return [f"macro {macro} address {address} holds {count} words"
            for (macro, address), count in places.items() if count > 1]


def stage_cycles(stage, order, butterflies_per_cycle, macro_of):
    groups = stage_groups(stage_span(stage))
    ordered = address_order(groups) if order == "address" else twiddle_order(groups, macro_of)
    if stage == 1:
        # The load is bound by the bank: one read or clear a cycle, four samples a word.
        cycles = [[] for _ in range(WORDS * LOAD_CYCLES_PER_WORD)]
        for number, group in enumerate(ordered):
            cycles[number * LOAD_CYCLES_PER_WORD + LOAD_CYCLES_PER_WORD - 1] = \
                [(group, len(group.butterflies), True, True)]
    else:
        cycles = issue(ordered, butterflies_per_cycle, macro_of)
    issued = sum(count for cycle in cycles for _, count, _, _ in cycle)
    if issued != model.N // 2:
        return len(cycles), [f"stage {stage}: {issued} butterflies issued, not 1024"]
    return len(cycles), check_cycles(cycles, macro_of, stage == 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", choices=sorted(LAYOUTS), default="parity",
                        help="macro of a word (parity is the specified layout)")
    args = parser.parse_args()
    macro_of = LAYOUTS[args.layout]

    failures = layout_conflicts(macro_of, lambda word: word >> 1)
    counts = {}
    for order in ("address", "twiddle"):
        for butterflies in (1, 2, 3, 4):
            for stage in range(1, 23):
                cycles, conflicts = stage_cycles(stage, order, butterflies, macro_of)
                counts[order, butterflies, stage] = cycles
                for conflict in conflicts[:3]:
                    failures.append(f"{order} order, {butterflies} butterflies, stage {stage}: "
                                    f"conflict at {conflict}")
                if len(conflicts) > 3:
                    failures.append(f"{order} order, {butterflies} butterflies, stage {stage}: "
                                    f"{len(conflicts) - 3} more conflicts")

    print(f"layout {args.layout}: word w in macro {args.layout}(w) of its half at address w[8:1]")
    print("issue cycles per stage (address order / twiddle order), drain not included")
    print(f"{'stage':>5} {'span':>5} {'read':>5} {'write':>5}"
          + "".join(f" {f'B={b}':>11}" for b in (1, 2, 3, 4)))
    for stage in range(1, 23):
        read, written = stage_halves(stage)
        row = f"{stage:>5} {stage_span(stage):>5} {read:>5} {written:>5}"
        for butterflies in (1, 2, 3, 4):
            row += f" {counts['address', butterflies, stage]:>5}/{counts['twiddle', butterflies, stage]:<5}"
        print(row)
    for order in ("address", "twiddle"):
        totals = []
        for butterflies in (1, 2, 3, 4):
            total = sum(counts[order, butterflies, stage] + DRAIN for stage in range(2, 23))
            totals.append(f"B={butterflies} {total}")
        print(f"stages 2 to 22 with a drain of {DRAIN}, {order} order: " + ", ".join(totals))

    # the cycle budget counts 512 cycles for every buffer stage at two butterflies
    for stage in range(2, 23):
        if counts["address", 2, stage] != 512:
            failures.append(f"stage {stage} takes {counts['address', 2, stage]} cycles "
                            "at 2 butterflies, not 512")

    for stage in (2, 21, 22):
        print(f"4 butterflies, span {stage_span(stage)} (stage {stage}): "
              f"{1024 / counts['address', 4, stage]:.2f} butterflies a cycle in address order, "
              f"{1024 / counts['twiddle', 4, stage]:.2f} in twiddle order")

    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        return 1
    print("PASS: no macro read or written twice and one twiddle word a cycle, in every stage")
    return 0


if __name__ == "__main__":
    sys.exit(main())
