import argparse
import hashlib
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent


def engine_binary(folder):
    sources = sorted(HERE.glob("engine/*.cpp")) + sorted(HERE.glob("engine/*.hpp"))
    digest = hashlib.sha256()
    for path in sources:
        digest.update(path.name.encode())
        digest.update(path.read_bytes())
    folder.mkdir(parents=True, exist_ok=True)
    binary = folder / "atpg_engine"
    stamp = folder / "atpg_engine.sha256"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        return binary
    units = [str(HERE / "engine" / name) for name in sorted(p.name for p in HERE.glob("engine/*.cpp"))
             if not name.startswith("test_")]
    command = ["g++", "-std=c++17", "-O2", "-pthread", "-o", str(binary)] + units + ["-lcadical"]
    subprocess.run(command, check=True)
    stamp.write_text(digest.hexdigest())
    return binary


def read_sites(path):
    sites = {}
    for line in open(path):
        fields = line.split()
        sites[int(fields[0])] = fields
    return sites


def read_model_faults(path):
    faults = []
    for line in open(path):
        if line.startswith("fault "):
            _, fid, node, value, rep, unit = line.split()
            faults.append((int(fid), int(node), int(value), int(rep), unit))
    return faults


def write_fault_list(out):
    sites = read_sites(out / "sites.txt")
    faults = read_model_faults(out / "model.txt")
    classes = {}
    for line in open(out / "faults.txt"):
        fid, cls, pattern, observation, carried = line.split()
        classes[int(fid)] = (cls, pattern, observation)
    with open(out / "fault_list.txt", "w") as listing:
        for fid, node, value, rep, unit in faults:
            if rep not in classes:
                raise SystemExit(f"fault {fid}: representative {rep} has no class")
            cls, pattern, observation = classes[rep]
            listing.write(f"{sites[fid][1]} SA{value} {cls} {pattern} {observation}\n")


def main():
    parser = argparse.ArgumentParser(description="Stuck-at ATPG on a scan netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--engine-folder", default=None)
    parser.add_argument("--guard-seconds", type=int, default=14400)
    parser.add_argument("engine_options", nargs="*", help="passed to the engine after --")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    engine = engine_binary(Path(args.engine_folder) if args.engine_folder else out / "engine")

    # MODEL
    start = time.time()
    subprocess.run([sys.executable, str(HERE / "model.py"), "--netlist", args.netlist, "--chains", args.chains,
                    "--setup", args.setup, "--out", str(out / "model.txt"), "--sites", str(out / "sites.txt")],
                   check=True)
    print(f"model: {time.time() - start:.0f} s", file=sys.stderr)

    # ENGINE
    command = [str(engine), "--model", str(out / "model.txt"), "--out", str(out), "--threads", str(args.threads),
               "--seed", str(args.seed), "--guard-seconds", str(args.guard_seconds)] + args.engine_options
    status = subprocess.run(command).returncode
    if status:
        raise SystemExit(f"ATPG FAIL: engine exit status {status}")
    write_fault_list(out)
    print(f"atpg: {time.time() - start:.0f} s", file=sys.stderr)


if __name__ == "__main__":
    main()
