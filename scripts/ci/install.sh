#!/usr/bin/env bash
# ============================================================================
# install.sh : install or verify the tools the build uses
# ============================================================================
set -euo pipefail

# Debian packages
# Verilator compiles each bench with the C++ compiler and runs as a Perl script.
packages=(make g++ perl python3 gzip tcl tcllib)
missing=()
for package in "${packages[@]}"; do
    dpkg -s "$package" >/dev/null 2>&1 || missing+=("$package")
done
if [ ${#missing[@]} -gt 0 ]; then
    apt-get update -qq
    DEBIAN_FRONTEND=noninteractive apt-get install -y -qq "${missing[@]}"
fi

# Tools of the machine image, which no registry serves
status=0
for tool in signoff openroad yosys verilator iverilog vvp klayout tclsh; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "install: $tool is not on PATH" >&2
        status=1
    fi
done
if [ -z "${FLOW_HOME:-}" ] || [ ! -f "$FLOW_HOME/Makefile" ]; then
    echo "install: FLOW_HOME does not point at OpenROAD-flow-scripts" >&2
    status=1
fi
exit $status
