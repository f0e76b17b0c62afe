#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "atpg"))
import vectors  # noqa: E402


def first_pattern(header):
    return next(block for block in header["blocks"] if block["kind"] == "pattern")


def edit_cycle(path, out, cycle, change):
    # A v line keeps its length, so the block offsets stay valid
    with open(path) as source, open(out, "w") as target:
        number = -1
        for line in source:
            if line.startswith("v "):
                number += 1
                if number == cycle:
                    fields = line.split(" ")
                    fields[4] = change(fields[4])
                    line = " ".join(fields)
            target.write(line)


# FLIPPED EXPECTED BIT
# The first binary strobe that the first pattern, or the named one, owns is
# inverted
def flip(arguments):
    header = vectors.read_vector_header(arguments.vectors)
    block = first_pattern(header)
    if arguments.pattern is not None:
        named = [block for block in header["blocks"]
                 if block["kind"] == "pattern" and block["name"] == arguments.pattern]
        if not named:
            sys.exit(f"pattern {arguments.pattern} is not in the vector file")
        block = named[0]
    outputs = header["outputs"]
    for cycle, (kind, owner, drive, expect, label) in enumerate(vectors.read_cycles(arguments.vectors)):
        if owner == block["number"] and ("0" in expect or "1" in expect):
            column = min(i for i, value in enumerate(expect) if value in "01")
            break
    else:
        sys.exit(f"pattern {block['name']} has no binary strobe")
    wanted = expect[column]
    edit_cycle(arguments.vectors, arguments.out, cycle,
               lambda text: text[:column] + ("1" if wanted == "0" else "0") + text[column + 1:])
    print(f"+first={block['name']} +last={block['name']} {cycle} {outputs[column]}")


# EXPECTED ONE ON AN UNKNOWN FLOP
# The unload strobe of a flop that captures a macro's read data, which is X
# after the X fill, is set to 1
def unknown(arguments):
    header = vectors.read_vector_header(arguments.vectors)
    model = vectors.read_model(arguments.model)
    tester = vectors.Tester(model, vectors.read_chain_list(arguments.chains), arguments.enable)
    block = first_pattern(header)
    elements = [number for number, element in model.elements.items() if element["name"] == arguments.flop]
    if len(elements) != 1:
        sys.exit(f"{len(elements)} elements named {arguments.flop}")
    cycle, output = vectors.observation_point(tester, header, block["name"], f"unload:{elements[0]}", False)
    column = header["outputs"].index(output)
    edit_cycle(arguments.vectors, arguments.out, cycle, lambda text: text[:column] + "1" + text[column + 1:])
    print(f"+first={block['name']} +last={block['name']} {cycle} {output}")


# STIL WITH ONE CHANGED LOAD BIT
def stil(arguments):
    text = Path(arguments.stil).read_text()
    call = text.index('Call "load_unload"', text.index('"pattern '))
    match = re.compile(r'"[^"]+"=([01])').search(text, call)
    bit = "1" if match.group(1) == "0" else "0"
    Path(arguments.out).write_text(text[:match.start(1)] + bit + text[match.end(1):])


# FAULT NAMED AT ANOTHER STROBE
# Each listed fault's observation moves to another output of the same strobe,
# or to a later scan flop of the same unload, at a point where the fault's
# log from the injection run shows no miss, so that the run must report it
# missed there
MISS = re.compile(r"^miss pattern \S+ cycle \d+ \(global (\d+), \S+ \S+\) (\S+) expected")


def observation(arguments):
    model = vectors.read_model(arguments.model)
    tester = vectors.Tester(model, vectors.read_chain_list(arguments.chains), arguments.enable)
    header = vectors.read_vector_header(arguments.vectors)
    names = {number: element["name"] for number, element in model.elements.items()}
    order = model.scan_order
    chosen = {int(line.split()[0]) for line in Path(arguments.list).read_text().splitlines() if line.split()}
    lines = []
    moved = 0
    for line in Path(arguments.results).read_text().splitlines():
        fields = line.split()
        if fields and fields[0].isdigit() and int(fields[0]) in chosen:
            fault = int(fields[0])
            log = Path(arguments.logs) / f"fault_{fault}.log"
            missed = {(int(match.group(1)), match.group(2))
                      for match in map(MISS.match, log.read_text().splitlines()) if match}
            if not missed:
                sys.exit(f"the log of fault {fault} shows no miss")
            kind, place = fields[3].split(":", 1)
            if kind == "unload":
                start = order.index(vectors.element_number(model, place))
                candidates = [f"unload:{names[order[(start + step) % len(order)]]}" for step in range(1, len(order))]
            else:
                label, output = place.rsplit(":", 1)
                outputs = model.pos
                start = outputs.index(output)
                candidates = [f"strobe:{label}:{outputs[(start + step) % len(outputs)]}"
                              for step in range(1, len(outputs))]
            for candidate in candidates:
                point = vectors.observation_point(tester, header, fields[2], candidate, fields[1] == "DC")
                if point is not None and point not in missed:
                    fields[3] = candidate
                    moved += 1
                    break
            else:
                sys.exit(f"fault {fault} misses at every other point of its observation")
            line = " ".join(fields)
        lines.append(line)
    if moved != len(chosen):
        sys.exit(f"{moved} of {len(chosen)} listed faults moved")
    Path(arguments.out).write_text("\n".join(lines) + "\n")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("flip")
command.add_argument("vectors")
command.add_argument("out")
command.add_argument("--pattern")
command.set_defaults(action=flip)
command = commands.add_parser("unknown")
command.add_argument("vectors")
command.add_argument("model")
command.add_argument("chains")
command.add_argument("flop")
command.add_argument("out")
command.add_argument("--enable", default="scan_en")
command.set_defaults(action=unknown)
command = commands.add_parser("stil")
command.add_argument("stil")
command.add_argument("out")
command.set_defaults(action=stil)
command = commands.add_parser("observation")
command.add_argument("model")
command.add_argument("results")
command.add_argument("list")
command.add_argument("out")
command.add_argument("--chains", required=True)
command.add_argument("--vectors", required=True)
command.add_argument("--logs", required=True)
command.add_argument("--enable", default="scan_en")
command.set_defaults(action=observation)
arguments = parser.parse_args()
arguments.action(arguments)
