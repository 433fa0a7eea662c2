#!/bin/sh
# Tools that the landing checks call, all installed on the build machine.
for tool in make python3 signoff gatesyn laypnr eqcheck poppy openroad verilator yosys klayout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "missing tool: $tool"
        exit 1
    fi
done
