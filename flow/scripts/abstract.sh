#!/bin/bash
# Views of the placed slice, each corner in a session of its own, so the fast view keeps its own
# clock-to-output delays.
set -euo pipefail
orfs=$1
results=$2
views=$3
stage=$4

mkdir -p "$views"
for corner in fast typ slow; do
    $orfs do-generate_abstract ABSTRACT_SOURCE="$stage" CORNERS="$corner"
    cp "$results/rld_slice_$corner.lib" "$views/"
done
cp "$results/rld_slice.lef" "$views/"
