#!/usr/bin/env bash
# Four-state reset simulation of one level in Icarus, on the RTL or a netlist
set -uo pipefail
cd "$(dirname "$0")/.." || exit 2

usage() {
    cat <<'EOF'
usage: scripts/fourstate.sh [options] matcher|correlator
  --netlist FILE          simulate this netlist of the level instead of its RTL
  --matcher-netlist FILE  correlator netlist only: use this matcher netlist
                          in place of the matcher RTL
  --patch FILE            apply this patch to a copy of rtl/ and simulate that
  --unit-delay            give the cells a unit delay (for a netlist with a clock tree)
  --stitched              the netlist's scan chains are stitched, so scan_out is
                          left out of the check on data bits
  --reset-order ORDER     correlator only: together (default), both resets
                          from power-up, or rst_n-first, ring_rst_n high at
                          power-up and pulsed about a microsecond after rst_n
  --out DIR               run folder (default build/fourstate/LEVEL)
Exit status: 0 PASS, 1 FAIL, 2 the simulation could not run.
EOF
}

level=""
netlist=""
matcher_netlist=""
patch_file=""
out=""
label=""
delay="#0"
reset_order=together
defines=()
plusargs=()

# A run that cannot start or finish fails with status 2, so that a caller
# expecting a FAIL verdict can tell the two apart.
cannot_run() {
    echo "FAIL fourstate ${level:-?}${label:+, $label}: could not run: $*"
    exit 2
}

while [ $# -gt 0 ]; do
    case $1 in
        --netlist) netlist=${2:-}; shift 2 || cannot_run "--netlist needs a file" ;;
        --matcher-netlist) matcher_netlist=${2:-}; shift 2 || cannot_run "--matcher-netlist needs a file" ;;
        --patch) patch_file=${2:-}; shift 2 || cannot_run "--patch needs a file" ;;
        --out) out=${2:-}; shift 2 || cannot_run "--out needs a folder" ;;
        --reset-order) reset_order=${2:-}; shift 2 || cannot_run "--reset-order needs an order" ;;
        --unit-delay) delay="#1"; shift ;;
        --stitched) defines+=(-DSCAN_STITCHED); shift ;;
        -h|--help) usage; exit 0 ;;
        -*) usage >&2; cannot_run "unknown option $1" ;;
        *) [ -z "$level" ] || cannot_run "more than one level given"; level=$1; shift ;;
    esac
done

case $level in
    matcher|correlator) ;;
    *) usage >&2; cannot_run "the level must be matcher or correlator" ;;
esac
case $reset_order in
    together) ;;
    rst_n-first)
        [ "$level" = correlator ] || cannot_run "--reset-order rst_n-first applies to the correlator only"
        plusargs+=(+rst_n_first) ;;
    *) cannot_run "the reset order must be together or rst_n-first" ;;
esac
out=${out:-build/fourstate/$level}

# Run label
label="RTL"
[ -z "$netlist" ] || label="netlist $netlist"
if [ -n "$netlist" ] && [ "$level" = correlator ]; then
    if [ -n "$matcher_netlist" ]; then
        label="$label with the matcher netlist $matcher_netlist"
    else
        label="$label with the matcher RTL"
    fi
fi
[ -z "$patch_file" ] || label="$label, patched by $patch_file"
[ "$delay" = "#0" ] || label="$label, unit delay"
[ "$reset_order" = together ] || label="$label, rst_n first"

# Tools and inputs
for tool in iverilog vvp python3 timeout; do
    command -v "$tool" >/dev/null || cannot_run "$tool not found"
done
[ -z "$patch_file" ] || command -v patch >/dev/null || cannot_run "patch not found"

# Icarus 12 cannot evaluate the constant function that orders the anodes in
# matcher_best_two.sv.
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\).*/\1/p' | head -n 1)
[ "${version:-0}" -ge 13 ] || cannot_run "Icarus Verilog 13 or later is needed, $(command -v iverilog) is version ${version:-unknown}"

[ -z "$matcher_netlist" ] || [ "$level" = correlator ] || cannot_run "--matcher-netlist applies to the correlator only"
[ -z "$matcher_netlist" ] || [ -n "$netlist" ] || cannot_run "--matcher-netlist needs --netlist"
[ -z "$patch_file" ] || [ -z "$netlist" ] || cannot_run "--patch applies to the RTL only"

cell_models=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram_model=tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
bench=tests/fourstate/${level}_fourstate_tb.sv
for file in "$cell_models/primitives.v" "$cell_models/sky130_fd_sc_hd.v" "$sram_model" "$bench" \
        designs/matcher.json designs/correlator.json ${netlist:+"$netlist"} ${matcher_netlist:+"$matcher_netlist"} \
        ${patch_file:+"$patch_file"}; do
    [ -f "$file" ] || cannot_run "missing file $file"
done

rm -rf "$out"
mkdir -p "$out" || cannot_run "cannot create $out"

# RTL copy for a patched run
rtl_root=.
if [ -n "$patch_file" ]; then
    rtl_root=$out/source
    mkdir -p "$rtl_root"
    cp -r rtl "$rtl_root/" || cannot_run "cannot copy rtl/"
    patch -p1 -d "$rtl_root" < "$patch_file" > "$out/patch.log" 2>&1 \
        || { cat "$out/patch.log"; cannot_run "$patch_file does not apply"; }
fi

design_files() {
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "designs/$1.json" \
        | sed "s|^|$rtl_root/|"
}

# Source list
# Every file of the level, and for a netlist of the correlator the matcher,
# which that netlist keeps as a black box. The RTL needs the kit cell models
# too, for its clock-gate cells.
sources=("$cell_models/primitives.v" "$cell_models/sky130_fd_sc_hd.v")
[ "$level" = matcher ] || sources+=("$sram_model")
if [ -z "$netlist" ]; then
    mapfile -t -O ${#sources[@]} sources < <(design_files "$level")
elif [ "$level" = matcher ]; then
    sources+=("$netlist")
elif [ -n "$matcher_netlist" ]; then
    sources+=("$netlist" "$matcher_netlist")
else
    sources+=("$netlist")
    mapfile -t -O ${#sources[@]} sources < <(design_files matcher)
fi
sources+=("$bench")
printf '%s\n' "${sources[@]}" > "$out/sources.txt"
for file in "${sources[@]}"; do
    [ -f "$file" ] || cannot_run "missing file $file"
done

# The RTL bench also watches one signal inside the design, which a
# netlist does not keep by name.
[ -n "$netlist" ] || [ "$level" != correlator ] || defines+=(-DRTL_SOURCES)

# Compile and run
# FUNCTIONAL selects the kit's zero-delay cell models, whose flops and
# latches start unknown like every reg of the RTL and every SRAM word.
# Behind a clock tree a zero-delay run lets a flop on a deeper branch take
# its neighbour's new value, so such a netlist is run with --unit-delay.
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=$delay "${defines[@]}" -s "${level}_fourstate_tb" -o "$out/simulation.vvp" \
        "${sources[@]}" > "$out/compile.log" 2>&1 \
    || { grep -v 'constant selects in always_\* processes' "$out/compile.log" | tail -n 20; cannot_run "compile error, see $out/compile.log"; }

timeout 1800 vvp -n "$out/simulation.vvp" "${plusargs[@]}" > "$out/simulation.log" 2>&1
status=$?
grep -v '\$finish called' "$out/simulation.log"
[ "$status" -eq 0 ] || cannot_run "vvp ended with status $status, see $out/simulation.log"

# Verdict
verdict=$(grep -E '^(PASS|FAIL):' "$out/simulation.log" | tail -n 1)
case $verdict in
    PASS:*) echo "PASS fourstate $level, $label"; exit 0 ;;
    FAIL:*) echo "FAIL fourstate $level, $label: ${verdict#FAIL: }"; exit 1 ;;
    *) cannot_run "the testbench gave no verdict, see $out/simulation.log" ;;
esac
