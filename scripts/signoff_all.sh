#!/usr/bin/env bash
# Sign-off of every level

# Every part runs, whatever failed before it, so that one run shows every
# miss. The summary lists each part with its time and result, and the exit
# status is 1 if any part failed.
set -uo pipefail

out="${BUILD_DIR:-build}/signoff_all"
threads="${THREADS:-8}"
signoff_flags="${SIGNOFF_FLAGS:---record -j 12}"
mkdir -p "$out"
summary="$out/summary.txt"
: > "$summary"
failed=0

# Run one part, with its log, time and result
part() {
    local name=$1
    shift
    local start=$(date +%s)
    echo "== $name ($(date +%H:%M:%S))"
    "$@" > "$out/$name.log" 2>&1
    local status=$?
    local minutes=$(( ($(date +%s) - start + 30) / 60 ))
    local result=pass
    if [ $status -ne 0 ]; then
        result=FAIL
        failed=1
    fi
    tail -3 "$out/$name.log"
    printf '%-22s %-5s %4d min\n' "$name" "$result" "$minutes" | tee -a "$summary"
}

# Build every level to GDS
part flow-tile make THREADS="$threads" BLOCK=nlm_tile nlm_tile-all nlm_tile-line-ends-case
part flow-top make THREADS="$threads" BLOCK=nlm_top nlm_top-gds nlm_top-route-picture nlm_top-power-sources-check \
    nlm_top-bench-src

# Sign each level off, the tile first, since the top reads its report
part signoff-tile signoff run signoff/nlm_tile.toml $signoff_flags
part signoff-top signoff run signoff/nlm_top.toml $signoff_flags

# Run the own scripts on the final layouts, then the unit and four-state
# benches and the top bench's cases, each with its bad cases
part flat-timing make THREADS="$threads" flat-timing flat-timing-case
part check-targets make THREADS="$threads" check-targets check-targets-case
part reset-outputs make THREADS="$threads" reset-outputs reset-outputs-case
part scan-shift-tile make THREADS="$threads" BLOCK=nlm_tile nlm_tile-scan-shift nlm_tile-scan-shift-case NLM_TILE_SCAN_STAGE=eco
part scan-shift-top make THREADS="$threads" BLOCK=nlm_top nlm_top-scan-shift nlm_top-scan-shift-case
part bist-netlist make THREADS="$threads" BLOCK=nlm_top nlm_top-bist-netlist nlm_top-bist-netlist-case
part test make THREADS="$threads" test

# Summarize
echo
echo "signoff-all: summary"
cat "$summary"
for part_name in signoff-tile signoff-top; do
    verdict=$(grep -h '^SIGNOFF ' "$out/$part_name.log" | tail -1)
    echo "$part_name: ${verdict:-no verdict line}" | tee -a "$summary"
done
if [ $failed -ne 0 ]; then
    echo "signoff-all: FAIL" | tee -a "$summary"
    exit 1
fi
echo "signoff-all: pass" | tee -a "$summary"
