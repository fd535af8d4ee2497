#!/usr/bin/env bash
# The manifest compare on altered copies of one release's views: tests/checks/manifest_bad.sh RELEASE VIEWS_DIR FINAL_DEF "SUFFIXES"
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

release=$1
views=$2
final_def=$3
suffixes=$4
design=${DESIGN_NAME:-prm}
work=${MANIFEST_BAD_DIR:-build/checks/bad_manifest}
rm -rf "$work"
mkdir -p "$work"

# Lists the views of one folder
list_views() {
    python3 tests/checks/manifest.py write --build "$work" --design "$design" --views "$suffixes" \
        --release "$release" "$1" "$final_def" --output "$2"
}

# A folder of links to the views, with the named view as a copy that can be altered
link_views() {
    local folder=$1 altered=$2
    mkdir -p "$folder"
    for suffix in $suffixes; do
        ln -s "$(realpath "$views/$design$suffix")" "$folder/$design$suffix"
    done
    rm "$folder/$altered"
    cp "$views/$altered" "$folder/$altered"
}

# The unaltered views are the reference.
reference=$work/reference.rst
if ! output=$(list_views "$views" "$reference" 2>&1); then
    echo "$output"
    echo "FAIL manifest-bad: the views of release $release cannot be listed"
    exit 1
fi

# Sets the GDS dates, or renames the first cell, and fails if the stream has no such record
alter_gds() {
    python3 - "$1" "$2" <<'EOF'
import struct
import sys

path, change = sys.argv[1], sys.argv[2]
data = bytearray(open(path, "rb").read())
position = 0
altered = 0
while position < len(data):
    length, kind = struct.unpack_from(">HB", data, position)
    if change == "dates" and kind in (0x01, 0x05):
        data[position + 4:position + length] = struct.pack(">12h", 2000, 1, 1, 0, 0, 0, 2000, 1, 1, 0, 0, 0)
        altered += 1
    if change == "cell_name" and kind == 0x06 and not altered:
        data[position + 4] = ord("Z") if data[position + 4] != ord("Z") else ord("Y")
        altered += 1
    if kind == 0x04 or length < 4:
        break
    position += length
open(path, "wb").write(data)
sys.exit(0 if altered else 1)
EOF
}

# Case, the view it alters, and whether the compare must pass
cases=(
    "other_line  lef  fail"
    "cell_name   gds  fail"
    "dates_only  gds  pass"
)

failures=0
for entry in "${cases[@]}"; do
    read -r name view expected <<< "$entry"
    folder=$work/$name
    file=$design.$view
    link_views "$folder" "$file"
    case "$name" in
        other_line)
            # The abstract one M1 track taller
            awk '/^  SIZE / && !done { $4 = sprintf("%.3f", $4 + 0.036); $0 = "  " $0; done = 1 }
                { print } END { if (!done) exit 1 }' "$views/$file" > "$folder/$file"
            ;;
        cell_name) alter_gds "$folder/$file" cell_name ;;
        dates_only) alter_gds "$folder/$file" dates ;;
    esac
    if [ $? -ne 0 ]; then
        echo "FAIL $name: $views/$file holds nothing that this case alters"
        failures=$((failures + 1))
        continue
    fi
    if [ "$view" = gds ]; then
        echo "== $name: bytes of $file altered: $(cmp -l "$views/$file" "$folder/$file" | wc -l)"
    else
        echo "== $name: $(diff "$views/$file" "$folder/$file" | grep -c '^>') line of $file altered"
        diff "$views/$file" "$folder/$file" | grep '^[<>]' | sed 's/^/   /'
    fi

    if output=$(list_views "$folder" "$folder.rst" 2>&1); then
        output=$(python3 tests/checks/manifest.py compare "$reference" "$folder.rst" 2>&1)
        status=$?
    else
        status=2
    fi
    echo "$output" | grep -E '^(DIFF|FAIL|ok   release|ok   manifest: [0-9])' | sed 's/^/   /'
    if [ "$expected" = fail ] && [ "$status" -eq 1 ] && [ "$(echo "$output" | grep -c '^DIFF')" -eq 1 ] \
        && echo "$output" | grep -q "^DIFF release $release $file: "; then
        echo "ok   $name: caught"
    elif [ "$expected" = pass ] && [ "$status" -eq 0 ] \
        && echo "$output" | grep -q "^ok   release $release $file: equal apart from"; then
        echo "ok   $name: passed, the dates being left out"
    else
        echo "FAIL $name: the compare gave exit $status where it must $expected"
        failures=$((failures + 1))
    fi
done

if [ "$failures" -ne 0 ]; then
    echo "FAIL manifest-bad: $failures of ${#cases[@]} altered copies were not judged as expected"
    exit 1
fi
echo "ok   manifest-bad: all ${#cases[@]} altered copies judged as expected"
