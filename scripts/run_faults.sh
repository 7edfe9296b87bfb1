#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/faults}
mkdir -p "$out"
cd "$root"

table=tests/faults/faults.csv
if [ ! -f "$table" ]; then
    echo "run_faults: $table is missing"
    exit 1
fi

# ONE FAULT
# A fault is caught when the check of its kind fails on the faulty copy. A copy that cannot be made
# (line gone or changed) fails the whole stage, because its row must then be reviewed.
run_one() {
    local id=$1 check=$2 status=$3
    local copy=$out/copy$id log=$out/fault$id.log
    if ! python3 scripts/faults.py apply "$id" "$copy" > "$log" 2>&1; then
        echo "fault $id: NOT APPLIED"; cat "$log"; return 1
    fi
    # An equivalent fault cannot be caught, so its copy is only made, which still shows that its
    # line is there. The table's note gives the reason.
    if [ "$status" = equivalent ]; then
        echo "fault $id: listed as equivalent, copy made, checks not run"
        return 0
    fi
    local caught=0
    case $check in
        tb)
            if ! (cd "$copy" && make --no-print-directory lint) >> "$log" 2>&1; then
                caught=1
            elif ! (cd "$copy" && make --no-print-directory -f tb/top/tb.mk tb-short-five -j 4) >> "$log" 2>&1; then
                caught=1
            fi ;;
        constraints)
            if ! python3 scripts/check_constraints.py "$out/ports.json" \
                    --lpf "$copy/constr/roc_top.lpf" --plan "$copy/constr/pinplan.csv" >> "$log" 2>&1; then
                caught=1
            fi ;;
        flow)
            if ! (cd "$copy" && python3 scripts/check_flow.py flow/pnr.sh) >> "$log" 2>&1; then
                caught=1
            fi ;;
        *)
            echo "fault $id: unknown check $check"; return 1 ;;
    esac
    if [ "$caught" -eq 1 ]; then
        echo "fault $id: caught ($check)"
        return 0
    fi
    echo "fault $id: NOT CAUGHT ($check), see $log"
    return 1
}

# TOP-LEVEL PORTS
# Constraint faults are checked against the ports of the unchanged RTL, read without synthesis.
if ! yosys -q -p "tcl flow/read.tcl; hierarchy -top roc_top; write_json $out/ports.json" > "$out/ports.log" 2>&1; then
    echo "run_faults: reading the top-level ports failed, see $out/ports.log"
    exit 1
fi

# ALL FAULTS
pids=()
while read -r id check status; do
    run_one "$id" "$check" "$status" > "$out/result$id.txt" 2>&1 &
    pids+=($!)
done < <(python3 -c "
import csv
for row in csv.DictReader(open('$table')):
    print(row['id'], row['check'], row['status'])
")

failed=0
for pid in "${pids[@]}"; do
    wait "$pid" || failed=1
done
cat "$out"/result*.txt
exit $failed
