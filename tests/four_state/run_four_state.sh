#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

fault=0
if [ "${1:-}" = "--fault" ]; then
    fault=1
    shift
fi
work=${1:-build/four_state}
mkdir -p "$work"

# BUILD
source tests/common/icarus_build.sh
icarus_build "$work" four_state four_state_tb tests/four_state/four_state_tb.sv "FOUR STATE"

# RUN
# The fault run gives a reset pulse of no width, which must leave the outputs unknown.
plusargs=""
if [ $fault = 1 ]; then
    plusargs="+reset_ns=0"
fi
vvp -n "$work/four_state.vvp" $plusargs > "$work/sim.log" 2>&1 || true
cat "$work/sim.log"
if [ $fault = 1 ]; then
    if grep -q "^FOUR STATE FAIL: [0-9]* unknown values" "$work/sim.log"; then
        echo "FAULT DETECTED: unknown outputs reported without a reset"
        exit 0
    fi
    echo "FAULT MISSED: no unknown output reported without a reset" >&2
    exit 1
fi
grep -q "^FOUR STATE PASS" "$work/sim.log"
