#!/usr/bin/env bash
# ============================================================================
# views_skew_table.sh    Skew table measured on the hand-off database
# ============================================================================
#
# views_skew_table.sh TABLE DATABASE PROJECT_ROOT

set -uo pipefail

table=$1
database=$2
root=$3

if [ ! -f "$table" ]; then
    echo "FAIL skew table: $table does not exist"
    exit 1
fi

# The table names its database relative to the project's root
measured=$(grep -A1 -m1 "was measured on" "$table" | tr '\n' ' ' | sed -n 's/.*measured on \([^ ]*\.odb\).*/\1/p')
if [ -z "$measured" ]; then
    echo "FAIL skew table: $(basename "$table") names no database"
    exit 1
fi
case $measured in
    /*) ;;
    *) measured=$root/$measured ;;
esac

if [ "$(realpath -m "$measured")" != "$(realpath -m "$database")" ]; then
    echo "FAIL skew table: measured on ${measured#$root/}, the views come from ${database#$root/}"
    exit 1
fi
echo "PASS skew table: measured on ${measured#$root/}, the database of the views"
