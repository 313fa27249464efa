#!/bin/bash
# ====================================================================
# decap_cap.sh  Runs the decap deck at each corner
# ====================================================================

set -euo pipefail

deck=$(realpath "$(dirname "$0")/decap_cap.sp")
out=$(realpath -m "$1")
kit=$PDK_ROOT/ihp-sg13g2
cdl=$kit/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl
export PDK=ihp-sg13g2

# The kit's models are subcircuits, so the cell netlist's M devices are
# called as X instances in a run-time copy of the two cells
mkdir -p "$out"
awk 'toupper($1) == ".SUBCKT" && ($2 == "sg13g2_decap_4" || $2 == "sg13g2_decap_8") { keep = 1 }
     keep && /^M/ { $0 = "X" $0 }
     keep { print }
     keep && toupper($1) == ".ENDS" { keep = 0 }' "$cdl" > "$out/cells.sp"
if [ "$(grep -ci '^\.subckt' "$out/cells.sp")" -ne 2 ]; then
  echo "ERROR: decap cells not found in $cdl"
  exit 1
fi

# Corners as the kit's Liberty views name them
corners="typ mos_tt 25 1.20
slow mos_ss 125 1.08
fast mos_ff -40 1.32"

printf "%-6s %-16s %9s %9s %9s %10s %10s\n" corner cell ac_1M_fF ac_100M_fF ramp_fF leak_nA leak_nW \
  > "$out/decap_cap.txt"
while read -r name section temp supply; do
  run=$out/$name
  mkdir -p "$run"
  cp "$kit/libs.tech/ngspice/.spiceinit" "$run/"
  cp "$out/cells.sp" "$run/"
  { echo "* $name corner"
    echo ".lib cornerMOSlv.lib $section"
    echo ".temp $temp"
    echo ".param supply = $supply"; } > "$run/corner.sp"
  (cd "$run" && ngspice -b "$deck" > ngspice.log 2>&1) || { tail -20 "$run/ngspice.log"; exit 1; }
  for cell in sg13g2_decap_4 sg13g2_decap_8; do
    value() { awk -v key="$1" -v cell=$cell '$1 == key && $2 == cell { print $3 }' "$run/ngspice.log"; }
    leak=$(value DECAP_LEAK); ac1=$(value DECAP_AC1M); ac100=$(value DECAP_AC100M); ramp=$(value DECAP_RAMP)
    if [ -z "$leak" ] || [ -z "$ac1" ] || [ -z "$ac100" ] || [ -z "$ramp" ]; then
      echo "ERROR: $cell at $name: a measurement is missing, see $run/ngspice.log"
      exit 1
    fi
    awk -v n=$name -v c=$cell -v a=$ac1 -v b=$ac100 -v r=$ramp -v l=$leak -v v=$supply 'BEGIN {
      printf "%-6s %-16s %9.2f %9.2f %9.2f %10.4f %10.4f\n", n, c, a * 1e15, b * 1e15, r * 1e15, l * 1e9, l * v * 1e9 }' \
      >> "$out/decap_cap.txt"
  done
done <<< "$corners"
cat "$out/decap_cap.txt"
