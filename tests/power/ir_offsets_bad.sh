#!/usr/bin/env bash
# IR drop estimate on bad bump maps, which it must refuse: bash tests/power/ir_offsets_bad.sh LAYOUT_COMMAND...
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

work=${IR_BAD_DIR:-build/checks/bad_ir_offsets}
map=${BUMP_MAP:-}
mkdir -p "$work"
if [ "$#" -eq 0 ]; then
  echo "FAIL ir_offsets_bad: no layout command given"
  exit 1
fi
if [ -z "$map" ] || [ ! -f "$map" ]; then
  echo "FAIL ir_offsets_bad: BUMP_MAP ('$map') is missing, so the bad maps cannot be made"
  exit 1
fi

# Bad maps
# One lists no VDD bump, and in the other the first VDD bump stands 50 um below the die.
python3 - "$map" "$work" <<'EOF' || { echo "FAIL ir_offsets_bad: the bad maps could not be made"; exit 1; }
import json
import sys
import tomllib

with open(sys.argv[1], "rb") as handle:
    sources = tomllib.load(handle)["power"]["sources"]
outside = [list(point) for point in sources["VDD"]]
outside[0][2] = -50.0
for name, vdd in (("no_vdd", []), ("outside", outside)):
    with open(f"{sys.argv[2]}/{name}.toml", "w") as handle:
        handle.write(f"[power]\nsources.VDD = {json.dumps(vdd)}\nsources.VSS = {json.dumps(sources['VSS'])}\n")
EOF

result=0
for case in "no_vdd:.* lists no VDD bump" "outside:the VDD bump at .* lies outside the die"; do
  name=${case%%:*}
  expected="FAIL ir-offsets: ${case#*:}"
  BUMP_MAP=$work/$name.toml REPORTS_DIR=$work/$name "$@" tests/power/ir_offsets.tcl > "$work/$name.log" 2>&1
  status=$?
  if [ "$status" -eq 0 ]; then
    echo "FAIL $name: the estimate passed on a bad bump map"
    result=1
  elif ! grep -Eq -- "$expected" "$work/$name.log"; then
    echo "FAIL $name: the estimate failed (exit $status) without the line: $expected"
    tail -n 5 "$work/$name.log"
    result=1
  else
    grep -E -m 1 -- "$expected" "$work/$name.log" | sed 's/^/     /'
    echo "ok   $name: the estimate fails (exit $status)"
  fi
done
exit $result
