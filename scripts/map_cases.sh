#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

pe_db=$1
cluster_db=$2
folder=$3
rm -rf "$folder"
mkdir -p "$folder"
for file in "$pe_db" "$cluster_db"; do
    [[ -f $file ]] || { echo "MAP CASES ERROR: $file not found"; exit 2; }
done

# BAD DATABASES
head -c 100000 "$pe_db" > "$folder/truncated.odb"
echo "not a database" > "$folder/text.odb"

status=0
# run_case NAME SCRIPT PE CLUSTER EXPECT
run_case() {
    local name=$1 script=$2 expect=$5
    local log=$folder/$name.log
    if PE_DB=$3 CLUSTER_DB=$4 OUT=$folder/out ${OPENROAD:-openroad} -exit -no_init -threads 1 "$script" > "$log" 2>&1; then
        echo "$name: $script passed a bad input"
        status=1
    elif ! grep -qF "FAIL $expect" "$log"; then
        echo "$name: no 'FAIL $expect' in $log"
        status=1
    else
        echo "$name: fails as expected"
    fi
}

for script in scripts/scan_maps.tcl scripts/mbist_map.tcl; do
    base=$(basename "$script" .tcl)
    run_case ${base}_missing "$script" "$folder/missing.odb" "$cluster_db" "PE_DB does not name a database"
    run_case ${base}_truncated "$script" "$folder/truncated.odb" "$cluster_db" "$folder/truncated.odb cannot be read"
    run_case ${base}_text "$script" "$pe_db" "$folder/text.odb" "$folder/text.odb cannot be read"
done
# EDITED DATABASES
# Each case edits a copy of one level's database, named by the case file's second word.
for case in tests/cases/map_*.tcl; do
    name=$(basename "$case" .tcl)
    expect=$(sed -n '1s/^# expect: //p' "$case")
    level=$(echo "$name" | cut -d_ -f2)
    script=scripts/$( [[ $level == mbist ]] && echo mbist_map || echo scan_maps ).tcl
    source_db=$( [[ $level == mbist ]] && echo "$pe_db" || echo "$cluster_db" )
    if ! CASE=$case DB=$source_db OUT=$folder/$name.odb ${OPENROAD:-openroad} -exit -no_init -threads 1 \
        scripts/database_case.tcl > "$folder/$name.prepare.log" 2>&1 || [[ ! -s $folder/$name.odb ]]; then
        echo "$name: its database cannot be made (see $folder/$name.prepare.log)"
        status=1
        continue
    fi
    if [[ $level == mbist ]]; then
        run_case "$name" "$script" "$folder/$name.odb" "$cluster_db" "$expect"
    else
        run_case "$name" "$script" "$pe_db" "$folder/$name.odb" "$expect"
    fi
    rm -f "$folder/$name.odb"
done
exit $status
