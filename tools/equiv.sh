#!/usr/bin/env bash
# Equivalence of a gate netlist with the RTL: tools/equiv.sh NETLIST WORK_DIR
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

netlist=$1
stages=${SYNTH_DIR:-build/synth}/stages
for input in "$netlist" "$stages"; do
    if [ ! -e "$input" ]; then
        echo "equivalence: $input is missing"
        exit 1
    fi
done
netlist=$(realpath "$netlist")
stages=$(realpath "$stages")
design=${DESIGN_JSON:-design.json}
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design")
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}

# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it
# runs in the real folder behind build/ with its inputs one folder below.
mkdir -p "$2"
work=$(cd "$2" && pwd -P)
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Libraries at SS, as in synthesis, macros last
libraries=()
for flavour in LVT RVT SLVT; do
    libraries+=(
        "$platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz"
        "$platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz"
        "$platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz"
        "$platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz"
        "$platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib"
    )
done
libraries+=("$platform/lib/NLDM/fakeregfile_128x64.lib" "$platform/lib/NLDM/fakeram7_64x256.lib")

# Reference
# The scan chains exist only in the layout, so scan_out leaves both designs and scan_en is
# held at 0 in the job.
gatesyn ref --top "$top" $(printf -- '--lib %s ' "${libraries[@]}") --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${rtl[@]}" > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }

# In the netlist copy scan_out leaves the port list and becomes an internal wire.
python3 - "$netlist" "$work/in/net.v" <<'SCRIPT'
import re
import sys

text = open(sys.argv[1]).read()
header_end = text.index(';', text.index('module')) + 1
header = re.sub(r'\bscan_out\s*,\s*|,\s*scan_out\b', '', text[:header_end], count=1)
declaration = re.search(r'^\s*output\s+(\[[^]]+\])?\s*scan_out\s*;\s*$', text, re.M)
if 'scan_out' in header or not declaration:
    sys.exit('equivalence: no scan_out port to take off the netlist')
body = text[header_end:declaration.start()] + text[declaration.end():]
body = re.sub(r'\bscan_out\b', 'scan_out_cut', body)
wire = '\n wire %s scan_out_cut;' % (declaration.group(1) or '')
open(sys.argv[2], 'w').write(header + wire + body)
SCRIPT

cp -r "$stages" "$work/in/stages"
liberty=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@TOP@|$top|" -e "s|@LIBERTY@|${liberty%, }|" tools/equiv.yaml > "$work/in/job.yaml"

# Only exit 0 is a proof. 1 is a difference and 2 no answer within the budget.
cd "$work"
status=0
eqcheck --config in/job.yaml > eqcheck.out 2>&1 || status=$?
grep -E 'Verdict|diagnosis' eqcheck.out || tail -20 eqcheck.out
echo "equivalence of $netlist: exit $status"
exit $status
