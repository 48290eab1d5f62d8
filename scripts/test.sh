#!/usr/bin/env bash
# Landing checks of radome_ical

set -uo pipefail
cd "$(dirname "$0")/.."

build="${BUILD:-$PWD/build}"
threads="${THREADS:-8}"
passed=0
failed=0
listed=0
names=()

# Run one step and count it
step() {
  local name="$1"
  shift
  echo "test: $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "test: $name passed in $((SECONDS - start)) s"
  elif grep -q "^$name " signoff/pending; then
    listed=$((listed + 1))
    echo "test: $name failed in $((SECONDS - start)) s, a miss that signoff/pending lists:"
    grep "^$name " signoff/pending
  else
    failed=$((failed + 1))
    names+=("$name")
    echo "test: $name FAILED in $((SECONDS - start)) s"
  fi
}

# Sign-off checks of the sources and the bench, with coverage since the RTL freeze
step function signoff run signoff/radome_ical.toml --only lock,design,bench,mutants,coverage \
  --out "$build/signoff/function"

# The bench's runs in the simulator, the reset runs from random starts, and the statistics cap
# on its unit bench
step bench_sim make bench_sim
step bench_random make bench_random
step stats_cap make stats_cap

# Synthesis and placement at full size
step place make place_report THREADS="$threads"

# Four-state reset and identity-filter latency, on the RTL and the synthesized netlist
step xprop make xprop
step xprop_netlist make xprop_netlist

# The bench's runs on the synthesized netlist
step bench_netlist make bench_netlist

# Placed timing against the pending list
step placed_slack python3 scripts/check_slack.py --report "$build/flow/timing/place_slow.rpt" \
  --pending signoff/pending --stage place

# Stages S2 to S5 of the correction pipeline at placement against the 1.0 ns rule
step stage_table python3 scripts/stage_table.py "$build/flow/timing/stages.rpt"

# Constraints and taps on the placed design
step early signoff run signoff/radome_ical.toml --early "$build/flow/results/ihp-sg13g2/radome_ical/base/3_place.def"

# Floorplan and scan targets
step floorplan make check

# Feed points of the drop analysis against the straps of the frozen outline
step power_sources python3 scripts/power_sources.py \
  --def "$build/flow/results/ihp-sg13g2/radome_ical/base/2_floorplan.def" --toml signoff/radome_ical_base.toml

# Clock tree and detailed route, with routed timing at both corners
step route make route_report THREADS="$threads"

# Router markers and unrouted nets
step routed_database make route_check THREADS="$threads"

# Timing repair on the routed database, with its timing at both corners
step repair make eco_report THREADS="$threads"

# Router markers and unrouted nets after the repair
step repaired_database make eco_check THREADS="$threads"

# The bench's runs on the repaired netlist
step bench_routed make bench_routed BENCH_DEF="$build/flow/results/ihp-sg13g2/radome_ical/base/5_4_eco.def"

# Scan shift through every chain of the repaired netlist
step scan_shift make scan SCAN_DEF="$build/flow/results/ihp-sg13g2/radome_ical/base/5_4_eco.def"

# Repaired timing against the pending list
step routed_slack python3 scripts/check_slack.py --report "$build/flow/timing/eco_slow.rpt" \
  --report "$build/flow/timing/eco_fast.rpt" --pending signoff/pending --stage route

# Port registers near the mean clock arrival
step port_spread make port_spread THREADS="$threads"

# Clock arrivals, crossing registers and clock-pin slew at each corner
step clock_taps make clock_taps THREADS="$threads"

# Register means of the two clocks within the crossing bound
step crossing_margins make crossing_margins THREADS="$threads"

# Clear of CTRL and the steps on timed paths at each corner
step control_clear make control_clear THREADS="$threads"

# Late clears of the crossing registers: held ends settle in time, the others meet their checks
step crossing_clear make crossing_clear THREADS="$threads"

# Stages of the correction pipeline on every lane after the repair
step routed_stage_table make stage_table THREADS="$threads"

# Hand-off views: LEF against the pins, netlist supplies, Liberty against flat timing per corner
step views make views views_check THREADS="$threads"

# Repaired netlist against the synthesized one, and that against the RTL
step equivalence_route make equiv_route THREADS="$threads"
step equivalence make equiv_synth THREADS="$threads"

echo
[ ${#names[@]} -gt 0 ] && echo "failed: ${names[*]}"
[ "$listed" -gt 0 ] && echo "$listed listed misses (signoff/pending)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
