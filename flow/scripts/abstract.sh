#!/bin/bash
# Views of the placed slice, each corner in a session of its own, so the fast view keeps its own
# clock-to-output delays. Each library gets the corner in its name, so the top can load all three.
set -euo pipefail
orfs=$1
views=$2
stage=$3

mkdir -p "$views"
for corner in fast typ slow; do
    $orfs run RUN_SCRIPT="$(pwd)/flow/scripts/abstract.tcl" RUN_LOG_NAME_STEM="abstract_$corner" \
        CORNERS="$corner" ABSTRACT_STAGE="$stage" ABSTRACT_DIR="$(realpath "$views")"
    sed "s/^library (rld_slice)/library (rld_slice_$corner)/" "$views/rld_slice_$corner.raw.lib" \
        >"$views/rld_slice_$corner.lib"
    rm "$views/rld_slice_$corner.raw.lib"
done
