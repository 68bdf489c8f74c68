#!/bin/bash
# Installed tools the flow needs
missing=0
for command in signoff verilator yosys openroad klayout python3 make gatesyn laypnr poppy eqcheck; do
    if ! command -v "$command" >/dev/null; then
        echo "tools: missing $command" >&2
        missing=1
    fi
done
exit $missing
