#!/bin/bash
# Proves one unit of revision F equal to revision E1's at its ports, with the settings of eco/revf/equiv.mk
set -u
unit=$1
module=$2
clock=$3
out=$4

models="tb/proofs/icg.sv eco/revf/equiv/macro_models.sv"
slang="read_slang --ignore-assertions --ignore-timing --threads 1"
quiet=(yosys -q -w 'like .anyseq')
# As tb/proofs/proofs.mk's PROOF_AIG, but with the registers set to start at zero before any optimization. An
# optimization that meets a register without an initial value (one that never loads, for example) takes it as
# undefined, and may then fold a comparison away.
aig="setundef -zero -init; async2sync; memory_map; opt -fast -nosdff -nodffe; dffunmap; techmap; \
     opt -fast -nosdff -nodffe; dffunmap; setundef -zero -init; aigmap; opt_clean"

verdict() {
  echo "$unit  $*" > "$out/verdict"
  cat "$out/verdict"
  exit 0
}

rm -rf "$out" && mkdir -p "$out"

parameters=""
harness_parameters=""
for parameter in ${EQUIV_PARAMETERS:-}; do
  parameters="$parameters -G $parameter"
  harness_parameters="$harness_parameters --parameter $parameter"
done

# Each revision's unit on its own
"${quiet[@]}" -l "$out/e1.log" -p "$slang $parameters --top $module $models $EQUIV_E1_RTL; proc; flatten; \
  opt_clean; write_json $out/e1.json" || verdict "not elaborated: revision E1, see $out/e1.log"
"${quiet[@]}" -l "$out/f.log" -p "$slang $parameters --top revf_$module $models $EQUIV_F_RTL; proc; flatten; \
  opt_clean; write_json $out/f.json" || verdict "not elaborated: revision F, see $out/f.log"

# Miter of the two behind one port list
python3 eco/revf/equiv/harness.py --e1 "$out/e1.json" --f "$out/f.json" --module "$module" --prefix revf_ \
  $harness_parameters ${EQUIV_HARNESS:-} --out "$out/harness.sv" > "$out/harness.log" 2>&1 \
  || verdict "no harness: $(tail -1 "$out/harness.log")"
sources="$models $EQUIV_E1_RTL $EQUIV_F_RTL $out/harness.sv"
"${quiet[@]}" -l "$out/harness_e1.log" -p "$slang --top equiv_e1 $sources; proc; flatten; memory_map; opt_clean; \
  write_json $out/harness_e1.json" || verdict "not elaborated: harness, see $out/harness_e1.log"
python3 tb/proofs/miter.py "$out/harness_e1.json" --top equiv_e1 --original equiv_e1 --mutant equiv_f \
  --claim eco/revf/equiv/equiv.svh $(for name in ${EQUIV_EXCEPT:-}; do echo "--except $name"; done) \
  --out "$out/miter.sv" > "$out/miter.log" 2>&1 \
  || verdict "no miter: $(tail -1 "$out/miter.log")"

# Both claims to AIGER, with the flip-flops of every clock gate moved onto the unit's clock
defines="-D EQUIV_CLOCK=$clock"
for define in ${EQUIV_DEFINES:-}; do
  defines="$defines -D $define"
done
for claim in state ports; do
  extra=""
  if [ $claim = ports ]; then
    extra="-D PORTS_ONLY"
  fi
  "${quiet[@]}" -l "$out/$claim.front.log" -p "$slang $defines $extra --top miter $sources $out/miter.sv; proc; \
    flatten; memory_map; opt_clean; write_json $out/$claim.front.json" \
    || verdict "not elaborated: miter, see $out/$claim.front.log"
  pairs=$(python3 eco/revf/equiv/gates.py "$out/$claim.front.json" "$out/$claim.chained.json" "$clock" \
          2> "$out/$claim.gates.log") || verdict "clock gates: $(tail -1 "$out/$claim.gates.log")"
  if [ -n "$pairs" ]; then
    python3 tb/proofs/to_enable.py "$out/$claim.chained.json" "$out/$claim.json" "$clock" $pairs \
      > "$out/$claim.enable.log" 2>&1 || verdict "to_enable: $(tail -1 "$out/$claim.enable.log")"
  else
    cp "$out/$claim.chained.json" "$out/$claim.json"
  fi
  "${quiet[@]}" -l "$out/$claim.aig.log" -p "read_json $out/$claim.json; $aig; write_aiger -zinit $out/$claim.aig" \
    || verdict "no AIGER: see $out/$claim.aig.log"
done
gates=$(cat "$out/state.gates.log")

# Every register equal to its namesake is a claim of register correspondence, which induction settles (dprove) where
# pdr can run out of time. pdr has the claim only when dprove gives no answer, and the ports alone only when the
# registers are seen to differ.
line=$(python3 tb/proofs/check.py holds "$out/state.log" "$unit: outputs and registers equal, dprove" -- \
       yosys-abc -c "read_aiger $out/state.aig; dprove")
echo "$line" > "$out/check.log"
case "$line" in
  PASS*) verdict "proved  ($gates) $line" ;;
  *"was asserted in frame"*) ;;
  *)
    line=$(python3 tb/proofs/check.py holds "$out/state_pdr.log" "$unit: outputs and registers equal, pdr" -- \
           yosys-abc -c "read_aiger $out/state.aig; pdr")
    echo "$line" >> "$out/check.log"
    case "$line" in
      PASS*) verdict "proved  ($gates) $line" ;;
      *"was asserted in frame"*) ;;
      *) verdict "no answer  ($gates) $line" ;;
    esac
    ;;
esac
line=$(python3 tb/proofs/check.py holds "$out/ports.log" "$unit: outputs equal, pdr" -- \
       yosys-abc -c "read_aiger $out/ports.aig; pdr")
echo "$line" >> "$out/check.log"
case "$line" in
  PASS*) verdict "proved at the ports, registers differ  ($gates) $line" ;;
  *"was asserted in frame"*) verdict "counterexample  ($gates) $line" ;;
  *) verdict "no answer at the ports, registers differ  ($gates) $line" ;;
esac
