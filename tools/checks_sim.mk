# Simulator commands for the project's own checks (scripts/checks.mk)
# {files} is a file list, {top} the harness and {trace} the scan check's trace file.
FOUR_STATE_SIM ?= poppy sim --threads 1 --build-threads 2 --top {top} -f {files}
GATE_SIM ?= poppy sim -nospecify --threads 1 --build-threads 2 --top {top} -f {files} +trace={trace}
