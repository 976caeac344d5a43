#!/usr/bin/env python3
"""Four-state reset check: no control output unknown once reset has acted."""

import argparse
import os
import re
import shlex
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sources", nargs="+", help="design, models and the harness tb/checks/reset_x_tb.sv")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="four-state command with {files} and {top}")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--result", help="file for the result line")
    arguments = parser.parse_args()

    def finish(line, status):
        print(line)
        if arguments.result:
            with open(arguments.result, "w") as result:
                result.write(line + "\n")
        sys.exit(status)

    if not arguments.simulator.strip():
        finish("FAIL reset_x no four-state simulator command is set", 1)
    for path in arguments.sources:
        if not os.path.isfile(path):
            finish(f"FAIL reset_x missing {path}", 1)
    os.makedirs(arguments.work, exist_ok=True)
    file_list = os.path.join(arguments.work, "files.f")
    with open(file_list, "w") as files:
        files.write("".join(os.path.abspath(path) + "\n" for path in arguments.sources))

    command = arguments.simulator.format(files=os.path.abspath(file_list), top="reset_x_tb")
    log_path = os.path.join(arguments.work, "simulation.log")
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT,
                                    cwd=arguments.work, timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        finish(f"FAIL reset_x simulation timed out after {arguments.timeout} s", 1)
    except FileNotFoundError as error:
        finish(f"FAIL reset_x simulator missing: {error}", 1)
    with open(log_path) as log:
        text = log.read()
    if status != 0:
        finish(f"FAIL reset_x simulation exited {status}, see {log_path}", 1)

    summary = re.search(r"^reset_x: summary before (\d+) control (\d+) data (\d+) edges (\d+)$", text, re.M)
    if not summary:
        finish(f"FAIL reset_x no summary in {log_path}", 1)
    before, control, data, edges = (int(value) for value in summary.groups())
    for line in text.splitlines():
        if line.startswith("reset_x: control ") or line.startswith("reset_x: vout_tdata"):
            print(line)

    # Outputs that are known before reset mean the run did not start from X, so it proves nothing
    if before == 0:
        finish("FAIL reset_x every output was known before reset, so the run did not start from X", 1)
    if edges == 0:
        finish("FAIL reset_x no edge was checked", 1)
    if control:
        finish(f"FAIL reset_x {control} unknown control output samples over {edges} edges after reset acted", 1)
    # vout_tdata is a datapath register with no reset, qualified by vout_tvalid, so it is reported only
    data_note = f"vout_tdata unknown in {data} bit samples until its first beat" if data else "vout_tdata known"
    finish(f"PASS reset_x all 22 control outputs known at all {edges} edges after reset acted "
           f"({before} unknown before); {data_note}", 0)


if __name__ == "__main__":
    main()
