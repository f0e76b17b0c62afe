import argparse
import hashlib
import json
from collections import Counter, defaultdict
from pathlib import Path

from vectors import procedure_cycles

CLASSES = ["DC", "DR", "DS", "TI", "RE", "UT", "ML", "AB", "ND"]
CLASS_TITLES = {
    "DC": "detected by the chain test",
    "DR": "detected by a random pattern",
    "DS": "detected by a SAT pattern",
    "TI": "tied",
    "RE": "redundant",
    "UT": "untestable under the test constraints",
    "ML": "macro-limited",
    "AB": "aborted",
    "ND": "not detected (run cut short)",
}
DETECTED = {"DC", "DR", "DS"}
PROVEN = {"TI", "RE"}
CYCLE_NS = 40.0
BIST_US = 130.0
RESET_GROUPS = ["RESET_B pins of the flops", "rst_n reset tree", "soft resets", "tap_trst_n tree",
                "observation logic", "in front of macro inputs"]


# MODEL GRAPH
def read_model(path):
    nodes, names, pis, elems, pos, macro_ins, spares = [], {}, {}, [], [], [], []
    procedures, current = {}, None
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        key = fields[0]
        if current is not None:
            if key == "end":
                current = None
            else:
                procedures[current].append(fields)
            continue
        if key == "node":
            nodes.append((fields[2], [int(f) for f in fields[3:]]))
        elif key == "name":
            names[int(fields[1])] = fields[2]
        elif key == "pi":
            pis[fields[1]] = int(fields[2])
        elif key == "po":
            pos.append(int(fields[2]))
        elif key == "elem":
            elems.append(fields)
        elif key == "macroin":
            macro_ins.append(int(fields[1]))
        elif key == "spare":
            spares.append((fields[1], fields[2]))
        elif key == "proc":
            current = fields[1]
            procedures[current] = []
    return nodes, names, pis, elems, pos, macro_ins, procedures, spares


def is_observation(name, texts):
    return any(text in name for text in texts)


def pin_groups(model, held, observation):
    """Per node: the held inputs in its fanin, whether a state is in its fanin,
    and what its paths end at"""
    nodes, names, pis, elems, pos, macro_ins, _, _ = model
    count = len(nodes)
    held_bit = {pis[name]: 1 << index for index, name in enumerate(held) if name in pis}
    fanin_mask = [0] * count
    has_state = [False] * count
    has_unknown = [False] * count
    for node, (op, fanin) in enumerate(nodes):
        mask = held_bit.get(node, 0)
        state = op == "ST"
        unknown = op == "XS"
        for source in fanin:
            mask |= fanin_mask[source]
            state = state or has_state[source]
            unknown = unknown or has_unknown[source]
        fanin_mask[node] = mask
        has_state[node] = state
        has_unknown[node] = unknown

    # 1 reaches a clear or preset, 2 a flop, latch or output, 4 a macro input,
    # 8 an observation flop's data or enable
    reach = [0] * count
    for fields in elems:
        data = 8 if is_observation(fields[11], observation) else 2
        for index, kind in ((3, data), (4, data), (5, 1), (6, 1)):
            if fields[index] != "-":
                reach[int(fields[index])] |= kind
    for node in pos:
        reach[node] |= 2
    for node in macro_ins:
        reach[node] |= 4
    fanout = defaultdict(list)
    for node, (op, fanin) in enumerate(nodes):
        for source in fanin:
            fanout[source].append(node)
    for node in range(count - 1, -1, -1):
        for sink in fanout[node]:
            reach[node] |= reach[sink]
    return fanin_mask, has_state, reach, has_unknown


def macro_group(node, graph):
    reach, has_unknown = graph[2], graph[3]
    if reach[node] == 4:
        return "in front of macro inputs only"
    if has_unknown[node] and not reach[node] & 4:
        return "behind macro outputs"
    if has_unknown[node]:
        return "behind macro outputs, also feeding macro inputs"
    return "other"


# Every fault by its place in the reset and observation logic, whatever its
# class, so that runs before and after a change of those parts compare
def place_of(site, node, graph, held, observation):
    fanin_mask, has_state, reach, _ = graph
    name, pin = site[1], site[3]
    bits = {name: 1 << index for index, name in enumerate(held)}
    if is_observation(name.rsplit("/", 1)[0], observation) or reach[node] == 8:
        return "observation logic"
    if reach[node] & 1 and not reach[node] & 2:
        if fanin_mask[node] & bits.get("tap_trst_n", 0):
            return "tap_trst_n tree"
        if pin == "RESET_B":
            return "RESET_B pins of the flops"
        if has_state[node]:
            return "soft resets"
        return "rst_n reset tree"
    if reach[node] & 4 and not reach[node] & 3:
        return "in front of macro inputs"
    return None


def group_of(site, node, graph, held):
    fanin_mask, has_state, reach, _ = graph
    name, pin = site[1], site[3]
    bits = {name: 1 << index for index, name in enumerate(held)}
    if reach[node] & 3 == 1:
        if fanin_mask[node] & bits.get("tap_trst_n", 0):
            return "tap_trst_n tree"
        if pin == "RESET_B":
            return "RESET_B pins of the flops"
        if has_state[node]:
            if "reset" in name or "sync" in name:
                return "reset synchronizers' bypassed legs"
            return "soft resets"
        return "rst_n reset tree"
    if fanin_mask[node] & bits.get("scan_en", 0):
        return "logic under scan_en"
    if fanin_mask[node] & bits.get("test_mode", 0):
        return "logic under test_mode"
    return "other"


# REPORT
def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser(description="Coverage report of an ATPG run")
    parser.add_argument("--out", required=True, help="the run's folder")
    parser.add_argument("--setup", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    setup = json.load(open(args.setup))
    held = list(dict.fromkeys(list(setup["hold"]) + list(setup["shift"]) + list(setup.get("reset_capture", {}))))
    observation = setup.get("observation", [])

    model = read_model(out / "model.txt")
    graph = pin_groups(model, held, observation)
    sites = {}
    for line in open(out / "sites.txt"):
        fields = line.split()
        sites[int(fields[0])] = fields
    faults = []
    for line in open(out / "model.txt"):
        if line.startswith("fault "):
            _, fid, node, value, rep, unit = line.split()
            faults.append((int(fid), int(node), int(value), int(rep), unit))
    classes, notes, detecting = {}, {}, {}
    for line in open(out / "faults.txt"):
        fid, cls, pattern, seen_at, carried = line.split()
        classes[int(fid)] = cls
        notes[int(fid)] = seen_at
        detecting[int(fid)] = pattern

    patterns = Counter()
    reset_patterns = set()
    for line in open(out / "patterns.txt"):
        if line.startswith("pattern "):
            fields = line.split()
            patterns[fields[2]] += 1
            if fields[3:] == ["reset"]:
                reset_patterns.add(fields[1])
    engine = {}
    for line in open(out / "engine.txt"):
        key, value = line.split()
        engine[key] = value

    # COUNTS
    units = list(setup["units"]) + ["top"]
    total = Counter()
    collapsed = Counter()
    by_unit = defaultdict(Counter)
    groups = Counter()
    macro_groups = Counter()
    places = defaultdict(Counter)
    chain_proofs = 0
    reset_detected = 0
    spare_faults = 0
    for fid, node, value, rep, unit in faults:
        cls = classes[rep]
        total[cls] += 1
        by_unit[unit][cls] += 1
        if fid == rep:
            collapsed[cls] += 1
        by_reset = cls in DETECTED and detecting[rep] in reset_patterns
        reset_detected += by_reset
        spare_faults += cls == "TI" and notes[rep] == "spare"
        place = place_of(sites[fid], node, graph, held, observation)
        if place:
            places[place][cls] += 1
            places[place]["reset"] += by_reset
        if cls == "UT":
            if notes[rep].startswith("order"):
                groups["capture order and clock edges"] += 1
            else:
                groups[group_of(sites[fid], node, graph, held)] += 1
        if cls == "ML":
            macro_groups[macro_group(node, graph)] += 1
        if cls == "DC" and notes[rep] == "chain-proof":
            chain_proofs += 1
    if total["ND"]:
        raise SystemExit(f"report: {total['ND']} faults without a class")

    pattern_hash = hashlib.sha256(open(out / "patterns.txt", "rb").read()).hexdigest()
    pattern_count = sum(patterns.values())
    chain_cycles = sum(1 for step in model[6]["chaintest"] if step[0] == "strobe")
    chain_lengths = Counter()
    for line in open(out / "model.txt"):
        if line.startswith("chain "):
            chain_lengths[int(line.split()[1])] = len(line.split()) - 4
    longest = max(chain_lengths.values())
    # Each pattern: the scan_en cycle and the shift, its procedure's cycles,
    # then the last unload
    enable = next(name for name in setup["hold"] if name in setup["shift"])
    capture_cycles = len(procedure_cycles(model[6]["capture"], "capture", enable))
    reset_cycles = len(procedure_cycles(model[6]["reset"], "reset", enable)) if "reset" in model[6] else 0
    pattern_cycles = (pattern_count * (1 + longest) + (pattern_count - len(reset_patterns)) * capture_cycles
                      + len(reset_patterns) * reset_cycles + 1 + longest)
    scan_us = (chain_cycles + pattern_cycles) * CYCLE_NS / 1000.0

    def coverage(counter):
        all_faults = sum(counter.values())
        detected = sum(counter[c] for c in DETECTED)
        testable = all_faults - sum(counter[c] for c in PROVEN)
        return all_faults, detected, percent(detected, all_faults), percent(detected, testable)

    all_faults, detected, fault_coverage, test_coverage = coverage(total)
    c_all, c_detected, c_fault_coverage, c_test_coverage = coverage(collapsed)

    summary = {
        "faults": all_faults,
        "collapsed": c_all,
        "classes": {c: total[c] for c in CLASSES},
        "collapsed_classes": {c: collapsed[c] for c in CLASSES},
        "fault_coverage": round(fault_coverage, 3),
        "test_coverage": round(test_coverage, 3),
        "patterns": pattern_count,
        "random_patterns": patterns["random"],
        "sat_patterns": patterns["sat"],
        "reset_patterns": len(reset_patterns),
        "masked_bits": int(engine["masked_bits"]),
        "pattern_sha256": pattern_hash,
    }
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=1, sort_keys=True)
        handle.write("\n")

    # TEXT
    lines = ["Stuck-at ATPG coverage", "======================", "",
             "Generated by ``atpg/report.py`` from the ATPG run's folder.", ""]
    lines += ["=======================================  ===========  =========",
              "class                                    uncollapsed  collapsed",
              "=======================================  ===========  ========="]
    for cls in CLASSES:
        lines.append(f"{CLASS_TITLES[cls] + ' (' + cls + ')':<39}  {total[cls]:>11,}  {collapsed[cls]:>9,}")
    lines.append(f"{'all faults':<39}  {all_faults:>11,}  {c_all:>9,}")
    lines += ["=======================================  ===========  =========", ""]
    lines.append(f"Fault coverage {fault_coverage:.2f}% and test coverage {test_coverage:.2f}% of the uncollapsed faults "
                 f"({c_fault_coverage:.2f}% and {c_test_coverage:.2f}% of the collapsed ones).")
    lines.append("")
    lines += ["=========  ========  ========  =======  ======  ======  ======  ======  ======  ======  ========  ========",
              "unit       faults    detected  tied     redund  held    macro   abort   DC      DR+DS   fault %   test %",
              "=========  ========  ========  =======  ======  ======  ======  ======  ======  ======  ========  ========"]
    for unit in units:
        counter = by_unit[unit]
        if not counter:
            continue
        n, d, fc, tc = coverage(counter)
        lines.append(f"{unit:<9}  {n:>8,}  {d:>8,}  {counter['TI']:>7,}  {counter['RE']:>6,}  {counter['UT']:>6,}  "
                     f"{counter['ML']:>6,}  {counter['AB']:>6,}  {counter['DC']:>6,}  {counter['DR'] + counter['DS']:>6,}  "
                     f"{fc:>8.2f}  {tc:>8.2f}")
    lines += ["=========  ========  ========  =======  ======  ======  ======  ======  ======  ======  ========  ========", ""]
    lines += ["Faults untestable under the test constraints, by pin group (uncollapsed):", ""]
    lines += ["========================================  ========", "group                                     faults",
              "========================================  ========"]
    for group, count in sorted(groups.items(), key=lambda item: -item[1]):
        lines.append(f"{group:<40}  {count:>8,}")
    lines += ["========================================  ========", ""]
    lines += ["Macro-limited faults by place (uncollapsed):", ""]
    lines += ["================================================  ========",
              "place                                             faults",
              "================================================  ========"]
    for group, count in sorted(macro_groups.items(), key=lambda item: -item[1]):
        lines.append(f"{group:<48}  {count:>8,}")
    lines += ["================================================  ========", ""]
    lines += ["Faults of the reset and observation logic, every class (uncollapsed):", ""]
    lines += ["==========================  ======  ======  ======  ======  ======  ======  =======",
              "place                       faults  DC      DR+DS   reset   UT      ML      TI+RE",
              "==========================  ======  ======  ======  ======  ======  ======  ======="]
    for place in RESET_GROUPS:
        counter = places[place]
        count = sum(counter[c] for c in CLASSES)
        lines.append(f"{place:<26}  {count:>6,}  {counter['DC']:>6,}  {counter['DR'] + counter['DS']:>6,}  "
                     f"{counter['reset']:>6,}  {counter['UT']:>6,}  {counter['ML']:>6,}  "
                     f"{counter['TI'] + counter['RE']:>7,}")
    lines += ["==========================  ======  ======  ======  ======  ======  ======  =======", ""]
    lines += ["The reset column counts the faults first detected by a reset capture pattern. A place counts "
              "where every path from the pin ends at a flop's clear or preset (the reset rows), at an "
              "observation flop, or at a macro input."]
    lines.append("")
    if reset_patterns:
        lines += ["Each reset capture pulses " + ", ".join(f"``{name}``" for name in setup["reset_capture"])
                  + " with every clock stopped, so recovery and removal of the release against the next "
                  "clock edge are not exercised.", ""]
    spares = Counter(cell for name, cell in model[7])
    if spares:
        lines += [f"Spare cells left out of the circuit: {len(model[7]):,} "
                  f"({', '.join(f'{cell} {count}' for cell, count in sorted(spares.items()))}). "
                  f"Their inputs are on tie cells and their outputs are open, so no fault of theirs can reach an "
                  f"observation, and their {spare_faults:,} pin faults are tied (TI).", ""]
    lines += ["==================================  ==================",
              "item                                value",
              "==================================  =================="]
    items = [
        ("chain test faults proven by SAT", f"{chain_proofs:,} of {total['DC']:,}"),
        ("patterns (random + SAT)", f"{pattern_count:,} ({patterns['random']:,} + {patterns['sat']:,})"),
        ("reset capture patterns", f"{len(reset_patterns):,}, first detecting {reset_detected:,} faults"),
        ("chain test cycles", f"{chain_cycles:,}"),
        ("pattern cycles", f"{pattern_cycles:,}"),
        ("scan test time at 25 MHz", f"{scan_us / 1000:.2f} ms"),
        ("memory BIST time", f"{BIST_US / 1000:.2f} ms"),
        ("test time per die", f"{(scan_us + BIST_US) / 1000:.2f} ms"),
        ("masked strobes", f"{int(engine['masked_bits']):,} of {int(engine['strobed_bits']):,}"),
        ("SAT calls, conflicts", f"{int(engine['sat_calls']):,}, {int(engine['sat_conflicts']):,}"),
        ("budget, test model", f"{int(engine['test_conflicts']):,} conflicts"),
        ("budget, pattern merging", f"{int(engine['merge_conflicts']):,} conflicts"),
        ("budget, relaxed, held and chain", f"{int(engine['proof_conflicts']):,} conflicts"),
        ("variable limit, chain proofs", f"{int(engine['chain_variables']):,}"),
        ("chain proofs aborted", f"{int(engine['chain_proof_aborts']):,}"),
        ("threads, seed", f"{engine['threads']}, {engine['seed']}"),
        ("pattern file SHA-256", pattern_hash[:16] + "..."),
    ]
    for item, value in items:
        lines.append(f"{item:<34}  {value}")
    lines += ["==================================  ==================", ""]
    Path(args.report).write_text("\n".join(lines))


if __name__ == "__main__":
    main()
