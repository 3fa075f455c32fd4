#!/usr/bin/env bash
# Start database check

set -u -o pipefail

# Usage: check_start.sh GRADE_NAME BUILD_DIR RECORD
name=$1
build=$2
record=$3

# Read the grade's final DEF and netlist checksums from the release record's table
read -r def_sum netlist_sum < <(awk -v row="   * - \`\`$name\`\`" '
    $0 == row { found = 1; next }
    found && /^     - ``[0-9a-f]+``$/ { sum = $0; gsub(/[ `-]/, "", sum); sums = sums " " sum; if (++count == 2) { print sums; exit } next }
    found { exit }
' "$record")
if [ -z "${def_sum:-}" ] || [ -z "${netlist_sum:-}" ]; then
    echo "START FAIL $name: no checksums for $name in $record"
    exit 1
fi

# Compare the rebuilt layout with them
failed=0
for pair in "final.def $def_sum" "final.v $netlist_sum"; do
    set -- $pair
    file=$build/$1
    if [ ! -f "$file" ]; then
        echo "START FAIL $name: $file is missing"
        failed=1
        continue
    fi
    sum=$(md5sum "$file" | cut -d' ' -f1)
    if [ "$sum" = "$2" ]; then
        echo "Start $name: $1 md5 $sum, as released"
    else
        echo "START FAIL $name: $1 md5 $sum, released $2"
        failed=1
    fi
done
if [ $failed -ne 0 ]; then
    exit 1
fi
echo "START PASS $name: final DEF and netlist as in $record"
