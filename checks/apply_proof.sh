#!/bin/bash
# Proof of one change of the apply path

set -euo pipefail

# Take the change, the verdict that it must get (equal or differ), the output folder, any lemmas and the miter
name=$1
expected=$2
folder=$3/$name
lemmas=${4:-}
top=${5:-apply_miter}
limit=${APPLY_PROOF_TIMEOUT:-900}
mkdir -p "$folder"
rm -f "$folder"/*.aig "$folder"/*.log "$folder"/cex.aiw

# Write the changed copy and its lemmas
python3 checks/apply_changes.py "$name" checks/apply_miter.sv "$folder/changed.sv"
defines=""
if [ -n "$lemmas" ]; then
  cp "$lemmas" "$folder/lemmas.svh"
  defines="-D LEMMAS -I $folder"
fi

# Build one model of both copies on one clock
# Every clock gate becomes the enable of its registers, in two passes because the merge gates sit behind the
# apply's own gate. Both copies start with every register at 0, and x in the logic is read as 0 in both.
cat > "$folder/model.ys" <<EOF
read_slang --top $top $defines tb/models/sky130_fd_sc_hd__sdlclkp_1.v rtl/sync_bit.sv rtl/reset_sync.sv \
  rtl/clock_gate.sv rtl/input_stage.sv rtl/config_apply.sv rtl/subcarrier_map.sv $folder/changed.sv \
  checks/apply_miter.sv
hierarchy -top $top
proc
opt_expr -mux_undef
opt_clean
flatten
formalff -declockgate
opt_clean
formalff -declockgate
opt_clean -purge
setundef -zero -init
async2sync
chformal -assume -early
opt_clean
formalff -setundef -clk2ff -ff2anyinit -hierarchy
setundef -undriven -anyseq
opt -fast
formalff -assume
delete -output
opt -full
techmap
opt -fast
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
write_aiger -I -B -zinit -no-startoffset -map $folder/model.aim -ywmap $folder/model.ywa $folder/model.aig
EOF
echo "$name: model"
yosys -q -l "$folder/model.log" "$folder/model.ys" > /dev/null || { tail -20 "$folder/model.log"; exit 1; }

# Merge the registers that are equal in both copies, then prove the rest
# Where no register is left, the outputs are a function of the inputs alone and a SAT check decides them. A change
# that must differ is searched for a trace by bounded model checking, and one that must not is proved by property
# directed reachability.
echo "$name: signal correspondence"
start=$(date +%s)
yosys-abc -c "read_aiger $folder/model.aig; fold; strash; orpos; &get; &scorr; &put; scleanup; print_stats;
  write_aiger $folder/reduced.aig" > "$folder/correspondence.log" 2>&1
latches=$(sed -n 's/.*lat = *\([0-9]*\).*/\1/p' "$folder/correspondence.log" | tail -1)
if [ -z "$latches" ]; then
  tail -5 "$folder/correspondence.log"
  echo "$name: FAIL, no reduced model"
  exit 1
fi
echo "$name: $latches registers left"
if [ "$latches" -eq 0 ]; then
  yosys-abc -c "read_aiger $folder/reduced.aig; iprove" > "$folder/proof.log" 2>&1 || true
  grep -q "^UNSATISFIABLE" "$folder/proof.log" && verdict=equal
  grep -q "^SATISFIABLE" "$folder/proof.log" && verdict=differ
elif [ "$expected" = differ ]; then
  timeout $((limit + 60)) yosys-abc -c "read_aiger $folder/reduced.aig; bmc3 -T $limit; write_cex -a $folder/cex.aiw" \
    > "$folder/proof.log" 2>&1 || true
  grep -q "was asserted in frame" "$folder/proof.log" && verdict=differ
else
  timeout $((limit + 60)) yosys-abc -c "read_aiger $folder/reduced.aig; pdr -T $limit; write_cex -a $folder/cex.aiw" \
    > "$folder/proof.log" 2>&1 || true
  grep -q "^Property proved" "$folder/proof.log" && verdict=equal
  grep -q "was asserted in frame" "$folder/proof.log" && verdict=differ
fi
verdict=${verdict:-undecided}
detail=$(grep -hE "^UNSATISFIABLE|^SATISFIABLE|^Property proved|was asserted in frame|UNDECIDED|timeout" \
  "$folder/proof.log" | tail -1)
echo "$name: $verdict after $(( $(date +%s) - start )) s, $detail"
if [ "$verdict" != "$expected" ]; then
  echo "$name: FAIL, expected $expected"
  exit 1
fi
echo "$name: pass"
