#!/bin/sh
set -e

mkdir -p "$JOB/in"
cp -r "$SYNTH_DIR/hints" "$JOB/in/hints"
liberty=$(for lib in $LIBS; do printf "'%s', " "$lib"; done | sed 's/, $//')

# A netlist with scan flops drives scan_out from its chains, which the RTL ties low. The compare then
# holds scan_en low and leaves scan_out out of both designs.
if grep -q 'sg13g2_sdf' "$NETLIST"; then
    gatesyn ref --top valbonne_rng $(for lib in $LIBS; do printf -- '--lib %s ' "$lib"; done) \
        $(for define in $SYNTH_DEFINES; do printf -- '-D %s ' "$define"; done) \
        --remove-port scan_out --findings "$JOB/reference.findings" -o "$JOB/in/reference.v" $RTL_FILES
    python3 tools/remove_port.py scan_out "$NETLIST" "$JOB/in/netlist.v"
    constants="scan_en: 0"
else
    cp "$SYNTH_DIR/reference.v" "$SYNTH_DIR/reference.v.boxes" "$JOB/in/"
    cp "$SYNTH_DIR/reference.findings" "$JOB/"
    cp "$NETLIST" "$JOB/in/netlist.v"
    constants=""
fi

# An x that the RTL leaves (a read past the end of an array, say) may take any value in the netlist.
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$JOB/reference.findings"; then
    golden_x=dont_care
fi

sed -e "s|@LIBERTY@|$liberty|" -e "s|@GOLDEN_X@|$golden_x|" -e "s|@CONSTANTS@|$constants|" \
    -e "s|@BUDGET@|$BUDGET|" -e "s|@THREADS@|$THREADS|" tools/eqcheck.yaml > "$JOB/job.yaml"
