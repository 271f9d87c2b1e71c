#!/usr/bin/env bash
# ============================================================================
# installed.sh : check that the flow's tools are on PATH
# ============================================================================

status=0
for tool in gatesyn laypnr poppy eqcheck signoff verilator openroad; do
    if ! command -v "$tool" > /dev/null; then
        echo "installed: $tool is not on PATH"
        status=1
        continue
    fi
    echo "installed: $("$tool" --version 2>&1 | head -1)"
done
exit $status
