#!/bin/bash
# ------------------------------------------------------------------------------
# cell_models.sh  Run-time copy of the kit's cell models
# ------------------------------------------------------------------------------
set -euo pipefail

if [ $# -ne 1 ]; then
    echo "usage: cell_models.sh FOLDER" >&2
    exit 2
fi
target=$1
models=${PLATFORM_DIR:?PLATFORM_DIR is not set}/verilog/stdcell

rm -rf "$target"
mkdir -p "$target"

# The kit has models of its RVT cells alone, and the LVT and SLVT cells have
# the same function. Every flop output gets a delay of 10 ps: the models
# switch a flop in the time step of its clock edge, and a flop behind a clock
# gate, whose edge comes later in that step, could otherwise take its
# neighbour's new value.
for group in AO INVBUF OA SEQ SIMPLE; do
    source=$(ls "$models"/asap7sc7p5t_${group}_RVT_TT_*.v)
    for flavor in R L SL; do
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" \
            -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.01 (\2, \3);/' \
            "$source" > "$target/${group}_$flavor.v"
    done
done

# Every flop and latch model must have taken the delay
outputs=$(grep -c 'buf .*int_fwire_IQN\?);' "$target/SEQ_R.v" || true)
delayed=$(grep -c 'buf #0.01 .*int_fwire_IQN\?);' "$target/SEQ_R.v" || true)
if [ "$delayed" -eq 0 ] || [ "$delayed" -ne "$outputs" ]; then
    echo "cell_models.sh: $delayed of $outputs flop outputs in the SEQ models have the delay" >&2
    exit 1
fi
