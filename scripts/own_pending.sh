#!/usr/bin/env bash
# ============================================================================
# own_pending.sh    The own checks of make signoff against the pending list
# ============================================================================
#
# scripts/own_pending.sh PENDING SUMMARY LOGDIR
#
# SUMMARY holds one line an own check, "PASS NAME" or "FAIL NAME ...", and
# LOGDIR its log NAME.log. A row of PENDING whose key has no colon is an own
# row, keyed CHECK/ITEM, where CHECK is an own check's name and ITEM is the
# name of one of its FAIL lines ("FAIL ITEM detail"); * in ITEM matches any
# text. Rows whose keys hold a colon belong to the signoff command, which
# judges them itself, and are skipped here.
#
# A failed check is open when its log has one or more FAIL lines, a verdict
# line that counts as many ("CHECK FAIL ... N checks" or "N item(s)"), and
# a row for each of its items. A failed check without them fails: a crash,
# an abort before the verdict or an item that no row names is never open.
# An own row under which nothing fails is stale and fails too, unless its
# check failed before its verdict.
#
# Prints one line a failed check or item and a row, then OWN CHECKS PASS,
# OPEN or FAIL. Exit 0 on PASS and OPEN, 1 on FAIL.

set -u
if [ $# -ne 3 ]; then
    echo "usage: $0 PENDING SUMMARY LOGDIR"
    echo "OWN CHECKS FAIL"
    exit 1
fi
pending=$1
summary=$2
logdir=$3
for file in "$pending" "$summary"; do
    if [ ! -f "$file" ]; then
        echo "FAIL $file does not exist"
        echo "OWN CHECKS FAIL"
        exit 1
    fi
done

failures=0
open=0

# Own rows: key and the number of failing items under it
keys=()
declare -A used
while read -r key _ || [ -n "$key" ]; do
    case $key in
        ''|'#'*|*:*) continue ;;
    esac
    if [[ $key != */* ]]; then
        echo "FAIL row $key: an own row is keyed CHECK/ITEM"
        failures=$((failures + 1))
        continue
    fi
    keys+=("$key")
    used[$key]=0
done < "$pending"

# Checks whose logs could not be judged; their rows are not called stale
declare -A unjudged

# Every line of the summary names a check that passed or failed
checks=0
while read -r verdict name _ || [ -n "$verdict" ]; do
    [ -z "$verdict" ] && continue
    checks=$((checks + 1))
    case $verdict in
        PASS) continue ;;
        FAIL) ;;
        *)
            echo "FAIL unparsed summary line '$verdict $name'"
            failures=$((failures + 1))
            continue ;;
    esac
    log=$logdir/$name.log
    if [ ! -f "$log" ]; then
        echo "FAIL $name: no log $log"
        failures=$((failures + 1))
        continue
    fi
    items=$(sed -n 's/^FAIL  *\([^ ]*\).*/\1/p' "$log")
    count=$(printf '%s' "$items" | grep -c .)
    stated=$(sed -n 's/.*CHECK FAIL[: (]*\([0-9][0-9]*\) \(checks\|item\).*/\1/p' "$log" | tail -n 1)
    if [ "$count" -eq 0 ] || [ "$stated" != "$count" ]; then
        echo "FAIL $name: $count FAIL lines against a verdict of '${stated:-none}' items, so the check did not run to its verdict ($log)"
        failures=$((failures + 1))
        unjudged[$name]=1
        continue
    fi
    uncovered=0
    while read -r item; do
        row=""
        for key in "${keys[@]}"; do
            # The key's item part is a glob on purpose
            # shellcheck disable=SC2053
            if [ "${key%%/*}" = "$name" ] && [[ $item == ${key#*/} ]]; then
                row=$key
                used[$key]=$((used[$key] + 1))
                break
            fi
        done
        if [ -z "$row" ]; then
            echo "FAIL $name/$item: no pending row ($log)"
            uncovered=$((uncovered + 1))
        else
            echo "OPEN $name/$item (row $row)"
        fi
    done <<< "$items"
    if [ $uncovered -gt 0 ]; then
        failures=$((failures + 1))
    else
        open=$((open + 1))
    fi
done < "$summary"

if [ $checks -eq 0 ]; then
    echo "FAIL $summary lists no check"
    failures=$((failures + 1))
fi
for key in "${keys[@]}"; do
    if [ "${used[$key]}" -eq 0 ] && [ -z "${unjudged[${key%%/*}]:-}" ]; then
        echo "FAIL row $key: nothing fails under it, so it must be removed"
        failures=$((failures + 1))
    fi
done

if [ $failures -gt 0 ]; then
    echo "OWN CHECKS FAIL ($failures)"
    exit 1
fi
if [ $open -gt 0 ]; then
    echo "OWN CHECKS OPEN ($open checks, each miss in $pending)"
    exit 0
fi
echo "OWN CHECKS PASS"
