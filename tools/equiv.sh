#!/bin/bash
# Equivalence of a netlist with the RTL

set -euo pipefail

netlist=$1
stages=$2
files=$3
lanes=$4
cell_lib=$5
macro_libs=$6
out=$7
threads=${EQUIV_THREADS:-${THREADS:-8}}
wall_seconds=${EQUIV_WALL_SECONDS:-3600}
tools=$(dirname "$0")

# The checker refuses paths through links and inputs in its own folder.
mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/inputs"
mkdir -p "$work/inputs"

echo "writing the reference from the RTL"
lib_words=(--lib "$cell_lib")
for lib in $macro_libs; do
  lib_words+=(--lib "$lib")
done
gatesyn ref --top czt_recon -G "LANES=$lanes" "${lib_words[@]}" --ignore-assertions \
  --remove-port scan_out --findings "$work/inputs/reference.findings" \
  -o "$work/inputs/reference.v" $(cat "$files")

echo "copying $netlist without its scan outputs"
python3 "$tools/drop_port.py" --top czt_recon --port scan_out "$netlist" "$work/inputs/netlist.v"
cp -r "$stages" "$work/inputs/stages"

# An x in the RTL must be free to take either value where the findings name one.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/inputs/reference.findings"; then
  golden_x=dont_care
fi
echo "reference findings:"
grep -vE '^(wire|memory|module|file|box) ' "$work/inputs/reference.findings" || true

libraries="'$cell_lib'"
for lib in $macro_libs; do
  libraries+=", '$(realpath "$lib")'"
done
sed -e "s|@LIBRARIES@|$libraries|" -e "s|@GOLDEN_X@|$golden_x|" -e "s|@THREADS@|$threads|" \
  -e "s|@WALL_SECONDS@|$wall_seconds|" "$tools/equiv.yaml" > "$work/job.yaml"

echo "proving $netlist against the RTL in $work"
cd "$work"
verdict=0
eqcheck --config job.yaml || verdict=$?

# Prove once more where the checker refused the prover's certificate
# Exit 2 with reason no-proof means that the Lean checker rejected a step that the prover wrote,
# which the checker itself says tells nothing of the designs. At 8 threads the prover wrote such
# a step in two runs of three on one netlist. Any other verdict, and a second refusal, stand.
if [ "$verdict" -eq 2 ] && python3 -c 'import json,sys; sys.exit(0 if any(r.get("code") == "no-proof" for r in json.load(open("report.json")).get("reasons", [])) else 1)'; then
  echo "the checker refused the certificate; proving again once"
  mv report.json report.refused.json
  mv eqcheck.log eqcheck.refused.log
  verdict=0
  eqcheck --config job.yaml || verdict=$?
fi
exit "$verdict"
