#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

db=${1:?usage: spare_map_cases.sh DB LEVEL FOLDER}
level=${2:?usage: spare_map_cases.sh DB LEVEL FOLDER}
folder=${3:?usage: spare_map_cases.sh DB LEVEL FOLDER}
rm -rf "$folder"
mkdir -p "$folder"
[[ -f $db ]] || { echo "SPARE CASES ERROR: $db not found"; exit 2; }

# The cases prove nothing unless the map passes on the database they start from.
if ! DB=$db LEVEL=$level OUT=$folder/good.csv ${OPENROAD:-openroad} -exit -no_init -threads 1 \
    scripts/spare_map.tcl > "$folder/good.log" 2>&1; then
    echo "SPARE CASES ERROR: the map fails on $db (see $folder/good.log)"
    exit 2
fi

# BAD DATABASES
head -c 100000 "$db" > "$folder/truncated.odb"
echo "not a database" > "$folder/text.odb"

status=0
# run_case NAME DB EXPECT
run_case() {
    local name=$1 expect=$3
    local log=$folder/$name.log
    if DB=$2 LEVEL=$level OUT=$folder/$name.csv ${OPENROAD:-openroad} -exit -no_init -threads 1 \
        scripts/spare_map.tcl > "$log" 2>&1; then
        echo "$name: spare_map.tcl passed a bad input"
        status=1
    elif ! grep -qF "FAIL $expect" "$log"; then
        echo "$name: no 'FAIL $expect' in $log"
        status=1
    else
        echo "$name: fails as expected"
    fi
}

run_case spare_missing "$folder/missing.odb" "DB does not name a database"
run_case spare_truncated "$folder/truncated.odb" "$folder/truncated.odb cannot be read"
run_case spare_text "$folder/text.odb" "$folder/text.odb cannot be read"

# EDITED DATABASES
cases=(tests/cases/spare_*.tcl)
[[ -f ${cases[0]} ]] || { echo "SPARE CASES ERROR: no cases tests/cases/spare_*.tcl"; exit 2; }
for case in "${cases[@]}"; do
    name=$(basename "$case" .tcl)
    expect=$(sed -n '1s/^# expect: //p' "$case")
    if [[ -z $expect ]]; then
        echo "$name: no '# expect:' line"
        status=1
        continue
    fi
    if ! CASE=$case DB=$db OUT=$folder/$name.odb ${OPENROAD:-openroad} -exit -no_init -threads 1 \
        scripts/database_case.tcl > "$folder/$name.prepare.log" 2>&1 || [[ ! -s $folder/$name.odb ]]; then
        echo "$name: its database cannot be made (see $folder/$name.prepare.log)"
        status=1
        continue
    fi
    run_case "$name" "$folder/$name.odb" "$expect"
    rm -f "$folder/$name.odb"
done
exit $status
