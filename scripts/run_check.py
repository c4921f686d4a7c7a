#!/usr/bin/env python3
# Check runner

import argparse
import pathlib
import subprocess
import sys
import time

FAILURE_PREFIXES = ("ERROR", "%Error", "%Fatal", "FATAL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--pass-line", help="line that the run must print to pass")
    parser.add_argument("--show", action="append", default=[], help="print lines that begin with this")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit(f"{args.name}: no command")

    # run, keep the whole output in the log and show the progress lines
    log_path = pathlib.Path(args.log)
    log_path.parent.mkdir(parents=True, exist_ok=True)
    print(f"{args.name}: running {command[0]}, log {log_path}", flush=True)
    start = time.time()
    passed_line = False
    failure_lines = 0
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       errors="replace")
        except OSError as error:
            print(f"{args.name}: FAIL, cannot start {command[0]}: {error}", flush=True)
            sys.exit(1)
        for line in process.stdout:
            log.write(line)
            text = line.rstrip("\n")
            if args.pass_line and text.strip() == args.pass_line:
                passed_line = True
            if text.startswith(FAILURE_PREFIXES):
                failure_lines += 1
            if text.startswith(tuple(args.show)) or text.startswith(FAILURE_PREFIXES):
                print(f"  {text}", flush=True)
        code = process.wait()

    # verdict
    seconds = time.time() - start
    faults = []
    if code != 0:
        faults.append(f"exit code {code}")
    if args.pass_line and not passed_line:
        faults.append(f"no line '{args.pass_line}'")
    if failure_lines:
        faults.append(f"{failure_lines} error lines")
    verdict = "FAIL, " + ", ".join(faults) if faults else "PASS"
    print(f"{args.name}: {verdict} ({seconds:.1f} s)", flush=True)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
