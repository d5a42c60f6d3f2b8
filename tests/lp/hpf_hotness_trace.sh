#!/bin/sh
# ============================================================================
# hpf_hotness_trace.sh -- hotness unit traces of two designs compared
# ============================================================================

# Usage: REF_SIM=COMMAND NEW_SIM=COMMAND hpf_hotness_trace.sh FOLDER CASE...
# Each command runs the trace testbench on one design and takes the case as
# a plusarg. A case passes when both runs end and their TRACE lines are
# equal. The exit status is 1 if any case fails.

folder=$1
shift
mkdir -p "$folder"
failed=""

for name in "$@"; do

    # Runs
    for design in ref new; do
        if [ "$design" = ref ]; then command=$REF_SIM; else command=$NEW_SIM; fi
        log=$folder/$name.$design.log
        $command +case="$name" > "$log" 2>&1
        status=$?
        grep '^TRACE' "$log" > "$folder/$name.$design.trace"
        if [ $status -ne 0 ] || ! grep -q "^TRACE $name end [0-9]* END\$" "$folder/$name.$design.trace"; then
            echo "$name: the $design run failed (exit $status)"
            grep -i -m 3 -E 'error|fatal|assert' "$log" | sed 's/^/  /'
            failed="$failed $name/$design"
        fi
    done

    # Comparison
    ref=$folder/$name.ref.trace
    new=$folder/$name.new.trace
    if cmp -s "$ref" "$new"; then
        echo "$name: traces equal, $(wc -l < "$ref") lines"
    else
        first=$(diff "$ref" "$new" | head -1 | sed -E 's/^([0-9]+)(,[0-9]+)?a.*/\1+1/; s/^([0-9]+).*/\1/')
        first=$((first))
        awk -v name="$name" -v line="$first" '
            FNR == line { text[FILENAME == ARGV[1] ? "ref" : "new"] = $0 }
            END {
                split(text["ref"], a, " "); split(text["new"], b, " ")
                ref_outputs = text["ref"]; sub(/^TRACE [^ ]+ [^ ]+ [^ ]+ /, "", ref_outputs)
                new_outputs = text["new"]; sub(/^TRACE [^ ]+ [^ ]+ [^ ]+ /, "", new_outputs)
                if (text["ref"] == "") ref_outputs = "none"
                if (text["new"] == "") new_outputs = "none"
                phase = (a[3] == b[3] || text["new"] == "") ? a[3] : a[3] " (design in " b[3] ")"
                printf "%s: traces differ at line %d in phase %s: reference '\''cycle %s %s'\'', design '\''cycle %s %s'\''",
                       name, line, phase, a[4], ref_outputs, b[4], new_outputs
                if (ref_outputs == new_outputs && b[4] > a[4]) printf " (the same outputs later by %d %s)", b[4] - a[4], (b[4] - a[4] == 1) ? "cycle" : "cycles"
                if (ref_outputs == new_outputs && b[4] < a[4]) printf " (the same outputs earlier by %d %s)", a[4] - b[4], (a[4] - b[4] == 1) ? "cycle" : "cycles"
                printf "\n"
            }' "$ref" "$new"
        failed="$failed $name"
    fi
    grep -h '^INFO' "$folder/$name.ref.log" | sed 's/^INFO/  reference:/'
    grep -h '^INFO' "$folder/$name.new.log" | sed 's/^INFO/  design:   /'
done

if [ -n "$failed" ]; then
    echo "TRACES DIFFER:$failed"
    exit 1
fi
echo "TRACES EQUAL"
