#!/bin/sh
# usage: write_case.sh GOOD BAD
# every file of the sign-off output folder GOOD is linked into BAD but the instance table, which stops in the middle
# of line 200001, as a write cut short would leave it
set -eu
good=$(realpath "$1")
bad=$2

rm -rf "$bad"
mkdir -p "$bad/power" "$bad/activity" "$bad/layout"
ln -s "$good/report.json" "$bad/report.json"
ln -s "$good/activity/activity.tcl" "$bad/activity/activity.tcl"
ln -s "$good/layout/final.v" "$bad/layout/final.v"
for library in "$good"/power/macro*.lib; do
  ln -s "$library" "$bad/power/"
done

head -n 200000 "$good/power/instances.tsv" > "$bad/power/instances.tsv"
sed -n 200001p "$good/power/instances.tsv" | cut -f 1-3 | tr -d '\n' >> "$bad/power/instances.tsv"
