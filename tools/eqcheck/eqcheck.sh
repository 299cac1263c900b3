#!/usr/bin/env bash
# ==============================================================================
# eqcheck.sh : placed netlist of the CI flow against the RTL
# ==============================================================================
# eqcheck.sh WORK_DIR PLACED_ODB STAGES_DIR; DESIGN_TOP, RTL_FILES, SYNTH_LIBS
# and PNR_BATCH come from the environment.
set -euo pipefail

# eqcheck refuses paths through links and inputs in its own folder.
work=$(realpath -m "$1")
placed=$(realpath "$2")
stages=$(realpath "$3")
root=$(pwd)
rm -rf "$work"
mkdir -p "$work/in"

# Reference and netlist
lib_args=()
for lib in $SYNTH_LIBS; do lib_args+=(--lib "$lib"); done
gatesyn ref --top "$DESIGN_TOP" "${lib_args[@]}" --remove-port 'scan_out' \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $RTL_FILES
ODB="$placed" NETLIST="$work/in/placed.v" $PNR_BATCH "$root/tools/pnr/write_netlist.tcl" > "$work/write_netlist.log"
cp -r "$stages" "$work/in/stages"

# Job
libs=$(for lib in $SYNTH_LIBS; do printf "'%s', " "$lib"; done)
sed -e "s|@TOP@|$DESIGN_TOP|g" -e "s|@LIBS@|${libs%, }|" "$root/tools/eqcheck/job.yaml.in" > "$work/job.yaml"

# Only exit 0 is a proof.
cd "$work"
eqcheck --config job.yaml
