#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

MACRO_WIDTHS = {"1024x64": (1024, 64), "1024x32": (1024, 32), "256x32": (256, 32)}
SRAM_CORE = "i_SRAM_1P_behavioral_bm_bist"


def escaped(name):
    return "\\" + name + " "


def plain(database_name):
    # chains.txt keeps OpenDB's escapes, as in control\[0\]
    return re.sub(r"\\(.)", r"\1", database_name)


def dotted(name):
    # The timed netlist spells hierarchy dots as slashes, see dft.mk
    return name.replace("/", ".")


def netlist_macros(netlist):
    text = Path(netlist).read_text()
    macros = []
    for match in re.finditer(r"^\s*RM_IHPSG13_1P_(\w+?)_c2_bm_bist\s+\\(\S+)\s", text, re.MULTILINE):
        size, name = match.groups()
        if size not in MACRO_WIDTHS:
            sys.exit(f"macro {name} has no known size {size}")
        macros.append((name, MACRO_WIDTHS[size]))
    if len(macros) != 14:
        sys.exit(f"{netlist} holds {len(macros)} SRAM macros, not 14")
    return macros


# CAPTURE BENCH TABLES
def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["chain"]:
            # chain N in NUMBER PORT out NUMBER PORT flops N lockups N inverted N
            chains.append({
                "number": int(fields[1]),
                "in": int(fields[3]),
                "out": int(fields[6]),
                "inverted": int(fields[fields.index("inverted") + 1]),
                "flops": [],
            })
        elif fields and fields[0].isdigit():
            if len(fields) != 5:
                sys.exit(f"{path}: member line without polarity: {line.strip()}")
            position, name, clock, edge, polarity = fields
            chains[-1]["flops"].append((int(position), plain(name), clock, edge, int(polarity)))
    if len(chains) != 16:
        sys.exit(f"{path} describes {len(chains)} chains, not 16")
    return chains


# Flops that synthesis merged: the netlist keeps one for each register, the
# reference one for all, named by its first register and driving the net of
# another. Each left-out flop samples the kept one and loads nothing.
def merged_flops(reference):
    if reference is None:
        return set(), {}
    text = Path(reference).read_text()
    instances = set(re.findall(r"^\s*\S+ \\(\S+)\s+\(", text, re.M))
    driving = {}
    for instance, body in re.findall(r"^\s*reference_flop \\(\S+)\s+\((.*?)\);", text, re.M | re.S):
        found = re.search(r"\.Q\(\\(\S+)\s*\)", body)
        if found:
            driving[found[1]] = instance
    return instances, driving


def capture_tables(arguments):
    chains = read_chains(arguments.chains)
    macros = netlist_macros(arguments.netlist)
    instances, driving = merged_flops(arguments.reference)
    stand_in = {}
    for chain in chains:
        for position, name, clock, edge, polarity in chain["flops"]:
            if instances and name not in instances:
                register = re.sub(r"\$_\w+$", "", name)
                if register not in driving:
                    sys.exit(f"flop {name} is in no reference flop")
                stand_in[name] = driving[register]
    lines = []

    lines.append("task automatic describe_chains();")
    for chain in chains:
        c = chain["number"]
        lines.append(f"  scan_in[{c}] = {chain['in']};")
        lines.append(f"  scan_out[{c}] = {chain['out']};")
        lines.append(f"  out_inverted[{c}] = {chain['inverted']};")
        lines.append(f"  length[{c}] = {len(chain['flops'])};")
        for position, name, clock, edge, polarity in chain["flops"]:
            lines.append(f"  names[{c}][{position}] = \"{name}\";")
            if polarity:
                lines.append(f"  polarity[{c}][{position}] = 1'b1;")
    lines.append("endtask")
    lines.append("")

    lines.append("task automatic load_reference();")
    for chain in chains:
        c = chain["number"]
        for position, name, clock, edge, polarity in chain["flops"]:
            if name not in stand_in:
                lines.append(f"  reference.{escaped(name)}.value = state[{c}][{position}];")
    lines.append("endtask")
    lines.append("")

    lines.append("task automatic sample_reference();")
    for chain in chains:
        c = chain["number"]
        for position, name, clock, edge, polarity in chain["flops"]:
            lines.append(f"  expected[{c}][{position}] = reference.{escaped(stand_in.get(name, name))}.Q;")
    lines.append("endtask")
    lines.append("")

    # Both netlists start with the same memory contents and read data, and
    # must end with the same ones
    lines.append("task automatic fill_macros();")
    for number, (name, (words, width)) in enumerate(macros):
        dut = f"dut.{escaped(name)}.{SRAM_CORE}"
        reference = f"reference.{escaped(dotted(name))}.{SRAM_CORE}"
        lines.append(f"  for (int a = 0; a < {words}; a++) begin")
        lines.append(f"    {dut}.memory[a] = macro_word({number}, a);")
        lines.append(f"    {reference}.memory[a] = macro_word({number}, a);")
        lines.append("  end")
        lines.append(f"  {dut}.dr_r = macro_word({number}, -1);")
        lines.append(f"  {reference}.dr_r = macro_word({number}, -1);")
    lines.append("endtask")
    lines.append("")

    lines.append("task automatic compare_macros(output int differing, output string first, output int written);")
    lines.append("  differing = 0;")
    lines.append("  first = \"\";")
    lines.append("  written = 0;")
    for number, (name, (words, width)) in enumerate(macros):
        dut = f"dut.{escaped(name)}.{SRAM_CORE}"
        reference = f"reference.{escaped(dotted(name))}.{SRAM_CORE}"
        lines.append(f"  for (int a = 0; a < {words}; a++) begin")
        lines.append(f"    if ({reference}.memory[a] !== {width}'(macro_word({number}, a))) written++;")
        lines.append(f"    if ({dut}.memory[a] !== {reference}.memory[a]) begin")
        lines.append(f"      if (differing == 0) first = $sformatf(\"{dotted(name)} word %0d\", a);")
        lines.append("      differing++;")
        lines.append("    end")
        lines.append("  end")
        lines.append(f"  if ({dut}.dr_r !== {reference}.dr_r) begin")
        lines.append(f"    if (differing == 0) first = \"{dotted(name)} read data\";")
        lines.append("    differing++;")
        lines.append("  end")
    lines.append("endtask")
    lines.append("")
    lines.append(f"localparam int MACRO_COUNT = {len(macros)};")

    Path(arguments.output).write_text("\n".join(lines) + "\n")
    flops = sum(len(chain["flops"]) for chain in chains)
    print(f"DFT capture tables: {flops} flops on {len(chains)} chains, {len(macros)} macros, "
          f"{len(stand_in)} merged in the reference")


# STUCK MEMORY CELL
# The kit's behavioural SRAM writes its array at the clock edge. Writing the
# stuck value back just after every edge makes the cell read as stuck at every
# later read, while the model itself stays as the kit ships it.
def stuck_cell(arguments):
    macros = netlist_macros(arguments.netlist)
    found = [name for name, size in macros if dotted(name).startswith(arguments.macro + ".")]
    if len(found) != 1:
        sys.exit(f"{len(found)} macro instances match {arguments.macro}")
    words, width = dict(macros)[found[0]]
    if not (0 <= arguments.word < words and 0 <= arguments.bit < width):
        sys.exit(f"word {arguments.word} bit {arguments.bit} is outside {arguments.macro}")
    core = f"dut.{escaped(found[0])}.{SRAM_CORE}"
    cell = f"{core}.memory[{arguments.word}][{arguments.bit}]"
    lines = [
        f"localparam string STUCK_MACRO = \"{arguments.macro}\";",
        f"localparam string STUCK_FAULT = \"word {arguments.word} bit {arguments.bit} stuck at {arguments.value}\";",
        "",
        "always @(posedge " + core + ".CLK_MUX) begin",
        "  #0.001;",
        f"  {cell} = 1'b{arguments.value};",
        "end",
    ]
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"DFT stuck cell: {dotted(found[0])} word {arguments.word} bit {arguments.bit} at {arguments.value}")


# MACRO WATCH IN SHIFT
# The shift bench fills every macro, then counts the clock edges at which a
# macro's A_MEN or A_BIST_MEN is not low, and the words that changed.
def macro_watch(arguments):
    macros = netlist_macros(arguments.netlist)
    lines = [f"localparam int WATCHED_MACROS = {len(macros)};", ""]
    lines.append("string watched_names [WATCHED_MACROS];")
    lines.append("int clock_edges [WATCHED_MACROS];")
    lines.append("int enabled_edges [WATCHED_MACROS];")
    lines.append("int changed_words [WATCHED_MACROS];")
    lines.append("")

    lines.append("task automatic fill_watched_macros();")
    for number, (name, (words, width)) in enumerate(macros):
        core = f"dut.{escaped(name)}.{SRAM_CORE}"
        lines.append(f"  watched_names[{number}] = \"{dotted(name)}\";")
        lines.append(f"  clock_edges[{number}] = 0;")
        lines.append(f"  enabled_edges[{number}] = 0;")
        lines.append(f"  for (int a = 0; a < {words}; a++) {core}.memory[a] = {width}'(watch_word({number}, a));")
    lines.append("endtask")
    lines.append("")

    lines.append("task automatic count_changed_words();")
    for number, (name, (words, width)) in enumerate(macros):
        core = f"dut.{escaped(name)}.{SRAM_CORE}"
        lines.append(f"  changed_words[{number}] = 0;")
        lines.append(f"  for (int a = 0; a < {words}; a++) begin")
        lines.append(f"    if ({core}.memory[a] !== {width}'(watch_word({number}, a))) changed_words[{number}]++;")
        lines.append("  end")
    lines.append("endtask")
    lines.append("")

    for number, (name, size) in enumerate(macros):
        macro = f"dut.{escaped(name)}"
        for clock in ("A_CLK", "A_BIST_CLK"):
            lines.append(f"always @(posedge {macro}.{clock}) begin")
            lines.append(f"  clock_edges[{number}]++;")
            lines.append(f"  if ({macro}.A_MEN !== 1'b0 || {macro}.A_BIST_MEN !== 1'b0) enabled_edges[{number}]++;")
            lines.append("end")
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"DFT macro watch: {len(macros)} macros")


# MACRO FILL FOR THE ATPG BENCH
# Before each capture every macro's array and read-data register take the
# bench's fill word, X by default
def macro_fill(arguments):
    macros = netlist_macros(arguments.netlist)
    lines = ["task automatic fill_macros();"]
    for name, (words, width) in macros:
        core = f"dut.{escaped(name)}.{SRAM_CORE}"
        lines.append(f"  for (int a = 0; a < {words}; a++) {core}.memory[a] = {width}'(fill_word());")
        lines.append(f"  {core}.dr_r = {width}'(fill_word());")
    lines.append("endtask")
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"DFT macro fill: {len(macros)} macros")


# TIMED NETLIST
# Icarus splits every SDF instance path at its dots, escaped or not, so the
# timed netlist spells the dots inside escaped names as slashes, and the SDF is
# rewritten to match.
def timed_netlist(arguments):
    text = Path(arguments.netlist).read_text()
    if re.search(r"\\\S*/", text):
        sys.exit(f"{arguments.netlist} already holds an escaped name with a slash")
    text = re.sub(r"\\\S+", lambda match: match.group(0).replace(".", "/"), text)
    Path(arguments.output).write_text(text)


# SDF FOR ICARUS
# What Icarus cannot take is left out, and counted for the log:
# - the header's voltage, process and temperature, which carry no typical
#   value and read as errors;
# - TIMINGCHECK blocks, since Icarus runs no timing check;
# - COND entries, which Icarus drops anyway, and whose single & it cannot
#   parse, which would end the annotation there;
# - wires from the chip's ports to the pads' inout pad pins, which Icarus
#   cannot delay, and to the bond pads, which are not in the netlist;
# - wires from tie cells, which carry no delay, and which Icarus cannot place
#   on a macro's bus pin when one tie drives several of its bits.
# Icarus reads no bit index on an IOPATH port, so the 32 or 64 SRAM read arcs
# become one arc to the whole A_DOUT bus, with the largest delay of its bits.
# The kit's SRAM Liberty times A_DOUT from A_CLK alone, while its model has a
# path from A_BIST_CLK too. Both pins are on one net, and Icarus would take the
# unannotated path's 1 ns, so the arc is given to A_BIST_CLK as well.
SRAM_READ_ARC = re.compile(r"^(\s*)\(IOPATH A_CLK A_DOUT\[\d+\] \(([-\d.:]+)\) \(([-\d.:]+)\)\)$")


def largest(triples):
    return ":".join(f"{max(float(triple.split(':')[i]) for triple in triples):.3f}" for i in range(3))


def fit_sdf(arguments):
    dropped = {"header": 0, "TIMINGCHECK": 0, "COND": 0, "pad wire": 0, "tie wire": 0}
    read_arcs = []
    macros = 0
    skipping = 0
    output = []
    for line in Path(arguments.sdf).read_text().splitlines():
        stripped = line.lstrip()
        if skipping:
            skipping += line.count("(") - line.count(")")
            continue
        read_arc = SRAM_READ_ARC.match(line)
        if read_arc:
            read_arcs.append(read_arc.groups())
            continue
        if read_arcs:
            indent = read_arcs[0][0]
            rise = largest([arc[1] for arc in read_arcs])
            fall = largest([arc[2] for arc in read_arcs])
            for clock in ("A_CLK", "A_BIST_CLK"):
                output.append(f"{indent}(IOPATH {clock} A_DOUT ({rise}) ({fall}))")
            read_arcs = []
            macros += 1
        if stripped.startswith(("(VOLTAGE", "(PROCESS", "(TEMPERATURE")):
            dropped["header"] += 1
            continue
        if stripped.startswith(("(TIMINGCHECK", "(COND")):
            dropped[stripped[1:].split()[0]] += 1
            skipping = line.count("(") - line.count(")")
            continue
        if stripped.startswith("(INTERCONNECT") and re.search(r"\.pad[ )]", line):
            dropped["pad wire"] += 1
            continue
        if stripped.startswith("(INTERCONNECT") and re.search(r"\.L_(HI|LO) ", line):
            dropped["tie wire"] += 1
            continue
        output.append(line.replace("\\.", "\\/"))
    Path(arguments.output).write_text("\n".join(output) + "\n")
    left_out = ", ".join(f"{count} {kind}" for kind, count in dropped.items())
    print(f"DFT SDF for Icarus: left out {left_out}; read arcs of {macros} SRAM macros joined")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
capture = commands.add_parser("capture")
capture.add_argument("chains")
capture.add_argument("netlist")
capture.add_argument("output")
capture.add_argument("--reference")
capture.set_defaults(action=capture_tables)
stuck = commands.add_parser("stuck")
stuck.add_argument("netlist")
stuck.add_argument("macro")
stuck.add_argument("word", type=int)
stuck.add_argument("bit", type=int)
stuck.add_argument("value", type=int, choices=[0, 1])
stuck.add_argument("output")
stuck.set_defaults(action=stuck_cell)
watch = commands.add_parser("watch")
watch.add_argument("netlist")
watch.add_argument("output")
watch.set_defaults(action=macro_watch)
fill = commands.add_parser("fill")
fill.add_argument("netlist")
fill.add_argument("output")
fill.set_defaults(action=macro_fill)
timed = commands.add_parser("timed")
timed.add_argument("netlist")
timed.add_argument("output")
timed.set_defaults(action=timed_netlist)
sdf = commands.add_parser("sdf")
sdf.add_argument("sdf")
sdf.add_argument("output")
sdf.set_defaults(action=fit_sdf)
arguments = parser.parse_args()
arguments.action(arguments)
