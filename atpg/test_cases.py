import os
import re
import signal
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "atpg"
BAD = CASES / "bad"
DRIVER = ROOT / "atpg" / "atpg.py"
CASE_FILES = ("v", "chains", "json", "expect")

# A case runs in seconds. The limit only stops a hung run, which then fails.
RUN_LIMIT = 900

RESULT_CLASSES = {"DC", "DR", "DS", "TI", "RE", "UT", "ML", "AB", "ND"}
EXPECT_CLASSES = {"DC", "DR", "DS", "D", "TI", "RE", "UT", "ML"}
DETECTED = {"DR", "DS"}


# CASE DISCOVERY
# A bad case with an .error file must stop the model builder with that
# message; the others must run and differ from their expectations.
def good_cases():
    return sorted(path.stem for path in CASES.glob("*.expect"))


def stopping_cases():
    return sorted(path.stem for path in BAD.glob("*.error"))


def bad_cases():
    stems = {path.stem for path in BAD.iterdir() if path.suffix[1:] in CASE_FILES}
    return sorted(stems - set(stopping_cases()))


def case_paths(name):
    paths = {kind: CASES / f"{name}.{kind}" for kind in CASE_FILES}
    missing = [str(path) for path in paths.values() if not path.is_file()]
    if missing:
        pytest.fail(f"case {name} lacks {', '.join(missing)}")
    return paths


# A bad case BASE-VARIANT takes each file from bad/ if it is there, else from
# the good case BASE, so that one file is all that differs.
def bad_case_paths(name):
    base = name.split("-")[0]
    paths = {}
    for kind in CASE_FILES:
        own = BAD / f"{name}.{kind}"
        paths[kind] = own if own.is_file() else CASES / f"{base}.{kind}"
        if not paths[kind].is_file():
            pytest.fail(f"bad case {name} has no {kind} file, neither {own} nor {paths[kind]}")
    return paths


# FILE READERS
def read_expect(path):
    expected = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        known_miss = fields[3:] == ["miss"]
        by_reset = fields[3:] == ["reset"]
        if len(fields) not in (3, 4) or (len(fields) == 4 and not known_miss and not by_reset) \
                or fields[1] not in ("SA0", "SA1") or fields[2] not in EXPECT_CLASSES \
                or (by_reset and fields[2] not in DETECTED | {"D"}):
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        key = (fields[0], fields[1])
        if key in expected:
            raise ValueError(f"{path}:{number}: {fields[0]} {fields[1]} is asserted twice")
        expected[key] = ("miss:" if known_miss else "reset:" if by_reset else "") + fields[2]
    return expected


# A result line may end with the engine's CARRIED flag (0 or 1).
def read_faults(path):
    faults = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        carried = fields[5:] in ([], ["0"], ["1"])
        if len(fields) < 5 or not carried or fields[1] not in ("SA0", "SA1") or fields[2] not in RESULT_CLASSES:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        key = (fields[0], fields[1])
        if key in faults:
            raise ValueError(f"{path}:{number}: {fields[0]} {fields[1]} is listed twice")
        faults[key] = {"class": fields[2], "pattern": fields[3], "observation": fields[4]}
    return faults


def matches(wanted, got):
    return got in DETECTED if wanted == "D" else got == wanted


# Patterns that the reset capture applies, by number
def read_reset_patterns(path):
    if not path.is_file():
        return set()
    return {line.split()[1] for line in path.read_text().splitlines()
            if line.startswith("pattern ") and line.split()[3:] == ["reset"]}


def compare(expected, faults, reset_patterns=frozenset()):
    missing = []
    wrong = []
    for (name, value), wanted in expected.items():
        found = faults.get((name, value))
        if found is None:
            missing.append(f"{name} {value}: expected {wanted}, not in fault_list.txt")
        elif wanted.startswith("miss:"):
            # A listed miss must still miss, so that its listing stays true
            if matches(wanted[5:], found["class"]):
                wrong.append(f"{name} {value}: listed as a miss of {wanted[5:]} but now gets it")
        elif wanted.startswith("reset:"):
            if not matches(wanted[6:], found["class"]) or found["pattern"] not in reset_patterns:
                wrong.append(f"{name} {value}: expected {wanted[6:]} by a reset capture, got {found['class']} "
                             f"{found['pattern']} {found['observation']}")
        elif not matches(wanted, found["class"]):
            wrong.append(f"{name} {value}: expected {wanted}, got {found['class']} "
                         f"{found['pattern']} {found['observation']}")
    return missing, wrong


# NETLIST PINS
# Enough of a reader for the flat netlists that write_verilog gives: one
# instance per statement, named connections, escaped names.
IDENTIFIER = r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(r"^\s*" + IDENTIFIER + r"\s+" + IDENTIFIER + r"\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(.*?)\s*\)", re.S)
DECLARATION = ("module", "input", "output", "inout", "wire")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def fault_pins(netlist):
    text = re.sub(r"//[^\n]*", "", netlist.read_text()).replace("endmodule", ";")
    pins = set()
    for statement in text.split(";"):
        if not statement.strip() or statement.split()[0] in DECLARATION:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ValueError(f"{netlist}: cannot read '{statement.strip()[:80]}'")
        cell, instance, body = match.groups()
        connections = [pin for pin, net in CONNECTION.findall(body) if net]
        if cell.startswith("sg13g2_IOPad"):
            connections = [pin for pin in connections if pin in ("p2c", "c2p")]
        elif not cell.startswith("sg13g2_"):
            continue
        pins.update(f"{plain(instance)}/{pin}" for pin in connections)
    return pins


# DRIVER RUNS
@pytest.fixture(scope="session")
def run_driver(tmp_path_factory):
    runs = {}

    def run(paths):
        key = (paths["v"], paths["chains"], paths["json"])
        if key not in runs:
            runs[key] = attempt(paths)
        outcome, value = runs[key]
        if outcome == "failed":
            pytest.fail(value)
        return value

    def attempt(paths):
        if not DRIVER.is_file():
            return "failed", f"the ATPG driver {DRIVER} is missing, so no case can run"
        if not os.environ.get("PDK_ROOT"):
            return "failed", "PDK_ROOT is not set, so the setup's Liberty paths cannot be found"
        out = tmp_path_factory.mktemp(paths["v"].stem)
        command = [sys.executable, str(DRIVER), "--netlist", str(paths["v"]), "--chains", str(paths["chains"]),
                   "--setup", str(paths["json"]), "--out", str(out), "--threads", "1", "--seed", "1"]
        shown = " ".join(command)
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, start_new_session=True)
        try:
            log, _ = process.communicate(timeout=RUN_LIMIT)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.communicate()
            return "failed", f"{shown} ran past {RUN_LIMIT} s"
        (out / "driver.log").write_text(log)
        tail = "\n".join(log.splitlines()[-30:])
        if process.returncode != 0:
            return "failed", f"{shown} exited with {process.returncode}:\n{tail}"
        results = out / "fault_list.txt"
        if not results.is_file():
            return "failed", f"{shown} wrote no {results}:\n{tail}"
        try:
            faults = read_faults(results)
        except ValueError as error:
            return "failed", f"{error}\nfault_list.txt must give one uncollapsed fault a line: " \
                             "NAME SA0|SA1 CLASS PATTERN OBSERVATION"
        cut = sorted(f"{name} {value}" for (name, value), found in faults.items() if found["class"] == "ND")
        if cut:
            return "failed", f"{results}: the run was cut short, {len(cut)} faults not decided, first {cut[0]}"
        return "done", (faults, out)

    return run


def run_to_stop(paths, out):
    command = [sys.executable, str(DRIVER), "--netlist", str(paths["v"]), "--chains", str(paths["chains"]),
               "--setup", str(paths["json"]), "--out", str(out), "--threads", "1", "--seed", "1"]
    try:
        completed = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_LIMIT)
    except subprocess.TimeoutExpired:
        pytest.fail(f"{' '.join(command)} ran past {RUN_LIMIT} s")
    return completed.returncode, completed.stdout + completed.stderr


# CASES AGAINST THE PROGRAM
@pytest.mark.parametrize("name", good_cases())
def test_case(name, run_driver):
    paths = case_paths(name)
    expected = read_expect(paths["expect"])
    faults, out = run_driver(paths)
    missing, wrong = compare(expected, faults, read_reset_patterns(out / "patterns.txt"))
    problems = missing + wrong
    assert not problems, f"{name} ({out}): {len(problems)} of {len(expected)} asserted faults differ\n" + \
        "\n".join(problems)


@pytest.mark.parametrize("name", good_cases())
def test_fault_list(name, run_driver):
    paths = case_paths(name)
    faults, out = run_driver(paths)
    wanted = {(pin, value) for pin in fault_pins(paths["v"]) for value in ("SA0", "SA1")}
    missing = sorted(f"{pin} {value}" for pin, value in wanted - faults.keys())
    extra = sorted(f"{pin} {value}" for pin, value in faults.keys() - wanted)
    assert not missing and not extra, \
        f"{name} ({out}): {len(faults)} faults listed, {len(wanted)} pin faults in the netlist\n" + \
        "\n".join([f"missing {fault}" for fault in missing] + [f"not a cell or pad pin {fault}" for fault in extra])


# Each bad case must be caught by a class that differs, not by a failed run or
# a fault that is missing.
@pytest.mark.parametrize("name", bad_cases())
def test_bad_case_fails(name, run_driver):
    paths = bad_case_paths(name)
    expected = read_expect(paths["expect"])
    faults, out = run_driver(paths)
    missing, wrong = compare(expected, faults, read_reset_patterns(out / "patterns.txt"))
    assert not missing, f"{name} ({out}): faults missing from fault_list.txt\n" + "\n".join(missing)
    assert wrong, f"{name} ({out}): the comparison passed on a bad input"


@pytest.mark.parametrize("name", stopping_cases())
def test_bad_case_stops(name, tmp_path):
    paths = bad_case_paths(name)
    message = (BAD / f"{name}.error").read_text().strip()
    status, log = run_to_stop(paths, tmp_path)
    assert status != 0, f"{name}: the run went through on a bad input\n" + log[-2000:]
    assert f"model: error: {message}" in log, f"{name}: the run stopped for another reason\n" + log[-2000:]


# THE CASES AND THE CHECKER ALONE
@pytest.mark.parametrize("name", good_cases() + bad_cases() + stopping_cases())
def test_expect_names_are_pins(name):
    paths = case_paths(name) if name in good_cases() else bad_case_paths(name)
    pins = fault_pins(paths["v"])
    unknown = sorted(f"{pin} {value}" for pin, value in read_expect(paths["expect"]) if pin not in pins)
    assert not unknown, f"{paths['expect']} asserts faults on pins that {paths['v'].name} lacks\n" + \
        "\n".join(unknown)


# Detections that the expectation wants from a reset capture name pattern 2,
# the others pattern 1
def passing_results(expected):
    lines = []
    for (name, value), wanted in expected.items():
        if wanted.startswith("miss:"):
            got = "UT" if wanted[5:] != "UT" else "RE"
        else:
            got = wanted.split(":")[-1]
            got = "DS" if got == "D" else got
        pattern = "2" if wanted.startswith("reset:") else "1"
        pattern, observation = (pattern, "unload:0") if got.startswith("D") else ("-", "-")
        lines.append(f"{name} {value} {got} {pattern} {observation}")
    return "\n".join(lines) + "\n"


@pytest.mark.parametrize("name", good_cases())
def test_checker_catches_changes(name, tmp_path):
    expected = read_expect(CASES / f"{name}.expect")
    results = tmp_path / "faults.txt"
    results.write_text(passing_results(expected))
    assert compare(expected, read_faults(results), {"2"}) == ([], [])

    first = next(iter(expected))
    wrong_class = "RE" if expected[first] != "RE" else "DR"
    lines = results.read_text().splitlines()
    fields = lines[0].split()
    results.write_text("\n".join([" ".join([fields[0], fields[1], wrong_class] + fields[3:])] + lines[1:]))
    missing, wrong = compare(expected, read_faults(results), {"2"})
    assert not missing and len(wrong) == 1

    results.write_text("\n".join(lines[1:]))
    missing, wrong = compare(expected, read_faults(results), {"2"})
    assert len(missing) == 1 and not wrong

    # A detection wanted from a reset capture fails when its pattern is a capture
    by_reset = sum(wanted.startswith("reset:") for wanted in expected.values())
    results.write_text(passing_results(expected))
    missing, wrong = compare(expected, read_faults(results), set())
    assert not missing and len(wrong) == by_reset

    for bad_line in (lines[0], f"{fields[0]} {fields[1]} DR"):
        results.write_text("\n".join(lines + [bad_line]))
        with pytest.raises(ValueError):
            read_faults(results)


def test_checker_detected_classes():
    assert matches("D", "DR") and matches("D", "DS")
    assert not matches("D", "DC") and not matches("D", "AB") and not matches("DS", "DR")


# RESET CAPTURE ON THE TESTER
# The reset capture's vectors pulse rst_n low for one cycle and back with no
# clock, and the STIL, read back, gives the same cycles. With the pulse taken
# out of the STIL procedure the comparison must fail.
def test_reset_capture_vectors_and_stil(run_driver, tmp_path):
    faults, out = run_driver(case_paths("reset_capture"))
    vectors, stil = tmp_path / "vectors.txt", tmp_path / "patterns.stil"
    tool = [sys.executable, str(ROOT / "atpg" / "vectors.py")]
    subprocess.run(tool + ["write", "--model", str(out / "model.txt"), "--chains", str(CASES / "reset_capture.chains"),
                           "--patterns", str(out / "patterns.txt"), "--vectors", str(vectors), "--stil", str(stil)],
                   check=True, capture_output=True, text=True, timeout=RUN_LIMIT)
    checked = subprocess.run(tool + ["check", "--vectors", str(vectors), "--stil", str(stil)], capture_output=True,
                             text=True, timeout=RUN_LIMIT)
    assert checked.returncode == 0, checked.stdout + checked.stderr

    lines = vectors.read_text().splitlines()
    inputs = [line.split()[1] for line in lines if line.startswith("input ")]
    column = {name: i for i, name in enumerate(inputs)}
    cycles = [line.split() for line in lines if line.startswith("v ")]
    resets = len(read_reset_patterns(out / "patterns.txt"))
    pulses = [cycle[3] for cycle in cycles if cycle[1] == "reset"]
    assert resets > 0 and len(pulses) == 2 * resets
    for low, high in zip(pulses[0::2], pulses[1::2]):
        assert low[column["rst_n"]] == "0" and high[column["rst_n"]] == "1"
        assert low[column["core_clk"]] == "0" and high[column["core_clk"]] == "0"
    shifts = [cycle[3] for cycle in cycles if cycle[1] == "shift"]
    assert shifts and all(drive[column["tap_trst_n"]] == "1" for drive in shifts)

    text = stil.read_text()
    assert text.count('"rst_n"=0;') == 1
    stil.write_text(text.replace('"rst_n"=0;', '"rst_n"=1;'))
    checked = subprocess.run(tool + ["check", "--vectors", str(vectors), "--stil", str(stil)], capture_output=True,
                             text=True, timeout=RUN_LIMIT)
    assert checked.returncode != 0 and "ATPG VECTORS FAIL cycle" in checked.stdout + checked.stderr


# FORMAL CHECK ON SPARE CELLS
# The spare flop's clock pin is on a tie cell, which the miter builder must
# take as a flop that is never clocked
def test_prove_takes_spare_flops(tmp_path):
    claims = tmp_path / "claims.txt"
    claims.write_text("u_pad_test_mode/p2c SA1 UT\n")
    paths = case_paths("spare")
    command = [sys.executable, str(ROOT / "atpg" / "prove.py"), "check", "--netlist", str(paths["v"]), "--setup",
               str(paths["json"]), "--claims", str(claims), "--out", str(tmp_path / "prove"), "--jobs", "1"]
    completed = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_LIMIT)
    assert completed.returncode == 0, completed.stdout[-2000:] + completed.stderr[-2000:]
    assert "UT claims (held frame UNSAT, relaxed model SAT): 1 checked, 1 agree" in completed.stdout
