#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent

PROOFS = [
    ("readout_start_time", "readout.sv:122 start_time never reset",
     "every start time read is of an entry written since reset"),
    ("input_loaded", "chan_input.sv:19 loaded never reset",
     "in_valid reads loaded only once it has been loaded since reset"),
    ("settings_offer", "chan_ring_node.sv:196 offer_ki never reset",
     "the offer is compared or captured only once captured since ring reset"),
    ("gate_reset", "gate_control.sv:20 gate enable held at 1",
     "a request closed outside the gate's reset finds the sample domain in reset"),
    ("flywheel_wrap", "timing_flywheel.sv:127 next_wrap[20] stuck at 0",
     "a wrapped phase stays below 16 samples"),
]


# The RTL entries of a job are taken from the given files by name, so that a
# damaged copy of one file can stand in for it.
def write_job(name, rtl, folder):
    text = (HERE / f"{name}.sby").read_text()
    lines = []
    section = ""
    for line in text.splitlines():
        if line.startswith("["):
            section = line.strip()
        elif section == "[files]" and line.strip():
            source = line.strip()
            if source.startswith("../../rtl/"):
                base = pathlib.Path(source).name
                if base not in rtl:
                    raise SystemExit(f"no {base} among the RTL files")
                line = f"{base} {rtl[base]}"
            else:
                line = f"{source} {HERE / source}"
        lines.append(line)
    job = folder / f"{name}.sby"
    job.write_text("\n".join(lines) + "\n")
    return job


def engine_and_depth(log, job):
    engine = re.search(r"summary: engine_0 \(([^)]*)\)", log)
    engine = engine.group(1) if engine else "no engine"
    if "successful proof by k-induction" in log:
        depth = re.search(r"^depth (\d+)", job.read_text(), re.MULTILINE)
        return f"{engine} k-induction", f"depth {depth.group(1) if depth else 20}"
    frames = re.findall(r"engine_0: (\d+) : ", log)
    return engine, f"frame {max(int(frame) for frame in frames)}" if frames else "no frames"


def failure(log, folder):
    assertions = re.findall(r"failed assertion \S+?\.(\w+) at \S+ step (\d+)", log)
    if assertions:
        names = sorted({name for name, step in assertions})
        step = min(int(step) for name, step in assertions)
        verb = "fails" if len(names) == 1 else "fail"
        return f"{' and '.join(names)} {verb} at step {step}, trace {folder}/engine_0/trace.vcd"
    status = re.search(r"DONE \((\w+)", log)
    status = status.group(1) if status else "no status"
    unproved = sorted(set(re.findall(r"failed assertion \S+?\.(\w+) at \S+$", log, re.MULTILINE)))
    if unproved:
        return f"undecided ({status}), induction fails on {' and '.join(unproved)}"
    return f"undecided ({status})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("--rtl", action="append", default=[])
    arguments = parser.parse_args()

    output = pathlib.Path(arguments.output).resolve()
    output.mkdir(parents=True, exist_ok=True)
    rtl = {pathlib.Path(path).name: pathlib.Path(path).resolve() for path in arguments.rtl}

    failed = 0
    for name, survivor, claim in PROOFS:
        job = write_job(name, rtl, output)
        folder = output / name
        result = subprocess.run(["sby", "-f", "-d", str(folder), str(job)],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log = result.stdout
        (output / f"{name}.log").write_text(log)
        status = (folder / "status").read_text().split()[0] if (folder / "status").exists() else "ERROR"
        if result.returncode == 0 and status == "PASS":
            engine, depth = engine_and_depth(log, job)
            print(f"ok    {survivor}: {claim} proved ({engine}, {depth})", flush=True)
        else:
            failed += 1
            print(f"FAIL  {survivor}: {claim}: {failure(log, folder)}", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
