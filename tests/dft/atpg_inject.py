#!/usr/bin/env python3
import argparse
import json
import random
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "atpg"))
import vectors  # noqa: E402

SELECT = "atpg_fault_select"
MISS = re.compile(r"^miss pattern (\S+) cycle (\d+) \(global (\d+), (\S+) (\S+)\) (\S+) expected (\S) got (\S)$")


def fail(message):
    sys.exit(f"ATPG INJECT FAIL {message}")


# CELL PINS
# Pin directions come from the Verilog models that the bench compiles
def cell_pins(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)endmodule", text, re.MULTILINE | re.DOTALL):
            pins = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b\s*(\[[^\]]*\])?\s*([^;]+);", match.group(2)):
                direction, bus, names = declaration.groups()
                for name in names.replace("wire", "").split(","):
                    pins[name.strip()] = (direction, bus is not None)
            cells[match.group(1)] = pins
    return cells


# NETLIST
# Instances by plain name, each with its line span, cell and pin connections
INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\S+) \(")


def plain(token):
    return token[1:].rstrip() if token.startswith("\\") else token


def read_netlist(path):
    lines = Path(path).read_text().split("\n")
    instances = {}
    i = 0
    while i < len(lines):
        match = INSTANCE.match(lines[i])
        if match:
            start = i
            while not lines[i].rstrip().endswith(");"):
                i += 1
            instances[plain(match.group(2))] = {"cell": match.group(1), "start": start, "end": i}
        i += 1
    return lines, instances


def connections(text):
    # .PIN(NET) with escaped names that end at a space
    found = {}
    for match in re.finditer(r"\.(\w+)\((\\\S+ |[^()]*)\)", text):
        found[match.group(1)] = match
    return found


def site_of(model, fault):
    node, value, representative, unit = model.faults[fault]
    name = model.names.get(node)
    if name is None or "/" not in name:
        return None, value
    return name, value


def inject(arguments):
    model = vectors.read_model(arguments.model, names=True, faults=True)
    cells = cell_pins(arguments.cells)
    lines, instances = read_netlist(arguments.netlist)
    faults = read_list(arguments.list)

    # Group the faults by pin, so that both stuck values of one pin share an
    # inserted element
    sites = {}
    for fault in faults:
        if fault not in model.faults:
            fail(f"fault {fault} is not in the model")
        name, value = site_of(model, fault)
        if name is None:
            fail(f"fault {fault} is on node {model.faults[fault][0]}, which names no pin")
        sites.setdefault(name, []).append((fault, value))

    added = []
    table = []
    for number, (name, stuck) in enumerate(sorted(sites.items())):
        instance_name, pin = name.rsplit("/", 1)
        instance = instances.get(instance_name)
        if instance is None:
            fail(f"{name}: no instance {instance_name} in the netlist")
        pins = cells.get(instance["cell"])
        if pins is None or pin not in pins:
            fail(f"{name}: {instance['cell']} has no pin {pin} in the cell models")
        direction, bus = pins[pin]
        if bus:
            fail(f"{name}: a bus pin is not a fault site")
        text = "\n".join(lines[instance["start"]:instance["end"] + 1])
        match = connections(text).get(pin)
        if match is None:
            fail(f"{name}: the pin is not connected")
        net = match.group(2)
        wire = f"atpg_fault_{number}"
        text = text[:match.start(2)] + wire + text[match.end(2):]
        lines[instance["start"]:instance["end"] + 1] = text.split("\n")
        choice = "".join(f"({SELECT} == {fault}) ? 1'b{value} : " for fault, value in stuck)
        added.append(f" wire {wire};")
        if direction == "input":
            # Branch: this pin alone leaves the net
            added.append(f" assign {wire} = {choice}{net};")
            kind = "branch"
        else:
            # Stem: the driver gets a net of its own and every reader of the
            # old net sees the fault
            added.append(f" assign {net} = {choice}{wire};")
            kind = "stem"
        for fault, value in stuck:
            table.append(f"{fault} {name} {value} {kind}")

    # Declarations ahead of the first instance, assignments at the end
    end = max(i for i, line in enumerate(lines) if line.strip() == "endmodule")
    lines[end:end] = [line for line in added if line.startswith(" assign")]
    first = min(instance["start"] for instance in instances.values())
    lines[first:first] = [f" integer {SELECT} = -1;"] + [line for line in added if line.startswith(" wire")]
    Path(arguments.out).write_text("\n".join(line for line in lines) + "\n")
    Path(arguments.out).with_suffix(".faults").write_text("\n".join(table) + "\n")
    print(f"ATPG inject: {len(faults)} faults on {len(sites)} pins, "
          f"{sum(1 for line in table if line.endswith('branch'))} branch and "
          f"{sum(1 for line in table if line.endswith('stem'))} stem faults")


# FAULT LISTS
def read_list(path):
    faults = []
    for line in Path(path).read_text().splitlines():
        fields = line.split("#")[0].split()
        if fields:
            faults.append(int(fields[0]))
    return faults


def read_results(path):
    results = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 5 and fields[0].isdigit():
            results[int(fields[0])] = {"class": fields[1], "pattern": fields[2], "observation": fields[3],
                                       "carried": fields[4] == "1"}
        elif fields and not line.startswith("#"):
            fail(f"{path}: unreadable line {line.strip()}")
    return results


def reset_patterns(path):
    return {line.split()[1] for line in Path(path).read_text().splitlines()
            if line.startswith("pattern ") and line.split()[3:] == ["reset"]}


# SAMPLE
# A fixed-seed sample of detected faults, drawn for each mechanism in turn.
# A fault counts for the first stratum that draws it. Every mechanism that the
# netlist and the patterns have must fill its stratum.
def sample(arguments):
    model = vectors.read_model(arguments.model, names=True, faults=True)
    results = read_results(arguments.results)
    by_reset = reset_patterns(arguments.patterns)
    observation = json.loads(Path(arguments.setup).read_text()).get("observation", [])
    observers = {element["name"] for element in model.elements.values()
                 if element["scan"] and any(text in element["name"] for text in observation)}
    observers |= {str(number) for number, element in model.elements.items() if element["name"] in observers}
    lines, instances = read_netlist(arguments.netlist)
    falling_numbers = [number for number, element in model.elements.items() if element["edge"] == "fall"]
    falling = {model.elements[number]["name"] for number in falling_numbers}
    falling_elements = falling | {str(number) for number in falling_numbers}
    gates = {name for name, instance in instances.items() if re.match(r"sg13g2_[a-z]*lgcp", instance["cell"])}

    # Nets that reach a clock gate's enable pins, for the driver's stem
    enable_nets = set()
    for name in gates:
        instance = instances[name]
        text = "\n".join(lines[instance["start"]:instance["end"] + 1])
        for pin, match in connections(text).items():
            if pin in ("GATE", "SCE"):
                enable_nets.add(match.group(2).strip())
    drives_enable = set()
    for name, instance in instances.items():
        text = "\n".join(lines[instance["start"]:instance["end"] + 1])
        for pin, match in connections(text).items():
            if pin in ("X", "Y", "Q") and match.group(2).strip() in enable_nets:
                drives_enable.add(f"{name}/{pin}")

    tester = vectors.Tester(model, vectors.read_chain_list(arguments.chains), arguments.enable)
    strata = [("chain test", lambda fault, result, site: result["class"] == "DC"),
              ("random pattern", lambda fault, result, site: result["class"] == "DR"),
              ("deterministic pattern", lambda fault, result, site: result["class"] == "DS"),
              ("capture order", lambda fault, result, site: result["carried"]),
              ("clock gate enable", lambda fault, result, site: site.rsplit("/", 1)[0] in gates
               and site.rsplit("/", 1)[1] in ("GATE", "SCE") or site in drives_enable),
              ("falling edge flop", lambda fault, result, site: site.rsplit("/", 1)[0] in falling
               or result["observation"].split(":")[-1] in falling_elements
               or result["observation"].startswith("strobe:tap_tck:tap_tdo"))]
    for label in tester.capture_labels:
        strata.append((f"strobe after {label}",
                       lambda fault, result, site, label=label: result["observation"].startswith(f"strobe:{label}:")))
    strata.append(("reset capture", lambda fault, result, site: result["pattern"] in by_reset))
    strata.append(("observation flop", lambda fault, result, site: result["observation"].startswith("unload:")
                   and result["observation"].split(":", 1)[1] in observers))
    absent = set()
    if "reset" not in tester.procedures:
        absent.add("reset capture")
    if not observers:
        absent.add("observation flop")

    # A chain-test fault credited by proof has no strobe of its own, and the
    # bench, which starts from X, shows only X for it, so it stays out
    detected = []
    for fault in sorted(results):
        result = results[fault]
        site, value = site_of(model, fault)
        if result["class"] in ("DC", "DR", "DS") and site is not None and result["observation"] != "chain-proof":
            detected.append((fault, result, site))
    generator = random.Random(arguments.seed)
    chosen = {}
    lines_out = []
    short = []
    for name, member in strata:
        if name in absent:
            print(f"ATPG sample: {name}: not in this netlist and pattern set")
            continue
        candidates = [fault for fault, result, site in detected if member(fault, result, site) and fault not in chosen]
        picked = sorted(generator.sample(candidates, min(arguments.per_stratum, len(candidates))))
        for fault in picked:
            chosen[fault] = name
        lines_out += [f"{fault} # {name}" for fault in picked]
        print(f"ATPG sample: {name}: {len(picked)} of {len(candidates)} faults")
        if len(picked) < arguments.per_stratum:
            short.append(name)
    Path(arguments.out).write_text("\n".join(lines_out) + "\n")
    print(f"ATPG sample: {len(chosen)} faults, seed {arguments.seed}")
    if short:
        fail(f"strata with fewer faults than {arguments.per_stratum}: {', '.join(short)}")
    if len(chosen) < arguments.minimum:
        fail(f"the sample holds {len(chosen)} faults, fewer than {arguments.minimum}")


# RUN
# One run of the compiled faulty netlist for each fault, on the pattern that
# faults.txt names, or on the chain test for class DC
def run(arguments):
    model = vectors.read_model(arguments.model, names=True, faults=True)
    tester = vectors.Tester(model, vectors.read_chain_list(arguments.chains), arguments.enable)
    header = vectors.read_vector_header(arguments.vectors)
    results = read_results(arguments.results)
    faults = read_list(arguments.list)
    strata = {}
    for line in Path(arguments.list).read_text().splitlines():
        if "#" in line and line.split("#")[0].split():
            strata[int(line.split()[0])] = line.split("#", 1)[1].strip()
    log_folder = Path(arguments.logs)
    log_folder.mkdir(parents=True, exist_ok=True)

    def one(fault):
        result = results.get(fault)
        if result is None:
            return fault, "no result in faults.txt", None, []
        chaintest = result["class"] == "DC"
        point = vectors.observation_point(tester, header, result["pattern"], result["observation"], chaintest)
        # A fault that the program credits to the flush by a proof names no
        # strobe, and the chain test must then miss somewhere
        if point is None and not (chaintest and result["observation"] == "chain-proof"):
            return fault, f"observation {result['observation']} of pattern {result['pattern']} is not in the vectors", \
                None, []
        if chaintest:
            selection = ["+chaintest=1"]
        else:
            selection = [f"+first={result['pattern']}", f"+last={result['pattern']}", "+chaintest=0"]
        command = ["vvp", "-n", arguments.vvp, f"+vectors={arguments.vectors}", f"+fault={fault}", "+report=1000000",
                   f"+fill={arguments.fill}"] + selection
        log = log_folder / f"fault_{fault}.log"
        try:
            completed = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            return fault, "time-out", point, []
        log.write_text(completed.stdout + completed.stderr)
        misses = [match.groups() for match in map(MISS.match, completed.stdout.splitlines()) if match]
        if not misses and "ATPG PASS" not in completed.stdout:
            return fault, "the bench did not run: " + (completed.stdout + completed.stderr).strip()[-200:], point, []
        return fault, None, point, misses

    # The inserted elements must be transparent with no fault selected, so
    # the chain test and the first listed fault's pattern run once without one
    def control():
        first = results.get(faults[0]) if faults else None
        selection = ["+chaintest=1"]
        if first is not None and first["class"] != "DC":
            selection += [f"+first={first['pattern']}", f"+last={first['pattern']}"]
        command = ["vvp", "-n", arguments.vvp, f"+vectors={arguments.vectors}", "+fault=-1",
                   f"+fill={arguments.fill}"] + selection
        completed = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
        (log_folder / "control.log").write_text(completed.stdout + completed.stderr)
        return completed.returncode == 0 and "ATPG PASS" in completed.stdout.splitlines()

    started = time.time()
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        checked = pool.submit(control)
        outcomes = list(pool.map(one, faults))
        transparent = checked.result()

    # REPORT
    report = []
    confirmed = 0
    weak = 0
    proofs = 0
    for fault, problem, point, misses in outcomes:
        result = results.get(fault, {})
        site, value = site_of(model, fault)
        stratum = strata.get(fault, "-")
        named = f"{result.get('class', '-')} pattern {result.get('pattern', '-')} {result.get('observation', '-')}"
        if problem:
            report.append(f"fault {fault} {site} SA{value} [{stratum}] {named}: NOT RUN, {problem}")
            continue
        if point is None:
            status = "detected in the chain test" if misses else "MISSED"
            report.append(f"fault {fault} {site} SA{value} [{stratum}] {named}: {status}, {len(misses)} misses")
            proofs += 1 if misses else 0
            continue
        cycle, output = point
        at = [miss for miss in misses if int(miss[2]) == cycle and miss[5] == output]
        others = len(misses) - len(at)
        if at and at[0][7] in "01":
            status = "detected"
            confirmed += 1
        elif at:
            status = f"detected as {at[0][7]} only"
            weak += 1
        else:
            status = "MISSED"
        first_other = ""
        if others and not at:
            first = next(miss for miss in misses if not (int(miss[2]) == cycle and miss[5] == output))
            first_other = f", first at global cycle {first[2]} {first[5]}"
        report.append(f"fault {fault} {site} SA{value} [{stratum}] {named} at cycle {cycle} {output}: {status}, "
                      f"{others} other misses{first_other}")
    total = len(outcomes)
    Path(arguments.out).write_text("\n".join(report) + "\n")
    for line in report:
        if "detected," not in line:
            print(line)
    by_stratum = {}
    for fault, problem, point, misses in outcomes:
        by_stratum.setdefault(strata.get(fault, "-"), []).append(fault)
    for stratum, members in by_stratum.items():
        print(f"{stratum}: {len(members)} faults")
    print(f"{total} faults in {time.time() - started:.0f} s with {arguments.jobs} runs side by side: {confirmed} "
          f"detected at their named strobe, {weak} only as an unknown value there, {proofs} credited to the chain "
          f"test by a proof and failing it")
    print(f"control run without a fault: {'pass' if transparent else 'FAIL'}")
    if not transparent:
        print("ATPG INJECT FAIL the netlist with the inserted elements fails with no fault selected")
        sys.exit(1)
    if confirmed + weak + proofs != total or total == 0:
        print(f"ATPG INJECT FAIL {total - confirmed - weak - proofs} of {total} faults not detected where the program "
              f"says")
        sys.exit(1)
    print("ATPG INJECT PASS")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("netlist")
    command.add_argument("--model", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--list", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--cells", nargs="+", required=True)
    command.set_defaults(action=inject)
    command = commands.add_parser("sample")
    command.add_argument("--model", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--results", required=True)
    command.add_argument("--patterns", required=True)
    command.add_argument("--setup", required=True)
    command.add_argument("--per-stratum", type=int, default=12)
    command.add_argument("--seed", type=int, default=1)
    command.add_argument("--minimum", type=int, default=100)
    command.add_argument("--enable", default="scan_en")
    command.add_argument("--out", required=True)
    command.set_defaults(action=sample)
    command = commands.add_parser("run")
    command.add_argument("--model", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--results", required=True)
    command.add_argument("--list", required=True)
    command.add_argument("--vectors", required=True)
    command.add_argument("--vvp", required=True)
    command.add_argument("--logs", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--fill", default="x")
    command.add_argument("--jobs", type=int, default=4, choices=range(1, 7))
    command.add_argument("--timeout", type=int, default=900)
    command.add_argument("--enable", default="scan_en")
    command.set_defaults(action=run)
    arguments = parser.parse_args()
    arguments.action(arguments)


if __name__ == "__main__":
    main()
