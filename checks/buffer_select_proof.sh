#!/bin/bash
# Proof of buffer 1's stuck select

set -e
[ $# -ge 1 ] || { echo "usage: $0 UNIT [DEFINE] [WORK], with UNIT rtl/freq_interleaver.sv, or" \
    "rtl/stepping_e/freq_interleaver.sv and DEFINE MACRO_GATES"; exit 1; }
unit=$1
define=$2
work=${3:-build/proofs/buffer_select}
root=$(pwd)
[ -f "$unit" ] || { echo "buffer select proof: no unit $unit"; exit 1; }
rm -rf "$work" && mkdir -p "$work"
work=$(cd "$work" && pwd)

# Make the copy with the stuck select
echo "buffer select proof: copy of $unit with buffer 1 always selected"
sed -e 's/^module freq_interleaver (/module freq_interleaver_mutant (/' \
    -e 's/assign select\[b\] = write\[b\] | (issue & (read_buffer == b\[0\]));/assign select[b] = write[b] | ((b == 1) ? 1'"'"'b1 : (issue \& (read_buffer == b[0])));/' \
    "$unit" > "$work/freq_interleaver_mutant.sv"
[ "$(grep -c "module freq_interleaver_mutant (" "$work/freq_interleaver_mutant.sv")" = 1 ] \
    && [ "$(grep -c "(b == 1) ? 1'b1" "$work/freq_interleaver_mutant.sv")" = 1 ] \
    || { echo "buffer select proof: the select line of $unit was not found"; exit 1; }

# Write the job
files="$root/$unit $work/freq_interleaver_mutant.sv $root/rtl/sram_512x32.sv $root/rtl/clock_gate.sv
    $root/rtl/secded_encode.sv $root/rtl/secded_decode.sv $root/tb/models/sky130_fd_sc_hd__sdlclkp_1.v
    $root/checks/sram_proof_model.sv $root/checks/buffer_select_miter.sv $root/checks/formal_sources.v"
names=$(for f in $files; do basename "$f"; done | grep -v formal_sources | tr '\n' ' ')
{
    printf '[options]\nmode prove\ndepth 4\nmulticlock on\n\n'
    printf '[engines]\nsmtbmc yices\n\n'
    printf '[script]\nread_slang %s %s --top buffer_select_miter\n' "${define:+-D $define}" "$names"
    printf 'read_verilog -formal -overwrite formal_sources.v\n'
    printf 'prep -top buffer_select_miter\nsetundef -zero -init\n\n'
    printf '[files]\n'
    for f in $files; do echo "$f"; done
} > "$work/buffer_select.sby"

# Reach a capture of buffer 1 after an extra read, so that the proof is not empty
sed -e 's/^mode prove/mode cover/' -e 's/^depth 4/depth 24/' -e "s/^read_slang /read_slang -D COVER_READS /" \
    -e 's/^prep -top/chformal -assert -remove buffer_select_miter\nprep -top/' \
    "$work/buffer_select.sby" > "$work/buffer_select_cover.sby"
echo "buffer select proof: cover in $work"
cd "$work"
sby -f buffer_select_cover.sby > cover.log 2>&1 || true
grep -E "summary: +(reached|unreached)|DONE" cover.log | sed 's/^/    /'
grep -q "DONE (PASS" cover.log || { echo "buffer select proof: FAIL, the capture after an extra read was not reached"; exit 1; }

# Prove
echo "buffer select proof: sby in $work"
sby -f buffer_select.sby > sby.log 2>&1 || true
grep -E "summary|DONE" sby.log | sed 's/^/    /'
grep -q "DONE (PASS" sby.log && echo "buffer select proof: PASS" || { echo "buffer select proof: FAIL"; exit 1; }
