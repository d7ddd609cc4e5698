#!/usr/bin/env bash
# ==============================================================================
# four_state.sh : control outputs free of X and Z after reset
# ==============================================================================
#
# usage: four_state.sh [--netlist FILE] [--work DIR] [--cycles N] [--defect]
#
# --defect keeps the config flops out of reset, to see the check fail.
set -uo pipefail

repository=$(cd "$(dirname "$0")/.." && pwd)
work=build/checks/four_state
netlist=${FDC_FOUR_STATE_NETLIST:-}
cycles=2000
defines=()
limit=600

fail() {
    echo "FAIL four-state: $*"
    exit 2
}

while [ $# -gt 0 ]; do
    case $1 in
        --netlist) netlist=$2; shift 2 ;;
        --work)    work=$2; shift 2 ;;
        --cycles)  cycles=$2; shift 2 ;;
        --defect)  defines=(-DFOUR_STATE_DEFECT); shift ;;
        *)         fail "unknown argument $1" ;;
    esac
done

# ------------------------------------------------------------------------------
# Models
# ------------------------------------------------------------------------------

cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
memory=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for path in "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$memory"; do
    [ -e "$path" ] || fail "$path is missing"
done
for tool in iverilog vvp timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done
if [ -n "$netlist" ]; then
    [ -f "$netlist" ] || fail "$netlist is missing"
    netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
fi
mkdir -p "$work" || fail "cannot create $work"
work=$(cd "$work" && pwd)

# Macro models named in the given sources, with the behavioural cores they use
memory_models() {
    local macro core holder
    for macro in $(grep -ohE '\bRM_IHPSG13_\w+' "$@" | sort -u); do
        [ -f "$memory/$macro.v" ] || { echo "no model for $macro" >&2; return 1; }
        echo "$memory/$macro.v"
        for core in $(grep -oE '^\s*SRAM_\w+' "$memory/$macro.v" | sort -u); do
            holder=$(grep -lE "^\s*module\s+$core\b" "$memory"/*.v | head -1)
            [ -n "$holder" ] || { echo "no model for $core" >&2; return 1; }
            echo "$holder"
        done
    done | sort -u
}

# Flop outputs get 10 ps so that a flop on a deeper branch of the zero-delay
# clock tree still samples its neighbour's old value.
sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' \
    "$cells/sg13g2_stdcell.v" > "$work/sg13g2_stdcell_qdelay.v"
grep -q 'buf #0.01 (Q,' "$work/sg13g2_stdcell_qdelay.v" || fail "no flop output found in the cell models"

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

failures=0

run() {
    local name=$1
    shift
    local image=$work/$name.vvp
    rm -f "$image"
    timeout $limit iverilog -g2012 -DFUNCTIONAL "${defines[@]}" -s four_state_tb -o "$image" \
        "$repository/tb/four_state_tb.sv" "$@" > "$work/$name.compile.log" 2>&1
    local status=$?
    [ $status -eq 0 ] && [ -f "$image" ] || fail "$name: compile failed with status $status, see $work/$name.compile.log"

    timeout $limit vvp -n "$image" +cycles=$cycles > "$work/$name.log" 2>&1
    status=$?
    [ $status -eq 0 ] || fail "$name: simulation failed with status $status, see $work/$name.log"

    local result
    result=$(sed -nE 's/^FOUR_STATE RESULT ([0-9]+) failures$/\1/p' "$work/$name.log")
    [ -n "$result" ] || fail "$name: no verdict in $work/$name.log"
    sed -nE "s/^FOUR_STATE (.*)/$name: \1/p" "$work/$name.log" | grep -v ': RESULT'
    if [ "$result" -ne 0 ]; then
        echo "$name: $result failures"
        failures=$((failures + 1))
    fi
}

start=$SECONDS
rtl=("$repository"/rtl/*.sv)
models=$(memory_models "${rtl[@]}") || fail "macro models of the RTL"
run rtl "${rtl[@]}" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" $models

if [ -n "$netlist" ]; then
    models=$(memory_models "$netlist") || fail "macro models of $netlist"
    run netlist "$netlist" "$work/sg13g2_stdcell_qdelay.v" "$cells/sg13g2_udp.v" $models
fi

runs="RTL"
[ -n "$netlist" ] && runs="RTL and netlist"
if [ $failures -ne 0 ]; then
    echo "FAIL four-state: a control output is unknown after reset ($runs, $((SECONDS - start)) s)"
    exit 1
fi
echo "PASS four-state: control outputs known after reset, $cycles core cycles ($runs, $((SECONDS - start)) s)"
