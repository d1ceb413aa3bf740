#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

work=${1:-build/handshake}
mkdir -p "$work"

# BUILD
source tests/common/icarus_build.sh
icarus_build "$work" handshake handshake_tb tests/handshake/handshake_tb.sv "HANDSHAKE"

# RUN
# A presetn pulse against a late request synchronizer, short core resets with the synchronizers as built,
# bursts of core and pclk resets before COMMAND writes in the sweep, and STATUS reads against the pslverr
# bounds around a core reset. The four runs go in parallel.
vvp -n "$work/handshake.vvp" > "$work/sim.log" 2>&1 &
vvp -n "$work/handshake.vvp" +core_resets > "$work/core_resets.log" 2>&1 &
vvp -n "$work/handshake.vvp" +reset_bursts > "$work/reset_bursts.log" 2>&1 &
vvp -n "$work/handshake.vvp" +reset_figures > "$work/reset_figures.log" 2>&1 &
wait
cat "$work/sim.log" "$work/core_resets.log" "$work/reset_bursts.log" "$work/reset_figures.log"
grep -q "^HANDSHAKE PASS" "$work/sim.log"
grep -q "^HANDSHAKE PASS" "$work/core_resets.log"
grep -q "^HANDSHAKE PASS" "$work/reset_bursts.log"
grep -q "^HANDSHAKE PASS" "$work/reset_figures.log"
