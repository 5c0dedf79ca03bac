#!/bin/sh
# usage: write_case.sh GOOD BAD
# the instance table and the VSS voltages of the sign-off folder GOOD are linked into BAD, and the VDD voltages stop
# in the middle of line 100001, as a write cut short would leave them
set -eu
good=$(realpath "$1")
bad=$2

rm -rf "$bad"
mkdir -p "$bad/power" "$bad/ir"
ln -s "$good/power/instances.tsv" "$bad/power/instances.tsv"
ln -s "$good/ir/VSS.voltage.csv" "$bad/ir/VSS.voltage.csv"

head -n 100000 "$good/ir/VDD.voltage.csv" > "$bad/ir/VDD.voltage.csv"
sed -n 100001p "$good/ir/VDD.voltage.csv" | cut -d , -f 1-4 | tr -d '\n' >> "$bad/ir/VDD.voltage.csv"
