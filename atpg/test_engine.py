import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
ENGINE = ROOT / "atpg" / "engine"
MODELS = ROOT / "tests" / "cases" / "atpg" / "models"
COMPILE = ["g++", "-std=c++17", "-O2", "-pthread"]


def build(tmp_path, test, sources, libraries=()):
    binary = tmp_path / test
    command = COMPILE + [str(ENGINE / name) for name in sources + [test + ".cpp"]] + ["-o", str(binary)]
    subprocess.run(command + list(libraries), check=True)
    return binary


# SIMULATOR
def test_simulator(tmp_path):
    binary = build(tmp_path, "test_sim", ["model.cpp", "sim.cpp", "fault_sim.cpp"])
    result = subprocess.run([str(binary), str(MODELS)], capture_output=True, text=True, timeout=600)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]


def test_simulator_fails_on_broken_model(tmp_path):
    folder = tmp_path / "models"
    folder.mkdir()
    for path in MODELS.glob("*.model"):
        if path.stem in ("and_gate", "and_gate_broken"):
            continue
        (folder / path.name).write_bytes(path.read_bytes())
    (folder / "and_gate.model").write_bytes((MODELS / "and_gate_broken.model").read_bytes())
    (folder / "and_gate_broken.model").write_bytes((MODELS / "and_gate_broken.model").read_bytes())
    binary = build(tmp_path, "test_sim", ["model.cpp", "sim.cpp", "fault_sim.cpp"])
    result = subprocess.run([str(binary), str(folder), "0"], capture_output=True, text=True, timeout=600)
    assert result.returncode != 0, "the simulator test passed with a broken AND gate"


# SAT
def test_sat(tmp_path):
    binary = build(tmp_path, "test_sat", ["model.cpp", "sat.cpp"], ["-lcadical"])
    cases = sorted(str(path) for path in MODELS.glob("sat_*.model"))
    assert cases, "no SAT cases"
    result = subprocess.run([str(binary), "--random", "300", "--chain-random", "300"] + cases, capture_output=True,
                            text=True, timeout=600)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    assert "PASS chain random" in result.stdout


def test_sat_fails_on_wrong_expectation(tmp_path):
    binary = build(tmp_path, "test_sat", ["model.cpp", "sat.cpp"], ["-lcadical"])
    result = subprocess.run([str(binary), str(MODELS / "bad" / "sat_wrong_expectation.model")],
                            capture_output=True, text=True, timeout=600)
    assert result.returncode != 0, "the SAT test passed with a wrong expectation"
    assert "FAIL" in result.stdout + result.stderr


def test_sat_chain_fails_on_wrong_expectation(tmp_path):
    binary = build(tmp_path, "test_sat", ["model.cpp", "sat.cpp"], ["-lcadical"])
    result = subprocess.run([str(binary), str(MODELS / "bad" / "sat_chain_wrong_expectation.model")],
                            capture_output=True, text=True, timeout=600)
    assert result.returncode != 0, "the SAT test passed with a wrong chain expectation"
    assert "chain gives SAT, expected UNSAT" in result.stdout
    assert "no chain result" in result.stdout
