#!/bin/sh
# Installs the packages that CI and the release checks use
set -eu
export DEBIAN_FRONTEND=noninteractive

apt-get update -q
apt-get install -y -q make python3 ca-certificates git rumur
python3 -m pip install -q "pytest==9.2.0"

# tools that come with the machine, not from a package here
for tool in yosys yosys-config nextpnr-ecp5 ecppack verilator verilator_coverage iverilog vvp rumur cc timeout; do
    command -v "$tool" > /dev/null || { echo "setup: $tool not found" >&2; exit 1; }
done
python3 -c "import pytest" || { echo "setup: pytest does not import" >&2; exit 1; }
