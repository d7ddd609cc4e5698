#!/usr/bin/env bash
# ==============================================================================
# stage.sh : run a flow stage only when its inputs' content changed
# ==============================================================================
#
# usage: stage.sh NAME PREVIOUS "INPUT FILES" "OUTPUT FILES" COMMAND...
#
# A stage is current when the hash of its inputs and of the previous stage's
# stamp equals the one recorded when it last ran. The checkout is laid anew
# each time, so dates say nothing; a current stage's results are touched so
# that the flow's own makefile does not run it again.
set -euo pipefail

name=$1
previous=$2
inputs=$3
outputs=$4
shift 4

stamps=${STAMPS:-build/stamps}
mkdir -p "$stamps"

hash=$( { for file in $inputs; do
              sha256sum "$file"
          done
          [ -z "$previous" ] || cat "$stamps/$previous.sha"
        } | sha256sum | cut -d' ' -f1 )

if [ -f "$stamps/$name.sha" ] && [ "$(cat "$stamps/$name.sha")" = "$hash" ]; then
    present=yes
    for file in $outputs; do
        [ -e "$file" ] || present=no
    done
    if [ $present = yes ]; then
        echo "stage $name: current"
        touch $outputs
        exit 0
    fi
fi

# The flow's own makefile goes by dates, so a stale stage's results are
# removed to make it run again.
rm -f "$stamps/$name.sha"
rm -f $outputs
"$@"
echo "$hash" > "$stamps/$name.sha"
