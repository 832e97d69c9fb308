#!/bin/sh
# Installs the packages that CI and the release checks use
set -eu
export DEBIAN_FRONTEND=noninteractive

apt-get update -q
apt-get install -y -q make python3 python3-pip ca-certificates git rumur

# A Debian Python refuses pip outside a virtual environment (PEP 668), so
# the install is retried past that guard, as a CI machine is disposable.
python3 -m pip install -q "pytest==9.2.0" \
    || python3 -m pip install -q --break-system-packages "pytest==9.2.0"

# tools that come with the machine, not from a package here
for tool in yosys yosys-config nextpnr-ecp5 ecppack verilator verilator_coverage iverilog vvp rumur cc timeout; do
    command -v "$tool" > /dev/null || { echo "setup: $tool not found" >&2; exit 1; }
done
python3 -c "import pytest" || { echo "setup: pytest does not import" >&2; exit 1; }
