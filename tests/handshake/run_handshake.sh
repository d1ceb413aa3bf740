#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

work=${1:-build/handshake}
mkdir -p "$work"

# BUILD
source tests/common/icarus_build.sh
icarus_build "$work" handshake handshake_tb tests/handshake/handshake_tb.sv "HANDSHAKE"

# RUN
# A presetn pulse against a late request synchronizer, then short core resets with the synchronizers as built.
vvp -n "$work/handshake.vvp" > "$work/sim.log" 2>&1 || true
vvp -n "$work/handshake.vvp" +core_resets > "$work/core_resets.log" 2>&1 || true
cat "$work/sim.log" "$work/core_resets.log"
grep -q "^HANDSHAKE PASS" "$work/sim.log"
grep -q "^HANDSHAKE PASS" "$work/core_resets.log"
