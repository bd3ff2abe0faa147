#!/bin/sh
# Two combinational modules named cone, one file each, in a folder of their own.
# Exit 0 when equal, 1 when not, anything else when the proof gave no answer.
cd "$1" || exit 5
mkdir -p in && mv golden.v candidate.v in/ || exit 5
exec eqcheck in/golden.v in/candidate.v --top cone --top2 cone --wall 120 --threads 1 > proof.log 2>&1
