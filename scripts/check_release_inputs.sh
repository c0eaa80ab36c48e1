#!/usr/bin/env bash
# Build inputs of the released steppings against a release

set -u
release=${1:?usage: check_release_inputs.sh RELEASE [TREE] [grade]}
tree=${2:-}
with_grade=${3:-}

# List what the builds of steppings A, B and C read: RTL, testbench, models, constraints, layout scripts and
# settings, the synthesis and equivalence scripts, the changes of steppings B and C, and their sign-off files
inputs=(
    rtl tb sim model
    constraints/func.sdc constraints/shift.sdc
    flow/config.mk flow/post_place.mk
    tools/synth.tcl tools/eq_job.py
    design.json design_b.json design_c.json
    signoff/switch_tile.toml signoff/switch_tile_b.toml signoff/switch_tile_c.toml
    signoff/switch_tile.limits.toml signoff/bumps.toml
    scripts/macro_liberty.py scripts/eco_signatures.py scripts/kit_models.py
)
for file in flow/*.tcl flow/*.sdc eco/stepping_* eco/change* eco/spare* eco/route_changes.tcl eco/trial*.tcl; do
    inputs+=("$file")
done
designs="steppings A, B and C"

# Add the 1 GHz grade's own RTL patch, constraints, settings, scripts and sign-off files
if [ "$with_grade" = grade ]; then
    inputs+=(flow/grade_1ghz constraints/grade_1ghz design_1ghz.json
             signoff/switch_tile_1ghz.toml signoff/switch_tile_1ghz.limits.toml scripts/loop_reserve.tcl)
    designs="steppings A, B and C and the 1 GHz grade"
fi

echo "release inputs: comparing ${#inputs[@]} paths with $release${tree:+ in $tree}"
git rev-parse --verify --quiet "$release^{commit}" > /dev/null || { echo "release inputs: FAIL no commit $release"; exit 1; }
if [ -n "$tree" ]; then
    changed=$(git diff --name-only "$release" "$tree" -- "${inputs[@]}")
else
    changed=$(git diff --name-only "$release" -- "${inputs[@]}")
fi
if [ -n "$changed" ]; then
    echo "release inputs: FAIL, changed since $release:"
    echo "$changed" | sed 's/^/  /'
    exit 1
fi

# The make files gained the grade's targets and variables, with the released values as defaults.
# The record checks of the clean make signoff cover them.
echo "release inputs: make files changed since $release, held by the record checks:"
git diff --name-only "$release" ${tree:+"$tree"} -- Makefile flow/Makefile.inc tools/flow.mk eco/eco.mk scripts/checks.mk | sed 's/^/  /'
echo "release inputs: PASS, no build input of $designs differs from $release"
