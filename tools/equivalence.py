#!/usr/bin/env python3
# Equivalence job of a netlist

import argparse
import os
import pathlib
import re
import shlex
import string
import subprocess
import sys
import time


def below(path, folder):
    relative = os.path.relpath(path, folder)
    if relative.startswith("..") or os.sep not in relative:
        sys.exit(f"equivalence: FAIL {path} must lie in a folder below {folder}")
    return relative


def main():
    parser = argparse.ArgumentParser(description="Prove a netlist equal to the RTL reference of synthesis")
    parser.add_argument("--checker", required=True, help="command that runs a job file")
    parser.add_argument("--template", required=True)
    parser.add_argument("--work", required=True, help="folder the checker runs in")
    parser.add_argument("--job", required=True, help="job name, also the folder of its netlist")
    parser.add_argument("--inputs", required=True, help="folder of the reference and hints")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--budget", type=int, required=True, help="wall time limit in seconds")
    parser.add_argument("--threads", type=int, required=True)
    args = parser.parse_args()

    # Resolve every path, because the checker refuses a symbolic link on the way
    work = pathlib.Path(args.work).resolve()
    inputs = pathlib.Path(args.inputs).resolve()
    netlist = work / args.job / "netlist.v"
    for path in (inputs / "reference.v", inputs / "hints" / "hints.lec", netlist):
        if not path.is_file():
            sys.exit(f"equivalence: FAIL {path} is missing")
    libraries = [pathlib.Path(lib).resolve() for lib in args.lib]

    # Read the keys that the hints ask for
    with open(inputs / "hints" / "hints.lec") as file:
        needed = [line.split("needs", 1)[1].strip() for line in file if line.startswith("# the job needs")]
    with open(args.template) as file:
        template = file.read()
    for key in needed:
        if re.search(r"^" + re.escape(key) + r"\s*$", template, re.M) is None:
            sys.exit(f"equivalence: FAIL the hints need '{key}', which the job template lacks")

    # Write the job
    job_file = work / f"{args.job}.yaml"
    report = work / f"{args.job}.json"
    log = work / f"{args.job}.log"
    job = string.Template(template).substitute(
        reference=below(inputs / "reference.v", work),
        boxes=below(inputs / "reference.v.boxes", work),
        netlist=below(netlist, work),
        hints=below(inputs / "hints", work),
        top=args.top,
        libraries=", ".join(f"'{lib}'" for lib in libraries),
        budget=args.budget,
        threads=args.threads,
        report=report.name,
        log=log.name,
    )
    job_file.write_text(job)
    report.unlink(missing_ok=True)

    # Run the checker in the real folder
    command = shlex.split(args.checker) + [job_file.name]
    print(f"equivalence: {args.job}, {' '.join(command)} in {work}", flush=True)
    start = time.monotonic()
    result = subprocess.run(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    seconds = time.monotonic() - start
    (work / f"{args.job}.out").write_text(result.stdout)

    # Report the verdict
    verdicts = [line.split("Verdict:", 1)[1].strip() for line in result.stdout.splitlines() if "Verdict:" in line]
    verdict = verdicts[-1] if verdicts else "no verdict, see " + str(work / f"{args.job}.out")
    status = "PASS" if result.returncode == 0 else "FAIL"
    print(f"equivalence: {args.job} {status} exit {result.returncode} after {seconds:.0f} s: {verdict}")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
