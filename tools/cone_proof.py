#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys


def golden_inputs(path):
    names = {}
    values = {}
    scope = None
    with open(path) as waves:
        for line in waves:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope = words[2]
            elif words[0] == "$upscope":
                scope = None
            elif words[0] == "$var" and scope == "golden" and re.fullmatch(r"leaf\[\d+\]", words[4]):
                names[words[3]] = words[4]
            elif line[0] in "01xz" and line[1:].strip() in names:
                values.setdefault(names[line[1:].strip()], line[0])
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="holds in/golden.v and in/candidate.v, each a module cone")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--budget", type=int, default=900)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # eqcheck refuses a path through a symbolic link and inputs in its own folder
    folder = os.path.realpath(args.folder)
    if shutil.which("eqcheck") is None:
        print("eqcheck is not on PATH")
        sys.exit(3)
    for side in ("golden", "candidate"):
        if not os.path.exists(os.path.join(folder, "in", f"{side}.v")):
            print(f"no {side} cone in {folder}/in")
            sys.exit(3)
    for name in ("counterexample.txt", "difference.vcd", "report.json"):
        if os.path.exists(os.path.join(folder, name)):
            os.remove(os.path.join(folder, name))

    command = ["eqcheck", "in/golden.v", "in/candidate.v", "--top", "cone", "--paired", "--no-guess",
               "--threads", str(args.threads), "--wall", str(args.budget), "--report", "report.json",
               "--log", "eqcheck.log", "--trace", "difference.vcd"]
    for library in args.lib:
        command += ["--lib", library]
    try:
        result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=args.budget + 60)
    except subprocess.TimeoutExpired:
        print(f"eqcheck gave no answer within {args.budget + 60} s")
        sys.exit(2)
    with open(os.path.join(folder, "proof.log"), "w") as log:
        log.write(" ".join(command) + "\n" + result.stdout + result.stderr + f"exit {result.returncode}\n")
    verdict = next((line.strip() for line in result.stdout.splitlines()
                    if re.match(r"\s*(EQUIVALENT|NOT-EQUIVALENT)\b", line)), None)

    # exit 0: the cones are equal, 1: they differ and counterexample.txt holds the inputs, 2: no answer,
    # 3: the proof did not run
    if result.returncode == 0 and verdict and verdict.startswith("EQUIVALENT"):
        print(verdict)
        sys.exit(0)
    if result.returncode == 1:
        waves = os.path.join(folder, "difference.vcd")
        values = golden_inputs(waves) if os.path.exists(waves) else {}
        with open(os.path.join(folder, "counterexample.txt"), "w") as out:
            for name in sorted(values, key=lambda name: int(name[5:-1])):
                # an input that the difference does not depend on is shown as x, and taken as 0
                out.write(f"{name} {values[name] if values[name] in '01' else '0'}\n")
        print(verdict or "eqcheck found a difference")
        sys.exit(1)
    reason = next((line.strip() for line in reversed(result.stdout.splitlines()) if line.strip()), "no output")
    if result.returncode == 2:
        print(f"eqcheck gave no answer: {reason}")
        sys.exit(2)
    print(f"eqcheck exit {result.returncode}: {reason}")
    sys.exit(3)


if __name__ == "__main__":
    main()
