#!/bin/bash
# Four-state reset simulation of rld_top in Icarus: RTL by default, or a netlist.
# usage: scripts/xcheck.sh [--rtl DIR] [--netlist FILE ...] [--out DIR]
set -euo pipefail

rtl_dir=rtl
netlists=()
out=build/xcheck
while [ $# -gt 0 ]; do
    case "$1" in
        --rtl) rtl_dir="$2"; shift 2 ;;
        --netlist) netlists+=("$2"); shift 2 ;;
        --out) out="$2"; shift 2 ;;
        *) echo "xcheck: unknown argument $1"; exit 2 ;;
    esac
done

kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
mkdir -p "$out"

# MODELS
models=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
if [ ${#netlists[@]} -gt 0 ]; then
    for netlist in "${netlists[@]}"; do
        [ -s "$netlist" ] || { echo "XCHECK FAIL: $netlist is missing"; exit 1; }
    done
    design=("${netlists[@]}")

    # Netlist cells are modelled from the kit's Liberty without delay, with the clock gates and
    # latches written by hand. The kit's own Verilog models lose bits behind a clock tree in Icarus.
    hand_models=scripts/scan_cells.v
    if ! TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib;
            delete $(sed -n 's/^module \([a-z0-9_]*\).*/\1/p' $hand_models | tr '\n' ' ');
            write_verilog -noattr $out/kit_cells.v" >"$out/yosys.log" 2>&1; then
        echo "XCHECK FAIL: Yosys did not write the cell models, see $out/yosys.log"
        exit 1
    fi
    models+=("$out/kit_cells.v" "$hand_models")
else
    design=("$rtl_dir"/*.sv)
    models+=("$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v")
fi

# The kit's cell models carry specify blocks that Icarus cannot take, and say so
# with 'sorry' lines; those lines are dropped from the log, anything else stays.
rm -f "$out/xcheck.vvp"
iverilog -g2012 -gno-assertions -DFUNCTIONAL -s rld_xcheck_tb -o "$out/xcheck.vvp" \
    tb/rld_xcheck_tb.sv "${design[@]}" "${models[@]}" 2>&1 \
    | grep -v "sorry: ifnone with an edge-sensitive path\|sorry: constant selects in always_" || true
if [ ! -s "$out/xcheck.vvp" ]; then
    echo "XCHECK FAIL: Icarus did not build the simulation"
    exit 1
fi

timeout 600 vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log"
grep -qx "XCHECK PASS" "$out/xcheck.log" && ! grep -q "XCHECK FAIL\|XCHECK unknown" "$out/xcheck.log"
