#!/bin/bash
# Proof that no write queue reaches its forced-write tap

set -e
[ $# -ge 1 ] || { echo "usage: $0 SCHEDULER [DEFINES] [WORK], with SCHEDULER rtl/write_scheduler.sv and DEFINES" \
    "FORCED_AT_DEPTH, build/ofdm_ilv_b/rtl/write_scheduler.sv, or build/ofdm_ilv_e/rtl/write_scheduler.sv and" \
    "DEFINES CELL_PAIR"; exit 1; }
scheduler=$1
defines=$2
work=${3:-build/proofs/forced_threshold}
root=$(pwd)
[ -f "$scheduler" ] || { echo "forced threshold proof: no scheduler $scheduler"; exit 1; }
rm -rf "$work" && mkdir -p "$work"
work=$(cd "$work" && pwd)

# Copy the scheduler without its own assertions, which rely on the order of symbols
grep -q "^ *assert property" "$scheduler" || { echo "forced threshold proof: no assertion in $scheduler, is it the scheduler?"; exit 1; }
sed '/^ *assert property/d' "$scheduler" > "$work/write_scheduler.sv"

# Write the job
echo "forced threshold proof: $scheduler ${defines:+with $defines}"
files="$work/write_scheduler.sv $root/rtl/eco_tap.sv $root/rtl/clock_gate.sv $root/rtl/secded_encode.sv
    $root/rtl/secded_decode.sv $root/tb/models/sky130_fd_sc_hd__buf_2.v $root/tb/models/sky130_fd_sc_hd__sdlclkp_1.v
    $root/checks/forced_threshold_check.sv $root/checks/formal_sources.v"
names=$(for f in $files; do basename "$f"; done | grep -v formal_sources | tr '\n' ' ')
{
    printf '[options]\nmode prove\ndepth 8\nmulticlock on\n\n'
    printf '[engines]\nsmtbmc yices\n\n'
    printf '[script]\nread_slang %s %s --top forced_threshold_check\n' "$(for d in $defines; do printf -- '-D %s ' "$d"; done)" "$names"
    printf 'read_verilog -formal -overwrite formal_sources.v\n'
    printf 'prep -top forced_threshold_check\nsetundef -zero -init\n\n'
    printf '[files]\n'
    for f in $files; do echo "$f"; done
} > "$work/forced_threshold.sby"

# Fill every queue to one entry below the tap, so that the proof is not empty
sed -e 's/^mode prove/mode cover/' -e 's/^depth 8/depth 40/' -e "s/^read_slang /read_slang -D COVER_QUEUES -D START_CLEARED /" \
    -e 's/^prep -top/chformal -assert -remove forced_threshold_check\nprep -top/' \
    "$work/forced_threshold.sby" > "$work/forced_threshold_cover.sby"
echo "forced threshold proof: cover in $work"
cd "$work"
sby -f forced_threshold_cover.sby > cover.log 2>&1 || true
grep -E "summary: +(reached|unreached)|DONE" cover.log | sed 's/^/    /'
grep -q "DONE (PASS" cover.log || { echo "forced threshold proof: FAIL, a queue was not filled below the tap"; exit 1; }

# Prove, then see the proof fail without the bank order
echo "forced threshold proof: sby in $work"
sby -f forced_threshold.sby > sby.log 2>&1 || true
grep -E "summary|DONE" sby.log | sed 's/^/    /'
grep -q "DONE (PASS" sby.log || { echo "forced threshold proof: FAIL"; exit 1; }
sed -e 's/^mode prove/mode bmc/' -e 's/^depth 8/depth 40/' -e "s/^read_slang /read_slang -D FREE_BANKS -D START_CLEARED /" \
    "$work/forced_threshold.sby" > "$work/forced_threshold_free.sby"
echo "forced threshold proof: the same queues with cells in any bank order"
sby -f forced_threshold_free.sby > free.log 2>&1 || true
grep -E "summary: +failed|DONE" free.log | sed 's/^/    /'
grep -q "DONE (FAIL" free.log || { echo "forced threshold proof: FAIL, free bank order did not reach the tap"; exit 1; }
echo "forced threshold proof: PASS"
